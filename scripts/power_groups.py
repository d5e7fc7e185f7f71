#!/usr/bin/env python3
"""Usage: power_groups.py POWER_FOLDER [--limits signoff/npd.limits.toml] [--report REPORT.json] [--netlist FINAL.v] [--tolerance PCT]"""

import argparse
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage"]
GROUPS = ["clock", "registers", "hold", "hold_scan", "hold_functional", "macros", "combinational", "physical"]
TITLES = {
    "clock": "clock network",
    "registers": "registers",
    "hold": "hold cells",
    "hold_scan": "hold cells, SI",
    "hold_functional": "hold cells, other",
    "macros": "macros",
    "combinational": "other combinational",
    "physical": "fill, tap and tie",
}

# hold<N> come from the flow's hold repair, eco1_scan_delay_<N> from the
# Release 1.1 ECO on the scan_en branches
HOLD_NAMES = re.compile(r"^(hold\d+|eco1_scan_delay_\d+)$")
CLOCK_NAMES = re.compile(r"^clkbuf_")
CLOCK_CELLS = re.compile(r"^ICG")
REGISTER_CELLS = re.compile(r"^(DFF|SDF)")
MACRO_CELLS = re.compile(r"^fakeram")
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP|TIEHI|TIELO)")


def fail(message):
    sys.exit(f"FAIL power_groups: {message}")


def group_of(name, cell):
    if CLOCK_NAMES.match(name) or CLOCK_CELLS.match(cell):
        return "clock"
    if REGISTER_CELLS.match(cell):
        return "registers"
    if HOLD_NAMES.match(name):
        return "hold"
    if MACRO_CELLS.match(cell):
        return "macros"
    if PHYSICAL_CELLS.match(cell):
        return "physical"
    return "combinational"


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


