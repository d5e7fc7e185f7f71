# Release 2.1: the decision enable, a metal-only ECO on Release 2.0

**Release 2.1** holds the decisions off after reset until the configuration
has been written. A decision enable, cleared by reset and set by the
REGISTER write of THRESH1 of grid Z (address 0x33), gates the decide term of
every site, so a block that receives rounds before it is configured passes
each round's syndrome through as its residual with no correction (interface
document, Registers). It is a change in metal alone on the Release 2.0
database, built from the spare cells that Release 2.0 designed in: an
inverter, a NAND2, an AOI22 and a flop beside the configuration unit, an
AO22 beside the decision unit and a BUFx2 for hold. The flop joins scan chain
4. The RTL, bench and cases of 2.1 are a patch (eco/eco2/eco2.patch) on a
copy of the Release 1.1 sources, and the ECO scripts are in eco/eco2.

The ECO windows are drawn in runs/eco2_windows.png and the routed layout in
runs/routed_eco2_release_run.png, and the release run is recorded in
runs/eco2_release_run.rst. The sections below stood in the README when
Release 2.1 was released and keep its figures and its open items as they
were then. Since then the Vt recovery summary is timed afresh for Release
3.0 (Releases 1.0 and 2.0 keep theirs), and the 4.2 ps by which the
three-corner report read TT and FF setup low was traced
(runs/r3_corner_session_trace.md).

## Targets and results of Release 2.1

The Release 2.1 figures come from the Release 2.1 release run of commit
`91b40dd` (runs/eco2_release_run.rst), the sign-off command at level npd_eco2
and the project's own scripts, and equal those of the development build. The
Release 2.0 figures are those of its release run (runs/release_2.0.md), which
the Release 2.1 release run gave again.

| Target | Limit | Release 2.1 | Release 2.0 | Source |
|---|---|---|---|---|
| Cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | | `frozen` goals |
| Nets rerouted | at most 40 | 19 | | goal `nets_rerouted` |
| Frozen against the Release 2.0 database | base layers, pins, pin order, outline, clock tree; M1, M8, M9, V7, V8 | unchanged, but 15 nets gain or lose V1 via pads on M1 (excepted, with reason) | | `frozen`, eco/eco2/masks.py |
| Masks changed | each listed | M1 (via pads only), V1, M2 to M5, V2 to V5, M6 (one net) | | eco/eco2/masks.py |
| New nets, SS | slew and capacitance within limits, no x1 spare over about 90 um | worst slew 222.2 ps of 320, longest x1-driven net 57.7 um | | eco/eco2/new_nets.tcl |
| Setup at SS, TT and FF, both modes | met | +30.5 ps worst (func, SS) | +30.5 ps | `slack` |
| Hold at SS, TT and FF, both modes | met | +11.6 ps worst (FF) | +11.7 ps | `slack` |
| Slack of the new paths, func | met | setup +298.8 ps at SS, hold +51.9 ps at FF | | eco/eco2/report.tcl |
| Decision stage registers, setup at SS | met | +31.2 ps (from `logit_grid`) | +31.2 ps | eco/eco2/report.tcl |
| Scan | 8 chains of 924 or 925 flops, memories idle in shift | 5 of 924 and 3 of 925, flush and capture pass, enable loaded with 0 and 1 | 6 of 924, 2 of 925 | checks/scan_flush.py, checks/scan_capture.py |
| Standard-cell area | at most 8,120 um2 | 7,974.7 um2 | 7,974.7 um2 | goal `cell_area_um2` |
| Power at TT, sustained workload | at most 66.0 mW | 65.90 mW | 65.90 mW | goal `power_mw` |
| Spare cells | used and remaining listed | 6 used, every row point within 22.3 um of a group | 30 groups, 22.3 um | checks/spare_cells.py |
| Round time, sustained workload | at most 780 cycles | 751 cycles | 751 cycles | bench run `test=workload` |
| Clock insertion and skew at SS | at most 350 and 80 ps | 295.0 and 39.3 ps, the enable flop included | 295.0 and 39.2 ps | checks/clock_tree.tcl |
| Clock-pin slew at TT | at most 60 ps | 55.2 ps | 55.2 ps | `clocks` |
| Static IR drop | 3% per rail | 1.25% | 1.25% | `ir` |
| DRC, LVS | clean | clean | clean | `drc`, `lvs` |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 1.2%, LVT 14.8%, RVT 84.1% | the same | checks/vt_share.py |
| Die area | at most 28,905 um2 | 28,904.4 um2, the same outline | the same | goal `die_area_um2` |
| Four-state reset simulation | no control output unknown | passed | passed | checks/reset_x_sim.py |

