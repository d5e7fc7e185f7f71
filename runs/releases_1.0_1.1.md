# Releases 1.0 and 1.1

Release 1.0 is the first implementation of Sphalerite-NPD, and Release 1.1 is
an ECO on its layout that keeps the memories idle in scan shift and times
`scan_en` in mode shift. Both stay buildable and are signed off by `make
signoff` beside Release 2.0. The figures below are those of the Release 1.0
release run (commit `19d1787`, runs/release_run.rst) and of the Release 1.1
release run (commit `c2424f8`, runs/eco1_release_run.rst), which gave the same
figures for Release 1.0 again.

## Release 1.0 targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Round time, sustained workload | at most 780 cycles | 751 cycles | bench run `test=workload` |
| Synthesized cells | about 49,000 (estimate) | 53,880 at 31 lanes | sign-off `size` |
| Die area | at most 28,905 um2 | 28,904.4 um2 (207.468 x 139.320 um) | sign-off goal `die_area_um2` |
| Setup at SS, TT and FF, both modes | met | +30.7 ps worst (func, SS) | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | +10.7 ps worst (FF) | sign-off `slack` |
| Clock insertion at SS | at most 350 ps | 294.5 ps | checks/clock_tree.tcl |
| Clock skew at SS | at most 80 ps | 46.2 ps | checks/clock_tree.tcl |
| Clock-pin slew at TT | at most 60 ps | 36.6 ps | sign-off `clocks` |
| Port registers from the mean clock arrival | at most 50 ps | 21.6 ps | sign-off `clocks` |
| Static IR drop | 3% per rail | 1.01% | sign-off `ir` |
| DRC, LVS | clean | clean (the ASAP7 LEF has no antenna rules) | sign-off `drc`, `lvs` |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 1.0%, LVT 13.2%, RVT 85.8% | checks/vt_share.py |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.7% lines, 98.3% branches | sign-off `coverage` |
| Scan flush, 8 chains | every chain shifts | 7,394 flops, no mismatch | checks/scan_flush.py |
| Four-state reset simulation | no control output unknown | passed | checks/reset_x_sim.py |

The synthesized count is 10% over the specification's estimate, which bounds
nothing. The design is built at 31 lanes because 28 lanes, the width nearest
the estimate, takes 831 cycles a round against the 780 that the
specification allows (runs/lane_count.rst).

Setup and hold WNS of the release run by mode and corner, from the sign-off
timing reports (`make records`, scripts/timing_record.py):

| Mode | Corner | Setup WNS | Hold WNS |
|---|---|---|---|
| func | SS | +30.7 ps | +29.5 ps |
| func | TT | +222.2 ps | +18.5 ps |
| func | FF | +293.9 ps | +10.7 ps |
| shift | SS | +2,492.4 ps | +29.5 ps |
| shift | TT | +2,622.2 ps | +18.5 ps |
| shift | FF | +2,693.9 ps | +10.7 ps |

The worst path of each mode, corner and side, in the timer's own lines, is
in runs/release_timing_paths.md, and runs/release_run.rst says what would be
tried next on each.

## Release 1.1: the scan-shift ECO

| Item | Target | Release 1.1 | Source |
|---|---|---|---|
| Memories in shift | `ce_in` and `we_in` at 0 at all 8 macros | 0 of 11,487 samples a macro, 3 seeds; Release 1.0 fails | checks/scan_flush.py `--idle-memories` |
| Chain order | SCANDEF equal to the traced chains | 8 chains, 7,394 flops; a swapped copy fails | checks/scan_flush.py `--scandef` |
| Capture | no macro written by loads that obey the ATPG constraints | 3 loads, none selected; a load that breaks them writes 1 word | checks/scan_capture.py |
| Weights through scan bursts | kept where no chain shifts | 5 bursts in the reset_packet run; without the gates the run fails | sign-off `bench` |
| Release 1.0 cells moved, removed, resized | none | none | sign-off `frozen`, goals |
| Cells added | at most 100 | 43 (16 AND2, 8 inverters, 19 delay buffers) | sign-off goal `cells_added` |
| Nets routed again | at most 200 | 69 | sign-off goal `nets_rerouted` |
| `scan_en` setup at SS, mode shift | met against 2.0 ns | +522.9 ps | sign-off `slack` |
| `scan_en` hold at FF, mode shift | met | +9.1 ps at a scan enable, +438.2 ps at the memories | sign-off `slack`, ECO report |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 1.0%, LVT 13.2%, RVT 85.8% | checks/vt_share.py |
| ECO run time | | 876 s in its three stages, against 3,994 s for the Release 1.0 stages | stage run times |

