#!/usr/bin/env python3
"""Usage: timing_record.py [SIGNOFF_RUN]"""

import json
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
PATH_CORNERS = ["SS", "FF"]
SIDES = {"setup": "max", "hold": "min"}

# The summary prints slack with four decimals and sta.tsv with six, so the
# two may differ by rounding alone.
ROUNDING_NS = 0.00005 + 1e-9


def fail(message):
    sys.exit(f"FAIL timing_record: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as stream:
        return stream.read()


def worst_slacks(folder):
    log = read(os.path.join(folder, "sta.log"))
    if "SCRIPT FINISHED" not in log:
        fail(f"{folder}/sta.log does not say SCRIPT FINISHED, so the timer did not complete")
    worst = {}
    for line in read(os.path.join(folder, "sta.tsv")).splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                fail(f"cannot read '{line}' in {folder}/sta.tsv")
            worst[fields[1]] = float(fields[2])
    for side in ("max", "min"):
        if side not in worst:
            fail(f"{folder}/sta.tsv has no worst {side} slack")
    return worst


# The first path of a report, cut to its header, the data path from the
# start pin on, the capture clock pin with the margins, and the slack. The
# clock network lines are left out.
def first_path(path):
    lines = read(path).splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        fail(f"no path in {path}")
    end = starts[1] if len(starts) > 1 else len(lines)
    block = lines[starts[0]:end]

    def find(pattern, begin=0):
        for index in range(begin, len(block)):
            if re.search(pattern, block[index]):
                return index
        fail(f"cannot find '{pattern}' in the first path of {path}")

    startpoint = block[0].split()[1]
    endpoint = block[find(r"^Endpoint:")].split()[1]
    columns = find(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description")
    arrival = find(r"\sdata arrival time$", columns)
    required = find(r"\sdata required time$", arrival)
    slack = find(r"\sslack \((MET|VIOLATED)\)$", required)
    launch = next((index for index in range(columns, arrival)
                   if "input external delay" in block[index]
                   or f" {startpoint}/" in block[index] or f" {startpoint} (in)" in block[index]), None)
    if launch is None:
        fail(f"cannot find the start pin of {startpoint} in the first path of {path}")
    value = float(block[slack].split()[0])

    capture = [line for line in block[arrival + 1:required]
               if f" {endpoint}/" in line
               or re.search(r"clock uncertainty|reconvergence pessimism|library (setup|hold) time|external delay", line)]
    excerpt = [line for line in block[:columns + 1] if line.strip()]
    excerpt += block[launch:arrival + 1] + [""] + capture
    excerpt += [line for line in block[required + 1:slack + 1] if not line.startswith("---")]
    return value, excerpt


def ps(value_ns):
    return f"{1000 * value_ns:+.1f}"


def main():
    if len(sys.argv) > 2 or (len(sys.argv) == 2 and sys.argv[1].startswith("-")):
        sys.exit(__doc__)
    run = sys.argv[1] if len(sys.argv) == 2 else "build/signoff/npd"
    if not os.path.isdir(run):
        fail(f"{run} is not a folder")
    try:
        report = json.loads(read(os.path.join(run, "report.json")))
    except json.JSONDecodeError as error:
        fail(f"{run}/report.json is not JSON: {error}")
    figures = report.get("figures", {})

    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS
               if not os.path.isdir(os.path.join(run, "timing", mode, corner))]
    if missing:
        fail(f"{run}/timing has no {', '.join(missing)}")

    # worst slack by mode and corner, held to the report and to report.json
    table = {}
    paths = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(run, "timing", mode, corner)
            worst = worst_slacks(folder)
            for side, kind in SIDES.items():
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"{run}/report.json has no figure {key}")
                if abs(float(figures[key]) - worst[kind]) > 1e-6:
                    fail(f"{key} is {figures[key]} in report.json and {worst[kind]} in {folder}/sta.tsv")
                value, excerpt = first_path(os.path.join(folder, f"{side}.rpt"))
                if abs(value - worst[kind]) > ROUNDING_NS:
                    fail(f"the first path of {folder}/{side}.rpt has slack {value}, "
                         f"not the worst {worst[kind]} of sta.tsv")
                table[mode, corner, side] = worst[kind]
                paths[mode, corner, side] = excerpt

    databases = sorted((path, digest) for path, digest in report.get("inputs", {}).items() if path.endswith(".odb"))
    print("# Timing record")
    print()
    print(f"Written by scripts/timing_record.py from the sign-off run in `{run}` "
          f"(signoff {report.get('version', '?')}, verdict {report.get('verdict', '?')}"
          + "".join(f", {path} sha256 `{digest[:12]}`" for path, digest in databases) + "). "
          "Slack is the worst over every endpoint, ports included, with extracted parasitics.")
    print()
    print("| mode | corner | setup WNS (ps) | hold WNS (ps) |")
    print("|---|---|---|---|")
    for mode in MODES:
        for corner in CORNERS:
            print(f"| {mode} | {corner} | {ps(table[mode, corner, 'setup'])} | {ps(table[mode, corner, 'hold'])} |")
    print()
    print("## Worst paths")
    print()
    print("Each path is the first of the timer's own report (timing/MODE/CORNER/setup.rpt or hold.rpt), "
          "with the clock network lines left out. Times are in ns and capacitances in fF.")
    for corner in PATH_CORNERS:
        for mode in MODES:
            for side in SIDES:
                print()
                print(f"### {mode} {corner} {side}, {ps(table[mode, corner, side])} ps")
                print()
                print("```text")
                print("\n".join(paths[mode, corner, side]))
                print("```")


if __name__ == "__main__":
    main()
