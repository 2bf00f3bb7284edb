import re
import sys

ENDPOINT = re.compile(r"^Endpoint (\S+), slack (\S+), from (\S+)")


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)
    return head[0] if len(head) > 1 else "(top)"


def main():
    worst = {}
    failing = {}
    with open(sys.argv[1]) as file:
        for line in file:
            match = ENDPOINT.match(line)
            if not match:
                continue
            end, slack, start = match.group(1), float(match.group(2)), match.group(3)
            unit = unit_of(end)
            failing[unit] = failing.get(unit, 0) + (slack < 0)
            if unit not in worst or slack < worst[unit][0]:
                worst[unit] = (slack, start, end)

    print(f"{'unit':18} {'worst ps':>9} {'failing':>8}  path")
    for unit, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{unit:18} {slack:9.1f} {failing[unit]:8d}  {start} -> {end}")


if __name__ == "__main__":
    main()
