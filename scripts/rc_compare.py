#!/usr/bin/env python3
"""Usage: rc_compare.py REFERENCE.spef OTHER.spef [--clock-nets FILE] [--worst N] [--min-common FRACTION]"""

import argparse
import math
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
PERCENTILES = [1, 5, 25, 50, 75, 95, 99]

# pins that only a clock net reaches in the ASAP7 cells and the fakeram macros
CLOCK_PINS = {"CLK", "GCLK", "clk"}
CLOCK_INSTANCES = re.compile(r"^clkbuf_")

# Ratios of nets below these floors are listed but not ranked, because a
# fraction of a femtofarad or a single via swings them by any amount.
CAP_FLOOR = 0.1e-15
RES_FLOOR = 20.0


def fail(message):
    sys.exit(f"FAIL rc_compare: {message}")


def unit(words, path, number):
    if len(words) != 3:
        fail(f"{path}:{number}: cannot read unit line")
    try:
        scale = float(words[1])
    except ValueError:
        fail(f"{path}:{number}: cannot read unit line")
    name = words[2].upper()
    if name not in UNITS:
        fail(f"{path}:{number}: unit {words[2]} unknown")
    return scale * UNITS[name]


def read_spef(path):
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        fail(f"cannot open {path}: {error}")

    names = {}
    nets = {}
    cap_scale = res_scale = None
    current = None
    section = None
    clocked = False
    number = 0

    def resolve(token):
        return names.get(token, token) if token.startswith("*") else token

    def close_net():
        nets[current[0]] = (current[1], current[2], clocked)

    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]

            if current is None:
                if key == "*C_UNIT":
                    cap_scale = unit(words, path, number)
                elif key == "*R_UNIT":
                    res_scale = unit(words, path, number)
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    if cap_scale is None or res_scale is None:
                        fail(f"{path}:{number}: *D_NET ahead of *C_UNIT and *R_UNIT")
                    if len(words) != 3:
                        fail(f"{path}:{number}: cannot read '{line.strip()}'")
                    try:
                        total = float(words[2]) * cap_scale
                    except ValueError:
                        fail(f"{path}:{number}: cannot read '{line.strip()}'")
                    current = [resolve(words[1]), total, 0.0]
                    section = None
                    clocked = False
                elif key == "*END":
                    fail(f"{path}:{number}: *END outside a net")
                elif section == "map" and key.startswith("*") and len(words) == 2:
                    names[key] = words[1].replace("\\", "")
                elif key == "*R_NET" or key == "*D_PNET" or key == "*R_PNET":
                    fail(f"{path}:{number}: {key} is not supported")
                continue

            if key == "*END":
                close_net()
                current = None
                continue
            if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = key
                continue
            if key == "*D_NET":
                fail(f"{path}:{number}: *D_NET {current[0]} has no *END")

            if section == "*CONN":
                if key in ("*I", "*P") and len(words) >= 3:
                    instance, _, pin_name = words[1].rpartition(":")
                    if key == "*P" and resolve(words[1]) == "clk_core":
                        clocked = True
                    if key == "*I" and (pin_name in CLOCK_PINS or CLOCK_INSTANCES.match(resolve(instance))):
                        clocked = True
            elif section == "*RES":
                if len(words) < 4:
                    fail(f"{path}:{number}: cannot read resistor '{line.strip()}'")
                try:
                    current[2] += float(words[3]) * res_scale
                except ValueError:
                    fail(f"{path}:{number}: cannot read resistor '{line.strip()}'")
            elif section == "*CAP":
                if len(words) not in (3, 4):
                    fail(f"{path}:{number}: cannot read capacitor '{line.strip()}'")

    if current is not None:
        fail(f"{path} ends inside *D_NET {current[0]}, so it is truncated")
    if not nets:
        fail(f"{path} holds no *D_NET")
    return nets


def percentile(values, share):
    position = (len(values) - 1) * share / 100.0
    low = math.floor(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def quantity(kind, value):
    return f"{value * 1e15:.3f} fF" if kind == "cap" else f"{value:.1f} ohm"


def report(label, pairs, worst):
    print(f"== {label} nets: {len(pairs)}")
    for kind, index, floor in (("cap", 0, CAP_FLOOR), ("res", 1, RES_FLOOR)):
        total_reference = sum(pair[0][index] for pair in pairs.values())
        total_other = sum(pair[1][index] for pair in pairs.values())
        ratios = []
        ranked = []
        zero = 0
        for name, (reference, other) in pairs.items():
            if reference[index] <= 0.0:
                zero += 1
                continue
            ratio = other[index] / reference[index]
            ratios.append(ratio)
            if reference[index] >= floor:
                ranked.append((abs(math.log(ratio)) if ratio > 0 else math.inf, ratio, name, reference[index], other[index]))
        total_ratio = total_other / total_reference if total_reference > 0 else float("nan")
        print(f"{kind} total {quantity(kind, total_reference)} -> {quantity(kind, total_other)} ratio {total_ratio:.4f}")
        if not ratios:
            print(f"{kind} ratio: no net with a nonzero reference value")
            continue
        ratios.sort()
        spread = " ".join(f"p{share} {percentile(ratios, share):.4f}" for share in PERCENTILES)
        print(f"{kind} ratio count {len(ratios)} min {ratios[0]:.4f} {spread} max {ratios[-1]:.4f} (zero in reference {zero})")
        changed = sum(1 for ratio in ratios if abs(ratio - 1.0) > 1e-6)
        print(f"{kind} ratio differs from 1 on {changed} nets")
        ranked.sort(reverse=True)
        for _, ratio, name, reference, other in ranked[:worst]:
            if ratio == 1.0:
                break
            print(f"  {kind} {ratio:9.4f} {quantity(kind, reference):>14} -> {quantity(kind, other):>14}  {name}")


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files net by net.")
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--clock-nets", help="file with one clock net name a line, in place of the pin rule")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--min-common", type=float, default=0.99,
                        help="share of each file's nets that the other must hold")
    arguments = parser.parse_args()

    reference = read_spef(arguments.reference)
    other = read_spef(arguments.other)
    common = reference.keys() & other.keys()
    if not common:
        fail("the two files have no net in common")
    for path, nets in ((arguments.reference, reference), (arguments.other, other)):
        share = len(common) / len(nets)
        if share < arguments.min_common:
            fail(f"only {share:.1%} of the {len(nets)} nets of {path} are in the other file")

    clock_names = None
    if arguments.clock_nets:
        try:
            with open(arguments.clock_nets) as stream:
                clock_names = {line.strip() for line in stream if line.strip()}
        except OSError as error:
            fail(f"cannot open {arguments.clock_nets}: {error}")
        if not clock_names & common:
            fail(f"no net of {arguments.clock_nets} is in both files")

    groups = {"signal": {}, "clock": {}}
    disagree = 0
    for name in common:
        first = reference[name]
        second = other[name]
        if clock_names is not None:
            clocked = name in clock_names
        else:
            clocked = first[2]
            disagree += first[2] != second[2]
        groups["clock" if clocked else "signal"][name] = (first, second)

    print(f"reference {arguments.reference}: {len(reference)} nets")
    print(f"other     {arguments.other}: {len(other)} nets")
    print(f"common {len(common)}, reference only {len(reference) - len(common)}, other only {len(other) - len(common)}")
    if disagree:
        print(f"{disagree} common nets are clock nets in one file only, grouped as in the reference")
    for label in ("signal", "clock"):
        if not groups[label]:
            fail(f"no {label} net in common")
        report(label, groups[label], arguments.worst)


if __name__ == "__main__":
    main()
