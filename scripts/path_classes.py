#!/usr/bin/env python3
import argparse
import re
import sys

# Classes in the order of the speed-grade plan. A path takes the first
# class whose pattern matches its start or end point ("start" looks at the
# startpoint only), and whose endpoint matches the last pattern where given.
CLASSES = [
    ("crossings", "clock", None, None),
    ("ports", "port", None, None),
    ("transit bus", "either", r"u_txp_pipe", None),
    ("transform bank read", "start", r"u_bank_array\..*u_ram$", r"u_xform_engine\."),
    ("other bank reads", "start", r"u_bank_array\..*u_ram$", None),
    ("CORDIC carry chains", "end", r"u_nco_mixer\.u_cordic\.", None),
    ("NCO mixer products", "end", r"u_nco_mixer\.", None),
    ("decimation engine", "end", r"u_decim_engine\.", None),
    ("butterfly", "end", r"u_xform_engine\..*u_bfly\.", None),
    ("3-point pass", "end", r"u_xform_engine\.u_dft3\.", None),
    ("transform control", "end", r"u_xform_engine\.", None),
    ("capture", "end", r"u_capture\.", None),
    ("other", "end", r".", None),
]

POINT = re.compile(r"^\s*-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def parse(text):
    for chunk in text.split("Startpoint: ")[1:]:
        start = chunk.split()[0]
        end = re.search(r"Endpoint: (\S+)", chunk).group(1)
        clocks = re.findall(r"clocked by (\S+?)\)", chunk)
        slack = float(re.search(r"(-?[\d.]+)\s+slack", chunk).group(1))
        arrival = chunk.split("data arrival time")[0]
        pins = [match.group(1) for match in map(POINT.match, arrival.splitlines()) if match]
        # Cells after the launch point: every output pin but the register's own
        outputs = [pin for pin in pins if not pin.endswith(("/CLK", "/D", "/SI", "/SE")) and "/" in pin]
        depth = max(len(outputs) - 1, 0) if "/" in start or "$" in start else len(outputs)
        yield {"start": start, "end": end, "clocks": clocks, "slack": slack, "depth": depth}


def classify(path):
    for name, where, pattern, end_pattern in CLASSES:
        if where == "clock":
            if len(set(path["clocks"])) > 1:
                return name
            continue
        if where == "port":
            if "." not in path["start"] and "$" not in path["start"] or "." not in path["end"] and "$" not in path["end"]:
                if not re.search(r"txp_", path["start"] + path["end"]):
                    return name
            continue
        points = {"start": [path["start"]], "end": [path["end"]], "either": [path["start"], path["end"]]}[where]
        if any(re.search(pattern, point) for point in points):
            if end_pattern is None or re.search(end_pattern, path["end"]):
                return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description="endpoints of a timing report by class")
    parser.add_argument("report", nargs="+", help="report_checks output in full format, one path per endpoint")
    parser.add_argument("--below", type=float, default=20.0, help="slack bound in ps")
    arguments = parser.parse_args()

    paths = []
    for name in arguments.report:
        text = open(name).read()
        found = list(parse(text))
        if text.count("Startpoint: ") != len(found):
            sys.exit(f"path_classes: {name}: {text.count('Startpoint: ')} paths, {len(found)} read")
        paths += found
    if not paths:
        sys.exit("path_classes: no path read")

    rows = {name: [] for name, *_ in CLASSES}
    seen = {name: [] for name, *_ in CLASSES}
    for path in paths:
        seen[classify(path)].append(path)
        if path["slack"] < arguments.below and path["end"] not in {other["end"] for other in rows[classify(path)]}:
            rows[classify(path)].append(path)

    print(f"{'class':22} {'endpoints':>9} {'worst ps':>9} {'depth':>9}  worst endpoint")
    for name, *_ in CLASSES:
        group = rows[name]
        if not seen[name]:
            print(f"{name:22} {0:9d} {'-':>9} {'-':>9}")
            continue
        worst = min(seen[name], key=lambda path: path["slack"])
        depths = sorted(path["depth"] for path in group or [worst])
        depth = f"{depths[0]}-{depths[-1]}" if depths[0] != depths[-1] else str(depths[0])
        print(f"{name:22} {len(group):9d} {worst['slack']:9.1f} {depth:>9}  {worst['start']} -> {worst['end']}")
    print(f"total {sum(len(group) for group in rows.values())} endpoints under {arguments.below:+.1f} ps")


if __name__ == "__main__":
    main()
