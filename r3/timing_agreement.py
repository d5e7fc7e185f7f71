#!/usr/bin/env python3
"""Usage: timing_agreement.py REPORT_JSON FINAL_TIMING_TXT

Holds the flow's final corner report to the sign-off figures: setup at SS
and hold at FF in both modes within 2 ps. The other corners are listed.
"""

import json
import re
import sys
from pathlib import Path

TOLERANCE_PS = 2.0
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
HELD = {("setup", "SS"), ("hold", "FF")}

CORNER_LINE = re.compile(r"^corner (\S+) setup wns (\S+) tns \S+ hold wns (\S+) tns \S+ ps$")


def read_report(path):
    slacks = {}
    mode = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("mode "):
            mode = line.split()[1]
            continue
        if not line.startswith("corner "):
            continue
        match = CORNER_LINE.match(line)
        if not match:
            if re.match(r"^corner \S+ setup", line):
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            continue
        if mode is None:
            raise ValueError(f"{path}:{number}: corner line before any mode line")
        corner, setup, hold = match.groups()
        if (mode, corner) in slacks:
            raise ValueError(f"{path}:{number}: {mode} {corner} given twice")
        slacks[(mode, corner)] = {"setup": float(setup), "hold": float(hold)}
    return slacks


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report_json, timing = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        figures = json.loads(report_json.read_text())["figures"]
        slacks = read_report(timing)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    failures = []
    print("| mode | item | sign-off (ps) | flow (ps) | difference (ps) | result |")
    print("|---|---|---|---|---|---|")
    for mode in MODES:
        for check in ("setup", "hold"):
            for corner in CORNERS:
                held = (check, corner) in HELD
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures or (mode, corner) not in slacks:
                    if held:
                        failures.append(f"{mode} {check} {corner}: missing in one of the inputs")
                    print(f"| {mode} | {check} {corner} | missing | | | {'FAIL' if held else 'listed'} |")
                    continue
                signoff = float(figures[key]) * 1000.0
                flow = slacks[(mode, corner)][check]
                difference = flow - signoff
                if not held:
                    result = "listed"
                elif abs(difference) <= TOLERANCE_PS:
                    result = "pass"
                else:
                    result = "FAIL"
                    failures.append(f"{mode} {check} {corner}: flow {flow:+.1f} ps, sign-off {signoff:+.1f} ps")
                print(f"| {mode} | {check} {corner} | {signoff:+.1f} | {flow:+.1f} | {difference:+.1f} | {result} |")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS setup at SS and hold at FF within {TOLERANCE_PS:.0f} ps of sign-off in both modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
