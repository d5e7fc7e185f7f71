#!/usr/bin/env python3
"""Usage: python3 checks/scan_flush.py DATABASE [--chains SCAN_CHAINS_TXT] [--scandef SCANDEF]
       [--idle-memories] [--seed N] [--runs N]"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

BUILD = "build/checks/scan_flush"
BENCH = "checks/scan_flush_tb.sv"
TOP = "scan_flush_tb"
PASS_LINE = "SCAN FLUSH PASS"
CHAINS = 8
PHYSICAL_ONLY = "TAPCELL* FILLER* DECAP*"

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLAVOR = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(R|L|SL)(\s)", re.MULTILINE)
MACRO = re.compile(r"^(\s*)(fakeram7_64x256|fakeram7_256x32)(\s)", re.MULTILINE)
MACRO_COUNT = 8


def fail(message):
    print(f"FAIL scan_flush: {message}")
    sys.exit(1)


def pinned(command):
    cpus = os.environ.get("CPUS", "")
    return ["taskset", "-c", cpus] + command if cpus else command


def trace(database, netlist, result):
    """Runs inside openroad: writes the netlist (unless it is -) and follows
    every chain from its scan_in port through buffers, inverters and scan
    flops."""
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if netlist != "-":
        design.evalTclString(f"write_verilog -remove_cells {{{PHYSICAL_ONLY}}} {netlist}")

    def output_net(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                return iterm.getNet()
        return None

    # Loads that continue the chain from one net: scan inputs and scan_out
    # ports, reached through buffers and inverters. Functional loads end the
    # search.
    def next_stages(start):
        found = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    found.append(("port", bterm.getName(), inversions))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
                    found.append(("flop", inst, inversions))
                elif BUFFER.match(master) or INVERTER.match(master):
                    after = output_net(inst)
                    if after is not None:
                        pending.append((after, inversions + (1 if INVERTER.match(master) else 0)))
        return found

    chains = []
    chained = set()
    for chain in range(CHAINS):
        entry = {"flops": [], "inversions": [], "inverting": 0, "end": None, "problem": None}
        chains.append(entry)
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            entry["problem"] = f"no net on scan_in[{chain}]"
            continue
        net = port.getNet()
        while True:
            where = entry["flops"][-1] if entry["flops"] else f"scan_in[{chain}]"
            stages = next_stages(net)
            if len(stages) != 1:
                names = [stage[1] if stage[0] == "port" else stage[1].getName() for stage in stages]
                entry["problem"] = f"after {where}: {len(stages)} scan loads {names[:4]}"
                break
            kind, target, inversions = stages[0]
            entry["inverting"] += inversions
            if kind == "port":
                entry["end"] = target
                if target != f"scan_out[{chain}]":
                    entry["problem"] = f"ends at {target}"
                break
            name = target.getName()
            if name in chained:
                entry["problem"] = f"{name} reached twice"
                break
            chained.add(name)
            entry["flops"].append(name)
            output = target.findITerm("QN")
            entry["inverting"] += 1
            if output is None:
                output = target.findITerm("Q")
                entry["inverting"] -= 1
            if output is None or output.getNet() is None:
                entry["problem"] = f"{name} drives no net"
                break
            entry["inversions"].append(entry["inverting"])
            net = output.getNet()

    registers = sorted(inst.getName() for inst in block.getInsts()
                       if REGISTER.match(inst.getMaster().getName()))
    # spare flops stay out of the chains by design
    spares = [name for name in registers if name.startswith("spare_")]
    outside = [name for name in registers if name not in chained and not name.startswith("spare_")]
    with open(result, "w") as stream:
        json.dump({"chains": chains, "registers": len(registers), "outside": outside, "spares": len(spares),
                   "design": block.getName(), "units": block.getDefUnits()}, stream)


def read_record(path):
    chains = {}
    with open(path) as stream:
        lines = stream.read().split("\n")
    if not lines or lines[0].split()[:3] != ["chain", "position", "instance"]:
        fail(f"{path} has no chain table")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        flops = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(flops):
            fail(f"{path}:{number}: position {fields[1]} out of order")
        flops.append(fields[2])
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def read_scandef(path):
    """Chain order from the SCANCHAINS section of a DEF file, keyed by the
    index of the chain's scan_in port."""
    with open(path) as stream:
        words = []
        for line in stream:
            words += line.split("#", 1)[0].split()
    position = 0

    def take(*expected):
        nonlocal position
        if position >= len(words):
            fail(f"{path}: ends early, expected {' '.join(expected) or 'more'}")
        word = words[position]
        if expected and word not in expected:
            fail(f"{path}: found '{word}' where {' or '.join(expected)} belongs (word {position + 1})")
        position += 1
        return word

    header = {}
    while position < len(words) and words[position] != "SCANCHAINS":
        keyword = take("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")
        statement = []
        while (word := take()) != ";":
            statement.append(word)
        header[keyword] = statement
    for keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN"):
        if keyword not in header:
            fail(f"{path}: no {keyword} statement")
    if header["DESIGN"] != ["npd"]:
        fail(f"{path}: design {' '.join(header['DESIGN'])}, not npd")
    if header["BUSBITCHARS"] != ['"[]"']:
        fail(f"{path}: bus bit characters {header['BUSBITCHARS']}, not []")

    take("SCANCHAINS")
    count = take()
    if not count.isdigit():
        fail(f"{path}: chain count '{count}'")
    take(";")
    chains = {}
    for _ in range(int(count)):
        take("-")
        name = take()
        start = stop = None
        flops = None
        word = take("+")
        while word == "+":
            keyword = take("PARTITION", "START", "ORDERED", "STOP")
            if keyword == "PARTITION":
                take()
                word = take("+", ";")
                continue
            if keyword in ("START", "STOP"):
                take("PIN")
                pin = take()
                if keyword == "START":
                    start = pin
                else:
                    stop = pin
                word = take("+", ";")
                continue
            if flops is not None:
                fail(f"{path}: chain {name} has more than one ORDERED list")
            flops = []
            while position < len(words) and words[position] not in ("+", ";"):
                flops.append(take())
                for pin, wanted in (("IN", "SI"), ("OUT", "QN")):
                    take("(")
                    take(pin)
                    if (found := take()) != wanted:
                        fail(f"{path}: chain {name}, {flops[-1]} {pin} {found}, not {wanted}")
                    take(")")
            word = take("+", ";")
        match = re.fullmatch(r"scan_in\[(\d+)\]", start or "")
        if not match or not flops:
            fail(f"{path}: chain {name} has no START PIN scan_in[k] or no ORDERED list")
        chain = int(match.group(1))
        if stop != f"scan_out[{chain}]":
            fail(f"{path}: chain {name} starts at {start} and stops at {stop}")
        if chain in chains:
            fail(f"{path}: two chains start at {start}")
        chains[chain] = flops
    take("END")
    take("SCANCHAINS")
    take("END")
    take("DESIGN")
    if position != len(words):
        fail(f"{path}: text after END DESIGN")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# The order found in the database must match a record of it position for
