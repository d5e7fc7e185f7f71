#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RECORD_RES, RECORD_COR = 2, 6


def parse(lines):
    segments = []
    current = None
    in_reset = False
    for line in lines:
        if not line.startswith("FLUSH_MONITOR "):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("reset", "res", "cor", "clear"):
            raise ValueError(f"unparsed monitor line: {line.strip()}")
        kind, edge = fields[1], int(fields[2])
        if kind == "reset":
            if not in_reset and current is not None:
                current["reset"] = edge
            in_reset = True
            continue
        if in_reset or current is None:
            current = {"res": [], "cor": [], "clear": [], "reset": None}
            segments.append(current)
            in_reset = False
        current[kind].append(edge)
    return segments


def record_end(segment, records):
    res, cor = segment["res"], segment["cor"]
    if len(res) < RECORD_RES * records or len(cor) < RECORD_COR * records:
        return None
    return max(res[RECORD_RES * records - 1], cor[RECORD_COR * records - 1])


# every delay around the clear must see a reset, counted from the record of the first flush pass
def check(segments, span):
    delays = set()
    clears = set()
    for segment in segments:
        # the clear comes with the record of the second flush pass, so it is timed from the record before
        for clear in segment["clear"]:
            last = sum(1 for edge in segment["res"][::RECORD_RES] if edge <= clear)
            anchor = record_end(segment, last - 1) if last > 1 else None
            if anchor is None:
                return f"clear at edge {clear} with no record of a first flush pass before it"
            clears.add(clear - anchor)
        end = record_end(segment, 2)
        if end is not None and segment["reset"] is not None and segment["reset"] > end:
            delays.add(segment["reset"] - end)
    if len(clears) != 1:
        return f"expected one delay from the record of the first flush pass to the clear, found {sorted(clears)}"
    clear = clears.pop()
    missing = [delay for delay in range(clear - span, clear + span + 1) if delay not in delays]
    print(f"clear at {clear} cycles after the record of the first flush pass")
    print(f"resets at {len(delays)} delays after that record, from {min(delays)} to {max(delays)}")
    if missing:
        return f"no reset at delays {missing} (clear at {clear}, span {span})"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "flush_sweep"))
    parser.add_argument("--span", type=int, default=3)
    parser.add_argument("--log", help="read a monitor log instead of running the bench")
    args = parser.parse_args()

    if args.log:
        with open(args.log) as handle:
            lines = handle.readlines()
    else:
        sources = sorted(os.path.join("rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl")) if name.endswith(".sv"))
        sources += sorted(os.path.join("macros", name) for name in os.listdir(os.path.join(ROOT, "macros")) if name.endswith(".sv"))
        sources += ["sim/icg_model.sv", "tests/flush_clear_monitor.sv", "tb/npd_tb.sv"]
        os.makedirs(args.build, exist_ok=True)
        build = subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "2", "--threads", "1",
                                "--top-module", "npd_tb", "-Mdir", os.path.join(args.build, "obj"), *sources],
                               cwd=ROOT, capture_output=True, text=True)
        if build.returncode:
            print(build.stdout[-2000:], build.stderr[-2000:])
            print("FAIL: bench build")
            return 1
        run = subprocess.run([os.path.join(args.build, "obj", "Vnpd_tb"), "+test=reset_packet",
                              "+cases=tests/cases", "+period_ns=1.0"],
                             cwd=ROOT, capture_output=True, text=True, timeout=120)
        lines = run.stdout.splitlines()
        if run.returncode or not any(line.strip() == "BENCH PASS" for line in lines):
            print("\n".join(lines[-20:]))
            print("FAIL: reset_packet run")
            return 1

    try:
        error = check(parse(lines), args.span)
    except ValueError as exc:
        error = str(exc)
    if error:
        print(f"FAIL: {error}")
        return 1
    print("PASS: flush reset sweep")
    return 0


if __name__ == "__main__":
    sys.exit(main())
