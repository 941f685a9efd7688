#!/usr/bin/env python3
"""A copy of an RTL file with the reset of one register taken out, for the reset check to fail on."""

import argparse
import re
import sys

RESET_BRANCH = re.compile(r"\bif\s*\(\s*!\s*\w*rst\w*\s*\)\s*begin\b")


def remove_reset(text, register):
    """Drops the first assignment to the register inside a reset branch."""
    lines = text.splitlines(keepends=True)
    assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=")
    depth = 0
    for number, line in enumerate(lines):
        if depth == 0 and RESET_BRANCH.search(line):
            depth = 1
            continue
        if depth:
            if assignment.match(line):
                del lines[number]
                return "".join(lines), number + 1
            depth += len(re.findall(r"\bbegin\b", line)) - len(re.findall(r"\bend\b", line))
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True)
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text, line = remove_reset(handle.read(), arguments.register)
    if text is None:
        print(f"FAIL no reset of {arguments.register} in {arguments.source}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"removed the reset of {arguments.register} ({arguments.source} line {line}) in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
