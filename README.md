# Sphalerite-NPD

Sphalerite-NPD is the neural-network syndrome predecoder for one distance-9
surface-code patch of the decoder ASIC. Every round it takes 80 stabilizer
outcomes on a 64-bit input stream, runs a three-layer convolutional network
centered two rounds back on an 8 x 31 multiply-accumulate array fed by four
64x256 weight SRAMs and a ring of four 256x32 activation SRAMs, and returns the
residual syndromes (64-bit stream) and the corrections (32-bit stream). It is
implemented flat on ASAP7 at 1.0 GHz in the slow corner.

<img src="runs/routed_fourth_full_run.png" width="420" alt="routed layout">

Routed layout of the fourth full run (routing layers M2 to M7; the fifth
run's differs only in detail): activation SRAMs in the west band, weight SRAM
columns either side of the array.

## Targets and results

All figures below come from the fifth full run (runs/fifth_full_run.rst): one
`make signoff NUM_THREADS=8 CPUS=0-6 RECORD=1` on a clean checkout of commit
`cc07cdc`, which rebuilt every stage from the RTL and ran the whole sign-off
and the own checks. Its verdict is SIGNOFF PASS. A second whole run on the
same database from the working tree, with the locked limits and
runs/signoff.csv beside it, also gave SIGNOFF PASS with the lock and record
checks included. The fourth full run, at `6bd4ff4` with the same RTL and flow,
also passed; its figures differ by a few picoseconds because the clock tree
stage does not repeat exactly. Earlier runs are listed in runs/index.rst.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Round time, sustained workload | at most 780 cycles | 751 cycles | bench run `test=workload` |
| Synthesized cells | about 49,000 (estimate) | 53,880 at 31 lanes | sign-off `size` |
| Setup at SS, TT and FF, both modes | met | +35.0 ps worst (func, SS) | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +16.3 ps worst (FF) | sign-off `slack` |
| Clock insertion at SS | at most 350 ps | 299.1 ps | checks/clock_tree.tcl |
| Clock skew at SS | at most 80 ps | 51.8 ps | checks/clock_tree.tcl |
| Clock-pin slew at TT | at most 60 ps | 37.6 ps | sign-off `clocks` |
| Port registers from the mean clock arrival | at most 50 ps | 21.1 ps | sign-off `clocks` |
| Static IR drop | 3% per rail | 1.00% | sign-off `ir` |
| DRC, LVS | clean | clean (the ASAP7 LEF has no antenna rules) | sign-off `drc`, `lvs` |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 1.0%, LVT 13.3%, RVT 85.7% | checks/vt_share.py |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.7% lines, 98.3% branches | sign-off `coverage` |
| Scan flush, 8 chains | every chain shifts | 7,394 flops, no mismatch | checks/scan_flush.py |
| Four-state reset simulation | no control output unknown | passed | checks/reset_x_sim.py |

Before and after Vt recovery, the flow's own extraction gives setup WNS of
+49.5 ps and +35.0 ps at SS, and hold WNS of +8.6 ps and +16.3 ps (worst of SS,
TT and FF), with SLVT at 1.0% in both.

## RTL freeze and outline

The RTL is frozen at commit `0b19eb4`. Later RTL changes need a reason from a
report, a review or a failing test; there have been none. The floorplan fixes
the die at 207.468 x 139.320 um (28,904.4 um2) around a core of
203.148 x 135.000 um, which flow/settings.mk now sets directly.

## What is open

signoff/pending holds one row. The locked planned size (cells = 98000) is
twice the specification's estimate of about 49,000 cells, so the size bar does
not hold synthesis to the specification; this is a fault of the locked limit,
not of the design.

Weaknesses that no check reports:

- Two mutants survive the sign-off draw, and `make formal` proves that
  neither can change a word that the array uses. With bit 0 of `act_site`
  stuck at 1 in the `next_column` select, the result of site 0 is also
  written into the word that the result of site 1 overwrites at the next
  edge, and the capture-order proof shows that the sequencer raises no
  slide between the two. With `u_window.load_valid` stuck at 1, the window
  also loads words that the original leaves alone (rows -1 and 5, and stale
  read tags after a reset), and the load-order proof shows that no such word
  is selected with its keep bit in a layer-2 step. Both proofs take the
  array's result timing from a third proof on the array RTL. Two links rest
  on other grounds: that the array reads `lane_act` only after layer-1 and
  layer-2 steps is read from its RTL, and that the load-order proof marks
  exactly the words that the mutant changes was checked against the mutated
  window outside the repository. A lockstep simulation of each mutant beside
  the original over every bench run, also outside the repository, showed no
  output difference in any cycle.
- The RTL check proves 22,941 of 23,546 compare points; 605 in the array's
  multipliers rest on its random runs.
- The hold margin at FF is 16.3 ps at sign-off (10.9 ps in the fourth run).

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD, Yosys with read_slang, OpenSTA,
Verilator, Icarus Verilog, KLayout, and Python 3 with numpy and pytest. The
ASAP7 platform is read where it lies under `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, checks that the generated bench cases are current,
checks that the resets of the reset_packet run land on every cycle within 3 of
the stream clear after a flush (tests/check_flush_sweep.py, `make
flush-sweep`, which finds the clear by a monitor 746 cycles after the record
of the first flush pass on the frozen RTL), runs `signoff run signoff/npd.toml
--only lock,design,bench,coverage,mutants`, and in parallel the flow from
synthesis through detailed placement with its checks (constraints that match
nothing, unconstrained endpoints, macro legality, supply connections, the
floorplan and scan targets) and `signoff run --early` on the placed database.

Other targets: `make formal` (the capture-order proof, about 13 minutes, the
load-order and array-timing proofs, seconds each, and the array's unit
testbench; outside CI), `make synth`, `make place`, `make route`, `make final`
(GDS), `make views` (hand-off views), `make bench` (the bench on Verilator at
31 and 28 lanes), `make check-floorplan`, and `make signoff`, which rebuilds
every stage and runs the whole `signoff run signoff/npd.toml` and the own
checks (about 1.6 hours on eight threads, outside CI; `RECORD=1` writes the
run's figures to runs/signoff.csv). Every stage writes its database under
`build/` and reruns only when the content of its inputs changes.
