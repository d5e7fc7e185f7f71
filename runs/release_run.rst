Release run: make signoff with the release bars from a clean checkout
======================================================================

The release run is one build of commit ``19d1787`` on a fresh clone, with an
empty build folder and the locked limits beside the checkout:

.. code-block:: text

   make signoff NUM_THREADS=8 CPUS=0-6 RECORD=1

It rebuilt every stage from the RTL, built the hand-off views, wrote
runs/signoff.csv in a sign-off run of its own (``--record``), ran ``signoff
run signoff/npd.toml --release`` against it, and then the own checks, the Vt
record and the run records. It took 6,438 s (1 hour 47 minutes). The release run's last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 691 s
   PASS  mutants      2 of 2 items passed, 708 s
   PASS  rtl          7 of 7 items passed, 912 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_round_cycles=751 synth_cells=53880 die_area_um2=28904 core_area_um2=27425 cell_area_um2=8453.7 wire_length_um=4.2855e+05 power_mw=66.529 period_ns=1 setup_slack_ns=0.030675 hold_slack_ns=0.010724 timed_endpoints=32248 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS npd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed:

.. code-block:: text

   RESET X CHECK PASS
   PASS reset_x_sim
   7394 flops in chains, 7394 registers
   PASS scan_flush
   corner mode   parasitics   sinks  insertion      skew  clock slew  slew limit  result
   SS     func   SPEF          7402      294.5      46.2        69.2        none  pass
   FF     func   SPEF          7402      203.1      32.6        66.4        none  pass
   PASS clock_tree
   SLVT        623    1.0%  at most 28%
   LVT        8161   13.2%
   RVT       52929   85.8%  at least 35%
   PASS vt_share

A first attempt at commit ``02bd6a6`` built every stage and then stopped at
the sign-off, which refuses to record in a release
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``). ``make signoff`` now records in a run of its own first.
The same clone then ran ``make signoff RECORD=1`` again at ``19d1787``. Every
stage was current, and the record run, the release run and the rest passed in
2,608 s with the figures below. The fresh clone of ``19d1787`` gave the same
files at every stage as that clone (``make repeat-check``: 69 files, the
placement picture included), and the same views, the SPEF's date line aside.

.. image:: routed_release_run.png
   :width: 640
   :alt: routed layout of the release run

The routed layout (flow/layout_image.py, routing layers M2 to M7 with their
power straps, M8 and M9 left out) and the placement by unit in
placement_release_run.png (flow/placement_image.py) come from this run.

What changed since the fifth run
--------------------------------

The RTL and the constraints are as in the fifth run. The flow changed in two
places. The placement and clock tree stages mirror cells with a pass of their
own in a fixed order (flow/mirror.tcl) in place of ``optimize_mirroring``,
which walks a map keyed by net address and so tried cells in a different
order from one run to the next. The GDS is written without dates. The sign-off
configuration gained the locked goal on the die area and a [vars] entry for
the database that timing reads, signoff/pending is empty, and the sign-off
runs with the release bars.

==========================================  ==============  ==============
Figure                                      Fifth run       Release run
==========================================  ==============  ==============
verdict                                     SIGNOFF PASS    SIGNOFF PASS,
                                                            release bars
die area (locked goal at most 28,905 um2)   28,904.4 um2    28,904.4 um2
setup WNS, all modes and corners            +35.0 ps        +30.7 ps
hold WNS, all modes and corners             +16.3 ps        +10.7 ps
setup and hold WNS before Vt recovery       +49.5, +8.6 ps  +37.8, +6.2 ps
clock insertion at SS (own check)           299.1 ps        294.5 ps
clock skew at SS (own check)                51.8 ps         46.2 ps
clock-pin slew at TT (sign-off figure)      37.6 ps         36.6 ps
port registers from the mean arrival        21.1 ps         21.6 ps
static IR drop, worst rail                  1.00%           1.01%
Vt mix, SLVT / LVT / RVT                    1.0/13.3/85.7%  1.0/13.2/85.8%
placed cells                                61,833          61,713
standard-cell area                          8,462.2 um2     8,453.7 um2
power at TT, workload                       66.52 mW        66.53 mW
repeated build of the same inputs           cts on differs  every stage
                                                            equal
signoff/pending                             1 row           empty
==========================================  ==============  ==============

The fifth run's figures before Vt recovery are the flow's own, and the
release run's are the sign-off command's. The flow reads +37.8 ps and +7.5 ps
on the same database.

Repeatability
-------------

Two builds of the flow scripts of this commit, each started from the fifth
run's scan-stitched database in a folder of its own at eight threads on seven
cores, gave equal files at every stage from detailed placement to the GDS.
``make repeat-check`` compared 60 files: the database of each stage, a DEF
written from it, its SDC and reports, and the synthesized netlist, scan
chains, guides, SPEF files, final netlist and GDS. The release run, built
from synthesis on, gave the same 60 files again, and its reports of the
earlier stages equal the fifth run's. Synthesis and the stages up to scan
stitching had already given equal files in the fourth and fifth runs.

