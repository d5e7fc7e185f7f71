# Sphalerite-NPD

Sphalerite-NPD is the neural-network syndrome predecoder for one distance-9
surface-code patch of the decoder ASIC. Every round it takes 80 stabilizer
outcomes on a 64-bit input stream, runs a three-layer convolutional network
centered two rounds back on an 8 x 31 multiply-accumulate array fed by four
64x256 weight SRAMs and a ring of four 256x32 activation SRAMs, and returns the
residual syndromes (64-bit stream) and the corrections (32-bit stream). It is
implemented flat on ASAP7 in the slow corner, at 1.0 GHz (Releases 1.0 to 2.1)
and at 1.2 GHz (Release 3.0).

<img src="runs/r3_third_run_placement.png" width="520" alt="Release 3.0 placement by unit">

The Release 3.0 build of the third run by unit, with the 30 spare groups
(red), the hold cells and the clock tree, drawn by flow/placement_image.py
from its final database. Its routed layout is runs/routed_r3_third_run.png.

**Release 3.0** is a 1.2 GHz grade of Release 2.1 (``clk_core`` at 833 ps at
SS), a drop-in on the same outline, pins and pin order. Its sources are the
Release 2.1 copy with one more patch of RTL and constraints (r3/r3.patch),
which make applies to a copy in build/r3/src. Trial placements at 833 ps,
projected to routing with the growth that Release 2.0 showed, put the misses
in the parser, the threshold compare and the ready-loaded output registers,
not in the array (runs/r3_trials.rst). The patch cuts those stages without
adding a cycle: the skid slots are decoded in place with registered copies of
the read pointer, a payload pop does not wait for the header decode, both
grids' thresholds are compared side by side with the grid selecting last, and
the output registers take the ready as their last select. The parser takes
the reset one cycle after the rest of the ingress, so that a WEIGHT packet
whose last beat transfers at reset edge ``a + 1`` writes its whole word,
which Releases 1.0 to 2.1 do not (integration notes, Reset). A round still
takes 751 cycles, 625.6 ns.

**Release 2.1** adds a decision enable as a metal-only ECO on Release 2.0
(runs/release_2.1.md). **Release 2.0** is a second implementation of the
Release 1.1 function with 30 spare groups (runs/release_2.0.md). **Releases
1.0 and 1.1** are the first implementation and its scan-shift ECO
(runs/releases_1.0_1.1.md). All five stay buildable and `make signoff` signs
them off together.

## Targets and results of Release 3.0

The Release 3.0 figures come from the third run of Release 3.0, a layout of
the sources of the second run with the flow and settings of commit `82d7f05`
(runs/r3_third_run.rst): its placed database is the second run's, and its
clock tree, routing, repair, Vt recovery and finish were run on seven or
eight CPUs, then `signoff run signoff/npd_r3.toml --record` and the project's
own scripts on its final database. That sign-off run gave SIGNOFF PASS (30
checks passed; antenna, rebuilt, levels and record not applicable). The
release run of `make signoff` at five levels has not been made. The Release
2.1 figures are those of its release run (runs/release_2.1.md).

