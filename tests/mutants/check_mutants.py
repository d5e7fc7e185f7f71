#!/usr/bin/env python3
"""Surviving mutants of the sign-off draw, checked on patched copies of rtl/."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
SUFFIX = "_mutant"
RUN_TIMEOUT = 300
BUILD_TIMEOUT = 1800
PROOF_TIMEOUT = 1800
INITS = {"zeros": 0, "ones": 1}


class CheckError(Exception):
    pass


def apply_patch(patch, folder):
    # fuzz 0, so that a patch that no longer fits its file fails here
    result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", str(folder), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch.name} does not apply:\n{result.stdout}{result.stderr}")


def mutate(patch, folder):
    """Copy rtl/ to folder/rtl, apply the patch and rename every module."""
    if not patch.is_file():
        raise CheckError(f"no patch {patch}")
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    for source in sorted(RTL.glob("*.sv")):
        shutil.copy(source, folder / "rtl" / source.name)
    apply_patch(patch, folder)

    copies = sorted((folder / "rtl").glob("*.sv"))
    if [copy.name for copy in copies] != [source.name for source in sorted(RTL.glob("*.sv"))]:
        raise CheckError(f"{patch.name} adds or removes files")
    changed = [copy.name for copy in copies if copy.read_text() != (RTL / copy.name).read_text()]
    if not changed:
        raise CheckError(f"{patch.name} changes nothing")

    # the mutated design sits beside the original, so its modules and files get new names
    texts = {copy: copy.read_text() for copy in copies}
    modules = [name for text in texts.values() for name in re.findall(r"^module\s+(\w+)", text, re.M)]
    if modules != [copy.stem for copy in copies]:
        raise CheckError(f"expected one module per file, named as the file, in {folder / 'rtl'}")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\b")
    for copy, text in texts.items():
        copy.unlink()
        copy.with_name(copy.stem + SUFFIX + copy.suffix).write_text(pattern.sub(r"\g<1>" + SUFFIX, text))
    return changed


def bench_runs():
    """The runs of tests/run_bench.sh, as plusargs."""
    text = (ROOT / "tests" / "run_bench.sh").read_text()
    block = re.search(r"^RUNS=\(\n(.*?)^\)", text, re.M | re.S)
    if not block:
        raise CheckError("no RUNS list in tests/run_bench.sh")
    runs = []
    for line in block.group(1).splitlines():
        match = re.fullmatch(r'\s*"([^"]+)"\s*', line)
        if not match:
            raise CheckError(f"unparsed line in the RUNS list of tests/run_bench.sh: {line!r}")
        runs.append(match.group(1))
    if not runs:
        raise CheckError("empty RUNS list in tests/run_bench.sh")
    return runs


def run_logged(command, log, timeout, cwd=ROOT, env=None):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - start


def build_lockstep(name, folder, threads):
    obj = folder / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    sources = (sorted(RTL.glob("*.sv")) + sorted((ROOT / "macros").glob("*.sv")) + [ROOT / "sim" / "icg_model.sv"]
               + sorted((folder / "mutant" / "rtl").glob("*.sv")) + [ROOT / "tb" / "npd_tb.sv", ROOT / "tests" / "mutants" / "lockstep.sv"])
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads), "--threads", "1",
               "--x-initial", "unique", "--top-module", "mutant_lockstep", "-Mdir", str(obj)] + [str(s) for s in sources]
    status, seconds = run_logged(command, folder / "build.log", BUILD_TIMEOUT)
    binary = obj / "Vmutant_lockstep"
    if status != 0 or not binary.is_file():
        tail = "".join((folder / "build.log").read_text().splitlines(True)[-20:])
        raise CheckError(f"{name}: lockstep build failed ({status}):\n{tail}")
    print(f"{name}: built in {seconds:.0f} s", flush=True)
    return binary


def lockstep_run(binary, plusargs, init, log):
    command = [str(binary)] + plusargs.split() + ["+cases=tests/cases", "+period_ns=1.0",
                                                  f"+verilator+rand+reset+{INITS[init]}"]
    status, seconds = run_logged(command, log, RUN_TIMEOUT)
    text = log.read_text(errors="replace")
    summary = re.findall(r"^LOCKSTEP cycles (\d+) output_cycles (\d+) first_cycle (-?\d+) window_cycles (\d+)$", text, re.M)
    lines = text.splitlines()
    bench = "PASS" if "BENCH PASS" in lines and "BENCH FAIL" not in lines else "FAIL"
    result = {"run": plusargs.replace("+", "").replace(" ", ","), "init": init, "status": status,
              "seconds": seconds, "bench": bench, "log": log}
    if len(summary) != 1:
        result["problem"] = f"no lockstep summary (exit {status})"
        return result
    cycles, outputs, first, window = (int(value) for value in summary[0])
    result.update(cycles=cycles, outputs=outputs, first=first, window=window)
    if status != 0:
        result["problem"] = f"exit {status}"
    elif bench != "PASS":
        result["problem"] = "bench fails on the original"
    elif cycles == 0:
        result["problem"] = "no cycles"
    return result


def lockstep(arguments):
    runs = bench_runs()
    failures = 0
    for patch in arguments.patches:
        name = patch.stem
        folder = arguments.build / name / "lockstep"
        try:
            changed = mutate(patch, folder / "mutant")
            print(f"{name}: {patch} changes {', '.join(changed)}", flush=True)
            binary = build_lockstep(name, folder, arguments.threads)
        except CheckError as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        (folder / "logs").mkdir(exist_ok=True)
        jobs = [(plusargs, init) for init in INITS for plusargs in runs]
        results = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
            futures = [pool.submit(lockstep_run, binary, plusargs, init,
                                   folder / "logs" / f"{init}_{plusargs.replace('+', '').replace(' ', '_')}.log")
                       for plusargs, init in jobs]
            for future in futures:
                results.append(future.result())

        with open(folder / "report.txt", "w") as report:
            for out in (sys.stdout, report):
                print(f"{'run':26} {'init':5} {'bench':5} {'cycles':>7} {'outputs differ':>14} {'window differs':>14} {'time':>7}", file=out)
                for result in results:
                    if "cycles" in result:
                        print(f"{result['run']:26} {result['init']:5} {result['bench']:5} {result['cycles']:7d}"
                              f" {result['outputs']:14d} {result['window']:14d} {result['seconds']:6.1f}s"
                              f"{'  ' + result['problem'] if 'problem' in result else ''}", file=out)
                    else:
                        print(f"{result['run']:26} {result['init']:5} {result['problem']}, see {result['log']}", file=out)

        broken = [result for result in results if "problem" in result]
        differing = [result for result in results if result.get("outputs", 0) > 0]
        window = sum(result.get("window", 0) for result in results)
        if broken:
            verdict, reason = "FAIL", f"{len(broken)} of {len(results)} runs did not complete cleanly"
        elif window == 0:
            verdict, reason = "FAIL", "the window words never differ, so the mutant is not exercised"
        elif arguments.planted:
            if differing:
                verdict, reason = "PASS", (f"planted mutant caught: outputs differ in {len(differing)} of {len(results)} runs,"
                                           f" first in {differing[0]['run']} ({differing[0]['init']}) at cycle {differing[0]['first']}")
            else:
                verdict, reason = "FAIL", "planted mutant not caught: no output differs in any run"
        elif differing:
            verdict, reason = "FAIL", (f"outputs differ in {len(differing)} of {len(results)} runs,"
                                       f" first in {differing[0]['run']} ({differing[0]['init']}) at cycle {differing[0]['first']}")
        else:
            cycles = sum(result["cycles"] for result in results)
            verdict, reason = "PASS", (f"{len(results)} runs, {cycles} cycles, no output differs;"
                                       f" window words differ in {window} cycles")
        print(f"{verdict} lockstep {name}: {reason}", flush=True)
        failures += verdict != "PASS"
    return 1 if failures else 0


def marks(arguments):
    name = arguments.mutant.stem
    proof = ROOT / "tests" / "formal" / "load_order.sv"
    folder = arguments.build / name / "marks"
    if arguments.proof_patch:
        folder = arguments.build / name / arguments.proof_patch.stem
    try:
        changed = mutate(arguments.mutant, folder / "mutant")
        print(f"{name}: {arguments.mutant} changes {', '.join(changed)}", flush=True)
        if arguments.proof_patch:
            # a changed copy of the proof, for a planted wrong mark
            staged = folder / "proof"
            if staged.exists():
                shutil.rmtree(staged)
            (staged / "tests" / "formal").mkdir(parents=True)
            shutil.copy(proof, staged / "tests" / "formal")
            apply_patch(arguments.proof_patch, staged)
            proof = staged / "tests" / "formal" / "load_order.sv"
            if proof.read_text() == (ROOT / "tests" / "formal" / "load_order.sv").read_text():
                raise CheckError(f"{arguments.proof_patch.name} changes nothing")
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    environment = dict(os.environ, MUTANT_RTL=str(folder / "mutant" / "rtl"), MARKS_PROOF=str(proof))
    log = folder / "sby.log"
    command = ["sby", "-f", "-d", str(folder / "sby"), str(ROOT / "tests" / "mutants" / "marks.sby")]
    status, seconds = run_logged(command, log, PROOF_TIMEOUT, env=environment)
    text = log.read_text(errors="replace")
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    verdict_line = done[-1][0] if done else f"no verdict (exit {status})"
    failed = [line.split("summary: ", 1)[1] for line in text.splitlines()
              if "summary:" in line and ("Assert failed" in line or "failed assertion" in line)]
    print(f"sby {verdict_line} in {seconds:.0f} s, log {log}")
    for line in failed[:5]:
        print(f"  {line}")

    if arguments.planted:
        if verdict_line == "FAIL":
            print(f"PASS marks {name} with {arguments.proof_patch.name}: the wrong mark is caught")
            return 0
        print(f"FAIL marks {name} with {arguments.proof_patch.name}: the wrong mark is not caught ({verdict_line})")
        return 1
    if verdict_line == "PASS" and status == 0:
        print(f"PASS marks {name}: the load-order marks are exactly the words that the mutant writes"
              " differently, and every unmarked word is equal")
        return 0
    with_patch = f" with {arguments.proof_patch.name}" if arguments.proof_patch else ""
    print(f"FAIL marks {name}{with_patch}: sby {verdict_line}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    parser_lockstep = commands.add_parser("lockstep", help="bench runs with the mutant beside the original")
    parser_lockstep.add_argument("patches", nargs="+", type=Path)
    parser_lockstep.add_argument("--planted", action="store_true", help="the patches must change an output")
    parser_lockstep.add_argument("--threads", type=int, default=1)
    parser_lockstep.add_argument("--build", type=Path, required=True)

    parser_marks = commands.add_parser("marks", help="load-order marks against the mutated window")
    parser_marks.add_argument("mutant", type=Path)
    parser_marks.add_argument("--proof-patch", type=Path, help="patch to a copy of tests/formal/load_order.sv")
    parser_marks.add_argument("--planted", action="store_true", help="the proof patch must be caught")
    parser_marks.add_argument("--build", type=Path, required=True)

    arguments = parser.parse_args()
    arguments.build = arguments.build.resolve()
    if arguments.command == "marks" and arguments.planted and not arguments.proof_patch:
        parser.error("--planted needs --proof-patch")
    for tool in ("patch", "verilator") if arguments.command == "lockstep" else ("patch", "sby", "yosys", "z3"):
        if not shutil.which(tool):
            print(f"FAIL {tool} is not installed")
            return 1
    return lockstep(arguments) if arguments.command == "lockstep" else marks(arguments)


if __name__ == "__main__":
    sys.exit(main())