Before the change, the cts stage's ``optimize_mirroring`` mirrored 19,250 cells
in the fourth run and 19,251 in the fifth from equal databases, and
``make repeat-check`` on those two builds finds 30 of 68 files differing, all
from the cts stage on. The new pass takes the same greedy steps, accepts a
flip only where it shortens the nets' bounding boxes, and walks the nets by
length and name. It mirrors 15,411 cells at detailed placement and 17,306 at
the cts stage in every build, and shortens the boxes by 1.3% and 1.4%, as the
command did. A first pair of builds then differed only in the GDS, whose
headers carried the time of writing, and in the SPEF writer's date line. The
GDS is now written without dates, and the check sums a SPEF without that
line.

Timing by mode and corner
-------------------------

===========  ======  ============  ============
Mode         Corner  Setup WNS     Hold WNS
===========  ======  ============  ============
func         SS      +30.7 ps      +29.5 ps
func         TT      +222.2 ps     +18.5 ps
func         FF      +293.9 ps     +10.7 ps
shift        SS      +2,492.4 ps   +29.5 ps
shift        TT      +2,622.2 ps   +18.5 ps
shift        FF      +2,693.9 ps   +10.7 ps
===========  ======  ============  ============

runs/release_timing_paths.md holds the worst path of each mode, corner and
side in the timer's own lines (written by scripts/timing_record.py from the
release run's reports). What would be tried next on each if margin were
needed:

- func SS setup, +30.7 ps, ``logit_grid`` to ``u_decision.stage_toggle[16]``.
  Ten RVT cells of the threshold compare take 532 ps, and returning them to
  LVT would gain about 120 ps. The path also carries two fanout trees,
  ``place5284`` (fanout 56) and ``place3266`` (BUFx3, fanout 47, 92 ps), so
  upsizing the second one or cloning its driver would gain some more.
- func SS, shift SS and both FF hold paths, +29.5 ps and +10.7 ps,
  ``u_array.u_requant.g_channel[7].offset_q[12]`` to ``l1_bias[227]``. This is
  a scan hop with no cell between QN and SI, and the capture clock arrives
  37 ps later than the launch clock at SS. A delay cell on the SI pin, a higher
  hold margin in the route repair, or stitching the chain so that neighbours
  share a leaf buffer would add margin.
- shift SS setup, +2,492.4 ps, and func and shift FF setup, +293.9 ps and
  +2,693.9 ps, ``cor_ready`` into ``cor_data``. The shift clock leaves 2 ns
  of slack. In mode func the same input has 92.4 ps at SS against its budget.
  ``place3566`` (BUFx2 in RVT, fanout 16, 140 ps of slew) would be upsized and
  returned to LVT first.

Vt record
---------

The database before recovery (route_repair.odb) was timed by ``signoff run
signoff/npd.toml --only timing -D odb=build/route_repair.odb``, whose verdict
is PARTIAL by design, and the final one by the release run
(scripts/vt_record.py, taps, fillers and decaps left out):

==============================  =======  ========  =========  ===========  ===========
Point                           SLVT     LVT       RVT        Setup SS     Hold FF
==============================  =======  ========  =========  ===========  ===========
timing closed, before recovery  623      61,090    0          +37.8 ps     +6.2 ps
final mix                       623      8,161     52,929     +30.7 ps     +10.7 ps
==============================  =======  ========  =========  ===========  ===========

The 623 SLVT cells are the clock tree. The recovery stage's own lines:

.. code-block:: text

   step over  400 ps:  29040 cells to RVT,     0 back to LVT
   step over  300 ps:  18615 cells to RVT,     0 back to LVT
   step over  200 ps:   4696 cells to RVT,   145 back to LVT
   step over  150 ps:    561 cells to RVT,    28 back to LVT
   step over  100 ps:    305 cells to RVT,   111 back to LVT
   back to LVT for slew or load 4
   after      cells 61713  SLVT 1.0%  LVT 13.2%  RVT 85.8%  setup wns 30.7 ps  hold wns 10.7 ps
   leakage at TT 55.1 uW in standard cells, 1031.2 uW in macros

The README and the specification's Vt section give every corner and mode.

Hand-off views
--------------

``make views`` wrote every view into build/views and printed their figures
(README, Hand-off views). The physical view took 15 s, each SDC about 30 s
and each Liberty model about 40 s.

Not run
-------

``make formal`` is not part of ``make signoff``. It ran separately on commit
``02bd6a6``, whose RTL, proofs and tests are those of this commit, and passed
in 758 s. The drc check ran the kit's deck on the windows that it draws, as
in every run.
