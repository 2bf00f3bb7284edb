import os
import re

POINT = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")
VALUE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")
LATE = 1.05
EARLY = 0.95

COLUMNS = ["slack", "group", "start", "end", "launch_latency", "capture_latency", "crpr", "data", "setup",
           "common", "class", "launch_apart", "capture_apart", "derate_apart", "launch_slew", "capture_slew",
           "clock_to_output", "launch_tail", "capture_tail", "launch_drive", "capture_drive"]


def blocks(text):
    for chunk in text.split("Startpoint: ")[1:]:
        yield "Startpoint: " + chunk


def parse(chunk):
    path = {"start": re.search(r"Startpoint: (\S+)", chunk).group(1),
            "end": re.search(r"Endpoint: (\S+)", chunk).group(1),
            "group": re.search(r"Path Group: (.+)", chunk).group(1).strip(),
            "slack": float(re.search(r"(-?[\d.]+)\s+slack", chunk).group(1)),
            "crpr": 0.0, "uncertainty": 0.0, "setup": 0.0}
    launch, capture = [], []
    edges = {}
    section = "launch"
    for line in chunk.splitlines():
        if "data arrival time" in line and section == "launch":
            path["arrival"] = float(line.split()[0])
            section = "capture"
            continue
        point = POINT.match(line)
        if point:
            fanout, _, slew, delay, time, _, pin, cell = point.groups()
            entry = {"pin": pin, "cell": cell or "", "time": float(time), "delay": float(delay),
                     "slew": float(slew), "output": fanout is not None}
            (launch if section == "launch" else capture).append(entry)
            continue
        value = VALUE.match(line)
        if not value:
            continue
        delay, time, label = float(value.group(1)), float(value.group(2)), value.group(3)
        if label.startswith("clock ") and "edge" in label:
            edges[section] = time
        elif label == "clock reconvergence pessimism":
            path["crpr"] = delay
        elif label == "clock uncertainty":
            path["uncertainty"] = delay
        elif label.startswith("library setup"):
            path["setup"] = delay
        elif label == "max_delay":
            edges.setdefault("capture", time)

    # CLOCK AND DATA SECTIONS
    path["ignores_latency"] = path["group"] == "path delay"
    split = next((i for i, p in enumerate(launch) if p["pin"] in (path["start"] + "/CLK", path["start"])), 0)
    launch_clock, data = launch[:split + 1], launch[split + 1:]
    target = path["end"] + "/CLK"
    last = next((i for i, p in enumerate(capture) if p["pin"] == target), len(capture) - 1)
    capture_clock = capture[:last + 1]
    launch_edge = edges.get("launch", 0.0)
    capture_edge = edges.get("capture", 0.0)
    path["launch_latency"] = launch_clock[-1]["time"] - launch_edge if launch_clock else 0.0
    path["capture_latency"] = capture_clock[-1]["time"] - capture_edge if capture_clock else 0.0
    path["data"] = path["arrival"] - (launch_clock[-1]["time"] if launch_clock else 0.0)
    path["clock_to_output"] = data[0]["delay"] if data else 0.0
    path["wires"] = sum(p["delay"] for p in data if not p["output"])
    path["cells"] = path["data"] - path["clock_to_output"] - path["wires"]
    path["launch_slew"] = launch_clock[-1]["slew"] if launch_clock else 0.0
    path["capture_slew"] = capture_clock[-1]["slew"] if len(capture_clock) > 1 else 0.0
    path["launch_clock"] = launch_clock
    path["capture_clock"] = capture_clock

    # COMMON POINT
    common = 0
    while (common < len(launch_clock) - 1 and common < len(capture_clock) - 1
           and launch_clock[common]["pin"] == capture_clock[common]["pin"]):
        common += 1
    while common and not launch_clock[common - 1]["output"]:
        common -= 1
    shared = common and len(capture_clock) > 1
    path["common"] = launch_clock[common - 1]["pin"] if shared else ""
    path["common_late"] = launch_clock[common - 1]["time"] - launch_edge if shared else 0.0
    path["common_early"] = capture_clock[common - 1]["time"] - capture_edge if shared else 0.0
    path["launch_tail"] = tail(launch_clock[common:])
    path["capture_tail"] = tail(capture_clock[common:])
    path["launch_apart"] = path["launch_latency"] - path["common_late"] if shared else 0.0
    path["capture_apart"] = path["capture_latency"] - path["common_early"] if shared else 0.0
    # What the 5% derates add past the common point, which no credit takes back
    path["derate_apart"] = path["launch_apart"] * (1 - 1 / LATE) + path["capture_apart"] * (1 / EARLY - 1)
    path["class"] = kind(path)
    return path


def kind(path):
    if path["ignores_latency"]:
        return "clock latency ignored"
    sides = [path["launch_tail"], path["capture_tail"]]
    if "ICG" in " ".join(sides) and all(side.startswith("ICG") and side.count(">") <= 1 for side in sides):
        return "gate groups on one leaf"
    if "wire" in sides or all(side.startswith("BUF") and ">" not in side for side in sides):
        return "one leaf"
    return "apart above the leaves"


def tail(points):
    stages = [point["cell"].replace("_ASAP7_75t", "") for point in points if point["output"]]
    return " > ".join(stages) if stages else "wire"


def drive(points):
    drivers = [point for point in points if point["output"]]
    if not drivers:
        return "-"
    cell = drivers[-1]["cell"]
    if cell.startswith("ICG"):
        return "gate"
    return "buffer" if cell.startswith("BUF") else cell


def read(name):
    with open(name) as report:
        return [parse(chunk) for chunk in blocks(report.read())]


def worst(paths, count):
    seen = {}
    for path in sorted(paths, key=lambda p: p["slack"]):
        seen.setdefault(path["end"], path)
    return sorted(seen.values(), key=lambda p: p["slack"])[:count]


def row(path):
    values = dict(path, launch_drive=drive(path["launch_clock"]), capture_drive=drive(path["capture_clock"]))
    return "\t".join(f"{values[c]:.1f}" if isinstance(values[c], float) else str(values[c]) for c in COLUMNS)


if __name__ == "__main__":
    count = int(os.environ.get("SETUP_PATHS_COUNT", "20"))
    print("\t".join(COLUMNS))
    for path in worst([p for name in os.environ["SETUP_PATHS_REPORTS"].split() for p in read(name)], count):
        print(row(path))
