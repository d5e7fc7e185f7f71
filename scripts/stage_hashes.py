#!/usr/bin/env python3
"""Usage: stage_hashes.py BUILD [BUILD | --record LIST]

Prints a SHA-256 for every stage output of a build: the database, a DEF
written from it, the SDC, the stage reports and the other written files.
An SDC is summed with its library cell derates in sorted order.
With two builds, compares them file by file and fails on any difference.
With a recorded list, compares the files that it names.
"""

import hashlib
import os
import pathlib
import re
import subprocess
import sys
import tempfile

STAGES = ["floorplan", "scan_swap", "global_place", "scan_stitch", "detail_place", "cts",
          "global_route", "detail_route", "route_repair", "vt_recover", "final"]
OTHER = ["synth/npd.v", "scan_chains.txt", "global_route.guide", "global_route_SS.spef",
         "global_route_FF.spef", "route_repair_before.spef", "route_repair_after.spef",
         "final.def", "final.v", "final.spef", "final.gds"]


def fail(message):
    print(f"FAIL stage_hashes: {message}")
    sys.exit(1)


LIB_CELL_DERATE = re.compile(rb"set_timing_derate .* \[get_lib_cells \{[^}]*\}\]\r?\n")


# OpenSTA writes the library cell derates in the order of the cells'
# addresses in memory, which can differ between sessions on the same inputs,
# so each run of those lines is summed in sorted order. Every other line
# is summed as written.
def canonical_sdc(stream):
    group = []
    for line in stream:
        if LIB_CELL_DERATE.fullmatch(line):
            group.append(line)
            continue
        yield from sorted(group)
        group = []
        yield line
    yield from sorted(group)


# The SPEF writer puts the time of writing in its header, so that line is
# left out of the sum.
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        if str(path).endswith(".spef"):
            for line in stream:
                if not line.startswith(b"*DATE "):
                    sha.update(line)
        elif str(path).endswith(".sdc"):
            for line in canonical_sdc(stream):
                sha.update(line)
        else:
            for block in iter(lambda: stream.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def write_defs(databases, folder):
    script = os.path.join(folder, "write_defs.py")
    with open(script, "w") as stream:
        stream.write(
            "import odb, sys\n"
            "for database, target in zip(sys.argv[1::2], sys.argv[2::2]):\n"
            "    db = odb.dbDatabase.create()\n"
            "    odb.read_db(db, database)\n"
            "    if not odb.write_def(db.getChip().getBlock(), target):\n"
            "        sys.exit(f'write_def failed for {database}')\n"
            "    odb.dbDatabase.destroy(db)\n")
    arguments = []
    for stage, database in databases:
        arguments += [database, os.path.join(folder, stage + ".def")]
    try:
        done = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-python", "-exit", script] + arguments,
                              capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not write the DEFs: {error}")
    if done.returncode != 0:
        fail(f"openroad could not write the DEFs: {done.stdout[-800:]}{done.stderr[-800:]}")


def hashes(build):
    build = pathlib.Path(build)
    if not build.is_dir():
        fail(f"{build} is not a folder")
    found = {}
    databases = []
    for stage in STAGES:
        database = build / f"{stage}.odb"
        if not database.is_file():
            fail(f"{database} not found")
        databases.append((stage, str(database)))
        found[f"{stage}.odb"] = digest(database)
        found[f"{stage}.sdc"] = digest(build / f"{stage}.sdc")
        for report in sorted((build / "reports").glob(f"{stage}[._]*")):
            if not report.name.endswith("_runtime.txt"):
                found[f"reports/{report.name}"] = digest(report)
    for name in OTHER:
        if not (build / name).is_file():
            fail(f"{build / name} not found")
        found[name] = digest(build / name)
    with tempfile.TemporaryDirectory() as folder:
        write_defs(databases, folder)
        for stage, database in databases:
            found[f"{stage}.odb as DEF"] = digest(os.path.join(folder, stage + ".def"))
    return found


# A build against a recorded list: every recorded file must be there with
# its hash. Files that the list does not name are left out.
def compare_record(build, record):
    recorded = {}
    with open(record) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            value, name = line.rstrip("\n").split("  ", 1)
            recorded[name] = value
    if not recorded:
        fail(f"{record} lists no file")
    found = hashes(build)
    differ = 0
    for name, value in recorded.items():
        state = "same" if found.get(name) == value else "DIFFERS"
        differ += state != "same"
        print(f"{state:8} {value[:16]:16} {found.get(name, 'missing')[:16]:16} {name}")
    if differ:
        fail(f"{differ} of {len(recorded)} recorded files differ")
    print(f"PASS stage_hashes: {len(recorded)} recorded files equal")


def main():
    if len(sys.argv) == 4 and sys.argv[2] == "--record":
        compare_record(sys.argv[1], sys.argv[3])
        return
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    runs = [hashes(build) for build in sys.argv[1:]]
    if len(runs) == 1:
        for name, value in runs[0].items():
            print(f"{value}  {name}")
        return
    first, second = runs
    differ = 0
    for name in sorted(set(first) | set(second), key=lambda item: (list(first).index(item) if item in first else 10**6, item)):
        left = first.get(name, "missing")
        right = second.get(name, "missing")
        state = "same" if left == right else "DIFFERS"
        differ += left != right
        print(f"{state:8} {left[:16]:16} {right[:16]:16} {name}")
    if differ:
        fail(f"{differ} of {len(set(first) | set(second))} files differ")
    print(f"PASS stage_hashes: {len(first)} files equal")


if __name__ == "__main__":
    main()