Setup and hold WNS by mode and corner, from the sign-off timing reports of
both levels in the Release 1.1 release run:

| Mode | Corner | Setup 1.0 | Setup 1.1 | Hold 1.0 | Hold 1.1 |
|---|---|---|---|---|---|
| func | SS | +30.7 ps | +30.7 ps | +29.5 ps | +29.5 ps |
| func | TT | +222.2 ps | +222.0 ps | +18.5 ps | +18.5 ps |
| func | FF | +293.9 ps | +293.8 ps | +10.7 ps | +10.7 ps |
| shift | SS | +2,492.4 ps | +522.9 ps | +29.5 ps | +29.5 ps |
| shift | TT | +2,622.2 ps | +943.8 ps | +18.5 ps | +16.3 ps |
| shift | FF | +2,693.9 ps | +1,196.5 ps | +10.7 ps | +9.1 ps |

Mode shift now includes the `scan_en` paths, which set its setup and its
worst hold. The `scan_en` tree of Release 1.0 was never timed, and it
reaches the scan enables about 2.3 ns after the port at SS, so `scan_en` must
settle one shift period before the edge that uses it, and launch-off-shift
at speed is not supported. The tree's delay also gives the memory gates
438 ps of hold margin at FF, so their branches needed no delay cells; the 19
delay buffers mend scan enables near the port that the tree reaches early.

## Vt record

Timing is closed with LVT logic and an SLVT clock tree, and a recovery stage
on the routed database then moves logic to RVT. Both points were timed by the
sign-off command: the final database in the release run, and the database
before recovery by `signoff run signoff/npd.toml --only timing -D
odb=build/route_repair.odb` in the same run (`make vt-record`,
scripts/vt_record.py). Taps, fillers and decaps are left out of the counts.

| Point | Cells | SLVT | LVT | RVT |
|---|---|---|---|---|
| before recovery (timing closed) | 61,713 | 623 (1.0%) | 61,090 (99.0%) | 0 |
| final mix | 61,713 | 623 (1.0%) | 8,161 (13.2%) | 52,929 (85.8%) |

| Point | Mode | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |
|---|---|---|---|---|---|---|---|
| before recovery | func | +37.8 ps | +252.1 ps | +304.7 ps | +28.0 ps | +14.4 ps | +6.2 ps |
| before recovery | shift | +2,539.2 ps | +2,652.1 ps | +2,704.7 ps | +28.0 ps | +14.4 ps | +6.2 ps |
| final mix | func | +30.7 ps | +222.2 ps | +293.9 ps | +29.5 ps | +18.5 ps | +10.7 ps |
| final mix | shift | +2,492.4 ps | +2,622.2 ps | +2,693.9 ps | +29.5 ps | +18.5 ps | +10.7 ps |

