#!/usr/bin/env python3
"""Picture of an ECO round: every cell of the routed layout in grey, macros in
blue, and the cells that the round added, resized, swapped in Vt or moved in
red, against the layout that the round started from."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from eco_touched import DefError, components

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def macro_sizes(lef_list):
    """{macro: (width, height)} in microns from the LEF files that the list names."""
    sizes = {}
    with open(lef_list) as handle:
        paths = [line.strip() for line in handle if line.strip()]
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise DefError(f"{lef_list}: no macro sizes in its LEF files")
    return sizes


def die_area(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) for value in match.groups()]
    raise DefError(f"{path}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF that the round started from")
    parser.add_argument("--eco", required=True, help="routed DEF after the round")
    parser.add_argument("--lefs", required=True, help="file that lists the LEF files, one a line")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    try:
        _, start = components(arguments.start)
        design, eco = components(arguments.eco)
        sizes = macro_sizes(arguments.lefs)
        x0, y0, x1, y1 = die_area(arguments.eco)
    except (DefError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design)
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "cell", "macro", "touched"))}
    top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))

    touched = 0
    for name, (master, _, x, y, _) in eco.items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            print(f"FAIL no LEF size for {master}")
            return 1
        width, height = sizes[master]
        box = db.Box(x, y, x + round(width * 1000), y + round(height * 1000))
        if name not in start or start[name][0] != master or start[name][2:] != eco[name][2:]:
            kind = "touched"
            touched += 1
        elif height > 2.0:
            kind = "macro"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    styles = {"die": ("#000000", 1, False), "cell": ("#c8c8c8", 1, True),
              "macro": ("#6b8fd6", 1, True), "touched": ("#e0201b", 3, True)}
    for kind in ("die", "cell", "macro", "touched"):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[kind] + 0}/0@1"
        properties.source_layer_index = layers[kind]
        properties.source_cellview = index
        color = int(styles[kind][0][1:], 16)
        properties.frame_color = color
        properties.fill_color = color
        properties.width = styles[kind][1]
        properties.dither_pattern = 0 if styles[kind][2] else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(arguments.width * (y1 - y0) / (x1 - x0))
    view.save_image(arguments.out, arguments.width, height)
    print(f"{design}: {touched} touched cells of {sum(1 for entry in eco.values() if not PHYSICAL.match(entry[0]))} drawn in red, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
