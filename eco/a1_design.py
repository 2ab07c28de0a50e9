#!/usr/bin/env python3
"""Design description of revision A1 for the sign-off command, from the
patched tree's own, with every path pointing into that tree and the bench
reading the tree's cases.
"""
import json
import sys


def main():
    tree, level, target = sys.argv[1:4]
    with open(f"{tree}/designs/{level}.json") as source:
        design = json.load(source)

    def inside(path):
        return f"{tree}/{path}"

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    if not bench["data"]:
        sys.exit(f"a1_design.py: the bench of {level} names no case folder")
    bench["plusargs"] = [f"{plusargs} +cases={bench['data'][0]}" for plusargs in bench["plusargs"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = inside(design[key])
    with open(target, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
