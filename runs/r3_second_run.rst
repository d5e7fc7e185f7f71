Release 3.0 second run
======================

The Release 3.0 sources and flow of commit ``e8fad69`` were synthesized at
833 ps and laid out in build/r3 on a new machine with an empty build folder,
by ``make r3-cts`` and ``make r3-final`` with ``NUM_THREADS=8 CPUS=0-7``,
beside a rebuild of Release 2.0 (``make r2-final NUM_THREADS=5 CPUS=10-14``)
whose final database the ``frozen`` check of Release 3.0 reads. The setup ECO
was added after the first finish (below), and ``make r3-stage-vt_recover`` and
``make r3-final`` redid the stages from the Vt recovery on. ``signoff run
signoff/npd_r3.toml --record`` then judged the final database. The run
differs from the development run of ``9f2a05c`` (runs/r3_run.rst) in three
ways:

- The ingress takes its reset one cycle later for the parser, its slots, the
  staging gates and the weight write, so that a WEIGHT packet whose last beat
  transfers at reset edge ``a + 1`` writes its whole word (r3/r3.patch). The
  case set r3/weight_reset_tail tests it.
- The memories join the clock balance 20 ps ahead of the registers, and spare
  flops beyond 30 um of a free-running leaf get leaves of their own
  (``CTS_MACRO_LEAD``, ``CTS_SPARE_REACH``; specification, Clocking).
- A setup ECO by flavor swaps follows the Vt recovery, timed one corner a
  session with the parasitics ahead of the constraints (flow/setup_eco.tcl).

Function
--------

``signoff run signoff/npd_r3.toml --only lock,design,bench`` passed on the
new sources, with the bench run ``+test=reset_record,r3/weight_reset_tail``
(14 segments, 13 resets, 75,541 edges). The same run on the previous Release
3.0 RTL failed at edge 49,176, segment 11, and ``tests/r3_bench28.sh`` failed
at 28 lanes at edge 25,032, segment 2 (residual record 0: got
``0000008587332c60``, expected ``00000080a1b20298``), both from the stale
fourth quarter of the word. On the new RTL both pass. The round takes 751
cycles, as before.

Closure
-------

The flow's own corner report read, by stage (SS setup, FF hold, mode func):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - detailed placement
     - +67.3
     -
     - ideal clocks
   * - clock tree
     - +42.6
     - +2.6
     - 892 hold buffers
   * - global route
     - +9.1
     - -13.3
     - 205 hold buffers
   * - route repair
     - -1.3
     - +8.9
     - its own session, three corners
   * - Vt recovery
     - +16.8
     - +8.7
     - its own session; RVT 77.8%
   * - setup ECO
     - -1.8 before, +19.8 after
     - +8.7 before and after
     - one corner a session, parasitics first
   * - final
     - +19.8
     - +8.7
     - one corner a session

The route repair and the recovery read the constraints before the parasitics
in sessions of three corners, where the port delays take a mean clock arrival
from the bare tree. Both saw the ``res_ready`` select above zero, and the
final report and sign-off found ``res_ready`` to ``res_data[32]`` at -1.8 ps
(three endpoints, -2.7 ps in all) on the first finish of this build, an SS
setup FAIL of sign-off. The setup ECO read -1.8 ps in its own SS session,
moved six cells from LVT to SLVT (the port buffer ``input81``, the select
gates ``_77229_``, ``_77259_`` and ``_77265_`` and the buffers ``place4501``
and ``place4502``) and read +19.8 ps; FF hold stayed at 8.7 ps. The hold
buffers on the path kept their flavor.

The recovery summary (build/r3/reports/vt_recover.txt)::

  before     cells 57380  SLVT 1.1%  LVT 98.3%  RVT 0.7%  setup wns 16.7 ps  hold wns 6.0 ps
  step over  400 ps:   7887 cells to RVT,     0 back to LVT
  step over  300 ps:   7001 cells to RVT,     0 back to LVT
  step over  200 ps:  16302 cells to RVT,     0 back to LVT
  step over  150 ps:  11089 cells to RVT,   636 back to LVT
  step over  100 ps:   3352 cells to RVT,   729 back to LVT
  after      cells 57380  SLVT 1.1%  LVT 21.1%  RVT 77.8%  setup wns 16.8 ps  hold wns 8.7 ps
  setup ECO at SS, parasitics before constraints: wns -1.8 ps before
  round 0: 10 paths under 8.0 ps, 6 cells one flavor faster, wns 19.8 ps
  setup ECO: 6 cells swapped, wns 19.8 ps at SS, 0 endpoints left under 8.0 ps
  setup ECO: hold wns at FF 8.7 ps before, 8.7 ps after

Clock
-----