# position. A traced chain that stopped early is compared up to the stop.
def compare_order(traced, record, source):
    problems = []
    for chain, entry in enumerate(traced["chains"]):
        flops = entry["flops"]
        listed = record[chain]
        for position in range(max(len(flops), len(listed))):
            found = flops[position] if position < len(flops) else None
            wanted = listed[position] if position < len(listed) else None
            if found != wanted:
                if found is not None or not entry["problem"]:
                    problems.append(f"chain {chain}: position {position} is {found}, {source} lists {wanted}")
                break
    return problems

# The kit ships RVT models only, and the flavors share their functions. The
# L-flavor clock gate keeps the project's model and the scan flops get a
# clock-to-Q delay from the bench.
def simulation_netlist(source, target, memory_suffix=""):
    def rename(match):
        indent, cell, flavor, space = match.groups()
        if cell == "ICGx1" and flavor == "L":
            return match.group(0)
        if cell.startswith("SDFH"):
            return f"{indent}{cell}_delayed_q{space}"
        return f"{indent}{cell}_ASAP7_75t_R{space}"

    with open(source) as stream:
        text = FLAVOR.sub(rename, stream.read())
    if memory_suffix:
        text, count = MACRO.subn(rf"\1\2{memory_suffix}\3", text)
        if count != MACRO_COUNT:
            fail(f"{count} SRAM macros in the netlist, not {MACRO_COUNT}")
    with open(target, "w") as stream:
        stream.write(text)


