#!/usr/bin/env python3
"""Usage: timing_summary.py PREFIX CORNER...

Gathers the reports PREFIX_MODE_CORNER.txt of the ECO's timing sessions into
the form of the flow's corner report: the setup WNS of the first corner, the
worst hold over all corners, and a line per corner.
"""

import pathlib
import re
import sys

MODES = ("func", "shift")
LINE = re.compile(r"^(setup|hold) wns (-?[0-9.]+) tns (-?[0-9.]+)$")


def read(path):
    if not path.is_file():
        sys.exit(f"timing_summary.py: {path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        match = LINE.match(line.strip())
        if match:
            figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if set(figures) != {"setup", "hold"}:
        sys.exit(f"timing_summary.py: {path} gives no setup or hold line")
    return figures


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    prefix = sys.argv[1]
    corners = sys.argv[2:]
    for mode in MODES:
        figures = {corner: read(pathlib.Path(f"{prefix}_{mode}_{corner}.txt")) for corner in corners}
        print(f"mode {mode}")
        print(f"wns {figures[corners[0]]['setup'][0]:.1f} ps")
        print(f"tns {figures[corners[0]]['setup'][1]:.1f} ps")
        print(f"hold_wns {min(item['hold'][0] for item in figures.values()):.1f} ps")
        print("parasitics from final.spef, one corner a session")
        for corner in corners:
            setup, hold = figures[corner]["setup"], figures[corner]["hold"]
            print(f"corner {corner} setup wns {setup[0]:.1f} tns {setup[1]:.1f} hold wns {hold[0]:.1f} tns {hold[1]:.1f} ps")


if __name__ == "__main__":
    main()
