#!/usr/bin/env python3
import re
import sys


def main():
    source, target, top = sys.argv[1:4]
    names = sys.argv[4:]
    text = open(source).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"strip_ports.py: no module {top} in {source}")
    ports = [port.strip() for port in match.group(1).split(",")]
    kept = [port for port in ports if port.lstrip("\\") not in names]
    if len(ports) - len(kept) != len(names):
        sys.exit(f"strip_ports.py: not every port of {names} is in {top}")
    text = text[:match.start(1)] + ", ".join(kept) + text[match.end(1):]
    for name in names:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)",
                              r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports.py: {count} declarations of output {name}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
