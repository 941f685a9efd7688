#!/usr/bin/env python3
"""Copy Verilog under the portrait outline's module names: a netlist, the RTL or a testbench."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="module to rename, in its declaration and every instance")
    parser.add_argument("--declarations", type=int, default=1,
                        help="renamed module declarations that the file must hold")
    parser.add_argument("--instances", type=int, default=0,
                        help="instances of the renamed modules that the file must hold")
    args = parser.parse_args()

    names = dict(pair.split("=", 1) for pair in args.rename)
    text = open(args.netlist).read()

    # Declarations and instances start a line with the module's name
    pattern = re.compile(r"^(\s*)(module\s+)?(" + "|".join(map(re.escape, names)) + r")(?=[\s(#])", re.M)
    declared = 0
    instances = 0

    def swap(match):
        nonlocal declared, instances
        if match.group(2):
            declared += 1
        else:
            instances += 1
        return match.group(1) + (match.group(2) or "") + names[match.group(3)]

    text = pattern.sub(swap, text)
    if declared != args.declarations:
        sys.exit(f"expected {args.declarations} renamed module declarations, found {declared}")
    if instances != args.instances:
        sys.exit(f"expected {args.instances} renamed instances, found {instances}")
    code = re.sub(r"//.*", "", text)
    left = re.findall(r"\b(?:" + "|".join(map(re.escape, names)) + r")\b", code)
    if left:
        sys.exit(f"{len(left)} uses of the old names are left outside comments")
    open(args.output, "w").write(text)
    print(f"{args.output}: {declared} declarations and {instances} instances renamed")


if __name__ == "__main__":
    main()
