Release 2.0 release run: power and area recovery
================================================

Release 2.0 implements the Release 1.1 function again on the same outline.
The RTL, bench and constraints are those of Release 1.1 (the patched copy that
``make eco1-src`` writes), synthesized afresh with the Release 1.0 script and
laid out by the Release 1.0 flow with the settings of flow/r2.mk. The trace
in runs/r2_trace.rst found where the 8,407 hold cells of Release 1.1 came
from, and the settings act on those causes.

The release run
---------------

The release run is one build of commit ``39e4f50`` on a fresh clone with an
empty build folder and the locked limits beside it:

.. code-block:: text

   make signoff NUM_THREADS=8 CPUS=0-6 ECO1_CPUS=0-6 R2_CPUS=7-14 RECORD=1

It built Release 1.0 on CPUs 0 to 6 and, beside it on CPUs 7 to 14,
synthesized the patched copy and laid out Release 2.0. Each level wrote
runs/signoff.csv in a record run of its own and was then signed off with the
release bars. ``make signoff`` took 11,695 s (3 h 15 min) and ended with
status 2, because its check of the Release 1.0 stage hashes failed on one
file (below); every sign-off run and own check passed. The last lines of
each level:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_round_cycles=751 synth_cells=53880 die_area_um2=28904 core_area_um2=27425 cell_area_um2=8453.7 wire_length_um=4.2855e+05 power_mw=66.529 period_ns=1 setup_slack_ns=0.030675 hold_slack_ns=0.010724 timed_endpoints=32248 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS npd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  faults       2 of 2 items passed, 588 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_round_cycles=751 synth_cells=53904 die_area_um2=28904 core_area_um2=27425 cell_area_um2=8457 wire_length_um=4.2873e+05 power_mw=66.529 period_ns=1 setup_slack_ns=0.030723 hold_slack_ns=0.009117 timed_endpoints=39659 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS npd_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_round_cycles=751 synth_cells=54238 die_area_um2=28904 core_area_um2=27425 cell_area_um2=7974.7 wire_length_um=4.225e+05 power_mw=65.9 period_ns=1 setup_slack_ns=0.030456 hold_slack_ns=0.011671 timed_endpoints=39659 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS npd_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on the Release 2.0 database: four-state reset
simulation, scan flush through the 8 chains with the SCANDEF and idle
memories (0 of 11,487 samples with a memory selected, 3 seeds), capture
test, clock tree (insertion 295.0 ps, skew 39.2 ps at SS), Vt shares, hold
cells (867, limit 1,500) and spare cells in the placed and final databases
(30 groups, every row point within 22.3 um). ``make r2-planted`` ran on the run's databases
afterwards: the spare-cell check failed on each of its planted cases (a group
removed, an input left open, a flop clock cut, an unreadable database) and
the hold-cell check on the 8,388 hold cells of Release 1.0.

The Release 1.0 stages gave the recorded final database again (SHA-256
beginning ``7f0ad4bc3d28``), and the Release 1.1 ECO ran on it. Of the 68
files that eco/eco1/release_1.0_stages.txt records, 67 are equal, every
database and DEF among them. ``floorplan.sdc`` differs in the order of two
``set_timing_derate`` lines for the fakeram7_64x256 view, which the timer
writes in an order that changed between builds. Its sorted lines are equal,
and the row stands in signoff/pending.

The fixes
---------

Chains in tree order. The placement stitch of Release 1.0 orders each chain
by location, so 28% of the scan hops crossed a clock gate and carried a
median skew of 16 ps at FF. After the tree is built, flow/scan_restitch.tcl
traces each chain from its scan_in port, keeps its flops, and orders them
again: the west half upwards and the east half downwards as before, one clock
gate at a time in order of height, the gate's leaf clusters by nearest
neighbour and the flops of a leaf by nearest neighbour. Only SI nets change.
In the release run:

.. code-block:: text

   scan hops before the restitch: same leaf 3861, same gate 1445, across gates 2080
   SI wire length before the restitch: 62817 um
   scan hops after the restitch: same leaf 6827, same gate 457, across gates 102
   SI wire length after the restitch: 64792 um

The chains keep 924 or 925 flops each and their ports. At global route the
SI nets take 69,704 um of the guides against 61,256 um in Release 1.0
(``scripts/si_wire.py``), 14% more, while the whole route is 0.5% shorter
and the routing usage is 21.16% against 21.26%, with no overflow in
either.