The tree has 1,083 buffers after its balance (292 units, 497 delay buffers).
The eight memory clock pins hang on taps two levels above the leaves and join
the balance with a goal 20 ps ahead of the latest unit. The 60 spare flops
sit within 28.1 um of their leaf buffers, on free-running leaves or on six
spare-flop leaves of their own; in the development run ten of them hung on one
leaf over up to 85 um.

Clock tree check on the final database and SPEF (checks/clock_tree.tcl,
without the SDC's derates):

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 18 17 17

   * - Corner
     - Insertion
     - Skew, every sink
     - Skew, registers and spare flops
     - Registers and spare flops
     - Memories
   * - SS
     - 326.5 ps
     - 70.6 ps
     - 68.7 ps
     - 257.8 to 326.5 ps
     - 255.9 to 272.0 ps
   * - FF
     - 232.3 ps
     - 61.9 ps
     - 61.9 ps
     - 170.3 to 232.3 ps
     - 172.0 to 182.9 ps

Without the spare flops the registers span 255.9 to 320.3 ps at SS, so the
spare-flop leaves add 6.2 ps at the late end. With the SDC's 5% early and late
derates, the final timing report's latency reads 243.2 ps (early, at
``lane_act[93]``) to 326.5 ps (late, at ``spare_6_flop1``), 83.3 ps apart,
and the Liberty model of mode func reads 234.3 to 316.0 ps at SS (rise),
81.7 ps apart. The project judges the skew limit without the derates, as the
tree's own spread.

The same check on the rebuilt Release 2.0 database, whose memories stay out of
the balance, gives 82.4 ps of skew over every sink at SS and fails, with
39.2 ps over the registers alone, as in its release run.

Own checks
----------

``make r3-own-checks NUM_THREADS=3 CPUS=12-14`` on the final database:

- four-state reset simulation on the 3.0 RTL: passed (11,306 edges, 0
  errors)
- scan flush through 8 chains of 925 or 926 flops (7,404 flops, the 60 spare
  flops left out), three runs with the memories idle in shift, against the
  chain record and the SCANDEF: passed
- capture test with the ATPG cell constraints of the build: passed
- clock tree: as above, passed in both modes at SS and FF
- Vt shares: SLVT 1.1%, LVT 21.1%, RVT 77.8% of 57,380 cells: passed
- hold cells: **2,343, over the limit of 1,500: failed** (77 BUFx2 in LVT
  and 2,266 in RVT; 1,626 ahead of logic, 304 ahead of a data input, 182
  ahead of a scan input, 169 ahead of a memory input, 61 ahead of logic and a
  scan input, 1 ahead of a scan enable)
- spare cells: 30 groups, largest spacing 29.0 um, every one of 68,539 row
  points within 22.3 um of a group: passed

The hold repair inserted its buffers at the clock tree (889 and 3, from 555
endpoints under the 5 ps margin at FF), at global route (205) and in the
route repair (16), by the repair's own counts; each of its buffers can be a
chain of cells, and the check counts cells. The development run had 1,052.
Its memories stood outside the balance, about 75 ps early, and its registers
spread 45.0 ps at SS where these spread 68.7 ps.

One clock tree stage was run again by hand from this build's placed database,
in a scratch folder, with the memories outside the balance as in Releases 2.0
and 2.1 (``CTS_MACRO_UNBALANCED=1``, no lead) and every other setting equal;
its chain record was the one that this build's tree stage had written. The
clock tree check with estimated parasitics at SS, against this build's own
tree stage:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Tree stage
     - Memories (ps)
     - Registers and spare flops (ps)
     - Skew, every sink
     - Hold buffers of the stage
   * - memories balanced 20 ps ahead (this build)
     - 287.2 to 300.1
     - 290.1 to 353.6
     - 66.5 ps
     - 889 and 3
   * - memories outside the balance (by hand)
     - 233.3 to 259.1
     - 290.1 to 337.8
     - 104.5 ps
     - 479 and 3

Balancing the memories thus costs about 410 hold buffers at the tree stage
alone, and the later stages add to them. A lead between the two, which might
meet both the skew limit and the hold-cell target, was not tried.

Sign-off
--------

``signoff run signoff/npd_r3.toml --record`` (``-j 6`` on CPUs 0-11, 75
minutes beside the own checks and a CI run) gave::

  SIGNOFF PASS npd_r3: 30 passed; not applicable: antenna, rebuilt, levels, record

Among the checks: bench (15 runs, 751 cycles), coverage (99.7% of lines,
99.6% of branches), mutants (96.7%, control 95.0%), gatesim (24 runs), equiv,
rtl, frozen (outline, pins and pin order of the rebuilt Release 2.0, whose
final database has the same sha256 prefix ``d3e1a03bad6b`` as in the
development run), slack at SS, TT and FF in both modes, clocks (clock-pin
slew 44.2 ps at TT), electrical, DRC (0 violations on the judged rules), LVS,
IR (1.19%), power (80.22 mW), goals, and the three faults: the func period
of Release 2.1 in the SDC (caught by sdc), the drain step one cycle early
(caught by the bench at edge 5,629 of test long) and the parser reset without
its first cycle (caught by the bench at edge 49,176 of
``reset_record,r3/weight_reset_tail``). signoff/pending is empty: the
development run's row for the spare-flop clock slew was reported as
matching nothing on the first finish of this build and removed.

