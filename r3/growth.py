#!/usr/bin/env python3
"""Usage: growth.py NETLIST_TSV ROUTED_TSV [FINAL_TSV] [--count N]"""

import argparse
import csv
import statistics
import sys

COLUMNS = ["unit", "endpoint", "startpoint", "delay_ps", "clock_to_q_ps", "setup_ps", "slack_ps", "cells", "hold_cells"]


def fail(message):
    print(f"FAIL growth: {message}")
    sys.exit(1)


def read_paths(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != COLUMNS:
        fail(f"{path} does not start with the header {' '.join(COLUMNS)}")
    paths = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            fail(f"{path}:{number} has {len(row)} fields")
        entry = dict(zip(COLUMNS, row))
        try:
            for name in COLUMNS[3:]:
                entry[name] = float(entry[name])
        except ValueError:
            fail(f"{path}:{number} has a field that is not a number")
        paths[entry["endpoint"]] = entry
    if not paths:
        fail(f"{path} holds no paths")
    return paths


def percentile(values, share):
    if len(values) == 1:
        return values[0]
    return statistics.quantiles(values, n=100, method="inclusive")[share - 1]


def growth(entry, timing, key="delay_ps"):
    return timing[entry["endpoint"]][key] - netlist[entry["endpoint"]][key]


def unit_order(unit):
    return (unit != "top", not unit.startswith("u_"), unit)


arguments = argparse.ArgumentParser()
arguments.add_argument("netlist")
arguments.add_argument("routed")
arguments.add_argument("final", nargs="?")
arguments.add_argument("--count", type=int, default=300)
options = arguments.parse_args()

netlist = read_paths(options.netlist)
routed = read_paths(options.routed)
final = read_paths(options.final) if options.final else {}

units = {}
for entry in routed.values():
    units.setdefault(entry["unit"], []).append(entry)

# worst routed stages of each unit, by delay from the launch clock pin
print(f"growth = routed delay less no-wire delay of the same endpoint, worst {options.count} routed endpoints of each unit")
print(f"{'unit':<12} {'paths':>6} {'taken':>6} {'matched':>7} {'same start':>10} {'median':>7} {'p90':>7} "
      f"{'at worst':>8} {'worst routed':>12} {'its no-wire':>11} {'same start':>10} {'after Q':>7} {'clock-to-Q':>10} "
      f"{'by no-wire':>10} "
      f"{'hold cells':>10}" + (f" {'worst final':>11} {'final':>7}" if final else ""))
worst = {}
total_taken = total_matched = total_same = 0
for unit in sorted(units, key=unit_order):
    taken = sorted(units[unit], key=lambda entry: -entry["delay_ps"])[:options.count]
    matched = [entry for entry in taken if entry["endpoint"] in netlist]
    same = [entry for entry in matched if netlist[entry["endpoint"]]["startpoint"] == entry["startpoint"]]
    total_taken += len(taken)
    total_matched += len(matched)
    total_same += len(same)
    worst[unit] = taken[:5]
    if not matched:
        print(f"{unit:<12} {len(units[unit]):>6} {len(taken):>6} {0:>7}  no endpoint found in the netlist")
        continue
    growths = [growth(entry, routed) for entry in matched]
    same_growths = [growth(entry, routed) for entry in same]
    clock_to_q = [growth(entry, routed, "clock_to_q_ps") for entry in matched]
    after_q = [change - step for change, step in zip(growths, clock_to_q)]
    by_no_wire = sorted((entry for entry in netlist.values() if entry["unit"] == unit and entry["endpoint"] in routed),
                        key=lambda entry: -entry["delay_ps"])[:options.count]
    first = netlist.get(taken[0]["endpoint"])
    at_worst = f"{growth(taken[0], routed):.1f}" if first else "-"
    no_wire = f"{first['delay_ps']:.1f}" if first else "-"
    line = (f"{unit:<12} {len(units[unit]):>6} {len(taken):>6} {len(matched):>7} {len(same):>10} "
            f"{statistics.median(growths):>7.1f} {percentile(growths, 90):>7.1f} {at_worst:>8} "
            f"{taken[0]['delay_ps']:>12.1f} {no_wire:>11} "
            f"{(f'{statistics.median(same_growths):.1f}' if same_growths else '-'):>10} "
            f"{statistics.median(after_q):>7.1f} {statistics.median(clock_to_q):>10.1f} "
            f"{statistics.median(growth(entry, routed) for entry in by_no_wire):>10.1f} "
            f"{sum(int(entry['hold_cells']) for entry in taken):>10}")
    if final:
        in_final = [entry for entry in matched if entry["endpoint"] in final]
        line += (f" {max(final[entry['endpoint']]['delay_ps'] for entry in in_final):>11.1f}"
                 f" {statistics.median(growth(entry, final) for entry in in_final):>7.1f}"
                 if in_final else f" {'-':>11} {'-':>7}")
    print(line)
print(f"{total_matched} of {total_taken} endpoints matched by register name, "
      f"{total_same} of them with the same startpoint in both timings")
print("times in ps at SS without derates, medians unless named; same start: growth where the worst path "
      "keeps its startpoint; after Q and clock-to-Q split the growth at the launch flop output; "
      f"by no-wire: growth of the worst {options.count} endpoints by no-wire delay"
      + ("; final: the Vt-recovered database on the same endpoints" if final else ""))

print()
print("five worst routed stages of each unit")
print(f"{'unit':<12} {'routed':>7} {'no-wire':>7} {'growth':>7}  startpoint -> endpoint (no-wire startpoint where it differs)")
for unit in sorted(worst, key=unit_order):
    for entry in worst[unit]:
        match = netlist.get(entry["endpoint"])
        no_wire = f"{match['delay_ps']:.1f}" if match else "-"
        change = f"{entry['delay_ps'] - match['delay_ps']:.1f}" if match else "-"
        moved = f" ({match['startpoint']})" if match and match["startpoint"] != entry["startpoint"] else ""
        print(f"{unit:<12} {entry['delay_ps']:>7.1f} {no_wire:>7} {change:>7}  "
              f"{entry['startpoint']} -> {entry['endpoint']}{moved}")
