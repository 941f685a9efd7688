#!/usr/bin/env python3
"""Instances that an ECO round touched, from the base and ECO DEFs of a level."""

import argparse
import re
import sys

VT = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ENTRY = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


class DefError(Exception):
    pass


def components(path):
    """Design name and {instance: (master, status, x, y, orientation)} of the COMPONENTS section."""
    design = None
    declared = None
    entries = []
    with open(path) as handle:
        inside = False
        text = ""
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                inside = True
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                text += line
                if text.rstrip().endswith(";"):
                    entries.append(text.strip().rstrip(";").strip())
                    text = ""
    if design is None or declared is None:
        raise DefError(f"{path}: no DESIGN or COMPONENTS section")
    if len(entries) != declared:
        raise DefError(f"{path}: {len(entries)} components read, {declared} declared")
    found = {}
    for entry in entries:
        match = ENTRY.match(entry)
        if not match:
            raise DefError(f"{path}: unread component '{entry[:60]}'")
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        if not place or place.group(1) == "UNPLACED":
            raise DefError(f"{path}: {name} is not placed")
        status, x, y, orientation = place.groups()
        found[name] = (master, status, int(x), int(y), orientation)
    return design, found


def compare(base, eco):
    """Counts of touched instances, cells and physical cells apart."""
    counts = {kind: dict.fromkeys(("base", "added", "removed", "resized", "vt_swapped", "moved"), 0)
              for kind in ("cells", "physical")}

    # Cells by name
    for name, (master, _, x, y, orientation) in base.items():
        if PHYSICAL.match(master):
            continue
        counts["cells"]["base"] += 1
        if name not in eco:
            counts["cells"]["removed"] += 1
            continue
        new_master, _, new_x, new_y, new_orientation = eco[name]
        if new_master != master:
            old_vt, new_vt = VT.match(master), VT.match(new_master)
            if old_vt and new_vt and old_vt.group(1) == new_vt.group(1):
                counts["cells"]["vt_swapped"] += 1
            else:
                counts["cells"]["resized"] += 1
        elif (new_x, new_y, new_orientation) != (x, y, orientation):
            counts["cells"]["moved"] += 1
    counts["cells"]["added"] = sum(1 for name, entry in eco.items()
                                   if name not in base and not PHYSICAL.match(entry[0]))

    # Taps by name; fillers by master and place, since a refill names them anew
    def physical(components):
        taps = {name: entry for name, entry in components.items()
                if PHYSICAL.match(entry[0]) and not entry[0].startswith("FILLER")}
        fills = {(entry[0], entry[2], entry[3], entry[4]) for entry in components.values()
                 if entry[0].startswith("FILLER")}
        return taps, fills

    base_taps, base_fills = physical(base)
    eco_taps, eco_fills = physical(eco)
    counts["physical"]["base"] = len(base_taps) + len(base_fills)
    for name, entry in base_taps.items():
        if name not in eco_taps:
            counts["physical"]["removed"] += 1
        elif eco_taps[name][0] != entry[0]:
            counts["physical"]["resized"] += 1
        elif eco_taps[name][2:] != entry[2:]:
            counts["physical"]["moved"] += 1
    counts["physical"]["added"] = sum(1 for name in eco_taps if name not in base_taps) + len(eco_fills - base_fills)
    counts["physical"]["removed"] += len(base_fills - eco_fills)
    return counts


def touched(counts):
    return sum(counts[key] for key in ("added", "removed", "resized", "vt_swapped", "moved"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base revision's routed DEF")
    parser.add_argument("--eco", required=True, help="the ECO revision's routed DEF")
    parser.add_argument("--limit", type=float, required=True, help="highest share of touched instances, in percent")
    arguments = parser.parse_args()

    try:
        base_design, base = components(arguments.base)
        eco_design, eco = components(arguments.eco)
        if base_design != eco_design:
            raise DefError(f"{arguments.base} holds {base_design}, {arguments.eco} holds {eco_design}")
        counts = compare(base, eco)
        if counts["cells"]["base"] == 0:
            raise DefError(f"{arguments.base}: no cells to count")
    except (DefError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"{'':<17}  {'base':>7}  {'added':>6}  {'removed':>7}  {'resized':>7}  {'Vt swap':>7}  {'moved':>6}  {'touched':>7}")
    for kind, label in (("cells", "cells and macros"), ("physical", "taps and fillers")):
        row = counts[kind]
        print(f"{label:<17}  {row['base']:>7}  {row['added']:>6}  {row['removed']:>7}  {row['resized']:>7}  "
              f"{row['vt_swapped']:>7}  {row['moved']:>6}  {touched(row):>7}")

    # Both readings, with taps and fillers and without; the larger share is judged
    cells_share = 100.0 * touched(counts["cells"]) / counts["cells"]["base"]
    all_share = 100.0 * (touched(counts["cells"]) + touched(counts["physical"])) / (
        counts["cells"]["base"] + counts["physical"]["base"])
    share = max(cells_share, all_share)
    print(f"{base_design}: touched {cells_share:.2f}% of cells and macros, {all_share:.2f}% of all instances")
    if share > arguments.limit:
        print(f"FAIL {base_design}: touched share {share:.2f}% above the limit of {arguments.limit:g}%")
        return 1
    print(f"PASS {base_design}: touched share {share:.2f}% within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
