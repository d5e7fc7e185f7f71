#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOLERANCE_PS = 2.0
MODES = ("func", "shift")
ITEMS = (("setup", "SS"), ("hold", "FF"))

SLACK_LINE = re.compile(r"^(setup|hold) wns (-?\d+\.\d+|-?inf) tns (-?\d+\.\d+)$", re.IGNORECASE)


def read_session(path, mode, corner):
    text = path.read_text()
    fields = {}
    for line in text.splitlines():
        if not line.strip():
            break
        key, _, value = line.partition(" ")
        match = SLACK_LINE.match(line)
        if match:
            fields[match.group(1)] = float(match.group(2))
        elif key in ("session", "corners", "mode", "corner", "sdc", "spef", "unannotated", "path"):
            if key != "path":
                fields[key] = value
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    for key in ("corners", "mode", "corner", "setup", "hold", "unannotated", "spef"):
        if key not in fields:
            raise ValueError(f"{path}: no {key} line")
    if fields["mode"] != mode or fields["corner"] != corner:
        raise ValueError(f"{path}: holds {fields['mode']} {fields['corner']}, expected {mode} {corner}")
    if fields["corners"].split() != [corner]:
        raise ValueError(f"{path}: libraries of {fields['corners']} loaded, expected {corner} alone")
    if fields["unannotated"] != "0":
        raise ValueError(f"{path}: {fields['unannotated']} drivers without parasitics")
    return fields


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO's timing sessions with a sign-off report.json.")
    parser.add_argument("report_json", type=Path)
    parser.add_argument("session_dir", type=Path, help="folder of MODE_CORNER.txt files from eco/eco2/report.tcl")
    args = parser.parse_args()

    failures = []
    try:
        figures = json.loads(args.report_json.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read sign-off figures: {error}")
        return 1

    print("| mode | item | sign-off (ps) | session (ps) | difference (ps) | result |")
    print("|---|---|---|---|---|---|")
    for mode in MODES:
        for check, corner in ITEMS:
            label = f"{check} {corner}"
            key = f"{check}_slack_{mode}_{corner}_ns"
            path = args.session_dir / f"{mode}_{corner}.txt"
            try:
                signoff = float(figures[key]) * 1000.0
            except (KeyError, TypeError, ValueError):
                failures.append(f"{mode} {label}: no figure {key} in {args.report_json}")
                print(f"| {mode} | {label} | missing | | | FAIL |")
                continue
            try:
                session = read_session(path, mode, corner)[check]
            except OSError as error:
                failures.append(f"{mode} {label}: {error}")
                print(f"| {mode} | {label} | {signoff:+.1f} | missing | | FAIL |")
                continue
            except ValueError as error:
                failures.append(f"{mode} {label}: {error}")
                print(f"| {mode} | {label} | {signoff:+.1f} | rejected | | FAIL |")
                continue
            difference = session - signoff
            result = "pass" if abs(difference) <= TOLERANCE_PS else "FAIL"
            if result == "FAIL":
                failures.append(f"{mode} {label}: session {session:+.3f} ps, sign-off {signoff:+.3f} ps")
            print(f"| {mode} | {label} | {signoff:+.1f} | {session:+.1f} | {difference:+.1f} | {result} |")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS every item within {TOLERANCE_PS:.0f} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