Timing closed within the SLVT cap, at 1.0% SLVT. Recovery took leakage in the
standard cells at TT from 96.1 uW to 55.1 uW (the flow's own power report), and
the slower RVT cells on short paths raised the hold margin at FF.

The 623 SLVT cells are the clock tree: the trunk, branch and leaf buffers,
which the flow builds in SLVT to keep insertion under its limit and which
recovery leaves alone, as it does flops and clock gates. Recovery moved
53,217 logic cells to RVT in steps of falling slack. 284 of them went back
to LVT because a path through them fell under the 30 ps setup margin, and
4 more because their loads' slew came near the library limit.

## Hand-off views

`make views` (run by `make signoff`) writes into build/views/ the GDS, the
abstract LEF, the netlist with and without supply ports, the SPEF, an SDC for
each mode written by the timer, and Liberty models for func and shift at SS
and FF, each from a session with one corner loaded. It prints the figures an
integrator reads first from the views themselves. From the release run:

| View | Figures printed from the view |
|---|---|
| `npd.lef` | 207.468 x 139.320 um; 185 signal pins: 68 west and 100 east on M4, 17 south on M5, none north; VDD and VSS on M9 |
| `npd_func_SS.lib` | `clk_core` latency rise 228.0 to 284.0 ps; over the port groups, input setup -77.9 to 137.2 ps and hold 43.1 to 165.3 ps, clock to output 424.5 to 558.4 ps at 5 fF |
| `npd_func_FF.lib` | `clk_core` latency rise 158.2 to 198.3 ps; input setup -92.2 to 61.2 ps and hold 61.9 to 132.3 ps, clock to output 264.6 to 345.5 ps |
| `npd_shift_*.lib` | the same arcs as func, against the 2.0 ns shift budgets |
| `npd_func.sdc`, `npd_shift.sdc` | 1,000 ps and 5,000 ps clocks, port driver BUFx4_ASAP7_75t_R on 78 inputs and 5 fF on 107 outputs, which the models leave out |

The integration notes (doc/integration.rst) give the clock latency to balance
against, the port budgets, reset, scan, the power pins and grid, the
keep-outs and what the models leave out. No view is committed.

## Repeatability

Every stage repeats exactly at the pinned thread count. Two builds of the
flow scripts of the release commit, each started from the same scan-stitched
database in a folder of its own at eight threads, gave equal files at every
stage from detailed placement to the GDS (`make repeat-check`: the database,
a DEF written from it, the SDC and the reports of each stage, and the written
netlist, SPEF, guides and GDS). The release run, built from synthesis on, gave
the same files again, and its earlier stages equal the fifth run's. Before,
the cts stage's `optimize_mirroring` tried cells in the order of a map keyed
by net address and mirrored 19,250 cells in one build and 19,251 in another,
and every later stage differed. The flow now mirrors with a pass of its own in
a fixed order (flow/mirror.tcl), and writes the GDS without dates.

The ECO stages repeat the same way: the Release 1.1 release run gave the same
place, route and final databases and final netlist as the development build
of the same scripts, which ran from a separate rebuild of Release 1.0.

## RTL freeze and outline

The RTL is frozen at commit `0b19eb4`. Later RTL changes need a reason from a
report, a review or a failing test; there have been none. The floorplan fixes
the die at 207.468 x 139.320 um (28,904.4 um2) around a core of
203.148 x 135.000 um, the outline that the sign-off limits hold.

## What was closed at Release 1.1

The Release 1.1 release run passes every check of the sign-off command under
the release bars at both levels, npd (Release 1.0) and npd_eco1 (Release
1.1), the goals on the round time, the die area and the ECO's changes
included, and every own check on both databases (four-state reset
simulation, scan flush over the 8 chains, clock tree insertion and skew, Vt
shares, and for Release 1.1 the idle memories in shift, the SCANDEF and the
capture test). The outline, the Vt mix and the hand-off views are final, and
two builds of the same commit give the same files.

## What was open at Release 1.1

signoff/pending is empty. These weaknesses are known and no check reports
them:

- Two mutants survive the sign-off draw and stay counted as survivors:
  `u_window.load_valid` stuck at 1, and bit 0 of `act_site` stuck at 1 in the
  row-1 `next_column` select. `make mutant-lockstep` simulates each, patched
  into a copy of the RTL, beside the original over the 12 bench runs from
  all-zero and all-one power-up states, and no output differs in 1,980,544
  cycles, although both change window words. `make mutant-marks` proves that
  the load-order proof marks exactly the window words that the load_valid
  mutant last wrote from another source, and that all other window state is
  equal. `make formal` proves that the sequencer raises no slide between the
  two captures that the act_site mutant merges, and that no word that the
  load_valid mutant changes is selected with its keep bit in a layer-2 step.
  `make mutants-planted` shows the lockstep and marks checks failing on
  planted inputs. The lockstep covers only the bench's stimulus at 31 lanes,
  and that the array reads `lane_act` only after layer-1 and layer-2 steps
  rests on reading its RTL.
- The RTL check proves 22,941 of 23,546 compare points; 605 in the array's
  multipliers rest on its random runs.
- The placement has no fences. The requantization, decision, configuration
  and sequencer logic lie in the middle of the array, not in the east band of
  the specification's first floorplan; timing closes with them there.
- Hold margin at FF is 10.7 ps at sign-off. The worst hold paths are scan
  hops from one flop's QN straight to the next one's SI.
- The SRAM macros have typical-only timing views (derated by 10%) and empty
  layouts, so their timing, power and IR figures are estimates.
- The ASAP7 LEF has no antenna rules, so antennas are checked and none are
  repaired.

Release 1.1 adds these:

- 8,388 BUFx2 hold buffers, 13.6% of the cells, inserted in Release 1.0 and
  kept by the ECO. 6,937 of them lead to a scan flop's SI pin, so most delay
  scan hops. That the hops need them because they cross leaf buffers of the
  clock tree was not traced.
- The HB delay cells of the kit are barred by the don't-use list, so hold
  repair, the ECO's included, uses BUFx2 cells.
- The layout has no spare cells, so a later change cannot be made in metal
  alone.
- The hand-off holds no ATPG patterns, only the SCANDEF and the ATPG cell
  constraints that patterns must obey. Patterns that break them can write a
  weight word in capture, and the weights must then be loaded again.
- The bench cannot tell a missing gate on an activation memory, or on `ce_in`
  alone, from a correct one, because the macro writes only with both enables
  high and the activation words are rewritten before they are read. The
  gate-level scan flush covers those gates.
