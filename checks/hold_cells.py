"""Usage: openroad -python -exit checks/hold_cells.py DATABASE [--max N]"""

import argparse
import collections
import os
import re
import sys

# Cells inserted for hold: repair_timing -hold names its buffers hold<N>,
# every HB delay cell is one, and the Release 1.1 ECO put delay buffers on
# the scan_en branches as eco1_scan_delay_<N>.
ORIGINS = [
    ("repair_timing -hold", lambda name, master: re.fullmatch(r"hold\d+", name)),
    ("ECO scan_en delay", lambda name, master: re.fullmatch(r"eco1_scan_delay_\d+", name)),
    ("HB delay cell", lambda name, master: master.startswith("HB")),
]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def pin_class(iterm):
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return "macro input"
    if re.match(r"^(SDF|DFF)", master.getName()):
        return {"SI": "scan input", "SE": "scan enable", "D": "data input"}.get(pin, "register " + pin)
    if master.getName().startswith("ICG"):
        return "clock gate"
    return "logic"


def fail(message):
    print(f"FAIL hold_cells: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="cells inserted for hold in a database")
    parser.add_argument("database")
    parser.add_argument("--max", type=int, help="fail above this many cells")
    arguments = parser.parse_args(sys.argv[1:])
    if not os.path.isfile(arguments.database):
        fail(f"{arguments.database} is missing")

    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.database)
    block = design.getBlock()
    if block is None:
        fail(f"{arguments.database} holds no block")

    scale = block.getDbUnitsPerMicron()
    counts = collections.Counter()
    areas = collections.Counter()
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        cells += 1
        for origin, match in ORIGINS:
            if match(inst.getName(), master.getName()):
                counts[(origin, master.getName())] += 1
                areas[(origin, master.getName())] += master.getWidth() * master.getHeight() / scale / scale
                break
    if cells == 0:
        fail(f"no standard cells in {arguments.database}")

    # each hold cell by the pin that its chain of hold cells ends on
    held = {inst.getName() for inst in block.getInsts()
            if any(match(inst.getName(), inst.getMaster().getName()) for _, match in ORIGINS)}
    classes = collections.Counter()
    for inst in block.getInsts():
        if inst.getName() not in held:
            continue
        ends = set()
        pending = [inst]
        seen = set()
        while pending:
            cell = pending.pop()
            if cell.getName() in seen:
                continue
            seen.add(cell.getName())
            for output in cell.getITerms():
                if not output.isOutputSignal() or output.getNet() is None:
                    continue
                for load in output.getNet().getITerms():
                    if not load.isInputSignal():
                        continue
                    if load.getInst().getName() in held:
                        pending.append(load.getInst())
                    else:
                        ends.add(pin_class(load))
        classes[" and ".join(sorted(ends)) or "no load"] += 1

    total = sum(counts.values())
    print(f"database {arguments.database}: {cells} logic cells")
    print(f"{'inserted by':<22} {'master':<24} {'cells':>7} {'area um2':>9}")
    for (origin, master), count in sorted(counts.items()):
        print(f"{origin:<22} {master:<24} {count:>7} {areas[(origin, master)]:>9.1f}")
    print(f"{'total':<22} {'':<24} {total:>7} {sum(areas.values()):>9.1f}")
    print(f"{'ahead of':<47} {'cells':>7}")
    for kind, count in sorted(classes.items()):
        print(f"{kind:<47} {count:>7}")

    if arguments.max is not None and total > arguments.max:
        fail(f"{total} hold cells, limit {arguments.max}")
    limit = f", limit {arguments.max}" if arguments.max is not None else ""
    print(f"PASS hold_cells: {total} hold cells{limit}")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    fail(f"{type(error).__name__}: {error}")
