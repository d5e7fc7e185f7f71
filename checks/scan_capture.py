#!/usr/bin/env python3
"""Usage: python3 checks/scan_capture.py DATABASE CONSTRAINTS [--seed N] [--runs N] [--break-register TEXT]
       [--loaded-both INSTANCE ...]"""

import argparse
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_flush

BUILD = "build/checks/scan_capture"
BENCH = "checks/scan_capture_tb.sv"
TOP = "scan_capture_tb"
CHAINS = 8
MACRO_COUNT = 8
COLUMNS = ["instance", "chain", "position", "inversions", "value", "qn", "scan_in"]
WATCH = "scan_capture_watch"
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print(f"FAIL scan_capture: {message}")
    sys.exit(1)


def read_constraints(path):
    rows = []
    header = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if header is None:
                if fields != COLUMNS:
                    fail(f"{path}:{number}: columns {fields}, not {COLUMNS}")
                header = fields
                continue
            if len(fields) != len(COLUMNS) or not all(field.isdigit() for field in fields[1:]):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            row = dict(zip(COLUMNS, [fields[0]] + [int(field) for field in fields[1:]]))
            if row["value"] != 0 or row["qn"] > 1 or row["scan_in"] > 1:
                fail(f"{path}:{number}: value, qn or scan_in out of range")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no constraints")
    return rows


def load_pattern(traced, rows, seed, flipped, forced=()):
    """One word of scan_in per load edge. The flop at position p of a chain
    takes the bit presented p edges before the last one."""
    generator = random.Random(seed)
    cycles = max(len(entry["flops"]) for entry in traced["chains"])
    words = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    for row in rows:
        bit = row["scan_in"] ^ (1 if row["instance"] == flipped else 0)
        words[cycles - 1 - row["position"]][row["chain"]] = bit
    for chain, position, bit in forced:
        words[cycles - 1 - position][chain] = bit
    return ["".join(str(word[chain]) for chain in reversed(range(CHAINS))) for word in words]


def verilog_name(instance):
    name = instance.replace("\\", "")
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