| Target | Limit of 3.0 | Release 3.0 | Release 2.1 | Source |
|---|---|---|---|---|
| `clk_core`, func, at SS | 833 ps, setup and hold met in func and shift at SS, TT and FF | met: setup +14.1 ps (SS), hold +7.2 ps (FF), shift setup +417.2 ps | 1,000 ps: +30.5, +11.6, +502.7 ps | `slack` |
| Footprint | outline, pins and pin order of 2.0/2.1 | unchanged | | `frozen` |
| Round time, sustained workload | at most 780 cycles (650 ns) | 751 cycles (625.6 ns) | 751 cycles | bench run `test=workload` |
| Vt mix, final | SLVT at most 28%, RVT at least 35% | SLVT 1.3%, LVT 20.6%, RVT 78.1% | SLVT 1.2%, RVT 84.1% | checks/vt_share.py |
| Vt mix, timing closed | recorded | SLVT 1.2%, LVT 97.4%, RVT 1.4%; sign-off setup +1.0 ps at SS there, +14.1 ps after the recovery and the setup ECO | | scripts/vt_record.py |
| Clock at SS: insertion over every sink | at most 350 ps | 308.3 ps | 295.0 ps | checks/clock_tree.tcl |
| Clock at SS: skew over every sink (registers, 60 spare flops, 8 memory clock pins), without derates | at most 80 ps | 62.7 ps (registers alone 41.2 ps) | **82.4 ps, a miss** (registers alone 39.2 ps; Release 2.0 rebuild) | checks/clock_tree.tcl |
| Clock-pin slew at TT | at most 60 ps | 43.6 ps | 55.2 ps | `clocks` |
| Static IR drop, macros at 3.6 and 1.8 mW | 3% per rail | 1.19% | 1.25% | `ir` |
| Power at TT, workload at 833 ps | at most 84.0 mW | 80.39 mW | 65.90 mW at 1,000 ps | goal `power_mw` |
| Standard-cell area, spares included | at most 9,000 um2 | 8,167.0 um2 | 7,974.7 um2 | goal `cell_area_um2` |
| Cells inserted for hold | at most 1,500 | 951 (HB4xp67 delay cells) | 867 | checks/hold_cells.py |
| Scan | 8 chains balanced within one flop, memories idle in shift | 8 chains of 925 or 926 flops, flush passed | 924 or 925 | checks/scan_flush.py |
| Spares | every row point within 25 um of a group | 22.3 um, 30 groups | 22.3 um | checks/spare_cells.py |
| DRC, LVS | clean | clean | clean | `drc`, `lvs` |
| Flow timing against sign-off | within 2 ps, SS setup and FF hold, both modes | 0.0 ps at every corner | 4.2 ps off at TT and FF | r3/timing_agreement.py |
| Four-state reset simulation | no control output unknown | passed | passed | checks/reset_x_sim.py |

The skew limit is judged without the constraints' 5% derates, as the tree's
own spread. With them, as the timer's latency report takes it (early minimum
against late maximum), the rising-edge spread at SS is 73.8 ps (234.5 to
308.3 ps), and the Liberty model of mode func gives 225.6 to 297.8 ps
(72.2 ps).

## What is open

signoff/pending holds no row. The hold-cell target, missed by the second run
with 2,343 cells, is met by the third run with 951: its tree is balanced on a
global route of the block, and hold is repaired once, on the extraction of
the detailed route, with the kit's HB4xp67 delay cells
(runs/r3_third_run.rst, with the four attempts before it).

Open for Release 3.0:

- The release run of `make signoff` at five levels, with its record and
  pictures.
- The hand-off SDC views are still written from a session without
  parasitics, so their port delays count from the register that the bare tree
  puts nearest the mean (runs/r3_corner_session_trace.md). The effect on the
  Liberty views was not traced.
- One mutant of the new ingress lines survives every bench run and is listed
  (reset_window_late: the parser reset also in the cycle after the ingress
  reset ends, when the slots are empty and no beat can arrive); its
  equivalence was reasoned, not proven.
- The route repair's hold repair is the only one, so it is large: it works on
  about a thousand endpoints, and the setup ECO after the Vt recovery then
  moved seven of its delay cells, which sat on the `res_ready` paths with
  hold to spare, to SLVT (runs/r3_third_run.rst).
- Release 2.0 misses the skew limit over every sink by 2.4 ps at its memory
  clock pins (measured on a rebuild of 2.0; Release 2.1 keeps 2.0's tree and
  was not measured), and Releases 1.0 to 2.1 leave the last quarter of a
  WEIGHT word unwritten when its last beat transfers at reset edge `a + 1`
  (integration notes, Clock and Reset). They stay as released.
- The array's stages were not cut. They closed with 78.1% RVT, and the
  plan's estimate of 1,500 added registers was not needed, so Release 3.0 has
  7,404 registers.
- Carried over from earlier releases: the power figure rests on typical-only
  memory views, two mutant survivors of the sign-off draw, no fences, no
  antenna rules, no ATPG patterns and `make formal` not rerun.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command,
