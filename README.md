# Sphalerite-NPD

Sphalerite-NPD is the neural-network syndrome predecoder for one distance-9
surface-code patch of the decoder ASIC. Every round it takes 80 stabilizer
outcomes on a 64-bit input stream, runs a three-layer convolutional network
centered two rounds back on an 8 x 31 multiply-accumulate array fed by four
64x256 weight SRAMs and a ring of four 256x32 activation SRAMs, and returns the
residual syndromes (64-bit stream) and the corrections (32-bit stream). It is
implemented flat on ASAP7 in the slow corner, at 1.0 GHz (Releases 1.0 to 2.1)
and at 1.2 GHz (Release 3.0).

<img src="runs/r3_placement.png" width="520" alt="Release 3.0 placement by unit">

The Release 3.0 development build by unit, with the 30 spare groups (red), the
hold buffers and the clock tree, drawn by flow/placement_image.py from its
final database. Its routed layout is runs/routed_r3_run.png.

**Release 3.0** is a 1.2 GHz grade of Release 2.1 (``clk_core`` at 833 ps at
SS), a drop-in on the same outline, pins and pin order. Its sources are the
Release 2.1 copy with one more patch of RTL and constraints (r3/r3.patch),
which make applies to a copy in build/r3/src. Trial placements at 833 ps,
projected to routing with the growth that Release 2.0 showed, put the misses
in the parser, the threshold compare and the ready-loaded output registers,
not in the array (runs/r3_trials.rst). The patch cuts those stages without
adding a cycle: the skid slots are decoded in place with registered copies of
the read pointer, a payload pop no longer waits for the header decode, both
grids' thresholds are compared side by side with the grid selecting last, and
the output registers take the ready as their last select. A round still takes
751 cycles, now 625.6 ns.

**Release 2.1** adds a decision enable as a metal-only ECO on Release 2.0
(runs/release_2.1.md). **Release 2.0** is a second implementation of the
Release 1.1 function with 30 spare groups (runs/release_2.0.md). **Releases
1.0 and 1.1** are the first implementation and its scan-shift ECO
(runs/releases_1.0_1.1.md). All five stay buildable and `make signoff` signs
them off together.

## Targets and results of Release 3.0

The Release 3.0 figures come from the development build of commit `9f2a05c`
(runs/r3_run.rst): `make r3-final`, then `signoff run signoff/npd_r3.toml
--record` and the project's own scripts on its final database. The release
run of `make signoff` at five levels has not been made, so Release 3.0 is not
signed off. The Release 2.1 figures are those of its release run
(runs/release_2.1.md).

| Target | Limit of 3.0 | Release 3.0 | Release 2.1 | Source |
|---|---|---|---|---|
| `clk_core`, func, at SS | 833 ps, setup and hold met in func and shift at SS, TT and FF | met: setup +30.2 ps (SS), hold +11.1 ps (FF), shift setup +332.0 ps | 1,000 ps: +30.5, +11.6, +502.7 ps | `slack` |
| Footprint | outline, pins and pin order of 2.0/2.1 | unchanged | | `frozen` |
| Round time, sustained workload | at most 780 cycles (650 ns) | 751 cycles (625.6 ns) | 751 cycles | bench run `test=workload` |
| Vt mix, final | SLVT at most 28%, RVT at least 35% | SLVT 1.0%, LVT 23.1%, RVT 75.9% | SLVT 1.2%, RVT 84.1% | checks/vt_share.py |
| Vt mix, timing closed | recorded | SLVT 1.0%, LVT 98.3%, RVT 0.7%, setup +41.2 ps in the flow | | flow Vt summary |
| Clock at SS | insertion 350 ps, skew 80 ps | 306.8 ps and 45.0 ps | 295.0 and 39.3 ps | checks/clock_tree.tcl |
| Clock-pin slew at TT | at most 60 ps | **68.7 ps on six spare flops, open** | 55.2 ps | `clocks` |
| Static IR drop, macros at 3.6 and 1.8 mW | 3% per rail | 1.21% | 1.25% | `ir` |
| Power at TT, workload at 833 ps | at most 84.0 mW | 79.73 mW | 65.90 mW at 1,000 ps | goal `power_mw` |
| Standard-cell area, spares included | at most 9,000 um2 | 8,069.1 um2 | 7,974.7 um2 | goal `cell_area_um2` |
| Cells inserted for hold | at most 1,500 | 1,052 | 867 | checks/hold_cells.py |
| Scan | 8 chains balanced within one flop, memories idle in shift | 8 chains of 925 or 926 flops | 924 or 925 | checks/floorplan_check.py (placed), checks/scan_flush.py |
| Spares | every row point within 25 um of a group | 22.4 um, 30 groups | 22.3 um | checks/spare_cells.py |
| DRC, LVS | clean | clean | clean | `drc`, `lvs` |
| Flow timing against sign-off | within 2 ps, SS setup and FF hold, both modes | 0.0 ps at every corner | 4.2 ps off at TT and FF | r3/timing_agreement.py |
| Four-state reset simulation | no control output unknown | passed | passed | checks/reset_x_sim.py |

## What is open

signoff/pending holds one row:

- `npd_r3:clocks:slew/*/TT`: six spare-flop clock pins on two leaves reach
  68.7 ps of slew at TT against 60 ps. The route repair upsizes slow leaves
  and splits only BUFx24 ones, and these BUFx12f leaves of spare flops spread
  over about 85 um were left alone. A scripted clock-leaf repair on the routed
  database is to come.

Also open for Release 3.0:

- The release run of `make signoff` at five levels, with its record and
  pictures, and the planted checks of Release 3.0 under it.
- The hand-off SDC views are still written from a session without
  parasitics, so their port delays count from the register that the bare tree
  puts nearest the mean (runs/r3_corner_session_trace.md). The effect on the
  Liberty views was not traced.
- The array's stages were not cut. They closed with the recovery's 30 ps
  margin and 75.9% RVT, and the plan's estimate of 1,500 added registers
  was not needed, so Release 3.0 has 7,403 registers.
- Carried over from earlier releases: the power figure rests on typical-only
  memory views, two mutant survivors, no fences, no antenna rules, no ATPG
  patterns and `make formal` not rerun.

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
must fail it), the generated-case check of tests/cases/r3 and the 28 mutants
of the new RTL lines with a planted copy that must survive.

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
the Release 3.0 chain adds about 1 h 35 min of layout on eight CPUs
(development build) and its sign-off runs. Every stage writes its database
under `build/` and reruns only when the content of its inputs changes.

Release 3.0 targets: `make r3-src` (the patched copy in build/r3/src), `make
r3-final` (GDS in build/r3), `make r3-views`, `make r3-signoff-run`, `make
r3-own-checks` (four-state reset simulation, scan flush, capture test, clock
tree, Vt shares, hold cells, spare cells), `make r3-timing-agreement`, `make
r3-planted`, `make r3-records`, `make r3-trial` (a trial placement projected
to routing), `make r3-growth` (growth and clock offset on the Release 2.0
database) and the verification targets `make r3-bench-equal`, `make
r3-cases-check` and `make r3-mutants`.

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
