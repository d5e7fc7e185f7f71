#!/usr/bin/env python3
"""Usage: trial_projection.py TRIAL PLACED ROUTED [--period PS] [--reference-period PS]

Projects the routed setup slack and the RVT share of a trial placement.
TRIAL, PLACED and ROUTED are folders that r3/trial_report.tcl wrote: the
trial's detailed placement, and the Release 2.0 database at detailed
placement and at the LVT closure point (route_repair). Each endpoint loses
the slack that the same endpoint lost in Release 2.0 between the two, or
the 90th percentile of its unit and kind where Release 2.0 has no such
endpoint. A logic cell is counted as RVT when its projected slack covers a
quarter of the rest of its path, and the same rule is applied to Release
2.0 itself, whose recovery reached 84.1% RVT.
"""

import argparse
import collections
import pathlib
import sys

# RVT over LVT delay at SS, less one
RVT_SLOWDOWN = 0.25
# setup uncertainty and a typical SDFH setup time, in ps
OVERHEAD_PS = 45.0


def fail(message):
    sys.exit(f"trial_projection: {message}")


def read_endpoints(folder):
    path = pathlib.Path(folder) / "endpoints.txt"
    if not path.is_file():
        fail(f"no {path}")
    endpoints = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}:{number}: expected 6 fields: {line}")
        unit, kind, name, slack, arrival, start = fields
        endpoints[name] = (unit, kind, float(slack), float(arrival), start)
    if not endpoints:
        fail(f"{path} is empty")
    return endpoints


def read_cells(folder):
    path = pathlib.Path(folder) / "cells.txt"
    if not path.is_file():
        fail(f"no {path}")
    cells = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}:{number}: expected 4 fields: {line}")
        name, kind, flavor, slack = fields
        cells.append((kind, float("inf") if slack == "INF" else float(slack)))
    if not cells:
        fail(f"{path} is empty")
    return cells


def growth_table(placed, routed):
    by_endpoint = {}
    by_kind = collections.defaultdict(list)
    for name, (unit, kind, slack, _, _) in placed.items():
        if name in routed:
            loss = slack - routed[name][2]
            by_endpoint[name] = loss
            by_kind[(unit, kind)].append((slack, loss))
    if not by_endpoint:
        fail("no endpoint of the placed reference is in the routed one")
    percentile = {}
    for key, pairs in by_kind.items():
        losses = sorted(loss for _, loss in sorted(pairs)[:100])
        percentile[key] = losses[int(0.9 * (len(losses) - 1))]
    return by_endpoint, percentile


def rvt_share(cells, growth, period):
    # a cell goes to RVT when s >= q (P - overhead - s), that is s >= q (P - overhead) / (1 + q)
    threshold = RVT_SLOWDOWN * (period - OVERHEAD_PS) / (1 + RVT_SLOWDOWN)
    logic = [slack for kind, slack in cells if kind == "logic"]
    rvt = sum(1 for slack in logic if slack - growth >= threshold)
    return threshold, rvt, len(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trial")
    parser.add_argument("placed")
    parser.add_argument("routed")
    parser.add_argument("--period", type=float, default=833.0)
    parser.add_argument("--reference-period", type=float, default=1000.0)
    parser.add_argument("--worst", type=int, default=15)
    args = parser.parse_args()

    trial = read_endpoints(args.trial)
    placed = read_endpoints(args.placed)
    routed = read_endpoints(args.routed)
    by_endpoint, percentile = growth_table(placed, routed)
    fallback = max(percentile.values())

    projected = []
    for name, (unit, kind, slack, _, start) in trial.items():
        if name in by_endpoint:
            loss, source = by_endpoint[name], "endpoint"
        else:
            loss, source = percentile.get((unit, kind), fallback), "unit"
        projected.append((slack - loss, slack, unit, kind, name, start, source))
    projected.sort()

    print(f"endpoints {len(projected)}, growth from Release 2.0 by endpoint for "
          f"{sum(1 for p in projected if p[6] == 'endpoint')}")
    print("\nby unit and kind: endpoints, worst placed slack, worst projected routed slack, projected below 0 ps")
    groups = collections.defaultdict(list)
    for row in projected:
        groups[(row[2], row[3])].append(row)
    for key in sorted(groups):
        rows = groups[key]
        print(f"  {key[0]:<12} {key[1]:<9} {len(rows):5d} {min(r[1] for r in rows):8.1f} "
              f"{rows[0][0]:8.1f} {sum(1 for r in rows if r[0] < 0):5d}")

    print(f"\nworst {args.worst} projected endpoints: projected, placed, unit, kind, endpoint, startpoint")
    for row in projected[:args.worst]:
        print(f"  {row[0]:7.1f} {row[1]:7.1f} {row[2]:<12} {row[3]:<9} {row[4]} <- {row[5]}")

    # the median growth of register endpoints stands for a cell's own
    register_losses = sorted(loss for name, loss in by_endpoint.items() if placed[name][1] == "register")
    cell_growth = register_losses[len(register_losses) // 2]
    print(f"\nRVT projection, cell growth {cell_growth:.1f} ps (median over Release 2.0 register endpoints)")
    for label, folder, period in (("Release 2.0 at its placement", args.placed, args.reference_period),
                                  ("trial", args.trial, args.period)):
        threshold, rvt, total = rvt_share(read_cells(folder), cell_growth, period)
        print(f"  {label:<30} period {period:6.1f} ps, threshold {threshold:5.1f} ps: "
              f"{rvt} of {total} cells, {100.0 * rvt / total:.1f}%")


if __name__ == "__main__":
    main()
