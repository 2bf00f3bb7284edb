import os

from setup_paths import read

# Each part as it adds to the slack, so that the edge and the parts sum to it
PARTS = [("launch latency", lambda p: -p["launch_latency"]), ("capture latency", lambda p: p["capture_latency"]),
         ("crpr", lambda p: p["crpr"]), ("uncertainty", lambda p: p["uncertainty"]),
         ("clock to output", lambda p: -p["clock_to_output"]), ("other cells", lambda p: -p["cells"]),
         ("wires", lambda p: -p["wires"]), ("setup time", lambda p: p["setup"])]


def paths(name):
    found = {}
    for path in read(name):
        key = (path["start"], path["end"])
        if key not in found or path["slack"] < found[key]["slack"]:
            found[key] = path
    return found


def figures(path):
    values = [part(path) for _, part in PARTS]
    return values + [path["slack"] - sum(values), path["slack"]]


def split(label, before, after):
    old, new = figures(before), figures(after)
    print(f"{label}: {before['start']} -> {before['end']}  to  {after['start']} -> {after['end']}")
    print(f"\tpast common\t{before['launch_tail']} / {before['capture_tail']}\t{after['launch_tail']} / {after['capture_tail']}")
    print(f"\tcommon\t{before['common'] or '-'}\t{after['common'] or '-'}")
    for name, a, b in zip([name for name, _ in PARTS] + ["edge", "slack"], old, new):
        print(f"\t{name}\t{a:+.2f}\t{b:+.2f}\t{b - a:+.2f}")
    print(f"\tunexplained\t\t\t{(new[-1] - old[-1]) - sum(b - a for a, b in zip(old[:-2], new[:-2])):+.2f}")


if __name__ == "__main__":
    before = paths(os.environ["SPLIT_BEFORE"])
    after = paths(os.environ["SPLIT_AFTER"])
    split("worst to worst", min(before.values(), key=lambda p: p["slack"]), min(after.values(), key=lambda p: p["slack"]))
    for key in sorted(set(before) & set(after), key=lambda k: after[k]["slack"]):
        split("same pair", before[key], after[key])
