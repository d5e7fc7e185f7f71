#!/usr/bin/env python3
"""Usage: swap_scandef.py SCANDEF COPY

Writes a copy of a SCANDEF with two neighbouring elements of the sixth
chain swapped, as a bad input for the scan flush.
"""

import re
import sys

ELEMENT = re.compile(r"^\s+\S+ \( IN SI \) \( OUT QN \)$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lines = open(sys.argv[1]).read().split("\n")
    start = lines.index("  - chain_5")
    elements = [number for number in range(start, len(lines)) if ELEMENT.match(lines[number])]
    if len(elements) < 302 or elements[301] != elements[300] + 1:
        sys.exit(f"swap_scandef.py: chain_5 of {sys.argv[1]} has no elements 300 and 301 in a row")
    first, second = elements[300], elements[301]
    lines[first], lines[second] = lines[second], lines[first]
    with open(sys.argv[2], "w") as stream:
        stream.write("\n".join(lines))


if __name__ == "__main__":
    main()
