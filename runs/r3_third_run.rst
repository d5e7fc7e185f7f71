Release 3.0 third run
=====================

The second run of Release 3.0 (runs/r3_second_run.rst) signed off but held
2,343 cells inserted for hold, against the target of at most 1,500. This run
traced where they came from and made five attempts with the clock tree and
the hold repair on the placed database of the second run. The fifth met the
target with every other Release 3.0 target and was laid out to the end with
the flow and settings of commit ``82d7f05``. The sources are those of the
second run, and only the flow and its settings changed.

Where the hold cells came from
------------------------------

``checks/hold_cells.py`` on the databases of the second run, stage by stage:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Stage
     - Hold cells
     - Note
   * - clock tree
     - 892
     - repair on the placement estimate, margin 5 ps
   * - global route
     - 1,097
     - margin 5 ps; the single-corner report after it read -13.3 ps at FF
   * - route repair
     - 2,343
     - margin 13 ps on the extraction of the detailed route

The route repair reports ``Inserted 16 hold buffers`` for those 1,246 cells,
so its own count is not a count of cells. Before it, 979 endpoints stood
under 13 ps at FF: 642 between registers, 198 at memory inputs (191 of them
``wd_in``) and 139 from input ports. Of the 642, 410 would still be under
13 ps with the launch and capture clocks within 5 ps of each other, so a
tighter tree alone cannot remove them.

The tree was balanced on the placement estimate with delay steps of 22 ps at
SS, flooring each subtree's lack. ``scripts/clock_arrivals.tcl`` and
``scripts/clock_spread.py`` on the tree stage's estimate and on the final
extraction of the second run give, at SS without derates::

  second_cts.tsv: 7472 sinks
    register    7404    290.1 to   333.2 ps  (5% 304.8, 95% 320.2)
  second_final.tsv: 7472 sinks
    register    7404    257.8 to   320.3 ps  (5% 274.7, 95% 302.0)
  leaf moves from the first to the second, 386 leaves: mean -25.2 ps, standard deviation 7.9 ps, -37.7 to 2.0 ps

The move is all above the leaves (leaf cell and leaf net together change by
about 1 ps), in the long branch nets between 50 and 110 um, which the
placement estimate times on M5 and the router lays on M5 to M7 with detours.
The same comparison from the global route's estimate gives a standard
deviation of 4.8 ps (-38.2 to -10.9 ps), so a balance on the global route
predicts the routed tree better.

The 13 ps margin of the route repair was measured again on this design with
``scripts/hold_margin.tcl`` and ``scripts/hold_margin.py`` (before repair,
re-routed and final databases of the second run)::

  re-routed database: margin 8.10 ps for 99.9% of endpoints, 12.48 ps for every endpoint
  final database: margin 7.41 ps for 99.9% of endpoints, 11.37 ps for every endpoint

The re-route after the repair moves FF hold by up to 12.5 ps, so the margin
stays at 13 ps. ``scripts/hold_repair_trial.tcl`` repeated the route repair's
hold repair on the second run's routed input at other settings, in sessions
that write nothing:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hold repair of the route repair stage
     - Cells added
     - FF hold after
     - SS setup after
   * - margin 13 ps (as run)
     - 1,245
     - +5.33 ps
     - +10.33 ps
   * - margin 9 ps
     - 743
     - +9.00 ps
     - +2.32 ps
   * - margin 5 ps
     - 391
     - +5.00 ps
     - +27.22 ps
   * - margin 13 ps, HB delay cells free
     - 946 (HB4xp67)
     - +5.33 ps
     - +3.11 ps

A lower margin is not covered by the measured re-route move, so the margin
was kept and the attempts below change the tree and the repair's cells.

Attempts
--------

Each attempt started from the placed database of the second run (the same
sources, synthesis and placement) in a build folder of its own, with
``NUM_THREADS=7``, two or three side by side.

1. The memories 45 ps ahead of the registers in place of 20, on the second
   run's balance. Judged at global route: 802 hold cells there (1,097 in the
   second run), but the memories at 256.5 to 275.1 ps and the spare flops up
   to 359.8 ps at SS spread every sink over 103.2 ps on the global route's
   estimate, where the second run read 80.5 ps and routed to 70.6 ps. The
   skew limit would be missed, so it was not routed.
2. The balance timed on a global route of the whole block, in passes, with
   BUFx12f delay buffers in SLVT, LVT and RVT (about 20, 24 and 30 ps at SS)
   chosen to come within 3 ps of the goal, and the flavor of a subtree's
   first delay buffer stepped where that comes nearer. The memories 45 ps
   ahead; no hold repair at the tree stage, whose placement estimate no
   longer matches the tree. The registers' 5% to 95% band on the global
   route's estimate narrowed from 23.5 ps to 15.9 ps. 814 hold cells at
   global route and 1,544 after the route repair; every sink 67.8 ps at SS
   on the route repair's extraction. A miss by 44 cells.
3. As 2, with the spare-flop leaves driven two levels above the free leaves.
   In 2 they were the latest sinks on the global route's estimate (up to
   354.5 ps against 336.9 ps for the registers); here 304.1 to 338.7 ps.
   862 hold cells at global route and 1,608 after the route repair.
