#!/usr/bin/env python3
"""Usage: python3 checks/r3_bench_equal.py [--reference DIR] [--source DIR] [--patch FILE]"""

import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE_ROOT = "tests/cases"
NEW_CASES = "tests/cases/r3/"
CASE_KINDS = ("in", "res", "cor", "cmd")


class Failure(Exception):
    pass


def relative(path):
    path = path if path.is_absolute() else ROOT / path
    try:
        return path.relative_to(ROOT).as_posix()
    except ValueError:
        return path.as_posix()


def read_design(copy):
    path = copy / "design.json"
    if not path.is_file():
        raise Failure(f"no {path}")
    try:
        design = json.loads(path.read_text())
        bench = design["bench"]
        return bench, bench["top"], list(bench["files"]), list(bench.get("data", [])), list(bench["plusargs"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path} cannot be read: {error}")


def in_copy(copy, name):
    # design.json names a copy's own files by the copy's folder, which differs between releases
    try:
        return (ROOT / name).resolve().relative_to(copy.resolve()).as_posix()
    except ValueError:
        return name


def compare_tb(reference, source, errors):
    folder = reference / "tb"
    files = sorted(p for p in folder.rglob("*") if p.is_file()) if folder.is_dir() else []
    if not files:
        errors.append(f"{relative(folder)} holds no bench file")
    for old in files:
        name = old.relative_to(reference)
        new = source / name
        if not new.is_file():
            errors.append(f"{name} is missing from {relative(source)}")
        elif new.read_bytes() != old.read_bytes():
            errors.append(f"{name} differs from {relative(old)}")
    return len(files)


def compare_design(reference, source, errors):
    old_bench, old_top, old_files, old_data, old_runs = read_design(reference)
    new_bench, new_top, new_files, new_data, new_runs = read_design(source)

    if new_top != old_top:
        errors.append(f"bench top is {new_top}, {old_top} in Release 2.1")
    for name in new_files:
        if not (ROOT / name).is_file():
            errors.append(f"bench file {name} is missing")
    old_files = [in_copy(reference, f) for f in old_files]
    new_files = [in_copy(source, f) for f in new_files]
    kept = [f for f in new_files if f in old_files]
    if kept != old_files:
        errors.append(f"bench files {new_files} do not keep {old_files} in order")
    for key in ("timescale", "inc"):
        if new_bench.get(key) != old_bench.get(key):
            errors.append(f"bench {key} is {new_bench.get(key)!r}, {old_bench.get(key)!r} in Release 2.1")
    for folder in old_data:
        if folder not in new_data:
            errors.append(f"bench data {folder} of Release 2.1 is dropped")
    return old_runs, new_runs


def split_run(plusargs):
    names = None
    others = []
    for token in plusargs.split():
        if token.startswith("+test="):
            if names is not None:
                raise Failure(f"run {plusargs!r} names +test twice")
            names = [n for n in token[len("+test="):].split(",") if n]
        else:
            others.append(token)
    if not names:
        raise Failure(f"run {plusargs!r} names no test")
    return names, others


def case_folder(others):
    for token in others:
        if token.startswith("+cases="):
            return token[len("+cases="):]
    return CASE_ROOT


def case_files(folder, name):
    return [f"{folder}/{name}_{kind}.hex" for kind in CASE_KINDS]


def compare_runs(old_runs, new_runs, errors):
    # each Release 2.1 run is matched to one 3.0 run with the same options and the same
    # tests first, and a 3.0 run may only add tests after them
    unused = list(range(len(new_runs)))
    added = 0
    for old in old_runs:
        old_names, old_others = split_run(old)
        for name in old_names:
            for path in case_files(case_folder(old_others), name):
                if not (ROOT / path).is_file():
                    errors.append(f"case file {path} of run {old!r} is missing")
        match = None
        for index in unused:
            names, others = split_run(new_runs[index])
            if others == old_others and names[:len(old_names)] == old_names:
                match = index
                break
        if match is None:
            errors.append(f"run {old!r} of Release 2.1 is not kept")
            continue
        unused.remove(match)
        names, others = split_run(new_runs[match])
        for name in names[len(old_names):]:
            for path in case_files(case_folder(others), name):
                if not path.startswith(NEW_CASES):
                    errors.append(f"run {new_runs[match]!r} adds {name}, which is not under {NEW_CASES}")
                    break
                if not (ROOT / path).is_file():
                    errors.append(f"case file {path} of run {new_runs[match]!r} is missing")
            added += 1
    return added


def patched_files(patch):
    if not patch.is_file():
        raise Failure(f"no patch {patch}")
    touched = {}
    old = None
    for line in patch.read_text().splitlines():
        if line.startswith("--- "):
            old = line[4:].split("\t")[0].strip()
        elif line.startswith("+++ ") and old is not None:
            new = line[4:].split("\t")[0].strip()
            if new == "/dev/null":
                path = re.sub(r"^a/", "", old)
                touched[path] = "deleted"
            else:
                path = re.sub(r"^b/", "", new)
                touched[path] = "new" if old == "/dev/null" else "changed"
            old = None
        elif line.startswith("@@ -0,0 ") and touched:
            last = list(touched)[-1]
            if touched[last] == "changed":
                touched[last] = "new"
    if not touched:
        raise Failure(f"{patch} names no file")
    return touched


def check_patch(patch, reference, errors):
    touched = patched_files(patch)
    for path, how in touched.items():
        if path.startswith(CASE_ROOT + "/"):
            if not path.startswith(NEW_CASES) or how != "new":
                errors.append(f"{relative(patch)} {how} {path}, and only new files under {NEW_CASES} may be added")
        elif path.startswith("tb/") and (how != "new" or (reference / path).exists()):
            errors.append(f"{relative(patch)} {how} {path}, a bench file of Release 2.1")
    return len(touched)


def check_committed_cases(errors):
    # the cases of Release 2.1 are read from the work tree by both benches
    command = ["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no", "--", CASE_ROOT,
               f":(exclude){NEW_CASES}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"git status cannot run: {error}")
    if result.returncode != 0:
        raise Failure(f"git status failed: {result.stderr.strip()}")
    for line in result.stdout.splitlines():
        errors.append(f"case file of Release 2.1 not as committed: {line.strip()}")
    listed = subprocess.run(["git", "-C", str(ROOT), "ls-files", "--", CASE_ROOT, f":(exclude){NEW_CASES}"],
                            capture_output=True, text=True, timeout=60)
    count = len(listed.stdout.split())
    if listed.returncode != 0 or count == 0:
        raise Failure("git lists no case file of Release 2.1")
    return count


def main():
    parser = argparse.ArgumentParser(description="hold the Release 3.0 bench and cases equal to Release 2.1")
    parser.add_argument("--reference", type=pathlib.Path, default=pathlib.Path("build/eco2/src"),
                        help="the Release 2.1 patched copy")
    parser.add_argument("--source", type=pathlib.Path, default=pathlib.Path("build/r3/src"),
                        help="the Release 3.0 patched copy")
    parser.add_argument("--patch", type=pathlib.Path, default=pathlib.Path("r3/r3.patch"))
    args = parser.parse_args()
    reference, source, patch = ((p if p.is_absolute() else ROOT / p) for p in (args.reference, args.source, args.patch))

    errors = []
    try:
        for copy in (reference, source):
            if not copy.is_dir():
                raise Failure(f"no copy {copy}")
        bench_files = compare_tb(reference, source, errors)
        old_runs, new_runs = compare_design(reference, source, errors)
        added = compare_runs(old_runs, new_runs, errors)
        patched = check_patch(patch, reference, errors)
        committed = check_committed_cases(errors)
    except Failure as error:
        print(f"FAIL r3_bench_equal: {error}")
        return 1

    for error in errors:
        print(f"error: {error}")
    if errors:
        print(f"FAIL r3_bench_equal: {len(errors)} differences from Release 2.1 in {relative(source)}")
        return 1
    print(f"{bench_files} bench files equal, {len(old_runs)} runs of Release 2.1 kept with {added} case sets added,"
          f" {patched} files in the patch, none a bench or case file of Release 2.1,"
          f" {committed} case files as committed")
    print("PASS r3_bench_equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
