# Release 2.0

Release 2.0 is a second implementation of the Release 1.1 function on the
same outline, with the hold buffers of Release 1.1 removed at their cause and
30 spare groups designed in. It stays buildable and is signed off by `make
signoff` beside Releases 1.0, 1.1 and 2.1. The sections below stood in the
README when Release 2.0 was released and keep its figures and its open items
as they were then. Two items have since been closed: the Release 1.0 stage
hashes now compare SDC files with the library-cell derates sorted (the
pending row is gone), and the flow's -423 ps was traced to a stale slack
entry in the Vt recovery session (runs/r2_vt_session_trace.md).

## Targets and results

The figures come from the Release 2.0 release run of commit `39e4f50`
(runs/r2_release_run.rst), the sign-off command at level npd_r2 unless
another source is named.

| Target | Limit | Release 2.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Cells inserted for hold | at most 1,500 | 867 | 8,407 | checks/hold_cells.py |
| Standard-cell area, spares included | at most 8,120 um2 | 7,974.7 um2 | 8,457.0 um2 | goal `cell_area_um2` |
| Power at TT, sustained workload | at most 66.0 mW | 65.90 mW | 66.53 mW | goal `power_mw` |
| Spare cells | every row point within 25 um of a group | 30 groups, 22.3 um | none | checks/spare_cells.py |
| Round time, sustained workload | at most 780 cycles | 751 cycles | 751 cycles | bench run `test=workload` |
| Die area | at most 28,905 um2 | 28,904.4 um2, the same outline | the same | goal `die_area_um2` |
| Setup at SS, TT and FF, both modes | met | +30.5 ps worst (func, SS) | +30.7 ps | `slack` |
| Hold at SS, TT and FF, both modes | met | +11.7 ps worst (FF) | +9.1 ps | `slack` |
| `scan_en` setup at SS, mode shift | met against 2.0 ns | +502.8 ps | +522.9 ps | `slack` |
| Clock insertion at SS | at most 350 ps | 295.0 ps | 294.5 ps | checks/clock_tree.tcl |
| Clock skew at SS | at most 80 ps | 39.2 ps | 46.2 ps | checks/clock_tree.tcl |
| Clock-pin slew at TT | at most 60 ps | 55.2 ps | 36.6 ps | `clocks` |
| Static IR drop | 3% per rail | 1.25% | 1.01% | `ir` |
| DRC, LVS | clean | clean | clean | `drc`, `lvs` |
| Vt mix | SLVT at most 28%, RVT at least 35% | SLVT 1.2%, LVT 14.8%, RVT 84.1% | SLVT 1.0%, LVT 13.2%, RVT 85.8% | checks/vt_share.py |
| Scan | 8 chains through every flop but the spares, memories idle in shift | 8 chains of 924 or 925 flops, SCANDEF equal | the same | checks/scan_flush.py |
| Four-state reset simulation | no control output unknown | passed | passed | checks/reset_x_sim.py |

The hold cells are 867 BUFx2, of which 215 lead to a scan input, against
6,937 in Release 1.1. The memories, now clocked ahead of their registers,
need 7. Power fell by 0.63 mW: 0.46 mW in the hold cells and 0.31 mW in the
clock network, whose small leaves take smaller buffers, less 0.13 mW for the
60 spare flops and their wires (runs/r2_release_run.rst).

## What was closed

The release run, one `make signoff NUM_THREADS=8 CPUS=0-6 ECO1_CPUS=0-6
R2_CPUS=7-14 RECORD=1` on a clean checkout of commit `39e4f50` from an empty
build folder, gave SIGNOFF PASS under the release bars at all three levels:
npd (Release 1.0, 29 passed), npd_eco1 (Release 1.1, 31 passed, with frozen, goals, faults and record) and npd_r2
(Release 2.0, 29 passed; frozen, antenna, rebuilt, levels and faults not
applicable). Release 1.0 and 1.1 gave the figures of their own release runs
again.

Every target of Release 2.0 in the table is met. The hold cells, the spare
coverage, the clock tree, the Vt shares, the scan flush through the 8 chains
with the SCANDEF and idle memories, the capture test and the four-state reset
simulation are the project's own checks (`make r2-own-checks`), and each of
the new ones was seen failing on a planted input (`make r2-planted`): a spare
group removed, a spare input left open, a spare flop's clock cut, and the
8,388 hold cells of Release 1.0. The Release 1.0 stages of the release run
gave the recorded Release 1.0 database (final.odb hash beginning
`7f0ad4bc3d28`), and the Release 1.1 ECO ran on it again.

## What was open

signoff/pending holds one row, `release-1.0-hashes`: of the 68 files
recorded for the Release 1.0 stages, 67 are equal in the release run, every
database and DEF among them, and `floorplan.sdc` differs only in the order of
two `set_timing_derate` lines that the timer writes in an order that changed
between builds. Its sorted lines are equal.

These weaknesses are known and no check reports them:

- The power goal is met by 0.10 mW (65.90 against 66.0 mW). The estimate
  rests on the memories' typical-only timing and power views.
- The flow's Vt recovery session, which reads the FF libraries first, reports
  -423 ps of setup at SS after its swaps where sign-off reads +30.5 ps. The
  likely cause is an arc that the SS libraries of some RVT cells lack; it was
  not traced, and it can only have made the recovery keep more LVT cells.
- The route repair still routes every signal wire again after it, and its
  13 ps hold margin was derived from that re-route on the Release 1.0
  database (runs/r2_trace.rst), not measured again on Release 2.0.
- The HB delay cells stay barred. The hold repair picks one buffer master for
  every repair, so they could not be kept to the paths that need more than
  one buffer's delay, and no trial route of them was made.
- The spare flops hang on the ungated tree, up to 84 um from their leaf
  buffer. A metal-only change that uses one must check the slew and skew of
  that leaf again. The spares are tied low only, so a gate input that must
  be high needs a logic net (doc/integration.rst, Spare cells).
- 130 input-port paths still take hold buffers, because the port budget
  counts from the mean clock arrival and the ingress registers are clocked
  later. The tree was not changed for them.
- The RTL check proves 22,950 of 23,546 compare points; 596 in the array's
  multipliers rest on its random runs. This was read from the release run,
  not before placement.
- Carried over from Releases 1.0 and 1.1 (runs/releases_1.0_1.1.md): two
  mutant survivors, no fences, typical-only SRAM views and empty SRAM
  layouts, no antenna rules in the LEF, no ATPG patterns beyond the SCANDEF
  and the ATPG cell constraints, a bench that cannot detect a missing gate on
  an activation memory or on `ce_in` alone (the scan flush covers them), a
  capture test of one edge, and `make formal`, which was not rerun for
  Release 1.1 or 2.0.