The ECO's own timing sessions, one corner and one mode a session, agree with
the Release 2.0 sign-off to 0.001 ps on the Release 2.0 database
(runs/eco2_timing_agreement.md). On that database the worst path into the
decision stage registers, from `logit_grid` through the threshold compare,
has +31.2 ps of setup at SS, and the cone from the center valid register
+413.4 ps. The enable joins that cone beside the center valid, which leaves
it at +380.2 ps in Release 2.1, and the path from the enable flop has
+358.5 ps.

## What is closed

The release run, one `make signoff NUM_THREADS=8 CPUS=0-6 ECO1_CPUS=0-6
R2_CPUS=7-14 RECORD=1` on a clean checkout of commit `91b40dd` from an empty
build folder, took 13,330 s (3 h 42 min) and ended with status 0.
It gave SIGNOFF PASS under the release bars at all four levels: npd (Release
1.0, 29 passed), npd_eco1 (Release 1.1, 31 passed), npd_r2 (Release 2.0, 29
passed) and npd_eco2 (Release 2.1, 31 passed, with frozen, goals, both
faults and record). Release 2.0 was laid out again bit for bit (final
database SHA-256 beginning `d3e1a03bad6b`), and the ECO made the same edit
on it. At npd_eco2 every check passes: bench (15 runs, with the seven enable tests), coverage,
mutants, gatesim, equiv (against the 2.0 synthesized netlist with the same
edit) and rtl (against the 2.1 RTL), frozen, the goals, slack, electrical,
DRC, LVS, IR and both faults, the enable set by THRESH1 of grid X (caught by
the bench) and the flop left out of its chain (caught by the scan flush).
The project's checks pass in the run: the start database, the masks, the new nets, the
reset simulation, the scan flush with the new chain record and SCANDEF, the
capture test with the new ATPG cell constraints, the clock tree, the Vt
shares, the hold cells and the spare cells, and `make eco2-planted` shows the
spare check failing with the used cells unlisted and the capture test
failing on an unchained flop. The 16 mutants of the new RTL lines are all
killed. The Release 1.0 stage hashes now compare SDC files with their
library-cell derates sorted, since OpenSTA writes them in the order of the
cells' addresses, which changed between builds; the pending row is closed.

## What is open

signoff/pending is empty.

- The frozen check counts the bottom pad of every new V1 via as an M1
  change, so M1 cannot stay unchanged when a pin on M1 is connected. The 15
  nets that gain or lose such pads are excepted in signoff/npd_eco2.toml
  with the reason, and eco/eco2/masks.py fails if any M1 shape other than a
  via pad changes.
- The router moved the wires of two nets that the edit did not touch, a
  clock leaf net (`clknet_tree_143`) and one signal net, to clear spacing to
  the new wires. Marking every other wire fixed did not stop it. The clock
  tree check and sign-off pass with them.
- One existing net that the ECO re-routes, the inverted center valid
  (147.6 um, 13 loads), uses M6 as it did in Release 2.0.
- The Vt recovery session of the flow still prints its stale figure; the
  fix (timing again before the summary) was not applied, because the flow's
  scripts are frozen for Releases 1.0 and 2.0.
- Carried over from Release 2.0 (runs/release_2.0.md): the power goal is met
  by 0.10 mW on typical-only memory views, HB delay cells barred without a
  trial route, the 13 ps route margin not re-measured, 130 input-port paths
  with hold buffers, 596 RTL compare points on random runs, and from
  Releases 1.0 and 1.1 two mutant survivors, no fences, no antenna rules,
  no ATPG patterns and `make formal` not rerun.