4. As 3, with the kit's HB delay cells in LVT free for the route repair's
   hold repair (``ECO_HOLD_FREE``), which took 682 HB4xp67 cells where 3
   took 746 BUFx2. 1,544 hold cells, every sink 69.4 ps at SS. Laid out to
   the end, it signed off (``SIGNOFF PASS npd_r3``, 30 checks; setup +21.8 ps
   at SS, hold +9.1 ps at FF, 80.39 mW, 8,202.4 um2) with the hold-cell
   target missed.
5. As 4, with no hold repair at the global route either (``GRT_HOLD_REPAIR =
   0``), so that hold is repaired once, on the extraction of the detailed
   route, at 13 ps. The route repair found 988 endpoints under the margin at
   FF (-36.7 ps at worst) and took 951 HB4xp67 cells. A few endpoints stayed
   under the margin (RSZ-0064), and FF hold read +4.3 ps after the re-route
   and +7.2 ps after the Vt recovery. In 4
   the global route's repair had spent 862 cells on the routed estimate and
   the route repair 682 more on what the detailed route left. This is the
   run below.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 16 26

   * - Attempt
     - Hold cells at global route
     - Hold cells, routed
     - Every sink at SS, routed
     - Result
   * - second run
     - 1,097
     - 2,343
     - 70.6 ps
     - over the target
   * - 1, memories 45 ps ahead
     - 802
     - not routed
     - 103.2 ps on the global route's estimate
     - over the skew limit
   * - 2, balance on the global route
     - 814
     - 1,544
     - 67.8 ps
     - over the target by 44
   * - 3, and spare-flop leaves two levels up
     - 862
     - 1,608
     - 68.4 ps
     - over the target by 108
   * - 4, and delay cells in the route repair
     - 862
     - 1,544
     - 69.4 ps
     - over the target by 44; signed off
   * - 5, and hold repaired in the route repair alone
     - 0
     - 951
     - 62.7 ps
     - the target met; this run

The routed figures of 2 and 3 are from the route repair's database and
extraction; their trees do not change after it. The balance reached its goal
within 3 ps for all but a few subtrees that were already later than the goal
(9.8 ps at most), in six passes with 530 delay buffers and 192 flavor steps.

Closure of the fifth attempt
----------------------------

The flow's own corner report, by stage (mode func, one corner a session):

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
     - the second run's database, ideal clocks
   * - clock tree
     - +43.7
     - -44.6
     - balanced on a global route, no hold repair
   * - global route
     - +45.4
     - -48.5
     - no hold repair
   * - route repair
     - +0.7
     - +4.3
     - 951 HB4xp67 for 988 endpoints, then the re-route
   * - Vt recovery
     - +1.1
     - +7.2
     - its own session; RVT 78.1%
   * - setup ECO
     - +1.5 before, +14.1 after
     - +7.2 before and after
     - 14 cells one flavor faster
   * - final
     - +14.1
     - +7.2
     - one corner a session

The hold cells cost setup where they sit on long paths too. After the route
repair the worst SS path ran from ``res_ready`` through the output select
(``_77229_``, ``_77259_``, ``place4502``, an OAI22) and an HB4xp67 into
``res_data[36]``, 75.9 ps of it in the delay cell, whose own hold slack at FF
was 37.5 ps. The setup ECO did not touch hold cells, so its first pass moved
the seven OAI22 gates alone and left 0.1 ps. It now treats a hold cell like
any other cell under its 30 ps hold guard, and moved the seven OAI22 gates
and their seven HB4xp67 cells to SLVT, for +14.1 ps at SS with FF hold
unchanged at 7.2 ps.

Clock
-----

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
     - 308.3 ps
     - 62.7 ps
     - 41.2 ps
     - 267.1 to 308.3 ps
     - 245.6 to 260.8 ps
   * - FF
     - 212.4 ps
     - 50.4 ps
     - 37.4 ps
     - 175.0 to 212.4 ps
     - 161.9 to 174.5 ps

The second run gave 326.5 ps of insertion and 70.6 ps of skew at SS. With the
SDC's 5% derates, the final timing report's rising-edge latency spans 234.5
to 308.3 ps (73.8 ps) and the Liberty model of mode func 225.6 to 297.8 ps
(72.2 ps) at SS, both under 80 ps, where the second run read 83.3 and
81.7 ps.

``scripts/clock_arrivals.tcl`` and ``scripts/clock_spread.py`` on the final
extraction at SS::

  third_final.tsv: 7472 sinks
    register    7404    267.1 to   308.3 ps  (5% 284.6, 95% 300.0)
    spare         60    274.2 to   303.6 ps  (5% 281.8, 95% 302.9)
    memory         8    245.6 to   260.8 ps  (5% 245.6, 95% 260.8)
    every sink spread 62.7 ps, registers alone 41.2 ps

Compared with the second run, the registers' 5% to 95% band at SS narrowed
from 27.3 ps to 15.4 ps and their whole range from 62.5 ps to 41.2 ps. The
global route stage's estimate still differs from the extraction by a standard
deviation of 3.6 ps between leaves (-37.2 to -14.9 ps, ``clock_spread.py``
from that estimate to the final extraction), where the placement estimate of
the second run differed by 7.9 ps.

