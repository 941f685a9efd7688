#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import tomllib

ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
ALLOWED_ORIENTATIONS = {"R0", "MY", "MX"}
SETTINGS = ["utilization", "utilization_rule", "macro_halo", "min_row_width", "pin_sides", "scan_chains", "free_macros",
            "scan_enable", "sync_first_stage", "signal_layers", "clock_layers",
            "top_routing_layer", "supply_pin_layer", "scan_map", "tech_lef", "cell_lefs",
            "macro_lefs", "block_lefs", "row_height", "max_channel", "core_margin"]
FLUSH_TOLERANCE = 0.05


class CheckError(Exception):
    pass


def read_settings(flow_dir, level, pnr_dir):
    """Source the flow's own settings in tclsh and return them as Tcl lists."""
    lines = [
        "set ::env(PNR_DIR) {%s}" % pnr_dir,
        "source {%s}" % os.path.join(flow_dir, "platform.tcl"),
        "source {%s}" % os.path.join(flow_dir, level, "settings.tcl"),
        "foreach name {%s} {" % " ".join(SETTINGS),
        "    if {[info exists $name]} {",
        "        puts \"$name\\t[string map {\\n { }} [set $name]]\"",
        "    }",
        "}",
    ]
    script = "\n".join(lines) + "\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"settings of {level} do not load: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    """Split a Tcl list of plain words and braced groups."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lefs(paths):
    """Sizes, classes and pin directions and sides of every macro in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)(?: (\w+))?", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "subclass": (kind.group(2) or "") if kind else "",
                "pins": pins,
            }
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise CheckError("DEF has no DIEAREA")
    design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, row.groups())
        design["rows"].append((x / scale, y / scale, count_x * step_x / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if found:
            name, master, _, x, y, orient = found.groups()
            design["components"][unescape(name)] = {
                "master": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
        elif statement.strip().startswith("-"):
            name, master = statement.split()[1:3]
            design["components"][unescape(name)] = {"master": master, "x": None, "y": None,
                                                    "orient": None}

    for statement in section("PINS").split(";"):
        if not statement.strip().startswith("-"):
            continue
        name = unescape(statement.split()[1])
        net = re.search(r"\+ NET (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        special = "+ SPECIAL" in statement
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "net": unescape(net.group(1)) if net else name,
            "layer": layer.group(1) if layer else None,
            "box": tuple(int(v) / scale for v in layer.groups()[1:]) if layer else None,
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "special": special,
        }

    for statement in section("NETS").split(";"):
        if not statement.strip().startswith("-"):
            continue
        name = unescape(statement.split()[1])
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in
                                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]

    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    return design


def footprint(component, master):
    """Placed box of a component, after its orientation."""
    orient = ORIENTATIONS.get(component["orient"], component["orient"])
    width, height = master["width"], master["height"]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(master, orient):
    """Edge of the placed macro that holds its signal pins: left, right, bottom or top."""
    xs, ys = [], []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            xs.append((x1 + x2) / 2)
            ys.append((y1 + y2) / 2)
    if not xs:
        return None
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    width, height = master["width"], master["height"]
    distances = {"left": x, "right": width - x, "bottom": y, "top": height - y}
    side = min(distances, key=distances.get)
    mirror = {"MY": {"left": "right", "right": "left"},
              "MX": {"bottom": "top", "top": "bottom"},
              "R180": {"left": "right", "right": "left", "bottom": "top", "top": "bottom"}}
    return mirror.get(orient, {}).get(side, side)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else None


class Checker:
    def __init__(self, design, masters, partitions, settings, limits, tolerance):
        self.partitions = partitions
        self.design = design
        self.masters = masters
        self.settings = settings
        self.limits = limits
        self.tolerance = tolerance
        self.failures = 0
        rows = design["rows"]
        if not rows:
            raise CheckError("DEF has no rows")
        self.row_height = float(settings["row_height"])

        # The floorplan sets the core a fixed margin inside the die. Rows can't
        # stand for it, since a level may leave none beside its blocks.
        margin = float(settings["core_margin"])
        die_x1, die_y1, die_x2, die_y2 = design["die"]
        self.core = (die_x1 + margin, die_y1 + margin, die_x2 - margin, die_y2 - margin)
        self.macros = {name: c for name, c in design["components"].items()
                       if masters.get(c["master"], {}).get("class") == "BLOCK"}

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def run(self, name, check):
        try:
            check()
        except CheckError as error:
            self.report(name, False, f"cannot run: {error}")
        except (KeyError, ValueError, IndexError) as error:
            self.report(name, False, f"cannot run: {type(error).__name__} {error}")

    def master(self, component):
        master = self.masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        return master

    def utilization(self):
        """Cells, taps and SRAMs over the core. Hardened partitions are taken out of both,
        and at a level whose rule is a ceiling the figure may lie anywhere below it."""
        target = float(self.settings["utilization"])
        rule = self.settings.get("utilization_rule", "target")
        area = 0.0
        partitions = 0.0
        for component in self.design["components"].values():
            master = self.master(component)
            if master["class"] == "CORE" and master["subclass"] not in ("", "WELLTAP"):
                continue
            if component["master"] in self.partitions:
                partitions += master["width"] * master["height"]
            else:
                area += master["width"] * master["height"]
        x1, y1, x2, y2 = self.core
        value = area / ((x2 - x1) * (y2 - y1) - partitions)
        if rule == "ceiling":
            passed = value <= target + self.tolerance
            goal = f"at most {100 * target:.0f}% + {100 * self.tolerance:.0f} points, partitions left out"
        else:
            passed = abs(value - target) <= self.tolerance
            goal = f"target {100 * target:.0f}% +- {100 * self.tolerance:.0f} points"
        self.report("utilization", passed,
                    f"{100 * value:.1f}% of a {x2 - x1:.2f} x {y2 - y1:.2f} um core ({goal})")

    def keepouts(self):
        halo_x, halo_y = map(float, tcl_list(self.settings["macro_halo"]))
        min_row = float(self.settings["min_row_width"])
        if not self.macros:
            raise CheckError("no macros in the DEF")
        grown = {}
        for name, component in self.macros.items():
            if component["x"] is None:
                raise CheckError(f"{name} is not placed")
            x1, y1, x2, y2 = footprint(component, self.master(component))
            grown[name] = (x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y)
        intruders = []
        for name, component in self.design["components"].items():
            if name in self.macros or component["x"] is None:
                continue
            box = footprint(component, self.master(component))
            for macro, halo in grown.items():
                if overlaps(box, halo):
                    intruders.append(f"{name} in the keep-out of {macro}")
        for x, y, width in self.design["rows"]:
            row = (x, y, x + width, y + self.row_height)
            for macro, halo in grown.items():
                if overlaps(row, halo):
                    intruders.append(f"row at y {y:.3f} in the keep-out of {macro}")
        narrow = [f"row at ({x:.2f}, {y:.2f}) is {width:.2f} um wide"
                  for x, y, width in self.design["rows"] if width < min_row - 1e-6]
        problems = intruders + narrow
        self.report("keep-outs", not problems,
                    f"{len(self.macros)} macros, halo {halo_x} x {halo_y} um, rows at least "
                    f"{min_row} um" + (f"; {len(problems)} faults, first: {problems[0]}" if problems else ""))

    def macro_placement(self):
        if not self.macros:
            raise CheckError("no macros in the DEF")
        min_row = float(self.settings["min_row_width"])
        boxes = {name: footprint(c, self.master(c)) for name, c in self.macros.items()}
        problems = []
        cx1, cy1, cx2, cy2 = self.core
        for name, component in self.macros.items():
            orient = ORIENTATIONS.get(component["orient"], component["orient"])
            if orient not in ALLOWED_ORIENTATIONS:
                problems.append(f"{name} in {orient}")
                continue
            x1, y1, x2, y2 = boxes[name]
            if x1 < cx1 - 1e-6 or y1 < cy1 - 1e-6 or x2 > cx2 + 1e-6 or y2 > cy2 + 1e-6:
                problems.append(f"{name} leaves the core")
            touches_edge = min(abs(x1 - cx1), abs(y1 - cy1), abs(cx2 - x2), abs(cy2 - y2)) <= FLUSH_TOLERANCE
            touches_macro = False
            for other, (ox1, oy1, ox2, oy2) in boxes.items():
                if other == name:
                    continue
                beside = (abs(x1 - ox2) <= FLUSH_TOLERANCE or abs(ox1 - x2) <= FLUSH_TOLERANCE) \
                    and y1 < oy2 and oy1 < y2
                stacked = (abs(y1 - oy2) <= FLUSH_TOLERANCE or abs(oy1 - y2) <= FLUSH_TOLERANCE) \
                    and x1 < ox2 and ox1 < x2
                touches_macro = touches_macro or beside or stacked
            free = any(fnmatch.fnmatchcase(name, pattern) for pattern in tcl_list(self.settings.get("free_macros", "")))
            if not (touches_edge or touches_macro or free):
                problems.append(f"{name} is flush with neither an edge nor a macro")
            side = pin_side(self.master(component), orient)
            room = {"left": x1 - cx1, "right": cx2 - x2, "bottom": y1 - cy1, "top": cy2 - y2}
            if side is None:
                problems.append(f"{name} has no signal pins in its LEF")
            elif room[side] < min_row:
                problems.append(f"{name} faces its pins {side}, {room[side]:.2f} um from the core edge")
        if "max_channel" in self.settings:
            problems += self.channels(boxes)
        self.report("macro orientation", not problems,
                    f"{len(self.macros)} macros in R0 or a mirror, flush, pins facing the logic"
                    + (f"; {len(problems)} faults, first: {problems[0]}" if problems else ""))

    def channels(self, boxes):
        """Channels between neighbouring partitions, along the axis that they line up on."""
        parts = [boxes[name] for name in self.macros if self.macros[name]["master"] in self.partitions]
        if len(parts) < 2:
            return []
        along_x = all(a[1] < b[3] and b[1] < a[3] for a in parts for b in parts)
        along_y = all(a[0] < b[2] and b[0] < a[2] for a in parts for b in parts)
        if along_x == along_y:
            return ["the partitions line up on neither axis"]
        low, high = (0, 2) if along_x else (1, 3)
        line = sorted(parts, key=lambda box: box[low])
        problems = []
        for first, second in zip(line, line[1:]):
            channel = second[low] - first[high]
            if channel < -1e-6 or channel > float(self.settings["max_channel"]) + 1e-6:
                problems.append(f"a channel of {channel:.3f} um between partitions along {'x' if along_x else 'y'}")
        return problems

    def pin_sides(self):
        rules = [tcl_list(rule) for rule in tcl_list(self.settings["pin_sides"])]
        die_x1, die_y1, die_x2, die_y2 = self.design["die"]
        wrong = []
        checked = 0
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                continue
            edge = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
            if edge is None:
                wrong.append(f"{name} has no planned edge")
                continue
            if pin["at"] is None or pin["box"] is None:
                wrong.append(f"{name} is not placed")
                continue
            x, y = pin["at"]
            bx1, by1, bx2, by2 = pin["box"]
            actual = {"left": x + bx1 <= die_x1 + 1e-6, "right": x + bx2 >= die_x2 - 1e-6,
                      "bottom": y + by1 <= die_y1 + 1e-6, "top": y + by2 >= die_y2 - 1e-6}
            if not actual.get(edge):
                sides = [side for side, on in actual.items() if on] or ["inside"]
                wrong.append(f"{name} on {'/'.join(sides)}, planned {edge}")
            checked += 1
        if checked == 0 and not wrong:
            raise CheckError("no signal pins in the DEF")
        self.report("pin sides", not wrong,
                    f"{checked} pins" + (f"; {len(wrong)} off their edge, first: {wrong[0]}" if wrong else " on their planned edges"))

    def clock_root(self, net, drivers, seen=0):
        """Port at the root of a clock net, through buffers, inverters and clock gates."""
        if seen > 64:
            raise CheckError(f"clock net {net} loops")
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        component = self.design["components"][inst]
        master = self.master(component)
        for input_pin in ("CLK", "A"):
            upstream = self.net_of.get((inst, input_pin))
            if input_pin in master["pins"] and upstream:
                return self.clock_root(upstream[0], drivers, seen + 1)
        return None

    def scan_successors(self, net, loads, out_pin):
        """Flops whose SI a net reaches through buffers and inverters, and whether it reaches the scan output."""
        flops, reaches_out, pending, seen = [], False, [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if ("PIN", out_pin) in self.design["nets"][current]:
                reaches_out = True
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    continue
                if pin == "SI":
                    flops.append(inst)
                    continue
                master = self.design["components"][inst]["master"]
                if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    pending.extend(self.net_of.get((inst, "Y"), []))
        return flops, reaches_out

    def chains(self):
        chain_specs = [tcl_list(spec) for spec in tcl_list(self.settings["scan_chains"])]
        scan_masters = tcl_list(self.settings["scan_map"])[1::2]
        sync_pattern = self.settings.get("sync_first_stage", "")
        nets = self.design["nets"]
        drivers, loads = {}, {}
        self.net_of = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                self.net_of.setdefault((inst, pin), []).append(net)
                if inst == "PIN":
                    port = self.design["pins"].get(pin)
                    if port is None:
                        raise CheckError(f"net {net} names unknown pin {pin}")
                    direction = "OUTPUT" if port["direction"] == "INPUT" else "INPUT"
                else:
                    component = self.design["components"].get(inst)
                    if component is None:
                        raise CheckError(f"net {net} names unknown instance {inst}")
                    direction = self.master(component)["pins"].get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    drivers[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
        scan_flops = {name for name, c in self.design["components"].items()
                      if c["master"].split("_")[0] in scan_masters}
        if not scan_flops:
            raise CheckError("no scan flops in the DEF")
        on_chain = set()
        problems = []
        lengths = {}
        for index, clock in chain_specs:
            net = next(iter(self.net_of.get(("PIN", f"scan_in[{index}]"), [])), None)
            if net is None:
                problems.append(f"scan_in[{index}] drives nothing")
                continue
            length, clocks, last = 0, set(), None
            while True:
                successors, reaches_out = self.scan_successors(net, loads, f"scan_out[{index}]")
                if len(successors) > 1:
                    problems.append(f"chain {index} forks at net {net}")
                    break
                if successors:
                    flop = successors[0]
                    if flop in on_chain:
                        problems.append(f"chain {index} meets {flop} twice")
                        break
                    on_chain.add(flop)
                    length += 1
                    last = flop
                    clock_net = self.net_of.get((flop, "CLK"), [None])[0]
                    clocks.add(self.clock_root(clock_net, drivers))
                    outputs = self.net_of.get((flop, "QN"), []) or self.net_of.get((flop, "Q"), [])
                    if not outputs:
                        problems.append(f"chain {index} stops at {flop}, whose output is open")
                        break
                    net = outputs[0]
                    continue
                if not reaches_out:
                    problems.append(f"chain {index} ends at net {net} after {length} flops, "
                                    f"short of scan_out[{index}]")
                break
            lengths[index] = (length, clock)
            if clocks != {clock}:
                problems.append(f"chain {index} has clocks {sorted(str(c) for c in clocks)}, planned {clock}")
            if last and sync_pattern and fnmatch.fnmatchcase(last, sync_pattern):
                problems.append(f"chain {index} ends on synchronizer stage {last}")
        left_out = scan_flops - on_chain
        if left_out:
            problems.append(f"{len(left_out)} scan flops on no chain, such as {sorted(left_out)[0]}")
        for clock in {c for _, c in lengths.values()}:
            sizes = [n for n, c in lengths.values() if c == clock]
            if max(sizes) - min(sizes) > max(1, 0.02 * max(sizes)):
                problems.append(f"chains on {clock} are unbalanced: {sorted(sizes)}")
        summary = ", ".join(f"{i}: {n} on {c}" for i, (n, c) in sorted(lengths.items(), key=lambda x: int(x[0])))
        self.report("scan chains", not problems,
                    f"{len(chain_specs)} chains ({summary})" + (f"; {problems[0]}" if problems else ""))

    def routing_layers(self):
        routing = self.limits.get("routing")
        if not routing:
            raise CheckError("the limits have no [routing] table")
        top = layer_number(routing["top_layer"])
        supply = layer_number(routing["top_supply_layer"])
        problems = []
        if self.settings.get("top_routing_layer") != routing["top_layer"]:
            problems.append(f"flow's top layer {self.settings.get('top_routing_layer')}, planned {routing['top_layer']}")
        for name in ("signal_layers", "clock_layers"):
            highest = self.settings[name].split("-")[-1]
            if layer_number(highest) is None or layer_number(highest) > top:
                problems.append(f"{name} reach {highest}")
        if self.settings.get("supply_pin_layer") != routing["top_supply_layer"]:
            problems.append(f"supply pins on {self.settings.get('supply_pin_layer')}, planned {routing['top_supply_layer']}")
        for name, pin in self.design["pins"].items():
            number = layer_number(pin["layer"])
            limit = supply if pin["special"] else top
            if number is not None and number > limit:
                problems.append(f"pin {name} on {pin['layer']}")
        high = [layer for layer in self.design["special_layers"] if (layer_number(layer) or 0) > supply]
        if high:
            problems.append(f"supply wires on {sorted(high)}")
        self.report("routing layers", not problems,
                    f"signals to {routing['top_layer']}, supply to {routing['top_supply_layer']}"
                    + (f"; {problems[0]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--limits", help="default: signoff/LEVEL.limits.toml")
    parser.add_argument("--pnr-dir", default=None, help="default: the DEF's folder")
    parser.add_argument("--tolerance", type=float, default=0.03,
                        help="utilization tolerance as a fraction (default 0.03)")
    args = parser.parse_args()

    try:
        settings = read_settings(args.flow, args.level,
                                 args.pnr_dir or os.path.dirname(os.path.abspath(args.def_file)))
        with open(args.limits or f"signoff/{args.level}.limits.toml", "rb") as handle:
            limits = tomllib.load(handle)
        lefs = [settings["tech_lef"]] + tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"])
        masters = read_lefs(lefs)
        partitions = read_lefs(tcl_list(settings.get("block_lefs", "")))
        masters.update(partitions)
        design = read_def(args.def_file)
        checker = Checker(design, masters, set(partitions), settings, limits, args.tolerance)
    except (CheckError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL floorplan: cannot run: {error}")
        return 1

    checker.run("utilization", checker.utilization)
    checker.run("keep-outs", checker.keepouts)
    checker.run("macro orientation", checker.macro_placement)
    checker.run("pin sides", checker.pin_sides)
    checker.run("scan chains", checker.chains)
    checker.run("routing layers", checker.routing_layers)
    print(f"{checker.failures} of 6 checks failed" if checker.failures else "all 6 checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
