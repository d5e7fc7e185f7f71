"""Usage: openroad -python -exit checks/floorplan_check.py [--db ODB] [--netlist V] [--chains TXT]"""

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

WEIGHT_MASTER = "fakeram7_64x256"
ACTIVATION_MASTER = "fakeram7_256x32"
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02
PORT_EDGES = [
    ("clk_core", "west"),
    ("rst_core_n", "west"),
    ("in_", "west"),
    ("res_", "east"),
    ("cor_", "east"),
    ("scan_", "south"),
]


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)

    # values given to make on its command line reach us through the environment
    for name in settings:
        if name in os.environ:
            settings[name] = os.environ[name]
    return settings


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


class Check:
    def __init__(self):
        self.failures = 0

    def verdict(self, name, problems, detail=""):
        if problems:
            self.failures += 1
            print(f"FAIL {name} ({len(problems)})")
            for problem in problems[:20]:
                print(f"  {problem}")
        else:
            print(f"PASS {name}{detail}")


def synthesized_area(netlist, database):
    area = 0.0
    scale = database.getChip().getBlock().getDbUnitsPerMicron()
    unknown = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(netlist) as stream:
        for line in stream:
            match = instance.match(line)
            if not match or match.group(1) in keywords:
                continue
            master = database.findMaster(match.group(1))
            if master is None:
                unknown.add(match.group(1))
                continue
            area += master.getWidth() * master.getHeight() / scale / scale
    return area, sorted(unknown)


def utilization(check, block, database, settings, netlist):
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width = core.dx() / scale
    height = core.dy() / scale
    target = float(settings["FP_UTILIZATION"])
    counted, unknown = synthesized_area(netlist, database)
    start = counted / (width * height)
    problems = [f"{name} in the netlist has no LEF master" for name in unknown]
    if counted == 0:
        problems.append(f"no cells counted in {netlist}")
    if abs(start - target) > UTILIZATION_TOLERANCE:
        problems.append(f"starting utilization {100 * start:.1f}% against {100 * target:.0f}%")
    check.verdict("starting utilization", problems, f" ({100 * start:.1f}% of a {width:.2f} x {height:.2f} um core)")

    aspect = width / height
    wanted = float(settings["FP_ASPECT_RATIO"])
    problems = []
    if abs(aspect - wanted) > ASPECT_TOLERANCE * wanted:
        problems.append(f"core is {width:.2f} x {height:.2f} um, width over height {aspect:.3f} against {wanted}")
    check.verdict("outline", problems, f" (width over height {aspect:.3f})")

    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    print(f"NOTE placed utilization {100 * used / (core.dx() * core.dy()):.1f}% (cells, taps and macros)")

    # cell density of the array between the weight columns
    weights = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == WEIGHT_MASTER]
    if len(weights) == 4:
        west = max(box.xMax() for box in weights if box.xMax() < (core.xMin() + core.xMax()) / 2)
        east = min(box.xMin() for box in weights if box.xMin() > (core.xMin() + core.xMax()) / 2)
        cells = 0
        for inst in block.getInsts():
            box = inst.getBBox()
            if not inst.getMaster().isBlock() and west <= box.xMin() and box.xMax() <= east:
                cells += box.getDX() * box.getDY()
        print(f"NOTE array density {100 * cells / ((east - west) * core.dy()):.1f}% "
              f"between the weight columns ({(east - west) / scale:.2f} um wide)")


