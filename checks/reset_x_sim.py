#!/usr/bin/env python3
"""Usage: python3 checks/reset_x_sim.py [--seed N] [--replace SOURCE COPY] [--work FOLDER]"""

import argparse
import glob
import os
import shutil
import subprocess
import sys

BUILD = "build/checks/reset_x"
BENCH = "checks/reset_x_tb.sv"
TOP = "reset_x_tb"
PASS_LINE = "RESET X CHECK PASS"


def fail(message):
    print(f"FAIL reset_x_sim: {message}")
    sys.exit(1)


def pinned(command):
    cpus = os.environ.get("CPUS", "")
    return ["taskset", "-c", cpus] + command if cpus else command


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of the RTL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("SOURCE", "COPY"),
                        help="simulate COPY in place of the RTL file SOURCE")
    parser.add_argument("--work", default=BUILD, help=f"folder for the build and logs, default {BUILD}")
    args = parser.parse_args()
    work = args.work

    if not os.path.isfile("rtl/npd.sv"):
        fail("run from the repository root")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    sources = sorted(glob.glob("rtl/*.sv")) + sorted(glob.glob("macros/*.sv")) + ["sim/icg_model.sv", BENCH]
    for source, copy in args.replace:
        if source not in sources:
            fail(f"{source} is not one of the simulated sources")
        if not os.path.isfile(copy):
            fail(f"{copy} not found")
        sources[sources.index(source)] = copy
        print(f"note: {copy} replaces {source}")
    for source in sources:
        if not os.path.isfile(source):
            fail(f"{source} not found")

    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, "reset_x.vvp")
    if os.path.exists(image):
        os.remove(image)

    # compile
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(pinned(["iverilog", "-g2012", "-s", TOP, "-o", image] + sources),
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(image):
        with open(compile_log) as log:
            print("".join(log.readlines()[-20:]), end="")
        fail(f"compile error, see {compile_log}")

    # simulate
    sim_log = os.path.join(work, "sim.log")
    try:
        with open(sim_log, "w") as log:
            result = subprocess.run(pinned(["vvp", "-n", image, f"+seed={args.seed}"]),
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {sim_log}")

    with open(sim_log) as log:
        lines = [line.rstrip("\n") for line in log]
    for line in lines:
        if not line.endswith("(1ps)"):
            print(line)

    problems = [line for line in lines if line.startswith("FAIL")]
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {sim_log}")
    if problems or PASS_LINE not in lines:
        fail(f"see {sim_log}")
    print("PASS reset_x_sim")


if __name__ == "__main__":
    main()
