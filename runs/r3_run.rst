Release 3.0 development run
===========================

The Release 3.0 sources of commit ``9f2a05c`` (the Release 2.1 copy with
r3/r3.patch) were synthesized at 833 ps and laid out in build/r3 by one
``make r3-final NUM_THREADS=8 CPUS=0-7``, with the settings of Release 2.0
and the corner report in sessions of one corner. ``signoff run
signoff/npd_r3.toml --record`` then judged the final database. This is a
development build: the release run of ``make signoff`` at five levels has not
been made.

Closure
-------

The layout closed at 833 ps in LVT with SLVT on the clock tree alone, before
any Vt recovery. The flow's own corner report read, by stage:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Stage (func)
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - detailed placement
     - +38.5
     -
     - ideal clocks
   * - clock tree
     - +24.1
     - +3.9
     -
   * - global route
     - +18.2
     - +1.9
     -
   * - route repair
     - +45.4
     - +8.9
     - 464 hold buffers, 4 clock buffers upsized, no setup repair needed
   * - Vt recovery, final
     - +30.2
     - +11.1
     - RVT 75.9%

From route_repair.log::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 464 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 438 hold buffers.
  [INFO RSZ-0032] Inserted 26 hold buffers.

The recovery swapped cells in five steps of falling slack, timed its summary
afresh (VT_RETIME_SUMMARY), and left the setup WNS at SS 11 ps lower::

  before     cells 56006  SLVT 1.0%  LVT 98.3%  RVT 0.7%  setup wns 41.2 ps  hold wns 8.9 ps
  step over  400 ps:   6870 cells to RVT,     0 back to LVT
  step over  300 ps:   6434 cells to RVT,     0 back to LVT
  step over  200 ps:  15036 cells to RVT,    13 back to LVT
  step over  150 ps:  11671 cells to RVT,   923 back to LVT
  step over  100 ps:   4324 cells to RVT,  1279 back to LVT
  after      cells 56006  SLVT 1.0%  LVT 23.1%  RVT 75.9%  setup wns 30.2 ps  hold wns 11.1 ps

Sign-off timed both points (build/r3/reports/vt_record.md, the database
before recovery with ``--only timing``):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Point
     - Vt (SLVT, LVT, RVT)
     - Setup SS, TT, FF, func (ps)
     - Hold SS, TT, FF (ps)
   * - timing closed, before recovery
     - 588 (1.0%), 55,028 (98.3%), 390 (0.7%)
     - +45.4, +127.1, +157.3
     - +24.7, +14.9, +8.6
   * - final
     - 588 (1.0%), 12,910 (23.1%), 42,508 (75.9%)
     - +30.2, +127.3, +157.4
     - +28.0, +19.8, +11.1

Setup in mode shift is +763.6 ps at SS before recovery and +332.0 ps after
it. The flow's own session read +41.2 ps before recovery where sign-off reads
+45.4 ps, since that session still reads its constraints before the
parasitics.

Hold margin. Release 3.0 keeps the margins of Release 2.0 (5 ps after the
clock tree and global route, 13 ps in the route repair), which Release 2.0
derived from the 12.7 ps by which the reroute after its repair moved FF hold.
Here the repair met its 13 ps in its own session and sign-off read +8.6 ps at
FF before recovery, so this reroute moved FF hold by 4.4 ps, inside the
margin.

The projection of the last trial gave 67.9% RVT, and the recovery reached
75.9%. The worst setup path at SS after recovery is an array multiply stage,
from a broadcast register to ``pair_q`` through RVT cells
(runs/r3_run_timing_paths.md), which the recovery stopped at its 30 ps margin.

Sign-off
--------

``signoff run signoff/npd_r3.toml --record`` took about 35 minutes on eight
CPUs and gave SIGNOFF FAIL with 28 checks passed and two failed::

  FAIL  structure    6 of 7 items passed, 74 s
          fail listed: 7 [[allow]] names that match no finding: constant_output res_data[41], ...
  FAIL  clocks       8 of 10 items passed, 612 s
          fail slew/func/TT: 68.711 ps (at most 60), spare_5_flop0/CLK; 6 of 7463 pins over

Structure. Bits 47:41 of both residual beats are 0 (interface, Output
records), and Release 2.1 allowed them as constant outputs. In Release 3.0 the
residual output register holds its value through the XOR form, so synthesis
keeps the seven flops and they are no longer constant in the netlist. The
allowance was removed from signoff/npd_r3.toml and ``--only structure`` then
passed (6 of 6 items).

Clocks. Six clock pins are over the 60 ps slew limit at TT, all of them spare
flops: ``spare_5_flop0`` and ``spare_5_flop1`` at 68.7 ps, ``spare_4_flop0``
and ``spare_4_flop1`` at 62.5 ps, and ``spare_6_flop0`` and ``spare_6_flop1`` at
61.9 ps. ``spare_4`` and ``spare_5`` hang on the leaf ``clknet_tree_518``, a
BUFx12f at (125, 64) that drives the decision enable flop and ten spare flops
spread up to 85 um away (18.4 fF of wire). The route repair upsizes a leaf
whose clock pins pass 52 ps in its own session and splits only BUFx24 leaves,
and it left this leaf alone. The miss stands in signoff/pending. The fix is a
scripted clock-leaf repair on the routed database, which was not made in this
run.

