#!/usr/bin/env python3
"""Design description of an ECO revision, with its paths in the revision's sources folder"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", help="the revision's sources folder, from the project's root")
    parser.add_argument("output", help="design description to write")
    parser.add_argument("--top", help="a derivative top level, rtl/TOP.sv in the sources with the ports of fde, which "
                        "the bench instantiates through its FDE_TOP define")
    args = parser.parse_args()

    # Read the revision's own description
    with open(os.path.join(args.sources, "design.json")) as handle:
        design = json.load(handle)

    # Put the derivative's top level around the revision's RTL
    if args.top:
        design["top"] = args.top
        design["files"].append(f"rtl/{args.top}.sv")
        design["bench"]["defines"] = {**design["bench"].get("defines", {}), "FDE_TOP": args.top}

    # Point the RTL, the bench, the model and the specification into the sources folder
    def moved(path):
        return os.path.join(args.sources, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path) for path in design["bench"][key]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        print(f"revision design: FAIL, missing {missing[0]}")
        return 1

    # Write it
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"revision design: wrote {args.output} with {len(design['files'])} RTL files")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
