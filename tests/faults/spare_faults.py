"""Usage: openroad -python -exit tests/faults/spare_faults.py DATABASE FOLDER"""

import math
import os
import re
import subprocess
import sys

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "checks", "spare_cells.py")
LIMITS = ["--pitch-limit", "35", "--coverage", "25"]


def group_of(inst):
    match = re.match(r"^spare_(\d+)_", inst.getName())
    return int(match.group(1)) if match else None


# The group nearest the core center goes, with its tie nets. Its neighbours
# are a grid pitch away, so the rows it served fall out of reach.
def remove_group(block):
    core = block.getCoreArea()
    middle = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
    members = {}
    for inst in block.getInsts():
        if group_of(inst) is not None:
            members.setdefault(group_of(inst), []).append(inst)
    if not members:
        raise RuntimeError("no spare groups")

    def distance(insts):
        box = insts[0].getBBox()
        return math.hypot(box.xMin() - middle[0], box.yMin() - middle[1])

    number = min(members, key=lambda key: distance(members[key]))
    nets = set()
    for inst in members[number]:
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getName().startswith(f"spare_{number}_low"):
                nets.add(iterm.getNet().getName())
    for name in nets:
        net = block.findNet(name)
        net.setDoNotTouch(False)
        odb.dbNet.destroy(net)
    for inst in members[number]:
        odb.dbInst.destroy(inst)
    return f"group {number} removed"


# One gate input comes off its tie net and is left open. The gate keeps its
# dont_touch, so that the open pin is the only fault.
def open_input(block):
    inst = block.findInst("spare_0_nand0")
    if inst is None:
        raise RuntimeError("no spare_0_nand0")
    iterm = inst.findITerm("A")
    net = iterm.getNet()
    inst.setDoNotTouch(False)
    net.setDoNotTouch(False)
    iterm.disconnect()
    net.setDoNotTouch(True)
    inst.setDoNotTouch(True)
    return f"spare_0_nand0/A taken off {net.getName()}"


def open_clock(block):
    inst = block.findInst("spare_0_flop0")
    if inst is None:
        raise RuntimeError("no spare_0_flop0")
    iterm = inst.findITerm("CLK")
    net = iterm.getNet()
    iterm.disconnect()
    return f"spare_0_flop0/CLK taken off {net.getName() if net else 'nothing'}"


# deliberate test bugs, each in its own copy, and the check that must fail
FAULTS = [
    ("spare_group_removed", remove_group, "FAIL coverage"),
    ("spare_input_open", open_input, "FAIL tie-offs"),
    ("spare_clock_open", open_clock, "FAIL spare flop clocks"),
]


def run_check(database, log):
    command = ["openroad", "-no_splash", "-threads", "1", "-python", "-exit", CHECK, database] + LIMITS
    with open(log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=900)
    with open(log) as stream:
        return done.returncode, stream.read()


def main():
    if len(sys.argv) != 3:
        print(__doc__.splitlines()[0])
        sys.exit(1)
    source, folder = sys.argv[1:]
    if not os.path.isfile(source):
        print(f"FAIL spare faults: {source} is missing")
        sys.exit(1)
    os.makedirs(folder, exist_ok=True)

    cases = []
    for name, plant, expected in FAULTS:
        database = odb.dbDatabase.create()
        database = odb.read_db(database, source)
        note = plant(database.getChip().getBlock())
        path = os.path.join(folder, f"{name}.odb")
        odb.write_db(database, path)
        odb.dbDatabase.destroy(database)
        print(f"planted {name}: {note}")
        cases.append((name, path, expected))

    # a database that is not one
    path = os.path.join(folder, "spare_unreadable.odb")
    with open(path, "w") as stream:
        stream.write("not a database\n")
    cases.append(("spare_unreadable", path, "FAIL spare_cells:"))

    failures = 0
    code, text = run_check(source, os.path.join(folder, "spare_good.log"))
    if code != 0:
        failures += 1
        print(f"FAIL the check does not pass on {source}, see {folder}/spare_good.log")
    else:
        print(f"PASS the check passes on {source}")
    for name, path, expected in cases:
        code, text = run_check(path, os.path.join(folder, f"{name}.log"))
        lines = [line for line in text.splitlines() if line.startswith(expected)]
        if code != 0 and lines:
            print(f"PASS {name} is caught: {lines[0]}")
        else:
            failures += 1
            print(f"FAIL {name} is not caught as '{expected}' (exit {code}), see {folder}/{name}.log")
    if failures:
        sys.exit(1)
    print(f"PASS spare faults: {len(cases)} planted cases caught")


main()
