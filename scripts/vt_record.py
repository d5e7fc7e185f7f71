#!/usr/bin/env python3
"""Usage: vt_record.py BEFORE_DB BEFORE_REPORT AFTER_DB AFTER_REPORT RECOVERY_REPORT"""

import collections
import json
import os
import re
import subprocess
import sys
import tempfile

FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"FAIL vt_record: {message}")
    sys.exit(1)


def flavor_counts(database):
    if not os.path.isfile(database):
        fail(f"{database} not found")
    with tempfile.TemporaryDirectory() as folder:
        result = os.path.join(folder, "masters.json")
        command = ["openroad", "-no_splash", "-threads", "1", "-python", "-exit",
                   os.path.join(HERE, "..", "checks", "vt_share.py"), "--count", database, result]
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad could not count {database}: {error}")
        if done.returncode != 0 or not os.path.isfile(result):
            fail(f"openroad could not count {database}: {done.stdout[-500:]}{done.stderr[-500:]}")
        with open(result) as stream:
            masters = json.load(stream)
    counts = collections.Counter()
    for name, count in masters.items():
        if PHYSICAL_ONLY.match(name):
            continue
        match = FLAVOR.search(name)
        if not match:
            fail(f"{name} in {database} has no known flavor")
        counts[NAMES[match.group(1)]] += count
    if not counts:
        fail(f"no standard cells in {database}")
    return counts


def slacks(report):
    if not os.path.isfile(report):
        fail(f"{report} not found")
    with open(report) as stream:
        data = json.load(stream)
    figures = data.get("figures", {})
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"{report} has no {key}")
                found[(kind, mode, corner)] = 1000.0 * float(figures[key])
    timing = data.get("checks", {})
    verdict = data.get("verdict", "no verdict")
    failed = sorted(name for name, check in timing.items() if check.get("status") == "fail")
    return found, verdict, failed


def recovery_lines(report):
    if not os.path.isfile(report):
        fail(f"{report} not found")
    with open(report) as stream:
        lines = [line.rstrip() for line in stream if re.match(r"^(step over|back to LVT|before|after)", line)]
    if not any(line.startswith("step over") for line in lines):
        fail(f"no recovery steps in {report}")
    return lines


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    before_db, before_report, after_db, after_report, recovery = sys.argv[1:]
    points = [("before recovery", before_db, before_report), ("final", after_db, after_report)]

    print("| Point | Cells | SLVT | LVT | RVT |")
    print("|---|---|---|---|---|")
    timing = []
    for label, database, report in points:
        counts = flavor_counts(database)
        total = sum(counts.values())
        shares = [f"{counts[name]} ({100.0 * counts[name] / total:.1f}%)" for name in ("SLVT", "LVT", "RVT")]
        print(f"| {label} | {total} | " + " | ".join(shares) + " |")
        timing.append((label, report, *slacks(report)))

    print()
    print("| Point | Mode | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |")
    print("|---|---|---|---|---|---|---|---|")
    for label, report, found, verdict, failed in timing:
        for mode in MODES:
            values = [f"{found[(kind, mode, corner)]:+.1f} ps" for kind in ("setup", "hold") for corner in CORNERS]
            print(f"| {label} | {mode} | " + " | ".join(values) + " |")

    print()
    for label, report, found, verdict, failed in timing:
        print(f"{label}: {report}, {verdict}" + (f", failed: {' '.join(failed)}" if failed else ""))
    print()
    for line in recovery_lines(recovery):
        print(line)


if __name__ == "__main__":
    main()
