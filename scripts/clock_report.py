#!/usr/bin/env python3
import argparse
import itertools
import os
import subprocess
import sys

SKEW_LIMIT = 80.0
INSERTION_LIMIT = 350.0


def main():
    parser = argparse.ArgumentParser()
    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    parser.add_argument("layout", help="database or DEF of the design")
    parser.add_argument("--spef", default="", help="parasitics; extracted afresh when not given")
    parser.add_argument("--parasitics", choices=["extract", "placement"], default="extract",
                        help="without a SPEF: extract routed wires, or estimate them from the placement")
    parser.add_argument("--sdc", default="", help="constraints in place of the mode's own")
    parser.add_argument("--liberty", default="",
                        help="folder of edited library copies, by the platform's path, as the sign-off keeps them")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--skew", type=float, default=SKEW_LIMIT)
    parser.add_argument("--insertion", type=float, default=INSERTION_LIMIT)
    parser.add_argument("--tool", default=os.environ.get("OPENROAD_EXE", "openroad"))
    args = parser.parse_args()

    if not os.path.exists(args.layout):
        sys.exit(f"clock_report: no layout {args.layout}")
    script = os.path.join(root, "scripts", "clock_report.tcl")
    failures = 0
    for clock, mode, corner in itertools.product(args.clocks, args.modes, args.corners):
        environment = dict(os.environ, PROJECT_DIR=root, CLOCK_LAYOUT=os.path.abspath(args.layout),
                           CLOCK_SPEF=args.spef and os.path.abspath(args.spef),
                           CLOCK_PARASITICS=args.parasitics,
                           CLOCK_LIBERTY=args.liberty and os.path.abspath(args.liberty),
                           CLOCK_SDC=args.sdc and os.path.abspath(args.sdc), CLOCK_NAME=clock,
                           CLOCK_MODE=mode, CLOCK_CORNER=corner, CLOCK_SKEW_LIMIT=str(args.skew),
                           CLOCK_INSERTION_LIMIT=str(args.insertion))
        run = subprocess.run([args.tool, "-exit", "-no_splash", script], env=environment,
                             capture_output=True, text=True)
        lines = [line for line in run.stdout.splitlines() if line.startswith(("clock_report", "  latest", "  earliest", "  not counted"))]
        if not lines or not lines[0].endswith("PASS") or run.returncode:
            failures += 1
        if lines:
            print("\n".join(lines))
        else:
            print(f"clock_report {clock} {mode} {corner}: no result (exit {run.returncode})")
            print("\n".join(run.stdout.splitlines()[-5:] + run.stderr.splitlines()[-5:]))
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
