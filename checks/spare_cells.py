"""Usage: openroad -python -exit checks/spare_cells.py DATABASE [--pitch-limit UM] [--coverage UM] [--chains TXT]
       [--used CELLS_TXT]"""

import argparse
import collections
import math
import os
import re
import sys

# contents of one spare group, tie cells aside
GROUP = {
    "NAND2x1_ASAP7_75t_R": 2,
    "NOR2x1_ASAP7_75t_R": 2,
    "INVx1_ASAP7_75t_R": 2,
    "BUFx2_ASAP7_75t_R": 1,
    "AOI22x1_ASAP7_75t_R": 1,
    "AO22x1_ASAP7_75t_R": 1,
    "SDFHx1_ASAP7_75t_R": 2,
}
RVT = re.compile(r"_ASAP7_75t_R$")
FLOP = re.compile(r"^(SDF|DFF)")
TIE_LOW = re.compile(r"^TIELO")
NAME = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
CLOCK_PORT = "clk_core"
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def fail(message):
    print(f"FAIL spare_cells: {message}")
    sys.exit(1)


class Check:
    def __init__(self):
        self.failures = 0

    def verdict(self, name, problems, detail=""):
        if problems:
            self.failures += 1
            print(f"FAIL {name} ({len(problems)})")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  and {len(problems) - 20} more")
        else:
            print(f"PASS {name}{detail}")


def signal_iterms(inst, kind):
    found = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if kind == "input" and iterm.isInputSignal() or kind == "output" and iterm.isOutputSignal():
            found.append(iterm)
    return found


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def tie_driver(iterm):
    """The tie cell that drives an input pin, or a reason why there is none."""
    net = iterm.getNet()
    if net is None:
        return None, "is open"
    if net.getBTerms():
        return None, f"is on {net.getName()}, which reaches a port"
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    if len(drivers) != 1:
        return None, f"is on {net.getName()} with {len(drivers)} drivers"
    driver = drivers[0].getInst()
    if not TIE_LOW.match(driver.getMaster().getName()):
        return None, f"is driven by {driver.getName()} ({driver.getMaster().getName()}), not a low tie"
    return driver, ""


def clock_sinks(block):
    """Input pins reached from the clock port through buffers, inverters and clock gates."""
    port = block.findBTerm(CLOCK_PORT)
    if port is None or port.getNet() is None:
        return None
    sinks = set()
    nets = [port.getNet()]
    seen = {port.getNet().getName()}
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            following = None
            if CLOCK_CELL.match(master):
                following = next((out.getNet() for out in signal_iterms(inst, "output")), None)
            elif CLOCK_GATE.match(master) and pin == "CLK":
                following = inst.findITerm("GCLK").getNet()
            else:
                sinks.add((inst.getName(), pin))
            if following is not None and following.getName() not in seen:
                seen.add(following.getName())
                nets.append(following)
    return sinks


def row_points(block):
    """Row points at 1 um steps, outside every macro."""
    scale = block.getDbUnitsPerMicron()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    points = []
    for row in block.getRows():
        box = row.getBBox()
        y = (box.yMin() + box.yMax()) / 2
        x = box.xMin() + scale / 2
        while x < box.xMax():
            if not any(m.xMin() <= x <= m.xMax() and m.yMin() <= y <= m.yMax() for m in macros):
                points.append((x, y))
            x += scale
    return points


def read_chains(path):
    names = set()
    with open(path) as stream:
        header = next(stream, "")
        if header.split()[:3] != ["chain", "position", "instance"]:
            fail(f"{path} is not a chain record")
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if len(fields) != 4:
                fail(f"{path} line {number} cannot be read: {line.strip()}")
            names.add(fields[2])
    return names


def read_used(path):
    """Spares that an ECO took into the logic: lines of role, instance and master."""
    used = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[1].startswith("spare_"):
                fail(f"{path} line {number} cannot be read: {line.strip()}")
            used[fields[1]] = fields[2]
    if not used:
        fail(f"{path} lists no cell")
    return used


