#!/usr/bin/env python3
"""Threshold flavour shares of the standard cells in a level's DEF, and flat over its blocks."""

import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOURS = [("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")]


class ShareError(Exception):
    pass


def components(path):
    """Masters of the COMPONENTS section, with the number of instances of each."""
    masters = {}
    design = None
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                inside = True
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(2)] = masters.get(match.group(2), 0) + 1
    if design is None or declared is None:
        raise ShareError(f"{path}: no DESIGN or COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ShareError(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return design, masters


def count(masters, blocks):
    """Standard cells by flavour, physical-only cells, and instances of blocks and macros."""
    flavours = {flavour: 0 for flavour, _ in FLAVOURS}
    physical = 0
    instances = {}
    for master, number in masters.items():
        match = CELL.search(master)
        if match and PHYSICAL.match(master):
            physical += number
        elif match:
            flavours[match.group(1)] += number
        else:
            instances[master] = number
    for master in instances:
        if master not in blocks and not master.startswith("fake"):
            raise ShareError(f"no flavour for {master}, which is neither an ASAP7 cell, a block given, nor a macro")
    return flavours, physical, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's placed or routed DEF")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF",
                        help="a hardened block placed in the level, and its own DEF")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share allowed, in percent")
    parser.add_argument("--aim", type=float, help="the revision's own aim for the SLVT share, in percent")
    arguments = parser.parse_args()

    try:
        design, masters = components(arguments.def_file)
        block_counts = {}
        for entry in arguments.block:
            name, _, path = entry.partition("=")
            block_design, block_masters = components(path)
            if block_design != name:
                raise ShareError(f"{path} holds {block_design}, not {name}")
            block_counts[name] = count(block_masters, {})[0]
        flavours, physical, instances = count(masters, block_counts)
    except (ShareError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    rows = [(design, flavours)]
    rows.extend((name, counts) for name, counts in block_counts.items())
    placed = {name: instances.get(name, 0) for name in block_counts}
    if block_counts:
        flat = dict(flavours)
        for name, counts in block_counts.items():
            if placed[name] == 0:
                print(f"FAIL {design} places no {name}")
                return 1
            for flavour in flat:
                flat[flavour] += placed[name] * counts[flavour]
        label = " + ".join([design] + [f"{placed[name]} x {name}" for name in block_counts])
        rows.append((f"flat ({label})", flat))

    problems = []
    width = max(len(name) for name, _ in rows)
    print(f"{'level':<{width}}  {'cells':>7}  {'RVT':>7}  {'LVT':>7}  {'SLVT':>7}  {'SLVT %':>6}  {'LVT %':>6}  {'RVT %':>6}")
    for name, counts in rows:
        total = sum(counts.values())
        if total == 0:
            problems.append(f"{name}: no standard cells to count")
            continue
        share = {flavour: 100.0 * counts[flavour] / total for flavour in counts}
        print(f"{name:<{width}}  {total:>7}  {counts['R']:>7}  {counts['L']:>7}  {counts['SL']:>7}  "
              f"{share['SL']:>6.2f}  {share['L']:>6.2f}  {share['R']:>6.2f}")
        if share["SL"] > arguments.limit:
            problems.append(f"{name}: SLVT share {share['SL']:.2f}% above the limit of {arguments.limit:g}%")
        elif arguments.aim is not None and share["SL"] >= arguments.aim:
            problems.append(f"{name}: SLVT share {share['SL']:.2f}% not under the aim of {arguments.aim:g}%")
    print(f"{physical} tap and filler cells of {design} are left out, as are macros and blocks")
    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print(f"PASS SLVT share within {arguments.limit:g}%"
              + (f" and under {arguments.aim:g}%" if arguments.aim is not None else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
