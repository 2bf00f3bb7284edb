import os

from setup_paths import drive, read

# Each part as it adds to the slack
PARTS = [("launch", lambda p: -p["launch_latency"]), ("capture", lambda p: p["capture_latency"]),
         ("crpr", lambda p: p["crpr"]), ("clock_to_output", lambda p: -p["clock_to_output"]),
         ("cells", lambda p: -p["cells"]), ("wires", lambda p: -p["wires"]), ("setup", lambda p: p["setup"])]


def paths(name):
    found = {}
    for path in read(name):
        key = (path["start"], path["end"])
        if key not in found or path["slack"] < found[key]["slack"]:
            found[key] = path
    return found


def short(name):
    return name.replace("$_DFFE_PP_", "").replace("$_DFF_P_", "")


if __name__ == "__main__":
    before = paths(os.environ["COMPARE_BEFORE"])
    after = paths(os.environ["COMPARE_AFTER"])
    print("\t".join(["start", "end", "before", "after", "change"] + [f"d_{label}" for label, _ in PARTS]
                    + ["common_before", "common_after", "launch_slew_before", "launch_slew_after",
                       "launch_drive_after"]))
    for key in sorted(set(before) & set(after), key=lambda k: after[k]["slack"]):
        old, new = before[key], after[key]
        changes = [part(new) - part(old) for _, part in PARTS]
        print("\t".join([short(key[0]), short(key[1]), f"{old['slack']:.2f}", f"{new['slack']:.2f}",
                         f"{new['slack'] - old['slack']:+.2f}"] + [f"{c:+.2f}" for c in changes]
                        + [old["common"], new["common"], f"{old['launch_slew']:.1f}", f"{new['launch_slew']:.1f}",
                           drive(new["launch_clock"])]))
