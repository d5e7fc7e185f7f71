"""Usage: openroad -python -exit scripts/si_wire.py DATABASE GUIDES

Global-route length of the nets that reach a scan flop's SI pin, spare
flops aside, against all nets, from the route guides. A guide box counts its length along its
longer side, less one tile, so that a via box counts nothing.
"""

import collections
import sys

import odb


def fail(message):
    print(f"FAIL si_wire: {message}")
    sys.exit(1)


def read_guides(path):
    lengths = collections.Counter()
    with open(path) as stream:
        lines = [line.strip() for line in stream]
    index = 0
    while index < len(lines):
        name = lines[index]
        if not name:
            index += 1
            continue
        if index + 1 >= len(lines) or lines[index + 1] != "(":
            fail(f"line {index + 2} of {path}: expected '(' after {name}")
        index += 2
        while index < len(lines) and lines[index] != ")":
            words = lines[index].split()
            if len(words) != 5:
                fail(f"line {index + 1} of {path}: {lines[index]!r}")
            x1, y1, x2, y2 = map(int, words[:4])
            dx, dy = x2 - x1, y2 - y1
            lengths[name] += max(dx, dy) - min(dx, dy)
            index += 1
        if index >= len(lines):
            fail(f"{path} ends inside the guides of {name}")
        index += 1
    return lengths


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip().splitlines()[0])
    database, guides = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    if db.getChip() is None:
        fail(f"{database} holds no design")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    lengths = read_guides(guides)
    if not lengths:
        fail(f"{guides} holds no guides")

    scan_nets = set()
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            continue
        si = inst.findITerm("SI")
        if si is not None and si.getNet() is not None:
            scan_nets.add(si.getNet().getName())
    missing = [name for name in scan_nets if name not in lengths]
    if missing:
        fail(f"{len(missing)} SI nets have no guides, {missing[0]} first")
    scan = sum(lengths[name] for name in scan_nets) / units
    total = sum(lengths.values()) / units
    print(f"SI nets {len(scan_nets)}: {scan:.0f} um of {total:.0f} um in the guides ({100 * scan / total:.1f}%)")


main()
