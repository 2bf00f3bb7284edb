#!/usr/bin/env python3
import glob
import hashlib
import os
import sys

# Files that each stage of the layout flow reads, on top of those of the stages before it
STAGES = [
    ("2", ["flow/config.mk", "tools/tools.mk", "scripts/floorplan.py", "constraints/*.sdc", "flow/floorplan.tcl",
           "flow/pins.tcl", "flow/scan_insert.tcl", "flow/macro_place.tcl", "flow/pdn.tcl", "flow/power_stacks.tcl",
           "flow/blockages.tcl", "flow/generated/*"]),
    ("3", ["flow/padding.tcl", "flow/scan_stitch.tcl", "flow/global_place.tcl", "flow/spares.tcl", "scripts/spare_plan.py",
           "flow/detail_place.tcl"]),
    ("4", ["flow/cts.tcl", "flow/post_cts.tcl", "flow/late_leaves.tcl", "flow/scan_reorder.tcl"]),
    ("5", ["flow/route.tcl", "tools/layout.tcl", "flow/eco.tcl", "flow/decap.tcl"]),
    ("6", ["flow/final.tcl"]),
]


def main():
    results = sys.argv[1]
    os.makedirs(results, exist_ok=True)
    digest = hashlib.sha256()
    stale = False
    for stage, patterns in STAGES:
        for pattern in patterns:
            for path in sorted(glob.glob(pattern)):
                digest.update(path.encode())
                digest.update(open(path, "rb").read())
        stamp = os.path.join(results, f".stage{stage}-{digest.hexdigest()[:16]}")
        if not stale and os.path.exists(stamp):
            continue
        # A stage whose inputs changed is redone, with every stage after it
        if not stale:
            print(f"flow_stages: inputs of stage {stage} changed, its results and those after it are removed")
        stale = True
        for old in glob.glob(os.path.join(results, f".stage{stage}-*")) + glob.glob(os.path.join(results, f"{stage}_*")):
            os.remove(old)
        open(stamp, "w").close()


if __name__ == "__main__":
    main()
