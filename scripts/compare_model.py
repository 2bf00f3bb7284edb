#!/usr/bin/env python3
import argparse
import sys

# The ECO leaves 5 ps of hold margin in the block, so a model more optimistic
# than that could hide a miss at the chip. One more pessimistic than the
# second limit costs the chip margin for nothing and points at a model error.
OPTIMISM_LIMIT = 5.0
PESSIMISM_LIMIT = 10.0

# The SDC bounds the resets from the pin with set_max_delay -ignore_clock_latency,
# which a model cannot hold: its arcs on them count from the clock pin. They are
# printed beside the rest and judged by the chip's own reset bound.
RESET_PORTS = ("rst_n", "presetn")
ARCS = (
    ("input", 0, "setup at inputs"),
    ("input", 1, "hold at inputs"),
    ("output", 0, "clock to output, late"),
    ("output", 1, "clock to output, early"),
)


def read_slacks(path):
    # {port: (direction, setup slack, hold slack)}, None where a port is untimed or constant
    table = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 4:
            sys.exit(f"compare_model: {path}: unreadable line: {line.strip()}")
        name, direction, late, early = words
        table[name] = (direction, *(None if value in ("none", "constant") else float(value) for value in (late, early)))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", help="port slacks of the routed block")
    parser.add_argument("model", help="port slacks of the timing model in the same constraints")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    failures = 0

    # PORTS
    missing = sorted(set(flat) - set(model))
    extra = sorted(set(model) - set(flat))
    passed = bool(flat) and not missing and not extra
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {args.label} ports: {len(flat)} flat, {len(model)} in the model, "
          f"{len(missing)} missing, {len(extra)} extra")

    # ARCS
    # The difference is model slack less flat slack, so a positive one is optimism.
    for direction, index, title in ARCS:
        differences = []
        untimed = []
        for name, entry in sorted(flat.items()):
            if entry[0] != direction or name not in model or name in RESET_PORTS:
                continue
            flat_slack, model_slack = entry[1 + index], model[name][1 + index]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                untimed.append(f"{name} ({'flat' if model_slack is None else 'model'} only)")
                continue
            differences.append((model_slack - flat_slack, name))
        if differences:
            worst_optimism = max(differences)
            worst_pessimism = min(differences)
            text = (f"{len(differences)} ports, worst {worst_optimism[0]:+.2f} ps ({worst_optimism[1]}), "
                    f"least {worst_pessimism[0]:+.2f} ps ({worst_pessimism[1]})")
        else:
            worst_optimism = worst_pessimism = (0.0, "")
            text = "no timed port"
        passed = (bool(differences) and not untimed and worst_optimism[0] <= OPTIMISM_LIMIT
                  and worst_pessimism[0] >= -PESSIMISM_LIMIT)
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {args.label} {title}: {text}, {len(untimed)} timed on one side only")
        for entry in untimed[:5]:
            print(f"      {entry}")

    # RESETS
    for name in RESET_PORTS:
        if name in flat and name in model:
            late = [table[name][1] for table in (flat, model)]
            text = " and ".join("untimed" if value is None else f"{value:.2f} ps" for value in late)
            print(f"NOTE  {args.label} {name}: setup slack {text} (flat and model), not compared")

    print(f"{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