Own checks
----------

``make r3-own-checks NUM_THREADS=3 CPUS=12-14`` on the final database:

- four-state reset simulation on the 3.0 RTL: passed (11,306 edges, 0
  errors)
- scan flush through 8 chains of 925 or 926 flops, three runs with the
  memories idle in shift, against the chain record and the SCANDEF: passed
- capture test with the ATPG cell constraints of the build: passed
- clock tree: as above, passed in both modes at SS and FF
- Vt shares: SLVT 1.3%, LVT 20.6%, RVT 78.1% of 56,024 cells: passed
- hold cells: 951 of at most 1,500, all HB4xp67 (29 in LVT, 915 in RVT after
  the recovery, 7 in SLVT after the setup ECO; 753 ahead of logic, 131 ahead
  of a scan input, 36 ahead of logic and a scan input, 31 ahead of a data
  input): passed
- spare cells: 30 groups, largest spacing 29.0 um, every one of 68,539 row
  points within 22.3 um of a group: passed

The check finds none of the 951 ahead of a memory input, where the second
run had 169.

``make r3-planted`` (four planted spare faults, each caught) and ``make
r3-eco-planted`` (the setup ECO's FF hold check stops on a planted fall
below its floor, FLW-0121) passed on this build.

Sign-off
--------

``signoff run signoff/npd_r3.toml --record`` (``-j 10`` on CPUs 0-11, beside
the own checks and the views) gave::

  SIGNOFF PASS npd_r3: 30 passed; not applicable: antenna, rebuilt, levels, record

Among the checks: bench (15 runs, 751 cycles), coverage, mutants, gatesim,
equiv, rtl, frozen (outline, pins and pin order of the rebuilt Release 2.0,
whose final database keeps the sha256 prefix ``d3e1a03bad6b``), slack at SS,
TT and FF in both modes, clocks (clock-pin slew 43.6 ps at TT), electrical,
DRC, LVS, IR (1.19%), power (80.39 mW), goals, and the three planted faults,
each caught: the func period of Release 2.1 in the SDC (by sdc), the drain
step one cycle early (by the bench at edge 5,629 of test long) and the parser
reset without its first cycle (by the bench at edge 49,176 of
``reset_record,r3/weight_reset_tail``). The fourth attempt's sign-off
(``build/signoff/r3_attempt4_record``) also passed: setup +21.8 ps at SS,
hold +9.1 ps at FF, 80.39 mW, 8,202.4 um2.

Sign-off timed the database before the recovery as well (``--only timing -D
odb=build/r3/route_repair.odb``, scripts/vt_record.py)::

  | Point | Cells | SLVT | LVT | RVT |
  | before recovery | 56024 | 700 (1.2%) | 54554 (97.4%) | 770 (1.4%) |
  | final | 56024 | 714 (1.3%) | 11563 (20.6%) | 43747 (78.1%) |
  | before recovery | func | +1.0 ps | +101.0 ps | +144.1 ps | +23.6 ps | +18.7 ps | +4.3 ps |
  | final | func | +14.1 ps | +107.8 ps | +144.2 ps | +23.5 ps | +19.3 ps | +7.2 ps |

(setup at SS, TT, FF, then hold at SS, TT, FF.)

The worst paths are in runs/r3_third_run_timing_paths.md.
0.0 ps at every corner_SENTENCE

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit of 3.0
     - Second run
     - Third run
   * - setup WNS SS, func
     - met
     - +19.8 ps
     - +14.1 ps
   * - hold WNS FF
     - met
     - +8.7 ps
     - +7.2 ps
   * - setup WNS SS, shift
     - met
     - +419.7 ps
     - +417.2 ps
   * - standard-cell area
     - 9,000 um2
     - 8,231.7 um2
     - 8,167.0 um2
   * - power at TT, workload
     - 84.0 mW
     - 80.22 mW
     - 80.39 mW
   * - Vt mix, final
     - SLVT 28%, RVT 35%
     - SLVT 1.1%, LVT 21.1%, RVT 77.8%
     - SLVT 1.3%, LVT 20.6%, RVT 78.1%
   * - clock insertion at SS
     - 350 ps
     - 326.5 ps
     - 308.3 ps
   * - clock skew at SS, every sink
     - 80 ps
     - 70.6 ps
     - 62.7 ps
   * - clock skew at SS, registers and spare flops
     -
     - 68.7 ps
     - 41.2 ps
   * - clock-pin slew at TT
     - 60 ps
     - 44.2 ps
     - 43.6 ps
   * - cells inserted for hold
     - 1,500
     - **2,343**
     - 951
   * - static IR drop
     - 3% per rail
     - 1.19%
     - 1.19%
   * - DRC, LVS
     - clean
     - clean
     - clean

Not done
--------

- The release run of ``make signoff`` at five levels. This run started from
  the second run's placed database, and the four attempts ran in build
  folders of their own.
- The attempts were judged one at a time; no attempt combined the memories at
  20 ps with the single hold repair.
