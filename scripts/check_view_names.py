#!/usr/bin/env python3
"""Fail where a view of the portrait outline holds a cell or design under a landscape name."""

import argparse
import re
import sys


def text_hits(path, names):
    pattern = re.compile(r"(?<![\w$\\])(" + "|".join(map(re.escape, names)) + r")(?![\w$])")
    hits = []
    with open(path, errors="replace") as view:
        for number, line in enumerate(view, 1):
            code = line.split("//", 1)[0] if path.endswith(".v") else line
            for match in pattern.finditer(code):
                hits.append(f"{path}:{number}: {match.group(1)}")
    return hits


def gds_hits(path, names):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    return [f"{path}: cell {cell.name}" for cell in layout.each_cell() if cell.name in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+")
    parser.add_argument("--name", action="append", required=True, help="a name that no view may hold")
    args = parser.parse_args()

    hits = []
    for path in args.views:
        try:
            found = gds_hits(path, args.name) if path.endswith(".gds") else text_hits(path, args.name)
        except OSError as error:
            print(f"FAIL names: cannot read {path}: {error}")
            return 1
        hits.extend(found)
    if hits:
        print(f"FAIL names: {len(hits)} uses of {', '.join(args.name)}, first: {hits[0]}")
        return 1
    print(f"PASS names: {len(args.views)} views hold no {' or '.join(args.name)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