def work_folder(database):
    folder = os.path.dirname(os.path.abspath(database))
    name = os.path.splitext(os.path.basename(database))[0]
    if folder != os.path.abspath("build"):
        name = f"{os.path.basename(folder)}_{name}"
    return os.path.join(BUILD, name)


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--trace":
        trace(*sys.argv[2:])
        return

    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("database")
    parser.add_argument("--chains", help="chain record of the stitch, default scan_chains.txt beside the database "
                                         "unless --scandef is given")
    parser.add_argument("--scandef", help="SCANDEF whose chain order must equal the traced one")
    parser.add_argument("--idle-memories", action="store_true",
                        help="require ce_in and we_in at 0 on every SRAM macro at every shift clock edge")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--runs", type=int, default=1, help="simulations, with seeds from --seed up")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()

    if not os.path.isfile("rtl/npd.sv"):
        fail("run from the repository root")
    if args.runs < 1:
        fail("--runs must be at least 1")
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    models = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    if len(models) < 5:
        fail("the ASAP7 cell models are missing")
    chains_file = args.chains
    if chains_file is None and args.scandef is None:
        chains_file = os.path.join(os.path.dirname(args.database), "scan_chains.txt")
    macros = sorted(glob.glob("macros/*.sv"))
    listed = [path for path in (chains_file, args.scandef) if path]
    for path in [args.database] + listed + [BENCH, "sim/icg_model.sv"] + macros:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    if not macros:
        fail("no macro models in macros/")

    work = work_folder(args.database)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "npd.v")
    simulated = os.path.join(work, "npd_scan_sim.v")
    result = os.path.join(work, "chains.json")
    image = os.path.join(work, "scan_flush.vvp")
    for path in (netlist, simulated, result, image):
        if os.path.exists(path):
            os.remove(path)

    # netlist and chain trace
    trace_log = os.path.join(work, "trace.log")
    try:
        with open(trace_log, "w") as log:
            done = subprocess.run(pinned(["openroad", "-no_splash", "-threads", "1", "-python", "-exit",
                                          os.path.abspath(__file__), "--trace", args.database, netlist, result]),
                                  stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {args.timeout} s, see {trace_log}")
    if done.returncode != 0 or not os.path.isfile(result) or not os.path.isfile(netlist):
        fail(f"openroad failed, see {trace_log}")
    with open(result) as stream:
        traced = json.load(stream)

    problems = []
    records = []
    if chains_file:
        records.append(("the record", chains_file, read_record(chains_file)))
    if args.scandef:
        records.append(("the SCANDEF", args.scandef, read_scandef(args.scandef)))
    record = records[0][2]
    for chain, entry in enumerate(traced["chains"]):
        if entry["problem"]:
            problems.append(f"chain {chain}: {entry['problem']}")
    for source, _, chains in records:
        problems += compare_order(traced, chains, source)
    if traced["outside"]:
        problems.append(f"{len(traced['outside'])} of {traced['registers']} registers are in no chain, "
                        f"for example {traced['outside'][0]}")
    if traced["spares"]:
        print(f"{traced['spares']} spare flops left out of the chains")

    # shift simulation
    simulation_netlist(netlist, simulated, "_probe" if args.idle_memories else "")
    compile_log = os.path.join(work, "compile.log")
    sources = [BENCH, simulated, "sim/icg_model.sv"] + macros + models
    with open(compile_log, "w") as log:
        done = subprocess.run(pinned(["iverilog", "-g2012", "-s", TOP, "-o", image] + sources),
                              stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.isfile(image):
        fail(f"compile error, see {compile_log}")

    plusargs = ["+idle_memories"] if args.idle_memories else []
    for chain, entry in enumerate(traced["chains"]):
        # a chain that could not be traced is taken to invert once per flop
        inverting = len(record[chain]) if entry["problem"] else entry["inverting"]
        plusargs += [f"+length{chain}={len(record[chain])}", f"+inverting{chain}={inverting}"]
    flushed = {}
    memories = {}
    seeds = range(args.seed, args.seed + args.runs)

    # the seeds run side by side on the CPUs given
    started = []
    for seed in seeds:
        suffix = "" if args.runs == 1 else f"_seed{seed}"
        sim_log = os.path.join(work, f"sim{suffix}.log")
        with open(sim_log, "w") as log:
            started.append((seed, sim_log, subprocess.Popen(pinned(["vvp", "-n", image, f"+seed={seed}"] + plusargs),
                                                            stdout=log, stderr=subprocess.STDOUT)))
    for seed, sim_log, process in started:
        where = "simulation" if args.runs == 1 else f"simulation, seed {seed}"
        try:
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            for _, _, other in started:
                other.kill()
            fail(f"simulation ran past {args.timeout} s, see {sim_log}")
        with open(sim_log) as stream:
            lines = [line.rstrip("\n") for line in stream]
        reported = 0
        for line in lines:
            match = re.match(r"chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) mismatches", line)
            probe = re.match(r"memory (.+)\.probe: (\d+) samples, (\d+) with ce_in not 0, (\d+) with we_in not 0",
                             line)
            if match:
                compared, mismatches = flushed.get(int(match.group(1)), (0, 0))
                flushed[int(match.group(1))] = (compared + int(match.group(3)), mismatches + int(match.group(4)))
            elif probe:
                name = probe.group(1).replace(f"{TOP}.dut.", "", 1).strip().lstrip("\\")
                counts = [int(value) for value in probe.group(2, 3, 4)]
                memories[name] = [sum(pair) for pair in zip(memories.get(name, [0, 0, 0]), counts)]
                reported += 1
            elif line.startswith("FAIL"):
                problems.append(f"{where}: {line[5:]}")
        if process.returncode != 0 or PASS_LINE not in lines and "SCAN FLUSH FAIL" not in lines:
            problems.append(f"{where} did not finish, see {sim_log}")
        elif args.idle_memories and reported != MACRO_COUNT:
            problems.append(f"{where}: {reported} SRAM probes reported, not {MACRO_COUNT}")
        elif PASS_LINE not in lines:
            problems.append(f"{where}: shifted data did not come out as expected"
                            f"{' or a memory enable was not 0' if args.idle_memories else ''}")

    # report
    sources = ", ".join(f"{source[4:]} {path}" for source, path, _ in records)
    print(f"database {args.database}, {sources}")
    if args.runs > 1:
        print(f"seeds {args.seed} to {args.seed + args.runs - 1}")
    print(f"{'chain':>5} {'recorded':>9} {'traced':>7} {'inverting':>10} {'compared':>9} {'mismatches':>11}")
    for chain, entry in enumerate(traced["chains"]):
        compared, mismatches = flushed.get(chain, ("-", "-"))
        traced_length = f"{len(entry['flops'])}{'*' if entry['problem'] else ''}"
        print(f"{chain:>5} {len(record[chain]):>9} {traced_length:>7} {entry['inverting']:>10} "
              f"{compared:>9} {mismatches:>11}")
    print(f"{sum(len(flops) for flops in record.values())} flops in chains, {traced['registers']} registers")
    if args.idle_memories:
        print(f"{'memory':<36} {'samples':>8} {'ce_in not 0':>12} {'we_in not 0':>12}")
        for name in sorted(memories):
            samples, ce_active, we_active = memories[name]
            print(f"{name:<36} {samples:>8} {ce_active:>12} {we_active:>12}")
    for problem in problems[:30]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} problems, logs in {work}")
    print("PASS scan_flush")


if __name__ == "__main__":
    main()