# The hold cells whose chain of hold cells ends on a scan flop's SI pin.
def scan_hold_cells(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot open {path}: {error}")
    loads = {}
    outputs = {}
    for match in INSTANCE.finditer(text):
        name = match[2].lstrip("\\").strip()
        for pin, net in CONNECTION.findall(match[3]):
            if HOLD_NAMES.match(name) and pin == "Y":
                outputs[name] = net
            else:
                loads.setdefault(net, []).append((name, pin))
    if not outputs:
        fail(f"no hold cell with a Y pin in {path}")

    scan = set()
    for name in outputs:
        seen = set()
        pending = [name]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in loads.get(outputs[current], []):
                if load in outputs and pin == "A":
                    pending.append(load)
                elif pin == "SI":
                    scan.add(name)
    return scan, set(outputs)


def read_instances(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        rows = []
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            try:
                values = [float(fields[index[column]]) for column in COLUMNS[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read the power values")
            # internal power can be slightly negative in NLDM tables
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: power not a finite number")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-12):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to total_w")
            rows.append((fields[index["instance"]], fields[index["cell"]], internal, switching, leakage))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Sum sign-off power by instance group.")
    parser.add_argument("folder", help="sign-off power folder with instances.tsv")
    parser.add_argument("--limits", help="sign-off limits with power.macro_mw, added to each macro copy as sign-off does")
    parser.add_argument("--report", help="sign-off report.json whose power figures are checked, ../report.json by default")
    parser.add_argument("--netlist", help="the netlist of the table, to split the hold cells by what they end on")
    parser.add_argument("--tolerance", type=float, default=0.1, help="percent by which the groups may miss the total")
    arguments = parser.parse_args()

    rows = read_instances(os.path.join(arguments.folder, "instances.tsv"))

    declared = {}
    if arguments.limits:
        try:
            with open(arguments.limits, "rb") as stream:
                limits = tomllib.load(stream)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {arguments.limits}: {error}")
        declared = limits.get("power", {}).get("macro_mw", {})
        cells = {cell for _, cell, *_ in rows}
        for master, milliwatts in declared.items():
            if master not in cells or not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
                fail(f"power.macro_mw: {master} is no macro of the table or has no power above zero")

    scan = hold_names = None
    if arguments.netlist:
        scan, hold_names = scan_hold_cells(arguments.netlist)
        table_holds = {name for name, cell, *_ in rows if HOLD_NAMES.match(name)}
        if table_holds != hold_names:
            fail(f"the netlist and the table name {len(hold_names ^ table_holds)} hold cells differently")

    sums = {group: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "declared": 0.0} for group in GROUPS}
    hold_masters = {}
    for name, cell, internal, switching, leakage in rows:
        group = group_of(name, cell)
        entry = sums[group]
        entry["count"] += 1
        entry["internal"] += internal * 1e3
        entry["switching"] += switching * 1e3
        entry["leakage"] += leakage * 1e3
        entry["declared"] += declared.get(cell, 0.0)
        if group == "hold":
            hold_masters[cell] = hold_masters.get(cell, 0) + 1
            if scan is not None:
                part = sums["hold_scan" if name in scan else "hold_functional"]
                part["count"] += 1
                for key, value in (("internal", internal), ("switching", switching), ("leakage", leakage)):
                    part[key] += value * 1e3
    for entry in sums.values():
        entry["total"] = entry["internal"] + entry["switching"] + entry["leakage"] + entry["declared"]

    report_path = arguments.report or os.path.join(arguments.folder, os.pardir, "report.json")
    try:
        with open(report_path) as stream:
            figures = json.load(stream)["figures"]
        reference = {"total": figures["power_mw"]}
        for key in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
            reference[key] = figures[f"{key}_power_mw"]
    except (OSError, KeyError, ValueError, TypeError) as error:
        fail(f"cannot read the power figures of {report_path}: {error!r}")

    # the two hold parts are shown below their group and not added again
    parts = {"hold_scan", "hold_functional"}
    total = sum(entry["total"] for group, entry in sums.items() if group not in parts)
    print(f"{arguments.folder}: {len(rows)} instances")
    print(f"{'group':<22}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>10}{'declared':>10}{'total mW':>11}{'share':>8}")
    for group in GROUPS:
        entry = sums[group]
        if group in parts and scan is None:
            continue
        print(f"{TITLES[group]:<22}{entry['count']:>8}{entry['internal']:>11.3f}{entry['switching']:>11.3f}{entry['leakage']:>10.3f}"
              f"{entry['declared']:>10.3f}{entry['total']:>11.3f}{100 * entry['total'] / total:>7.1f}%")
    columns = {part: sum(entry[part] for group, entry in sums.items() if group not in parts) for part in PARTS + ["declared"]}
    print(f"{'sum':<22}{len(rows):>8}{columns['internal']:>11.3f}{columns['switching']:>11.3f}{columns['leakage']:>10.3f}"
          f"{columns['declared']:>10.3f}{total:>11.3f}")
    print("hold cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(hold_masters.items())))
    print(f"sign-off: total {reference['total']:.3f} mW, internal {reference['internal']:.3f}, switching {reference['switching']:.3f}, "
          f"leakage {reference['leakage']:.3f}; clock {reference['clock']:.3f}, sequential {reference['sequential']:.3f}, "
          f"combinational {reference['combinational']:.3f}, macro {reference['macro']:.3f}")

    checks = [("total", total, reference["total"])] + [(part, columns[part], reference[part]) for part in PARTS]
    failed = False
    for label, found, expected in checks:
        error = 100 * abs(found - expected) / expected if expected else math.inf
        verdict = "ok" if error <= arguments.tolerance else "FAIL"
        failed |= verdict == "FAIL"
        print(f"check {label}: groups {found:.4f} mW, sign-off {expected:.4f} mW, off by {error:.4f}% ({verdict})")
    if failed:
        fail(f"the groups miss sign-off's figures by more than {arguments.tolerance}%")


if __name__ == "__main__":
    main()