Memories clocked early. At FF the memories were clocked 31 ps after the
registers that feed them, and their inputs need 50 ps of hold. Their clock is
now taken two levels above the leaves, through a tap beside the branch driver
and a buffer at the memory, and they are left out of the balance. The inputs
had at least 272 ps of setup slack at SS in Release 1.0.

Route repair margin. The flow extracts and times exactly as sign-off does,
once the FF libraries are read first (the SS libraries lack an arc of three
RVT cells, which made the flow's FF hold up to 5.8 ps optimistic). What the
route repair's margin has to cover is its own full re-route after the repair,
which moved FF hold by up to 12.7 ps at 99.9% of the endpoints that it had
left alone. The margin is 13 ps in place of 20 ps.

Leaves sized to their load. 143 of the 427 leaf buffers drive fewer than 10
registers. Leaves of up to 9 registers take BUFx4f and those of up to 19
BUFx6f, in place of BUFx12f. Development build A, without this, drew
66.63 mW at sign-off's power check and build B, with it, 65.90 mW.

Mode shift. The flow reads the Release 1.1 shift constraints as written and
repairs hold in mode shift after the functional repair at each stage, so
``scan_en`` is timed and repaired to every scan enable, clock gate and memory
gate as a timed tree.

Spare cells. 30 groups of 13 cells (flow/spares.tcl) stand on a 29 x 27 um
grid. The spare flops hang on the nearest leaf of the ungated tree after it
is balanced, so that they add no level to it.

The HB delay cells stay on the don't-use list. The hold repair takes one
buffer master for every repair, so they could not be kept to the paths that
need more than one buffer's delay, and with BUFx2 alone the repair stayed
under 900 cells. No trial route of them was made.

Layout
------

.. image:: placement_r2_release_run.png
   :width: 600
   :alt: Release 2.0 placement by unit, spare groups ringed

Placement by unit with the 30 spare groups ringed (flow/placement_image.py),
and the routed layout with M8 and M9 left out (flow/layout_image.py):

.. image:: routed_r2_release_run.png
   :width: 600
   :alt: Release 2.0 routed layout without M8 and M9

The worst path of each mode, corner and side, in the timer's own lines, is in
runs/r2_release_timing_paths.md.

Before and after
----------------

Release 1.1 figures come from its own release run (runs/eco1_release_run.rst)
and Release 2.0 figures from this one.

.. list-table::
   :header-rows: 1

   * - item
     - Release 1.1
     - Release 2.0
   * - hold cells, all
     - 8,407
     - 867
   * - hold cells ahead of a scan input
     - 6,937
     - 215
   * - hold cells ahead of a memory input
     - 382
     - 7
   * - hold cells ahead of other registers and logic
     - 1,069
     - 645
   * - hold cells on ``scan_en`` (ECO)
     - 19
     - 0
   * - hold cells inserted at the clock tree, global route and route repair
     - 2,781, 172 and 5,435 (Release 1.0)
     - 376, 23 and 468
   * - standard-cell area
     - 8,457.0 um2
     - 7,974.7 um2
   * - power at TT, workload
     - 66.53 mW
     - 65.90 mW
   * - power of the clock network
     - 6.055 mW (884 cells)
     - 5.749 mW (945 cells)
   * - power of the registers
     - 9.169 mW (7,394)
     - 9.302 mW (7,454, spares included)
   * - power of the hold cells
     - 0.477 mW
     - 0.022 mW
   * - power of the macros
     - 41.371 mW
     - 41.336 mW
   * - power of the other logic
     - 9.457 mW
     - 9.490 mW
   * - setup WNS, func, SS / TT / FF
     - +30.7 / +222.0 / +293.8 ps
     - +30.5 / +211.7 / +277.9 ps
   * - setup WNS, shift, SS / TT / FF
     - +522.9 / +943.8 / +1,196.5 ps
     - +502.8 / +955.4 / +1,226.3 ps
   * - hold WNS, func, SS / TT / FF
     - +29.5 / +18.5 / +10.7 ps
     - +24.5 / +17.8 / +11.7 ps
   * - hold WNS, shift, SS / TT / FF
     - +29.5 / +16.3 / +9.1 ps
     - +24.5 / +17.8 / +11.7 ps
   * - Vt shares before recovery (timing closed)
     - SLVT 1.0%, LVT 99.0%, RVT 0
     - SLVT 1.2%, LVT 98.1%, RVT 0.7%
   * - Vt shares, final mix
     - SLVT 1.0%, LVT 13.2%, RVT 85.8%
     - SLVT 1.2%, LVT 14.8%, RVT 84.1%
   * - clock insertion and skew at SS (own check)
     - 294.5 and 46.2 ps
     - 295.0 and 39.2 ps
   * - clock-pin slew at TT (sign-off)
     - 36.6 ps
     - 55.2 ps
   * - SI length in the global-route guides
     - 61,256 um
     - 69,704 um
   * - total wire length, routed (sign-off)
     - 428,727 um
     - 422,499 um
   * - global-route usage and overflow
     - 21.26%, none
     - 21.16%, none
   * - static IR drop
     - 1.01%
     - 1.25%

Power is from sign-off's per-instance report, summed by
``scripts/power_groups.py``. The clock network gained the 8 memory taps and
the leaf splits, and lost 0.31 mW through the smaller leaves. The registers
gained the 60 spare flops, which are clocked. Clock-pin slew rose with the
smaller leaves and the spare flops' wires, and stays under the 60 ps limit.

The ``scan_en`` tree in mode shift (``make r2-scan-en-tree``,
scripts/scan_en_tree.tcl), from its first buffer, with hold slack in mode
shift:

.. code-block:: text

   scan_en tree at SS from hold6438/A: 138 buffers, 7424 loads
   loads                       count  earliest ps    latest ps  hold slack ps
   scan enables                 7394        119.2       2245.6           76.2
   clock-gate test enables        17        293.6       1962.8          427.4
   memory gates and other         13        787.9       1252.1          889.3
   scan_en tree at FF from hold6438/A: 138 buffers, 7424 loads
   loads                       count  earliest ps    latest ps  hold slack ps
   scan enables                 7394         65.4       1563.3           28.4
   clock-gate test enables        17        194.7       1348.0          273.1
   memory gates and other         13        561.0        857.5          580.4

The tree is repaired for slew and for hold in mode shift. It is not
balanced, and its latest load at SS is 2.25 ns from its first buffer, so
``scan_en`` must settle one shift period before the edge that uses it, as in
Release 1.1.

Development builds
------------------

Two builds of the same scripts, before the release commit, went to the
final database side by side: A with BUFx12f leaves throughout and B with the
leaves sized to their load. Both met timing (A +26.4 ps setup at SS and
+12.2 ps hold at FF, B +30.5 and +11.7 ps) with 895 and 867 hold cells. A
sign-off run on A failed on its netlist: the spare tie nets had the names of
their tie cells, which Yosys and Icarus reject and which left 60 nets
without parasitics. The nets were renamed, and a second sign-off run on a
copy of A with the new names passed every check that ran, but A's power was
66.63 mW against the goal of 66.0 mW. B's power was 65.90 mW, and the
release uses B's settings.

What failed or was not run
--------------------------

- No trial route of the HB delay cells was made, and they stay barred.
- The 13 ps route repair margin comes from the Release 1.0 re-route and was
  not measured again on Release 2.0. Sign-off hold at FF is +11.7 ps.
- The flow's Vt recovery session reads the FF libraries first and reports
  -423.3 ps of setup at SS after its swaps, where sign-off reads +30.5 ps.
  The likely cause is an arc that the SS libraries of some RVT cells lack,
  the reverse of the FF case above. It was not traced. Recovery moved 247
  cells back to LVT at the 200 ps step and 11 at the 150 ps step.
- The RTL check leaves 596 of 23,546 compare points to its random runs. It
  was read in the development builds and the release run, after placement.
- ``make formal`` was not rerun. No ATPG patterns were generated.
- The power goal is met by 0.10 mW, on the memories' estimated power.
- The run's own placement picture of Release 2.0 drew the Release 1.0
  database, because the records' database setting reached the Release 2.0
  make from the environment. The committed picture was drawn from the
  Release 2.0 database after the run with the same script, and flow/r2.mk
  now names that database.
- ``make r2-planted`` and ``scripts/scan_en_tree.tcl`` ran after the
  release run, on its databases. Neither is part of ``make signoff`` at the
  release commit; ``make r2-records`` runs the second from the next commit
  on.