Every other check passed, among them bench, coverage (99.7% of lines, 99.6% of
branches), mutants (96.7% and 95.0%), gatesim, equiv, rtl, frozen (outline,
pins and pin order of Release 2.0), slack at SS, TT and FF in both modes,
electrical, DRC, LVS, IR, power, goals and both faults: the func period of
Release 2.1 in the SDC (caught by sdc) and the drain step one cycle early
(caught by the bench).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit of 3.0
     - Release 2.1
     - Release 3.0
   * - func period at SS
     - 833 ps
     - 1,000 ps
     - 833 ps
   * - setup WNS SS, func
     - met
     - +30.5 ps
     - +30.2 ps
   * - hold WNS FF
     - met
     - +11.6 ps
     - +11.1 ps
   * - setup WNS SS, shift
     - met
     - +502.7 ps
     - +332.0 ps
   * - round, sustained workload
     - 780 cycles
     - 751 cycles (751 ns)
     - 751 cycles (625.6 ns)
   * - standard-cell area
     - 9,000 um2
     - 7,974.7 um2
     - 8,069.1 um2
   * - power at TT, workload
     - 84.0 mW
     - 65.90 mW
     - 79.73 mW
   * - synthesized cells, registers
     -
     - 54,238 (2.0)
     - 55,013, 7,403
   * - Vt mix, final
     - SLVT 28%, RVT 35%
     - SLVT 1.2%, RVT 84.1%
     - SLVT 1.0%, LVT 23.1%, RVT 75.9%
   * - clock insertion and skew, SS
     - 350 and 80 ps
     - 295.0 and 39.3 ps
     - 306.8 and 45.0 ps
   * - clock-pin slew at TT
     - 60 ps
     - 55.2 ps
     - 68.7 ps (six spare flops)
   * - cells inserted for hold
     - 1,500
     - 867
     - 1,052
   * - static IR drop
     - 3% per rail
     - 1.25%
     - 1.21%
   * - spare groups, coverage
     - 25 um
     - 30, 22.3 um
     - 30, 22.4 um
   * - DRC, LVS
     - clean
     - clean
     - clean

The flow's final corner report agrees with sign-off to 0.0 ps at every corner
in both modes (make r3-timing-agreement), where the three-corner report of
Release 2.0 read TT and FF setup 4.2 ps low (runs/r3_corner_session_trace.md).

Pictures
--------

runs/r3_placement.png shows the cells of the final database by unit, and
runs/routed_r3_run.png the routed layout.

Own checks
----------

Run by hand on the final database, since a make call with incomplete settings
rebuilt the stages up to global route in build/r3 (see below):

- four-state reset simulation on the 3.0 RTL: passed (11,306 edges)
- clock tree: insertion 306.8 ps and skew 45.0 ps at SS, 216.8 and 36.7 ps
  at FF, in both modes: passed
- Vt shares: SLVT 1.0%, RVT 75.9%: passed
- hold cells: 1,052 of at most 1,500: passed
- spare cells: 30 groups of 11 cells, every row point within 22.4 um of a
  group: passed
- timing agreement of the flow's final report with sign-off: passed
- scan flush through the 8 chains of 7,403 flops (the 60 spare flops left
  out), three runs with the memories idle in shift, against the SCANDEF:
  passed
- capture test with the ATPG cell constraints of the build: passed

What failed or was not run
--------------------------

- The clock-pin slew of six spare flops (above), open in signoff/pending.
- After the run, a ``make`` call meant for the own checks was given only part
  of the Release 3.0 settings. Its stamps differed, so it laid out the design
  again from the floorplan up to global route in build/r3 before it was
  stopped. The final database, its parasitics, GDS, views and the databases
  from detailed routing on were not touched, and every figure above comes
  from them, but the earlier stage databases and the chain record
  (scan_chains.txt) of this build are not those of the run. The scan flush
  and the capture test therefore ran against the SCANDEF written from the
  final database, without the stitch record.
- The release run of ``make signoff`` at five levels, the planted checks of
  Release 3.0 and its run records under the release bars were not made.

Plan for the release run
------------------------

Stage times of this build on eight CPUs: synthesis 1 min, floorplan 1 min,
global placement 12 min, clock tree 3 min, global route 3 min, detailed route
20 min, route repair 26 min, Vt recovery 4.5 min, finish with the corner
report in six sessions 8 min, GDS and pictures 4 min, views 5 min, and one
sign-off run 35 min. The chain of Release 3.0 therefore needs about 2 h 50 min
of eight CPUs with its record run, its release run, its own checks and its
records. In the Release 2.1 release run the chains of Releases 1.0 and 2.0
took 3 h 42 min on CPUs 0-6 and 7-14, most of it in the four sign-off runs
after the two layouts. The five-level run is planned as
``make signoff NUM_THREADS=5 CPUS=0-4 ECO1_CPUS=0-4 R2_CPUS=5-9 R3_CPUS=10-14
RECORD=1``: three chains of five CPUs, which at 40% more work than Release
2.1 should end in about 5 h 15 min. The chain of Release 3.0 waits for the
Release 2.0 database only before its sign-off, about 1 h 30 min into the run.
This plan has not been run.
