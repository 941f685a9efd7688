#!/usr/bin/env python3
"""Draw the global route's demand against the routing tracks, one pixel block per routing cell."""

import argparse
import re
import struct
import sys
import zlib

# Track pitch of each routing layer in um, and whether it runs east and west
LAYERS = {"M2": (0.036, True), "M3": (0.036, False), "M4": (0.048, True),
          "M5": (0.048, False), "M6": (0.064, True), "M7": (0.064, False)}


def read_guides(path):
    """Every guide box of every net as (x1, y1, x2, y2, layer) in database units."""
    boxes = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4] in LAYERS:
                boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    if not boxes:
        raise SystemExit(f"no guide on {', '.join(LAYERS)} in {path}")
    return boxes


def read_def(path):
    """Die, database units, and the placed blocks with their masters."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    blocks = []
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        blocks.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return units, die, blocks


def read_lef_sizes(paths):
    """Size and the highest obstructed routing layer of every macro in the LEFs."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            obstruction = re.search(r"OBS(.*?)END", body, re.S)
            layers = re.findall(r"LAYER (M\d)", obstruction.group(1)) if obstruction else []
            if size and layers:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), max(int(layer[1:]) for layer in layers))
    return sizes


def png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(ratio):
    """Dark blue when empty, through green and yellow to red at full, white above full."""
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (10, 10, 60)), (0.4, (20, 140, 60)), (0.7, (230, 220, 40)), (1.0, (220, 30, 20))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros and blocks, for their obstructions")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--scale", type=int, default=2, help="pixels a routing cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = [name for name in LAYERS if int(name[1:]) <= int(args.top_layer[1:])]
    units, (die_x1, die_y1, die_x2, die_y2), blocks = read_def(args.def_file)
    boxes = [box for box in read_guides(args.guides) if box[4] in layers]
    cell = min(box[2] - box[0] for box in boxes)
    columns = (die_x2 - die_x1 + cell - 1) // cell
    rows = (die_y2 - die_y1 + cell - 1) // cell

    demand = [[0.0] * columns for _ in range(rows)]
    for x1, y1, x2, y2, layer in boxes:
        for row in range((y1 - die_y1) // cell, min(rows, (y2 - die_y1 - 1) // cell + 1)):
            for column in range((x1 - die_x1) // cell, min(columns, (x2 - die_x1 - 1) // cell + 1)):
                demand[row][column] += 1

    # Tracks of the routing layers over each cell, less those under a macro's obstruction
    tracks = {name: cell / units / LAYERS[name][0] for name in layers}
    capacity = [[sum(tracks.values())] * columns for _ in range(rows)]
    sizes = read_lef_sizes(args.lef)
    for master, x, y, orient in blocks:
        if master not in sizes:
            continue
        width, height, highest = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocked = sum(tracks[name] for name in layers if int(name[1:]) <= highest)
        x2 = x + round(width * units)
        y2 = y + round(height * units)
        # A cell that the macro covers in part loses that part of the tracks
        for row in range((y - die_y1) // cell, min(rows, (y2 - die_y1 - 1) // cell + 1)):
            cell_y1 = die_y1 + row * cell
            high = (min(y2, cell_y1 + cell) - max(y, cell_y1)) / cell
            for column in range((x - die_x1) // cell, min(columns, (x2 - die_x1 - 1) // cell + 1)):
                cell_x1 = die_x1 + column * cell
                wide = (min(x2, cell_x1 + cell) - max(x, cell_x1)) / cell
                capacity[row][column] -= blocked * high * wide

    ratios = [[demand[row][column] / capacity[row][column] if capacity[row][column] > 1e-6 else 0.0
               for column in range(columns)] for row in range(rows)]
    full = sum(ratio > 1.0 for line in ratios for ratio in line)
    busiest = max(ratio for line in ratios for ratio in line)
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line.extend(colour(ratios[row][column]) * args.scale)
        pixels.extend([line] * args.scale)
    png(args.out, columns * args.scale, rows * args.scale, pixels)
    print(f"{args.out}: {columns} x {rows} cells of {cell / units:.2f} um, busiest {100 * busiest:.0f}%, "
          f"{full} cells ({100 * full / (rows * columns):.2f}%) over their tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