# QN and D of each watched flop at the capture edge, and QN after it
def write_watch(path, watched):
    lines = [f"module {WATCH};", "", "  always @(posedge scan_capture_tb.clk) begin",
             "    if (scan_capture_tb.capture) begin"]
    for index, flop in enumerate(watched):
        pins = f"scan_capture_tb.dut.{verilog_name(flop['instance'])}"
        lines.append(f'      $display("watch {index} edge %b %b", {pins}.QN, {pins}.D);')
    lines += ["    end", "  end", "", "  always @(scan_capture_tb.compare_memories) begin"]
    for index, flop in enumerate(watched):
        pins = f"scan_capture_tb.dut.{verilog_name(flop['instance'])}"
        lines.append(f'    $display("watch {index} after %b", {pins}.QN);')
    lines += ["  end", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def check_watch(watched, state, lines, unload_path, traced):
    """Problems of one load for the watched flops: the loaded state, the
    captured state against D, and the unloaded bit against D."""
    problems = []
    seen = {}
    for line in lines:
        if match := re.match(r"watch (\d+) (edge|after) ([01xz]) ?([01xz])?$", line):
            seen.setdefault(int(match.group(1)), {})[match.group(2)] = match.group(3, 4)
    unload = []
    if os.path.isfile(unload_path):
        with open(unload_path) as stream:
            unload = [line.strip() for line in stream if line.strip()]
    for index, flop in enumerate(watched):
        name = flop["instance"]
        found = seen.get(index, {})
        if "edge" not in found or "after" not in found:
            problems.append(f"{name}: not sampled at the capture edge")
            continue
        qn_before, d = found["edge"]
        qn_after = found["after"][0]
        if qn_before != str(1 - state):
            problems.append(f"{name}: loaded with {state}, QN {qn_before} at the capture edge")
        if d not in "01":
            problems.append(f"{name}: D is {d} at the capture edge")
            continue
        if qn_after != str(1 - int(d)):
            problems.append(f"{name}: D {d} at the capture edge, QN {qn_after} after it")
        entry = traced["chains"][flop["chain"]]
        shifts = len(entry["flops"]) - 1 - flop["position"]
        expected = int(d) ^ ((1 + entry["inverting"] - flop["inversions"]) % 2)
        if shifts >= len(unload) or len(unload[shifts]) != CHAINS:
            problems.append(f"{name}: no unload word {shifts} in {unload_path}")
            continue
        bit = unload[shifts][CHAINS - 1 - flop["chain"]]
        if bit != str(expected):
            problems.append(f"{name}: captured {d}, unloaded as {bit} after {shifts} shifts, expected {expected}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="one capture edge from constrained and unconstrained loads")
    parser.add_argument("database")
    parser.add_argument("constraints", help="ATPG cell constraints written by scripts/atpg_constraints.py")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--runs", type=int, default=3, help="loads that obey the constraints")
    parser.add_argument("--break-register", default="u_ingress.w_we$",
                        help="text that names the one register loaded with 1 in the breaking load")
    parser.add_argument("--loaded-both", action="append", default=[], metavar="INSTANCE",
                        help="flop that must be loaded with 0 and with 1, and whose captured value is unloaded "
                             "and compared with its D, repeatable")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()

    if not os.path.isfile("rtl/npd.sv"):
        fail("run from the repository root")
    if args.runs < 1:
        fail("--runs must be at least 1")
    if args.loaded_both and args.runs < 2:
        fail("--loaded-both needs --runs of at least 2")
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    models = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    if len(models) < 5:
        fail("the ASAP7 cell models are missing")
    macros = sorted(glob.glob("macros/*.sv"))
    for path in [args.database, args.constraints, BENCH, "sim/icg_model.sv", scan_flush.BENCH] + macros:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    if not macros:
        fail("no macro models in macros/")
    rows = read_constraints(args.constraints)

    work = os.path.join(BUILD, os.path.basename(scan_flush.work_folder(args.database)))
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "npd.v")
    simulated = os.path.join(work, "npd_capture_sim.v")
    result = os.path.join(work, "chains.json")
    image = os.path.join(work, "scan_capture.vvp")
    for path in (netlist, simulated, result, image):
        if os.path.exists(path):
            os.remove(path)

    # netlist and chain trace
    trace_log = os.path.join(work, "trace.log")
    try:
        with open(trace_log, "w") as log:
            done = subprocess.run(scan_flush.pinned(["openroad", "-no_splash", "-threads", "1", "-python", "-exit",
                                                     os.path.abspath(scan_flush.__file__), "--trace",
                                                     args.database, netlist, result]),
                                  stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {args.timeout} s, see {trace_log}")
    if done.returncode != 0 or not os.path.isfile(result) or not os.path.isfile(netlist):
        fail(f"openroad failed, see {trace_log}")
    with open(result) as stream:
        traced = json.load(stream)
    for chain, entry in enumerate(traced["chains"]):
        if entry["problem"]:
            fail(f"chain {chain}: {entry['problem']}")

    # the constraints must name the flops where the database has them
    for row in rows:
        if not 0 <= row["chain"] < CHAINS:
            fail(f"{row['instance']}: no chain {row['chain']}")
        entry = traced["chains"][row["chain"]]
        if row["position"] >= len(entry["flops"]) or entry["flops"][row["position"]] != row["instance"]:
            fail(f"{row['instance']} is not at chain {row['chain']} position {row['position']} of the database")
        inversions = entry["inversions"][row["position"]]
        if inversions != row["inversions"]:
            fail(f"{row['instance']}: {row['inversions']} inversions listed, {inversions} traced")
    breaking = [row["instance"] for row in rows if args.break_register in row["instance"]]
    if len(breaking) != 1:
        fail(f"{len(breaking)} constrained registers match '{args.break_register}', not 1")

    # flops to be loaded with both values, named with or without the
    # backslashes of the database
    watched = []
    constrained = {row["instance"].replace("\\", "") for row in rows}
    places = {}
    for chain, entry in enumerate(traced["chains"]):
        for position, flop in enumerate(entry["flops"]):
            places[flop.replace("\\", "")] = (flop, chain, position)
    for given in dict.fromkeys(args.loaded_both):
        if given.replace("\\", "") in constrained:
            fail(f"{given} is held at 0 by the constraints, so no load that obeys them gives it 1")
        if given.replace("\\", "") not in places:
            fail(f"{given} is in no scan chain of the database")
        name, chain, position = places[given.replace("\\", "")]
        watched.append({"instance": name, "chain": chain, "position": position,
                        "inversions": traced["chains"][chain]["inversions"][position]})

    # simulation
    scan_flush.simulation_netlist(netlist, simulated, memory_suffix="_capture")
    compile_log = os.path.join(work, "compile.log")
    sources = [BENCH, simulated, "sim/icg_model.sv", scan_flush.BENCH] + macros + models
    tops = ["-s", TOP]
    if watched:
        watch = os.path.join(work, "watch.sv")
        write_watch(watch, watched)
        sources.append(watch)
        tops += ["-s", WATCH]
    with open(compile_log, "w") as log:
        done = subprocess.run(scan_flush.pinned(["iverilog", "-g2012"] + tops + ["-o", image] + sources),
                              stdout=log, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.isfile(image):
        fail(f"compile error, see {compile_log}")

    loads = [("obeys", seed, None) for seed in range(args.seed, args.seed + args.runs)]
    loads.append(("breaks", args.seed, breaking[0]))
    problems = []
    outcomes = []
    checked = {flop["instance"]: set() for flop in watched}

    # the loads run side by side on the CPUs given, and the watched flops
    # take 0 and 1 in turn
    started = []
    for index, (kind, seed, flipped) in enumerate(loads):
        name = f"{kind}_seed{seed}"
        pattern = os.path.join(work, f"{name}.pattern")
        state = index % 2
        forced = []
        for flop in watched:
            bit = (1 - state) ^ (flop["inversions"] % 2)
            forced.append((flop["chain"], flop["position"], bit))
        words = load_pattern(traced, rows, seed, flipped, forced)
        with open(pattern, "w") as stream:
            stream.write("\n".join(words) + "\n")
        sim_log = os.path.join(work, f"{name}.log")
        unload = os.path.join(work, f"{name}.unload")
        if os.path.exists(unload):
            os.remove(unload)
        plusargs = [f"+pattern={pattern}", f"+cycles={len(words)}"]
        if watched:
            shifts = max(len(traced["chains"][flop["chain"]]["flops"]) - flop["position"] for flop in watched)
            plusargs += [f"+unload={unload}", f"+unload_cycles={shifts}"]
        with open(sim_log, "w") as log:
            process = subprocess.Popen(scan_flush.pinned(["vvp", "-n", image] + plusargs),
                                       stdout=log, stderr=subprocess.STDOUT)
        started.append((kind, seed, flipped, name, sim_log, process, state, unload))
    for kind, seed, flipped, name, sim_log, process, state, unload in started:
        try:
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            for entry in started:
                entry[5].kill()
            fail(f"simulation ran past {args.timeout} s, see {sim_log}")
        with open(sim_log) as stream:
            lines = [line.rstrip("\n") for line in stream]
        summary = None
        memories = []
        for line in lines:
            if match := re.match(r"CAPTURE DONE: (\d+) probes, (\d+) macros selected, (\d+) written, "
                                 r"(\d+) words changed", line):
                summary = [int(value) for value in match.groups()]
            elif line.startswith("memory "):
                memories.append(line)
            elif line.startswith("FAIL"):
                problems.append(f"{name}: {line[5:]}")
        if process.returncode != 0 or summary is None:
            problems.append(f"{name}: simulation did not finish, see {sim_log}")
            continue
        probes, selected, written, changed = summary
        outcomes.append((kind, seed, selected, written, changed, memories))
        if watched:
            watch_problems = check_watch(watched, state, lines, unload, traced)
            problems += [f"{name}: {problem}" for problem in watch_problems]
            if kind == "obeys":
                for flop in watched:
                    if not any(problem.startswith(flop["instance"] + ":") for problem in watch_problems):
                        checked[flop["instance"]].add(state)
        if probes != MACRO_COUNT:
            problems.append(f"{name}: {probes} SRAM probes reported, not {MACRO_COUNT}")
        elif kind == "obeys" and (selected or written or changed):
            problems.append(f"{name}: the load obeys the constraints, and {selected} macros are selected, "
                            f"{written} written, {changed} words changed")
        elif kind == "breaks" and not (written and changed):
            problems.append(f"{name}: {flipped} loaded against its constraint, and no macro is written "
                            f"({changed} words changed)")

    # report
    print(f"database {args.database}, constraints {args.constraints}, {len(rows)} registers")
    print(f"{'load':<8} {'seed':>5} {'selected':>9} {'written':>8} {'words changed':>14}")
    for kind, seed, selected, written, changed, memories in outcomes:
        print(f"{kind:<8} {seed:>5} {selected:>9} {written:>8} {changed:>14}")
        for line in memories:
            if kind == "breaks" or selected:
                print(f"    {line.replace(TOP + '.dut.', '', 1)}")
    for flop in watched:
        states = sorted(checked[flop["instance"]])
        print(f"{flop['instance']}: chain {flop['chain']} position {flop['position']}, "
              f"loaded and captured with {' and '.join(map(str, states)) or 'no value'}")
        if states != [0, 1]:
            problems.append(f"{flop['instance']} was not loaded and captured with both 0 and 1")
    for problem in problems[:30]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} problems, logs in {work}")
    print("PASS scan_capture")


if __name__ == "__main__":
    main()
