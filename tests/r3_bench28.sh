#!/usr/bin/env bash
# The Release 3.0 case sets generated for LANES 28, run on the Release 3.0
# sources with LANES set to 28 in a copy of npd.sv.
# usage: tests/r3_bench28.sh SOURCE BUILD TEST...
set -u
cd "$(dirname "$0")/.."

source=$1
folder=$2
shift 2
[ $# -gt 0 ] || { echo "FAIL r3 bench 28: no test named"; exit 1; }

mkdir -p "$folder/logs"
sed "s/\(parameter *int *LANES *= *\)[0-9]*/\128/" "$source/rtl/npd.sv" > "$folder/npd.sv"
if ! grep -q "parameter *int *LANES *= *28" "$folder/npd.sv"; then
  echo "FAIL r3 bench 28: could not set LANES to 28 in a copy of $source/rtl/npd.sv"
  exit 1
fi
others=()
for file in "$source"/rtl/*.sv; do
  [ "$(basename "$file")" = npd.sv ] || others+=("$file")
done
if ! verilator --binary --timing -Wno-fatal -j "${NUM_THREADS:-2}" --threads 1 --x-initial unique --x-assign unique \
    --top-module npd_tb -Mdir "$folder/obj" "${others[@]}" "$folder/npd.sv" macros/*.sv sim/icg_model.sv \
    "$source/tb/npd_tb.sv" > "$folder/build.log" 2>&1; then
  tail -20 "$folder/build.log"
  echo "FAIL r3 bench 28: build"
  exit 1
fi

failures=0
for test in "$@"; do
  log="$folder/logs/$(echo "$test" | tr '/,' '__').log"
  timeout 300 "$folder/obj/Vnpd_tb" "+test=$test" +cases=tests/cases +period_ns=0.833 +verilator+rand+reset+2 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS  LANES28 $test  $(grep -m1 '^npd_tb' "$log")"
  else
    echo "FAIL  LANES28 $test  $(grep -m1 -E '^(ERROR|npd_tb)' "$log")"
    failures=$((failures + 1))
  fi
done
if [ "$failures" -ne 0 ]; then
  echo "FAIL r3 bench 28: $failures of $# failed"
  exit 1
fi
echo "r3 bench 28: all $# pass"
