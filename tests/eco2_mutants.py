#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
RUN_SECONDS = 120
BUILD_SECONDS = 900


class CannotRun(Exception):
    pass


def copy_path(source, path):
    # design.json names the files where make places the patched copy, so only rtl/X or tb/X is kept
    relative = pathlib.Path(*pathlib.Path(path).parts[-2:])
    if not (source / relative).is_file():
        raise CannotRun(f"{path} has no counterpart {relative} in {source}")
    return relative


def read_design(source, first):
    design = json.loads((source / "design.json").read_text())
    rtl = [copy_path(source, f) for f in design["files"]]
    bench = [copy_path(source, f) for f in design["bench"]["files"]]
    runs = design["bench"]["plusargs"]
    if not runs:
        raise CannotRun("design.json lists no bench runs")
    models = [ROOT / "macros" / f"{name}.sv" for name in design["macros"]] + [ROOT / "sim" / "icg_model.sv"]
    for model in models:
        if not model.is_file():
            raise CannotRun(f"no model {model}")

    # the runs with the release's own case sets first, since they are the ones that its mutants should fail
    runs = sorted(runs, key=lambda r: first not in r)
    return rtl + models + bench, runs


def build(source, work, files, log, options):
    obj = work / "obj"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "1", "--threads", "1",
               "--top-module", "npd_tb", "-Mdir", str(obj)]
    if options.random_init:
        command += ["--x-initial", "unique", "--x-assign", "unique"]
    command += [str(f) if pathlib.Path(f).is_absolute() else str(source / f) for f in files]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun("verilator timed out")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (obj / "Vnpd_tb").is_file():
        raise CannotRun(f"verilator failed, see {log}")
    return obj / "Vnpd_tb"


def run(binary, plusargs, options):
    # a run fails on anything but BENCH PASS as its last line, and a hang fails too
    extra = [f"+period_ns={options.period_ns}"]
    if options.random_init:
        extra.append(f"+verilator+seed+{options.random_init}")
    try:
        result = subprocess.run([str(binary)] + plusargs.split() + extra, cwd=ROOT,
                                capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return False, f"no end within {RUN_SECONDS} s"
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    passed = (result.returncode == 0 and lines and lines[-1] == "BENCH PASS"
              and "BENCH FAIL" not in result.stdout)
    errors = [line for line in lines if line.startswith("ERROR")]
    return passed, errors[0] if errors else (lines[-1] if lines else f"exit {result.returncode}")


def try_mutant(source, build_root, files, runs, patch, options):
    name = patch.stem
    work = build_root / name
    if work.exists():
        shutil.rmtree(work)
    copy = work / "src"
    shutil.copytree(source, copy, ignore=shutil.ignore_patterns(".git"))

    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", str(patch.resolve())], cwd=copy,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    changed = [f for f in files if not pathlib.Path(f).is_absolute()
               and (copy / f).read_bytes() != (source / f).read_bytes()]
    if not changed:
        raise CannotRun(f"{patch} changes no file that the bench builds")

    binary = build(copy, work, files, work / "build.log", options)
    for plusargs in runs:
        passed, detail = run(binary, plusargs, options)
        if not passed:
            return name, "killed", f"{plusargs}: {detail}"
    return name, "survived", "every run passes"


def main():
    parser = argparse.ArgumentParser(description="run the bench of a patched copy on mutants of its new lines")
    parser.add_argument("--source", required=True, type=pathlib.Path, help="the patched copy of a release")
    parser.add_argument("--build", required=True, type=pathlib.Path, help="work folder")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--planted", action="store_true",
                        help="pass only when every patch survives, to show that a survivor fails the check")
    parser.add_argument("--period-ns", default="1.0", help="clock period passed to the bench, default 1.0")
    parser.add_argument("--random-init", type=int, default=0, metavar="SEED",
                        help="start every register at a random value drawn from SEED, as the sign-off bench does")
    parser.add_argument("--first", default="eco2/", help="runs naming this case set go first, default eco2/")
    parser.add_argument("--label", default="eco2 mutants", help="name of the check in its messages")
    parser.add_argument("patches", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    source = args.source if args.source.is_absolute() else ROOT / args.source
    build_root = args.build if args.build.is_absolute() else ROOT / args.build
    try:
        if not source.is_dir():
            raise CannotRun(f"no source copy {source}")
        for patch in args.patches:
            if not patch.is_file():
                raise CannotRun(f"no patch {patch}")
        files, runs = read_design(source, args.first)
        build_root.mkdir(parents=True, exist_ok=True)

        # the bench must pass with no mutant, or a failing run proves nothing
        if not args.planted:
            work = build_root / "unchanged"
            work.mkdir(exist_ok=True)
            binary = build(source, work, files, work / "build.log", args)
            for plusargs in runs:
                passed, detail = run(binary, plusargs, args)
                if not passed:
                    raise CannotRun(f"the unchanged copy fails {plusargs}: {detail}")
            print(f"unchanged copy: {len(runs)} runs pass")

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            jobs = [pool.submit(try_mutant, source, build_root, files, runs, p, args) for p in args.patches]
            results = [job.result() for job in jobs]
    except CannotRun as error:
        print(f"{args.label}: cannot run: {error}")
        return 1

    width = max(len(name) for name, _, _ in results)
    for name, verdict, detail in results:
        print(f"{name:{width}}  {verdict:8}  {detail}")
    survivors = [name for name, verdict, _ in results if verdict != "killed"]
    if args.planted:
        if len(survivors) == len(results):
            print(f"{args.label}: the check reports every planted copy as a survivor ({len(results)})")
            return 0
        print(f"{args.label}: a planted copy without a change was killed")
        return 1
    if survivors:
        print(f"{args.label}: {len(survivors)} of {len(results)} survive: {' '.join(survivors)}")
        return 1
    print(f"{args.label}: all {len(results)} killed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