def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a placed or finished database")
    parser.add_argument("database")
    parser.add_argument("--pitch-limit", type=float, default=35.0, help="largest spacing between neighbouring groups, um")
    parser.add_argument("--coverage", type=float, default=25.0, help="largest distance from a row point to a group, um")
    parser.add_argument("--chains", help="scan chain record that no spare flop may appear in")
    parser.add_argument("--used", help="spares that an ECO connected, which must no longer be tied")
    arguments = parser.parse_args(sys.argv[1:])

    for path in (arguments.database, arguments.chains, arguments.used):
        if path is not None and not os.path.isfile(path):
            fail(f"{path} is missing")
    chained = read_chains(arguments.chains) if arguments.chains else None
    used = read_used(arguments.used) if arguments.used else {}

    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    if block is None:
        fail(f"{arguments.database} holds no block")
    scale = block.getDbUnitsPerMicron()
    check = Check()

    # groups by name
    groups = collections.defaultdict(list)
    problems = []
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        match = NAME.match(inst.getName())
        if match is None:
            problems.append(f"{inst.getName()} does not follow spare_<group>_<kind><n>")
            continue
        groups[int(match.group(1))].append(inst)
    if not groups:
        fail(f"no spare cells in {arguments.database}")

    # contents
    wanted = collections.Counter(GROUP)
    for number, insts in sorted(groups.items()):
        masters = collections.Counter(inst.getMaster().getName() for inst in insts
                                      if not TIE_LOW.match(inst.getMaster().getName()))
        ties = [inst for inst in insts if TIE_LOW.match(inst.getMaster().getName())]
        if masters != wanted:
            missing = wanted - masters
            extra = masters - wanted
            problems.append(f"group {number}: missing {dict(missing) or 'nothing'}, extra {dict(extra) or 'nothing'}")
        if not ties:
            problems.append(f"group {number} has no tie cell")
        for inst in insts:
            if not RVT.search(inst.getMaster().getName()):
                problems.append(f"{inst.getName()} is {inst.getMaster().getName()}, not RVT")
            if not inst.isPlaced():
                problems.append(f"{inst.getName()} is not placed")
    numbers = sorted(groups)
    if numbers != list(range(len(numbers))):
        problems.append(f"group numbers are not 0 to {len(numbers) - 1}")
    check.verdict("group contents", problems, f" ({len(groups)} groups of {sum(GROUP.values())} cells and their ties)")

    # tie-offs, open outputs and dont_touch
    sinks = clock_sinks(block)
    tie_problems = []
    open_problems = []
    touch_problems = []
    clock_problems = []
    used_problems = []
    tie_nets = set()
    gate_count = 0
    flop_count = 0
    for name, master in sorted(used.items()):
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != master:
            used_problems.append(f"{name} of {master} is not in the database")
            continue
        for iterm in signal_iterms(inst, "input"):
            driver, reason = tie_driver(iterm)
            if driver is not None:
                used_problems.append(f"{name}/{iterm.getMTerm().getName()} is still tied")
        for iterm in signal_iterms(inst, "output"):
            if iterm.getNet() is None:
                used_problems.append(f"{name}/{iterm.getMTerm().getName()} drives nothing")
    for number, insts in sorted(groups.items()):
        for inst in insts:
            master = inst.getMaster().getName()
            if TIE_LOW.match(master) or inst.getName() in used:
                continue
            is_flop = bool(FLOP.match(master))
            for iterm in signal_iterms(inst, "input"):
                pin = iterm.getMTerm().getName()
                if is_flop and pin == "CLK":
                    continue
                driver, reason = tie_driver(iterm)
                if driver is None:
                    tie_problems.append(f"{inst.getName()}/{pin} {reason}")
                else:
                    tie_nets.add(iterm.getNet().getName())
            for iterm in signal_iterms(inst, "output"):
                if iterm.getNet() is not None:
                    open_problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives {iterm.getNet().getName()}")
            if is_flop:
                flop_count += 1
                if inst.isDoNotTouch():
                    touch_problems.append(f"{inst.getName()} is dont_touch, which stops the clock tree builder")
                if sinks is None:
                    clock_problems.append(f"no net on port {CLOCK_PORT}")
                elif (inst.getName(), "CLK") not in sinks:
                    net = inst.findITerm("CLK").getNet()
                    clock_problems.append(f"{inst.getName()}/CLK on {net.getName() if net else 'no net'}, "
                                          f"not on the tree of {CLOCK_PORT}")
                if chained is not None and inst.getName() in chained:
                    clock_problems.append(f"{inst.getName()} is in a scan chain")
            else:
                gate_count += 1
                if not inst.isDoNotTouch():
                    touch_problems.append(f"{inst.getName()} is not dont_touch")
    for name in sorted(tie_nets):
        if not block.findNet(name).isDoNotTouch():
            touch_problems.append(f"tie net {name} is not dont_touch")
    if used:
        check.verdict("used spares", used_problems, f" ({len(used)} cells connected, none tied)")
    check.verdict("tie-offs", tie_problems, f" (every input of {gate_count} gates and D, SI, SE of {flop_count} flops "
                                            f"on {len(tie_nets)} low tie nets)")
    check.verdict("open outputs", open_problems)
    check.verdict("dont_touch", touch_problems, " (gates and tie nets, not flops)")
    check.verdict("spare flop clocks", clock_problems,
                  f" (CLK of {flop_count} flops on the tree of {CLOCK_PORT}"
                  f"{', none in ' + os.path.basename(arguments.chains) if arguments.chains else ''})")

    # spacing and reach, from the centroid of each group
    centroids = {}
    spreads = {}
    for number, insts in groups.items():
        centers = [center(inst) for inst in insts]
        x = sum(point[0] for point in centers) / len(centers)
        y = sum(point[1] for point in centers) / len(centers)
        centroids[number] = (x, y)
        spreads[number] = max(math.hypot(px - x, py - y) for px, py in centers) / scale
    neighbours = {}
    for number, (x, y) in centroids.items():
        others = [math.hypot(x - ox, y - oy) for other, (ox, oy) in centroids.items() if other != number]
        neighbours[number] = min(others) / scale if others else math.inf

    points = row_points(block)
    if not points:
        fail(f"no rows in {arguments.database}")
    served = collections.Counter()
    worst = 0.0
    worst_point = None
    for px, py in points:
        number, distance = min(((n, math.hypot(px - x, py - y)) for n, (x, y) in centroids.items()), key=lambda item: item[1])
        served[number] += 1
        if distance > worst:
            worst = distance
            worst_point = (px, py)
    worst /= scale

    print(f"{'group':>5} {'x um':>8} {'y um':>8} {'cells':>5} {'ties':>4} {'neighbour um':>12} {'spread um':>9} {'row points':>10}")
    for number in sorted(groups):
        x, y = centroids[number]
        ties = sum(1 for inst in groups[number] if TIE_LOW.match(inst.getMaster().getName()))
        print(f"{number:>5} {x / scale:>8.2f} {y / scale:>8.2f} {len(groups[number]):>5} {ties:>4} "
              f"{neighbours[number]:>12.1f} {spreads[number]:>9.2f} {served[number]:>10}")

    problems = [f"group {number} is {distance:.1f} um from its nearest neighbour"
                for number, distance in sorted(neighbours.items()) if distance > arguments.pitch_limit]
    check.verdict("pitch", problems, f" (largest spacing to a neighbour {max(neighbours.values()):.1f} um, "
                                     f"limit {arguments.pitch_limit:g} um)")
    problems = []
    if worst > arguments.coverage:
        problems.append(f"row point at {worst_point[0] / scale:.1f} {worst_point[1] / scale:.1f} um is {worst:.1f} um "
                        f"from the nearest group")
    check.verdict("coverage", problems, f" (every one of {len(points)} row points within {worst:.1f} um of a group, "
                                        f"limit {arguments.coverage:g} um)")

    # what remains of each kind after an ECO
    if used:
        print(f"{'kind':<22} {'left':>5} {'used':>5} {'worst row point um':>18}")
        kinds = collections.defaultdict(list)
        for number, insts in groups.items():
            for inst in insts:
                if inst.getName() not in used and not TIE_LOW.match(inst.getMaster().getName()):
                    kinds[inst.getMaster().getName()].append(center(inst))
        for master in sorted(GROUP):
            places = kinds[master]
            reach = max(min(math.hypot(px - x, py - y) for x, y in places) for px, py in points) / scale if places else math.inf
            taken = sum(1 for name in used.values() if name == master)
            print(f"{master:<22} {len(places):>5} {taken:>5} {reach:>18.1f}")

    if check.failures:
        print(f"FAIL {check.failures} spare cell checks on {arguments.database}")
        sys.exit(1)
    print(f"PASS spare cell checks on {arguments.database}")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    fail(f"{type(error).__name__}: {error}")
