#!/usr/bin/env python3
"""Usage: python3 scripts/atpg_constraints.py DATABASE OUTPUT"""

import glob
import gzip
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

TRACE = "checks/scan_flush.py"
MACROS = ("fakeram7_64x256", "fakeram7_256x32")
MACRO_COUNT = 8
ENABLES = ("ce_in", "we_in")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
WIDEST_SEARCH = 10


def fail(message):
    print(f"FAIL atpg_constraints: {message}")
    sys.exit(1)


def pinned(command):
    cpus = os.environ.get("CPUS", "")
    return ["taskset", "-c", cpus] + command if cpus else command


def cones(database, result):
    """Runs inside openroad: the logic that drives ce_in and we_in of every
    SRAM macro, back to registers, ports and supplies."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()

    pins = []
    nets = {}
    pending = []
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in MACROS),
                    key=lambda inst: inst.getName())
    for macro in macros:
        for pin in ENABLES:
            net = macro.findITerm(pin).getNet()
            pins.append({"macro": macro.getName(), "master": macro.getMaster().getName(), "pin": pin,
                         "net": None if net is None else net.getName()})
            if net is not None:
                pending.append(net)

    while pending:
        net = pending.pop()
        name = net.getName()
        if name in nets:
            continue
        if net.getSigType() in ("POWER", "GROUND"):
            nets[name] = {"kind": "constant", "value": int(net.getSigType() == "POWER")}
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
        if len(drivers) + len(ports) != 1:
            nets[name] = {"kind": "unknown", "reason": f"{len(drivers) + len(ports)} drivers"}
            continue
        if ports:
            nets[name] = {"kind": "port", "name": ports[0]}
            continue
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            nets[name] = {"kind": "unknown", "reason": f"output of {master} {inst.getName()}"}
        elif REGISTER.match(master):
            nets[name] = {"kind": "register", "instance": inst.getName(), "master": master,
                          "pin": drivers[0].getMTerm().getName()}
        else:
            inputs = {}
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    inputs[iterm.getMTerm().getName()] = None if iterm.getNet() is None else iterm.getNet().getName()
                    if iterm.getNet() is not None:
                        pending.append(iterm.getNet())
            nets[name] = {"kind": "cell", "instance": inst.getName(), "master": master,
                          "pin": drivers[0].getMTerm().getName(), "inputs": inputs}

    with open(result, "w") as stream:
        json.dump({"pins": pins, "nets": nets}, stream)


# Liberty functions of the combinational cells. The flavors share their
# functions, so the RVT libraries answer for every flavor.
def liberty_functions(masters):
    wanted = {FLAVOR.sub("_ASAP7_75t_R", master) for master in masters}
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    functions = {}
    for group in LIBRARY_GROUPS:
        paths = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*")))
        if not paths:
            fail(f"no {group} RVT library in {folder}")
        opener = gzip.open if paths[0].endswith(".gz") else open
        cell = pin = None
        with opener(paths[0], "rt") as stream:
            for line in stream:
                line = line.strip()
                if match := re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line):
                    cell, pin = match.group(1), None
                elif match := re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", line):
                    pin = match.group(1)
                elif cell in wanted and pin and (match := re.match(r"function\s*:\s*\"([^\"]*)\"", line)):
                    functions[(cell, pin)] = parse_function(match.group(1), f"{cell}/{pin}")
    return functions


def parse_function(text, where):
    tokens = re.findall(r"\w+|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"cannot read the function '{text}' of {where}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def advance():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # precedence from the Liberty format: ' and ! bind first, then ^, then
    # * & or a space, then + |
    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            advance()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def both():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                advance()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [single()]
        while peek() == "^":
            advance()
            terms.append(single())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def single():
        token = advance() if peek() is not None else None
        if token == "!":
            node = ("not", [single()])
        elif token == "(":
            node = either()
            if advance() != ")":
                fail(f"unbalanced function '{text}' of {where}")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token is not None and re.match(r"\w+$", token):
            node = ("pin", token)
        else:
            fail(f"cannot read the function '{text}' of {where}")
        while peek() == "'":
            advance()
            node = ("not", [node])
        return node

    tree = either()
    if position != len(tokens):
        fail(f"cannot read the function '{text}' of {where}")
    return tree


# three-valued: 0, 1 and None for unknown
def apply(tree, inputs):
    kind, operand = tree
    if kind == "constant":
        return operand
    if kind == "pin":
        return inputs(operand)
    values = [apply(branch, inputs) for branch in operand]
    if kind == "not":
        return None if values[0] is None else 1 - values[0]
    if kind == "and":
        return 0 if 0 in values else None if None in values else 1
    if kind == "or":
        return 1 if 1 in values else None if None in values else 0
    return None if None in values else sum(values) % 2


def evaluator(nets, functions, ports):
    def value(net, registers, memo):
        if net is None:
            return None
        if net in memo:
            return memo[net]
        node = nets[net]
        kind = node["kind"]
        if kind == "constant":
            result = node["value"]
        elif kind == "port":
            result = ports.get(node["name"])
        elif kind == "register":
            result = registers.get(node["instance"])
        elif kind == "cell":
            tree = functions[(FLAVOR.sub("_ASAP7_75t_R", node["master"]), node["pin"])]
            result = apply(tree, lambda pin: value(node["inputs"].get(pin), registers, memo))
        else:
            result = None
        memo[net] = result
        return result
    return value


def leaves(net, nets, found):
    if net is None or net not in nets:
        return found
    node = nets[net]
    if node["kind"] == "register":
        found.add(node["instance"])
    elif node["kind"] == "cell":
        for source in node["inputs"].values():
            leaves(source, nets, found)
    return found


def run_openroad(command, log, timeout=1800):
    try:
        with open(log, "w") as stream:
            done = subprocess.run(pinned(["openroad", "-no_splash", "-threads", "1", "-python", "-exit"] + command),
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {timeout} s")
    if done.returncode != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-10:]
        fail("openroad failed:\n  " + "\n  ".join(tail))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--cones":
        cones(*sys.argv[2:])
        return
    if len(sys.argv) != 3:
        fail(__doc__.strip())
    database, output = sys.argv[1:]
    if not os.path.isfile(TRACE):
        fail("run from the repository root")
    if not os.path.isfile(database):
        fail(f"{database} not found")
    if shutil.which("openroad") is None:
        fail("openroad not found")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")

    with tempfile.TemporaryDirectory() as work:
        cone_file = os.path.join(work, "cones.json")
        chain_file = os.path.join(work, "chains.json")
        run_openroad([os.path.abspath(__file__), "--cones", database, cone_file], os.path.join(work, "cones.log"))
        run_openroad([os.path.abspath(TRACE), "--trace", database, "-", chain_file], os.path.join(work, "trace.log"))
        with open(cone_file) as stream:
            cone = json.load(stream)
        with open(chain_file) as stream:
            traced = json.load(stream)

    pins, nets = cone["pins"], cone["nets"]
    if len(pins) != MACRO_COUNT * len(ENABLES):
        fail(f"{len(pins) // len(ENABLES)} SRAM macros in {database}, not {MACRO_COUNT}")
    masters = {node["master"] for node in nets.values() if node["kind"] == "cell"}
    functions = liberty_functions(masters)
    for node in nets.values():
        if node["kind"] == "cell" and (FLAVOR.sub("_ASAP7_75t_R", node["master"]), node["pin"]) not in functions:
            fail(f"no Liberty function for {node['master']} pin {node['pin']} ({node['instance']})")

    # capture runs with scan_en at 0, every other port is unknown
    value = evaluator(nets, functions, {"scan_en": 0})
    cone_of = {index: leaves(pin["net"], nets, set()) for index, pin in enumerate(pins)}

    # Pins that share a register are solved together. In each group the
    # smallest set of registers whose values force every pin to 0, with all
    # other registers unknown, is found by trying sets in order of size.
    groups = []
    for index in range(len(pins)):
        joined = [group for group in groups if any(cone_of[member] & cone_of[index] for member in group)]
        merged = {index}.union(*joined)
        groups = [group for group in groups if group not in joined] + [merged]
    chosen = {}
    for group in sorted(groups, key=min):
        registers = sorted(set().union(*(cone_of[index] for index in group)))
        if len(registers) > WIDEST_SEARCH:
            fail(f"{len(registers)} registers drive the enables of {pins[min(group)]['macro']}, "
                 f"more than the search takes ({WIDEST_SEARCH})")
        found = None
        for size in range(len(registers) + 1):
            for subset in itertools.combinations(registers, size):
                for levels in itertools.product((0, 1), repeat=size):
                    assignment = dict(zip(subset, levels))
                    memo = {}
                    if all(value(pins[index]["net"], assignment, memo) == 0 for index in group):
                        found = assignment
                        break
                if found is not None:
                    break
            if found is not None:
                break
        if found is None:
            names = ", ".join(f"{pins[index]['macro']}/{pins[index]['pin']}" for index in sorted(group))
            fail(f"no register values force {names} to 0 in capture")
        chosen.update(found)

    memo = {}
    for pin in pins:
        if value(pin["net"], chosen, memo) != 0:
            fail(f"{pin['macro']}/{pin['pin']} is not forced to 0")

    # place in the chains
    where = {}
    for chain, entry in enumerate(traced["chains"]):
        if entry["problem"]:
            fail(f"chain {chain}: {entry['problem']}")
        for position, (flop, inversions) in enumerate(zip(entry["flops"], entry["inversions"])):
            where[flop] = (chain, position, inversions)
    rows = []
    for instance, level in chosen.items():
        if instance not in where:
            fail(f"{instance} drives a memory enable and is in no scan chain")
        chain, position, inversions = where[instance]
        rows.append((chain, position, instance, inversions, level, level ^ (inversions % 2)))
    rows.sort()

    lines = [
        f"# ATPG cell constraints of {traced['design']}: each register below must hold 0 after every load,",
        "# so that at the capture edge (scan_en 0) ce_in and we_in are 0 at all 8 SRAM macros.",
        "# position counts from scan_in, and the bit for a flop is presented on scan_in[chain]",
        "# at the shift edge that comes position edges before the last edge of the load.",
        "# qn is the level at the flop's QN pin, inversions those from scan_in to QN.",
    ]
    width = max(len(row[2]) for row in rows)
    lines.append(f"{'instance':<{width}}  chain  position  inversions  value  qn  scan_in")
    for chain, position, instance, inversions, level, bit in rows:
        lines.append(f"{instance:<{width}}  {chain:>5}  {position:>8}  {inversions:>10}  {0:>5}  {level:>2}  {bit:>7}")
    folder = os.path.dirname(os.path.abspath(output))
    os.makedirs(folder, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False) as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(stream.name, output)

    # summary
    print(f"{'macro':<36} {'pin':<6} {'cone registers':>14}")
    for index, pin in enumerate(pins):
        print(f"{pin['macro']:<36} {pin['pin']:<6} {len(cone_of[index]):>14}")
    for chain, position, instance, inversions, level, bit in rows:
        print(f"  {instance}: chain {chain} position {position}, QN {level}, scan_in {bit}")
    print(f"wrote {output}: {len(rows)} registers")


if __name__ == "__main__":
    main()
