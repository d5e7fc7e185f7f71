#!/usr/bin/env python3
"""Usage: hold_margin.py BEFORE.tsv REROUTED.tsv FINAL.tsv [--out FILE]"""

import argparse
import math
import sys

BAND = (20.0, 80.0)
COVERAGE = 0.999
CLASSES = [
    ("all", None),
    ("scan SI", "scan_in"),
    ("D pins", "data"),
    ("macro pins", "macro"),
]


def fail(message):
    print(f"FAIL hold_margin: {message}")
    sys.exit(1)


def read_slacks(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    if lines[0].split("\t") != ["endpoint", "slack_ps", "class"]:
        fail(f"{path} does not start with the endpoint, slack_ps, class header")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path} line {number} has {len(fields)} fields")
        try:
            slack = float(fields[1])
        except ValueError:
            fail(f"{path} line {number} has slack '{fields[1]}'")
        if not math.isfinite(slack):
            fail(f"{path} line {number} has slack '{fields[1]}'")
        slacks[fields[0]] = (slack, fields[2])
    if not slacks:
        fail(f"{path} has no endpoints")
    return slacks


# linear interpolation between order statistics
def percentile(ordered, share):
    position = (len(ordered) - 1) * share
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    ordered = sorted(values)
    return [len(ordered), ordered[0], percentile(ordered, 0.001), percentile(ordered, 0.01),
            percentile(ordered, 0.05), percentile(ordered, 0.5)]


def table(title, rows):
    lines = [title, f"{'endpoints':<12} {'count':>6} {'min':>8} {'p0.1':>8} {'p1':>8} {'p5':>8} {'median':>8}"]
    for label, values in rows:
        if values:
            count, *figures = spread(values)
            lines.append(f"{label:<12} {count:>6} " + " ".join(f"{figure:>8.2f}" for figure in figures))
        else:
            lines.append(f"{label:<12} {0:>6}")
    return lines


def main():
    parser = argparse.ArgumentParser(usage=__doc__[7:])
    parser.add_argument("before", help="TSV of the database and SPEF that the repair timed")
    parser.add_argument("rerouted", help="TSV after the full re-route")
    parser.add_argument("final", help="TSV of the final database")
    parser.add_argument("--out", help="summary file, besides standard output")
    options = parser.parse_args()

    before = read_slacks(options.before)
    rerouted = read_slacks(options.rerouted)
    final = read_slacks(options.final)
    common = before.keys() & rerouted.keys() & final.keys()
    if not common:
        fail("the three tables share no endpoint")

    band = sorted(name for name in common if BAND[0] <= before[name][0] <= BAND[1])
    if not band:
        fail(f"no common endpoint has a repair-time slack from {BAND[0]:.0f} to {BAND[1]:.0f} ps")

    lines = [
        f"endpoints: {len(before)} before repair, {len(rerouted)} re-routed, {len(final)} final, {len(common)} common",
        f"endpoints with a repair-time slack from {BAND[0]:.0f} to {BAND[1]:.0f} ps: {len(band)}",
        "",
    ]
    for title, table_of in (("re-routed minus before repair (ps)", rerouted), ("final minus before repair (ps)", final)):
        rows = []
        for label, kind in CLASSES:
            rows.append((label, [table_of[name][0] - before[name][0] for name in band
                                 if kind is None or before[name][1] == kind]))
        lines += table(title, rows) + [""]

    # Margin: the repair leaves an endpoint at M, so the later change must
    # stay above -M. The allowed misses are the largest whole count within
    # the coverage, and M is the change at the next endpoint. The final
    # database decides; the re-routed one shows the re-route without the
    # later stages.
    for label, table_of in (("re-routed", rerouted), ("final", final)):
        changes = sorted(table_of[name][0] - before[name][0] for name in band)
        misses = math.floor(len(changes) * (1.0 - COVERAGE) + 1e-9)
        margin = max(0.0, -changes[misses])
        below = sum(change < -margin for change in changes)
        lines += [
            f"{label} database: margin {margin:.2f} ps for {100 * COVERAGE:.1f}% of endpoints, "
            f"{max(0.0, -changes[0]):.2f} ps for every endpoint",
            f"{label} database: endpoints below 0 ps if repaired to {margin:.2f} ps: {below} of {len(changes)}",
        ]

    lines.append("largest losses in the final database (change, before, final, class, endpoint):")
    for name in sorted(band, key=lambda name: final[name][0] - before[name][0])[:5]:
        lines.append(f"  {final[name][0] - before[name][0]:8.2f} {before[name][0]:8.2f} {final[name][0]:8.2f}"
                     f"  {before[name][1]:<8} {name}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.out:
        with open(options.out, "w") as stream:
            stream.write(text)


if __name__ == "__main__":
    main()