which is the project's sign-off), OpenROAD, Yosys with read_slang, OpenSTA,
Verilator, Icarus Verilog, SBY with Z3, KLayout, and Python 3 with numpy and
pytest. The ASAP7 platform is read where it lies under
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the generated-case check, the flush sweep, the
surviving mutants' own checks and `signoff run signoff/npd.toml --only
lock,design,bench,coverage,mutants`. Beside them it runs the Release 1.0 flow
through detailed placement with its checks and `signoff run --early`, the
Release 1.1 bench and early run, and for Release 2.0 `signoff run
signoff/npd_r2.toml --only lock,design`, its flow through detailed placement
with `signoff run --early` on the placed database, and the spare-cell check
on that database with its planted faults. For Release 2.1 it runs `signoff
run signoff/npd_eco2.toml --only lock,design,bench`, the model's enable tests
and the 16 mutants of the new RTL lines with a planted copy that must
survive. For Release 3.0 it runs `signoff run signoff/npd_r3.toml --only
lock,design,bench`, the flow through detailed placement with `signoff run
--early` and the floorplan and scan check on that database, the check that the
3.0 copy holds the 2.1 bench and cases unchanged (with a planted change that
must fail it), the generated-case check of tests/cases/r3, the
weight_reset_tail case set at 28 lanes, and the 31 mutants of the new RTL
lines that must be killed, with a planted copy and the one listed survivor
(reset_window_late) that must survive.

`make signoff` rebuilds every level from a clean checkout and signs off all
five: Release 1.0 (`signoff/npd.toml`) and its ECO, Release 1.1
(`signoff/npd_eco1.toml`, on `ECO1_CPUS`), beside them Release 2.0
(`signoff/npd_r2.toml`, on `R2_CPUS`) and its ECO, Release 2.1
(`signoff/npd_eco2.toml`), and beside both Release 3.0
(`signoff/npd_r3.toml`, on `R3_CPUS`), whose sign-off waits for the Release
2.0 database that its frozen check reads. Each level gets its views, its own
checks, its planted checks and its run records. `RECORD=1` first writes each
level's figures to runs/signoff.csv in a sign-off run of its own. It runs
outside CI. The four levels of Release 2.1 took 3 h 42 min on fifteen CPUs;
the Release 3.0 chain adds about 1 h 35 min of layout on eight CPUs with the
machine to itself (development run), or about 2 h 20 min beside a Release 2.0
layout (second run), and its sign-off runs, of which the second run's took 75
minutes. Every stage writes its database under `build/` and reruns only when
the content of its inputs changes.

Release 3.0 targets: `make r3-src` (the patched copy in build/r3/src), `make
r3-cts` (the flow up to the clock tree), `make r3-final` (GDS in build/r3),
`make r3-views`, `make r3-signoff-run`, `make r3-own-checks` (four-state reset
simulation, scan flush, capture test, clock tree, Vt shares, hold cells, spare
cells), `make r3-timing-agreement`, `make r3-planted`, `make r3-eco-planted`,
`make r3-records`, `make r3-trial` (a trial placement projected to routing),
`make r3-growth` (growth and clock offset on the Release 2.0 database) and the
verification targets `make r3-bench-equal`, `make r3-cases-check`, `make
r3-bench28` (the Release 3.0 sets generated for 28 lanes) and `make
r3-mutants`.

Release 2.1 targets: `make eco2-src` (the patched copy in build/eco2/src),
`make eco2` (the edit, route and finish stages and the GDS in build/eco2),
`make eco2-synth`, `make eco2-views`, `make eco2-signoff-run`, `make
eco2-own-checks` (start database, masks, new nets, four-state reset
simulation, scan flush, capture test with the enable loaded at 0 and 1,
clock tree, Vt shares, hold cells, spare cells, scan_en tree), `make
eco2-planted`, `make eco2-records` and `make eco2-timing-agreement`.

Release 2.0 targets: `make r2-final` (GDS in build/r2), `make r2-views`,
`make r2-signoff-run`, `make r2-own-checks` (four-state reset simulation,
scan flush with the SCANDEF and idle memories, capture test, clock tree, Vt
shares, hold cells, spare cells), `make r2-planted` (the spare-cell and
hold-cell checks failing on planted inputs) and `make r2-records`. Releases
1.0 and 1.1 keep theirs (runs/releases_1.0_1.1.md).
