#!/usr/bin/env python3
"""Write a level's design description for the portrait outline."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=COPY",
                        help="source file to replace by its renamed copy, in the design and the bench")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="module renamed in the list of macros")
    args = parser.parse_args()

    swaps = dict(pair.split("=", 1) for pair in args.swap)
    design = json.load(open(args.design))
    renames = dict(pair.split("=", 1) for pair in args.rename)
    design["top"] = args.top
    design["macros"] = [renames.get(name, name) for name in design["macros"]]
    design["files"] = [swaps.get(name, name) for name in design["files"]]
    design["bench"]["files"] = [swaps.get(name, name) for name in design["bench"]["files"]]
    used = set(design["files"]) | set(design["bench"]["files"])
    unused = [name for name in swaps.values() if name not in used]
    if unused:
        raise SystemExit(f"{args.design} lists no file for {unused}")
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
