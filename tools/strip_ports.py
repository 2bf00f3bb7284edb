import re
import sys


def strip(text, top, ports):
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {top}")
    kept = [name.strip() for name in header.group(1).split(",") if name.strip() not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"no output {port} in {top}")
    return text


def main():
    source, target, top, *ports = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(strip(text, top, ports))


if __name__ == "__main__":
    main()