The worst paths are in runs/r3_second_run_timing_paths.md. The flow's final
corner report agrees with sign-off to 0.0 ps at every corner in both modes
(r3/timing_agreement.py on this run's report).

Sign-off timed the database before the recovery as well (``--only timing -D
odb=build/r3/route_repair.odb``, scripts/vt_record.py):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Point
     - Vt (SLVT, LVT, RVT)
     - Setup SS, TT, FF, func (ps)
     - Hold SS, TT, FF (ps)
   * - route repair, before recovery
     - 608 (1.1%), 56,382 (98.3%), 390 (0.7%)
     - -1.9, +100.4, +136.0
     - +33.0, +19.1, +8.9
   * - final, after recovery and the setup ECO
     - 614 (1.1%), 12,111 (21.1%), 44,655 (77.8%)
     - +19.8, +105.2, +136.0
     - +33.2, +18.9, +8.7

Setup in mode shift is +851.2 ps at SS before the recovery and +419.7 ps
after it.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit of 3.0
     - Development run
     - Second run
   * - setup WNS SS, func
     - met
     - +30.2 ps
     - +19.8 ps
   * - hold WNS FF
     - met
     - +11.1 ps
     - +8.7 ps
   * - setup WNS SS, shift
     - met
     - +332.0 ps
     - +419.7 ps
   * - round, sustained workload
     - 780 cycles
     - 751 cycles
     - 751 cycles
   * - standard-cell area
     - 9,000 um2
     - 8,069.1 um2
     - 8,231.7 um2
   * - power at TT, workload
     - 84.0 mW
     - 79.73 mW
     - 80.22 mW
   * - synthesized cells, registers
     -
     - 55,013, 7,403
     - 55,016, 7,404
   * - Vt mix, final
     - SLVT 28%, RVT 35%
     - SLVT 1.0%, LVT 23.1%, RVT 75.9%
     - SLVT 1.1%, LVT 21.1%, RVT 77.8%
   * - clock insertion at SS
     - 350 ps
     - 306.8 ps
     - 326.5 ps
   * - clock skew at SS, every sink
     - 80 ps
     - not measured (memories outside the balance)
     - 70.6 ps
   * - clock skew at SS, registers and spare flops
     -
     - 45.0 ps
     - 68.7 ps
   * - clock-pin slew at TT
     - 60 ps
     - 68.7 ps (six spare flops)
     - 44.2 ps
   * - cells inserted for hold
     - 1,500
     - 1,052
     - **2,343**
   * - static IR drop
     - 3% per rail
     - 1.21%
     - 1.19%
   * - spare groups, coverage
     - 25 um
     - 30, 22.4 um
     - 30, 22.3 um
   * - DRC, LVS
     - clean
     - clean
     - clean

Pictures
--------

runs/r3_second_run_placement.png shows the cells of the final database by
unit (flow/placement_image.py), and runs/routed_r3_second_run.png the routed
layout (flow/layout_image.py).

Stage times
-----------

On eight threads (CPUs 0-7), beside the Release 2.0 rebuild on five:
floorplan 1.4 min, global placement 12.5 min, clock tree 4.2 min, global
route 4.9 min, detailed route 34.5 min, route repair 42.5 min, Vt recovery
with the setup ECO 9.0 min, finish 1.8 min, then the corner report in six
sessions and the GDS. Detailed route and route repair took 20 and 26 minutes
in the development run, which had the machine alone. The Release 2.0 rebuild
took from 03:57 to about 06:35 on five threads.

What failed or was not run
--------------------------

- Cells inserted for hold, 2,343 against 1,500 (above). Not traced further
  and not repaired.
- The first finish of this build failed sign-off's setup at SS by 1.8 ps
  (above); the setup ECO was added to the flow and the stage rerun from the
  Vt recovery on.
- The release run of ``make signoff`` at five levels and the hand-off view
  checks under the release bars were not made.

Planted checks
--------------

``make r3-planted`` on this build: the spare-cell check caught all four
planted faults (a group removed, an input left open, a flop clock cut, an
unreadable database). ``make r3-eco-planted``: with a planted record of
20 ps of FF hold before the swaps and a floor of 10 ps, the verify session of
the setup ECO stopped with FLW-0121 at 8.7 ps. A first form of that target,
which swapped 11,522 cells one flavor faster on every SS path under 150 ps
with no hold guard, left FF hold at 8.7 ps, since no swapped cell lay on the
worst hold path, and so showed nothing; it was replaced.
