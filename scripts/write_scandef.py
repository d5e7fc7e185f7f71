#!/usr/bin/env python3
"""Usage: python3 scripts/write_scandef.py DATABASE SCANDEF"""

import json
import os
import shutil
import subprocess
import sys
import tempfile

TRACE = "checks/scan_flush.py"
CHAINS = 8


def fail(message):
    print(f"FAIL write_scandef: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail(__doc__.strip())
    database, output = sys.argv[1:]
    if not os.path.isfile(TRACE):
        fail("run from the repository root")
    if not os.path.isfile(database):
        fail(f"{database} not found")
    if shutil.which("openroad") is None:
        fail("openroad not found")

    # chains as the database wires them
    cpus = os.environ.get("CPUS", "")
    command = ["openroad", "-no_splash", "-threads", "1", "-python", "-exit",
               os.path.abspath(TRACE), "--trace", database, "-"]
    with tempfile.TemporaryDirectory() as work:
        result = os.path.join(work, "chains.json")
        log = os.path.join(work, "trace.log")
        try:
            with open(log, "w") as stream:
                done = subprocess.run((["taskset", "-c", cpus] if cpus else []) + command + [result],
                                      stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail("openroad ran past 1800 s")
        if done.returncode != 0 or not os.path.isfile(result):
            with open(log) as stream:
                tail = stream.read().splitlines()[-10:]
            fail("openroad failed:\n  " + "\n  ".join(tail))
        with open(result) as stream:
            traced = json.load(stream)

    if len(traced["chains"]) != CHAINS:
        fail(f"{len(traced['chains'])} chains traced, not {CHAINS}")
    for chain, entry in enumerate(traced["chains"]):
        if entry["problem"]:
            fail(f"chain {chain}: {entry['problem']}")
        if len(entry["flops"]) < 2:
            fail(f"chain {chain} holds {len(entry['flops'])} flops, and an ORDERED list needs two")
    if traced["outside"]:
        fail(f"{len(traced['outside'])} of {traced['registers']} registers are in no chain, "
             f"for example {traced['outside'][0]}")

    # Each chain is a partition of its own, so that no tool moves a flop
    # to another chain. The OpenROAD DEF reader also needs the name.
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {traced['design']} ;",
        f"UNITS DISTANCE MICRONS {traced['units']} ;",
        "",
        f"SCANCHAINS {CHAINS} ;",
    ]
    for chain, entry in enumerate(traced["chains"]):
        lines += [f"  - chain_{chain}", f"    + PARTITION chain_{chain}", f"    + START PIN scan_in[{chain}]",
                  "    + ORDERED"]
        lines += [f"      {flop} ( IN SI ) ( OUT QN )" for flop in entry["flops"]]
        lines.append(f"    + STOP PIN scan_out[{chain}] ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]

    folder = os.path.dirname(os.path.abspath(output))
    os.makedirs(folder, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", dir=folder, delete=False) as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(stream.name, output)

    lengths = " ".join(str(len(entry["flops"])) for entry in traced["chains"])
    print(f"wrote {output}: {CHAINS} chains of {lengths} flops")


if __name__ == "__main__":
    main()
