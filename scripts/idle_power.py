#!/usr/bin/env python3
"""Idle standard-cell power as a share of full load, from two sign-off power runs of one layout."""

import argparse
import json
import re
import sys
from pathlib import Path

NEEDED = ("power_mw", "macro_power_mw", "workload_ns")
SETTLED = ("PASS", "OPEN", "PARTIAL")
WINDOW = re.compile(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)")
TOTAL = re.compile(r"on the run (.+), mode (\S+), corner (\S+)$")
PERIOD = re.compile(r"signs it off at (\S+) ns$")


class PowerError(Exception):
    pass


class Run:
    """The power figures of one run, and what they were measured on."""

    def __init__(self, place):
        path = Path(place)
        if path.is_dir():
            path = path / "report.json"
        self.place = str(path.parent) if path.name == "report.json" else str(path)
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise PowerError(f"{path}: {error}") from None
        check = report.get("checks", {}).get("power", {})
        status = check.get("status", "missing")
        verdict = report.get("verdict", "missing")
        if status != "pass" or verdict not in SETTLED:
            raise PowerError(f"{self.place}: the power check did not pass (power {status}, verdict {verdict})")

        figures = report.get("figures", {})
        missing = [name for name in NEEDED if not isinstance(figures.get(name), (int, float))]
        if missing:
            raise PowerError(f"{self.place}: no figure {', '.join(missing)}")
        self.total_mw = float(figures["power_mw"])
        self.macro_mw = float(figures["macro_power_mw"])
        self.length_ns = float(figures["workload_ns"])
        self.cells_mw = self.total_mw - self.macro_mw
        if self.length_ns <= 0:
            raise PowerError(f"{self.place}: the measured stretch is empty ({self.length_ns:g} ns)")
        if self.cells_mw < 0:
            raise PowerError(f"{self.place}: macros take {self.macro_mw:.4g} mW of a total of {self.total_mw:.4g} mW")

        totals = [TOTAL.search(item.get("text", "")) for item in check.get("items", []) if item.get("name") == "total"]
        if not totals or not totals[0]:
            raise PowerError(f"{self.place}: the power check names no run, mode or corner")
        self.workload, self.mode, self.corner = totals[0].groups()

        self.period_ns = None
        for item in check.get("items", []):
            match = PERIOD.search(item.get("text", ""))
            if item.get("name") == "period/clk" and match:
                self.period_ns = float(match.group(1))

        self.window = None
        for note in check.get("notes", []):
            match = WINDOW.search(note)
            if match:
                self.window = tuple(float(word) for word in match.groups())
        self.inputs = report.get("inputs", {})

    def span(self):
        if self.window is None:
            return f"whole run, {self.length_ns:g} ns"
        start, end, length = self.window
        return f"{start:g} to {end:g} ns of {length:g}"


def compare_inputs(busy, idle):
    """Both activities must be measured on the same netlist, parasitics and constraints."""
    layouts = [name for name in busy.inputs if name.endswith((".def", ".odb"))]
    if not layouts:
        raise PowerError(f"{busy.place}: no layout among the run's inputs")
    for name in layouts:
        if name not in idle.inputs:
            raise PowerError(f"{idle.place} was not measured on {name}")
    changed = sorted(name for name in busy.inputs.keys() & idle.inputs.keys() if busy.inputs[name] != idle.inputs[name])
    if changed:
        raise PowerError(f"{busy.place} and {idle.place} differ in {', '.join(changed)}")


def check_pair(busy, idle, corner, period_ns):
    compare_inputs(busy, idle)
    for run in (busy, idle):
        if run.corner != corner:
            raise PowerError(f"{run.place}: measured at corner {run.corner}, not {corner}")
        if period_ns is None:
            continue
        if run.period_ns is None:
            raise PowerError(f"{run.place}: the power check names no period of clk")
        if abs(run.period_ns - period_ns) > 5e-4:
            raise PowerError(f"{run.place}: clk signed off at {run.period_ns:g} ns, not {period_ns:g} ns")
    if idle.window is None:
        raise PowerError(f"{idle.place}: the idle run has no window, so it counts the busy start as well")
    start, end, _ = idle.window
    if end <= start:
        raise PowerError(f"{idle.place}: the idle window {start:g} to {end:g} ns is empty")


def show(label, run, count=1):
    scale = f"{count} x " if count != 1 else ""
    print(f"{label:<10} {scale}{run.place}  run {run.workload}, {run.span()}: {run.total_mw:.4f} mW, "
          f"macros {run.macro_mw:.4f} mW, standard cells {run.cells_mw:.4f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--busy", required=True, help="the full-load run: its folder or report.json")
    parser.add_argument("--idle", required=True, help="the idle run: its folder or report.json")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("BUSY", "IDLE", "COUNT"),
                        help="a hardened block's own two runs, and how often the level places it")
    parser.add_argument("--limit", type=float, required=True, help="highest idle share allowed, in percent")
    parser.add_argument("--corner", default="SS", help="the corner that the target is stated at")
    parser.add_argument("--period", type=float, help="the period of clk in ns that both runs must be signed off at")
    arguments = parser.parse_args()

    try:
        busy = Run(arguments.busy)
        idle = Run(arguments.idle)
        check_pair(busy, idle, arguments.corner, arguments.period)
        blocks = []
        for block_busy, block_idle, count in arguments.block:
            if not count.isdigit() or int(count) == 0:
                raise PowerError(f"the block count {count!r} is not a whole number above zero")
            pair = (Run(block_busy), Run(block_idle), int(count))
            check_pair(*pair[:2], arguments.corner, arguments.period)
            blocks.append(pair)
    except PowerError as error:
        print(f"FAIL {error}")
        return 1

    show("full load", busy)
    show("idle", idle)
    busy_mw = busy.cells_mw
    idle_mw = idle.cells_mw
    for block_busy, block_idle, count in blocks:
        show("full load", block_busy, count)
        show("idle", block_idle, count)
        busy_mw += count * block_busy.cells_mw
        idle_mw += count * block_idle.cells_mw
    if blocks:
        print(f"standard cells of the level and its blocks: full load {busy_mw:.4f} mW, idle {idle_mw:.4f} mW")

    if busy_mw <= 0:
        print(f"FAIL full-load standard-cell power is {busy_mw:.4g} mW")
        return 1
    share = 100.0 * idle_mw / busy_mw
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    relation = "within" if share <= arguments.limit else "above"
    print(f"{verdict} idle standard-cell power is {share:.2f}% of full load at {arguments.corner}, "
          f"{relation} the limit of {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
