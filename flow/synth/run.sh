#!/usr/bin/env bash
set -euo pipefail

export LANES=${LANES:-31}
export NUM_THREADS=${NUM_THREADS:-4}
export SYNTH_TOP=${SYNTH_TOP:-npd}
export YOSYS_MAX_THREADS=$NUM_THREADS

if [[ -z ${SYNTH_FILES:-} ]]; then
    SYNTH_FILES=$(ls rtl/*.sv | tr '\n' ' ')
fi
export SYNTH_FILES

# the top level goes to the synthesis root, a unit synthesized alone below it
SYNTH_ROOT=${SYNTH_ROOT:-build/synth}
if [[ $SYNTH_TOP == npd ]]; then
    export SYNTH_OUT=$SYNTH_ROOT
else
    export SYNTH_OUT=$SYNTH_ROOT/$SYNTH_TOP
fi
export SYNTH_LIB_DIR=$SYNTH_ROOT/lib
mkdir -p "$SYNTH_OUT" "$SYNTH_LIB_DIR"
rm -f "$SYNTH_OUT/$SYNTH_TOP.v" "$SYNTH_OUT/cells.txt" "$SYNTH_OUT/timing.txt"

# slow-corner Liberty, unzipped outside the repository
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for group in SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 AO_LVT_SS_nldm_211120 \
        OA_LVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122; do
    lib=$SYNTH_LIB_DIR/asap7sc7p5t_$group.lib
    if [[ ! -s $lib ]]; then
        gunzip -c "$nldm/asap7sc7p5t_$group.lib.gz" > "$lib.partial"
        mv "$lib.partial" "$lib"
    fi
done

# Yosys caches the Liberty it merges for ABC under TMPDIR with a key that
# ignores the order of the files, so one run with a bad order spoils every
# later run on the same files. Each run starts with an empty cache of its own.
export TMPDIR=$PWD/$SYNTH_ROOT/tmp/$SYNTH_TOP
rm -rf "$TMPDIR"
mkdir -p "$TMPDIR"

yosys -q -l "$SYNTH_OUT/yosys.log" -c flow/synth/synth.tcl
python3 flow/synth/cells.py "$SYNTH_OUT" "$SYNTH_LIB_DIR"
sta -no_init -no_splash -threads "$NUM_THREADS" -exit flow/synth/timing.tcl > "$SYNTH_OUT/sta.log"
grep -E -m1 '^wns' "$SYNTH_OUT/timing.txt"