def macros(check, block, settings):
    scale = block.getDbUnitsPerMicron()
    halo = round(float(settings["FP_MACRO_HALO"]) * scale)
    core = block.getCoreArea()
    center = (core.xMin() + core.xMax()) / 2
    weights = sorted((i for i in block.getInsts() if i.getMaster().getName() == WEIGHT_MASTER),
                     key=lambda inst: natural_key(inst.getName()))
    activations = sorted((i for i in block.getInsts() if i.getMaster().getName() == ACTIVATION_MASTER),
                         key=lambda inst: natural_key(inst.getName()))

    # orientation and column: weight macros 0 and 1 west facing east,
    # 2 and 3 east facing west; activation macros 0 and 1 on the west core
    # edge facing east, 2 and 3 facing west
    problems = []
    if len(weights) != 4 or len(activations) != 4:
        problems.append(f"{len(weights)} weight and {len(activations)} activation macros, four of each planned")
    plan = [(inst, "MY", "west") for inst in weights[:2]] + [(inst, "R0", "east") for inst in weights[2:]]
    plan += [(inst, "MY", "west edge") for inst in activations[:2]] + [(inst, "R0", "west") for inst in activations[2:]]
    for inst, orient, side in plan:
        box = inst.getBBox()
        if inst.getOrient() != orient:
            problems.append(f"{inst.getName()} is {inst.getOrient()}, planned {orient}")
        middle = (box.xMin() + box.xMax()) / 2
        if side == "east" and middle < center or side.startswith("west") and middle > center:
            problems.append(f"{inst.getName()} is not in the {side.split()[0]} half")
        if side == "west edge" and box.xMin() != core.xMin():
            problems.append(f"{inst.getName()} is not flush with the west core edge")
    check.verdict("macro orientation", problems)

    # keep-outs: a halo around every macro free of cells and of other macros
    problems = []
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    zones = []
    for inst in blocks:
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            problems.append(f"{inst.getName()} lies outside the core")
        zones.append((inst, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    for index, (first, *one) in enumerate(zones):
        for second, *two in zones[index + 1:]:
            if one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]:
                problems.append(f"keep-outs of {first.getName()} and {second.getName()} overlap")
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro, x1, y1, x2, y2 in zones:
            if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                problems.append(f"{inst.getName()} inside the keep-out of {macro.getName()}")
    check.verdict("macro keep-outs", problems, f" ({float(settings['FP_MACRO_HALO'])} um around {len(blocks)} macros)")


def ports(check, block):
    die = block.getDieArea()
    problems = []
    west_heights = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((edge for prefix, edge in PORT_EDGES if name.startswith(prefix)), None)
        pins = bterm.getBPins()
        if not pins:
            problems.append(f"{name} has no pin")
            continue
        box = pins[0].getBBox()
        edges = []
        if box.xMin() <= die.xMin():
            edges.append("west")
        if box.xMax() >= die.xMax():
            edges.append("east")
        if box.yMin() <= die.yMin():
            edges.append("south")
        if box.yMax() >= die.yMax():
            edges.append("north")
        if wanted is None:
            problems.append(f"{name} belongs to no planned edge")
        elif edges != [wanted]:
            problems.append(f"{name} on {' '.join(edges) or 'no edge'}, planned {wanted}")
        elif wanted == "south" and box.xMax() > (die.xMin() + die.xMax()) / 2:
            problems.append(f"{name} is in the east half of the south edge")
        if edges == ["west"]:
            west_heights[name] = box.yMin()
    if west_heights and min(west_heights, key=west_heights.get) != "clk_core":
        problems.append("clk_core is not the southmost pin of the west edge")
    check.verdict("port edges", problems)


def trace_back(net, seen_buffers):
    """Driver of a net through buffers: ("flop", inst) or ("port", name)."""
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return (None, None)
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") or master.startswith("DFF"):
            return ("flop", inst)
        if not master.startswith("BUF"):
            return ("cell", inst)
        seen_buffers.add(inst.getName())
        net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()), None)
    return (None, None)


