#!/usr/bin/env python3
"""Usage: clock_spread.py ARRIVALS.tsv [LATER.tsv]

The spread of the clock arrivals that scripts/clock_arrivals.tcl wrote:
registers (spare flops apart), spare flops, memory clock pins and every
sink. Clock gates are tree cells here, not sinks. With a second file of
the same tree at a later stage, it also gives by how much each leaf's
registers moved between the two, the error of the first timing as a
predictor of the second."""

import statistics
import sys


def fail(message):
    print(f"FAIL clock_spread: {message}")
    sys.exit(1)


def read(path):
    sinks = {}
    drivers = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("sink", "buffer"):
            fail(f"{path} line {number} is not a clock_arrivals line: {line!r}")
        kind, pin, arrival, driver = fields
        try:
            value = float(arrival)
        except ValueError:
            fail(f"{path} line {number} has no arrival: {line!r}")
        if kind == "sink" and ".u_icg/" not in pin:
            sinks[pin] = value
            drivers[pin] = driver
    if not sinks:
        fail(f"{path} holds no sinks")
    return sinks, drivers


def kind(pin):
    if pin.endswith("/clk"):
        return "memory"
    if pin.startswith("spare_"):
        return "spare"
    return "register"


def percentile(values, share):
    values = sorted(values)
    return values[round(share * (len(values) - 1))]


def summary(path):
    sinks, drivers = read(path)
    groups = {"register": [], "spare": [], "memory": []}
    for pin, value in sinks.items():
        groups[kind(pin)].append(value)
    if not groups["register"] or not groups["memory"]:
        fail(f"{path} lacks registers or memory clock pins")
    print(f"{path}: {len(sinks)} sinks")
    for name in ("register", "spare", "memory"):
        values = groups[name]
        if not values:
            print(f"  {name:<10} none")
            continue
        print(f"  {name:<10} {len(values):>5}  {min(values):7.1f} to {max(values):7.1f} ps"
              f"  (5% {percentile(values, 0.05):.1f}, 95% {percentile(values, 0.95):.1f})")
    every = list(sinks.values())
    print(f"  every sink spread {max(every) - min(every):.1f} ps, registers alone"
          f" {max(groups['register']) - min(groups['register']):.1f} ps")
    return sinks, drivers


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    first, drivers = summary(sys.argv[1])
    if len(sys.argv) == 3:
        later, _ = summary(sys.argv[2])
        leaves = {}
        for pin, value in first.items():
            if kind(pin) == "register" and pin in later:
                leaves.setdefault(drivers[pin], []).append(later[pin] - value)
        if not leaves:
            fail("the two files share no registers")
        moves = [statistics.mean(values) for values in leaves.values()]
        print(f"leaf moves from the first to the second, {len(moves)} leaves: mean {statistics.mean(moves):.1f} ps,"
              f" standard deviation {statistics.pstdev(moves):.1f} ps, {min(moves):.1f} to {max(moves):.1f} ps")


if __name__ == "__main__":
    main()