def chains(check, block, settings, record):
    count = int(settings["SCAN_CHAINS"])
    flops = [inst for inst in block.getInsts() if re.match(r"(SDF|DFF)", inst.getMaster().getName())
             and not inst.getName().startswith("spare_")]
    problems = []
    previous = {}
    for flop in flops:
        if not flop.getMaster().getName().startswith("SDFH"):
            problems.append(f"{flop.getName()} is not a scan flop")
            continue
        si = flop.findITerm("SI")
        kind, source = trace_back(si.getNet(), set()) if si.getNet() else (None, None)
        if kind == "flop":
            previous[flop.getName()] = ("flop", source.getName())
        elif kind == "port" and source.startswith("scan_in"):
            previous[flop.getName()] = ("port", source)
        else:
            problems.append(f"{flop.getName()} SI is not on a chain")

    # walk every chain from its scan_out port back to its scan_in port
    lengths = {}
    chained = set()
    for bterm in sorted(block.getBTerms(), key=lambda b: natural_key(b.getName())):
        name = bterm.getName()
        if not name.startswith("scan_out"):
            continue
        kind, source = trace_back(bterm.getNet(), set())
        order = []
        while kind == "flop" and source.getName() not in chained:
            chained.add(source.getName())
            order.append(source.getName())
            kind, source = previous.get(source.getName(), (None, None))
            if kind == "flop":
                source = block.findInst(source)
        expected = name.replace("scan_out", "scan_in")
        if kind != "port" or source != expected:
            problems.append(f"{name} does not reach {expected} through flops (stops at {kind} {source})")
        lengths[name] = len(order)
        order.reverse()
        if record is not None and record.get(name.replace("scan_out", "")) != order:
            problems.append(f"chain {name} differs from the recorded order")
    if len(lengths) != count:
        problems.append(f"{len(lengths)} chains, {count} planned")
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        problems.append(f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one")
    missing = [flop.getName() for flop in flops if flop.getName() not in chained]
    problems += [f"{name} is in no chain" for name in missing]
    sizes = sorted(set(lengths.values()))
    check.verdict("scan chains", problems, f" ({len(lengths)} chains of {' or '.join(map(str, sizes))} flops, {len(flops)} flops)")


def read_record(path):
    if not os.path.isfile(path):
        return None
    record = {}
    with open(path) as stream:
        next(stream)
        for line in stream:
            chain, _position, instance, _inverted = line.split()
            record.setdefault(f"[{chain}]", []).append(instance)
    return record


def routing_layers(check, block, settings, tech):
    problems = []
    allowed = {f"M{level}" for level in range(1, 8)}
    low, high = settings["ROUTING_SIGNAL_LAYERS"].split("-")
    for layer in (low, high):
        if layer not in allowed:
            problems.append(f"ROUTING_SIGNAL_LAYERS names {layer}")
    top = tech.findRoutingLayer(block.getMaxRoutingLayer())
    if top is None or top.getName() not in allowed:
        problems.append(f"database signal layers end on {top.getName() if top else 'nothing'}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() not in allowed:
                    problems.append(f"{bterm.getName()} pin on {box.getTechLayer().getName()}")
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in allowed:
                problems.append(f"{net.getName()} routed on {layer.getName()}")
                break
    check.verdict("signal routing layers", problems, f" ({low} to {top.getName() if top else '?'})")


def main():
    parser = argparse.ArgumentParser()
    build = os.environ.get("BUILD", "build")
    parser.add_argument("--db", default=f"{build}/detail_place.odb")
    parser.add_argument("--netlist", default=os.environ.get("NETLIST", "build/synth/npd.v"))
    parser.add_argument("--chains", default=f"{build}/scan_chains.txt")
    parser.add_argument("--settings", default="flow/settings.mk")
    arguments = parser.parse_args(sys.argv[1:])

    for path in (arguments.db, arguments.netlist, arguments.settings, arguments.chains):
        if not os.path.isfile(path):
            print(f"FAIL cannot run: {path} is missing")
            sys.exit(1)
    settings = read_settings(arguments.settings)
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.db)
    block = design.getBlock()
    database = tech.getDB()

    check = Check()
    utilization(check, block, database, settings, arguments.netlist)
    macros(check, block, settings)
    ports(check, block)
    chains(check, block, settings, read_record(arguments.chains))
    routing_layers(check, block, settings, database.getTech())
    if check.failures:
        print(f"FAIL {check.failures} floorplan checks on {arguments.db}")
        sys.exit(1)
    print(f"PASS floorplan checks on {arguments.db}")


main()
