Release 1.1 release run: the scan-shift ECO
===========================================

Release 1.1 removes three faults that Release 1.0 hands to the chip's scan
test: a shift wrote the weight and activation memories, ``scan_en`` had no
timed path, and the chain order was not among the views. It does so by an ECO
on the released layout, so the Release 1.0 sources stay as they are and its
database is rebuilt bit for bit.

The release run is one build on a fresh clone with an empty build folder and
the locked limits beside it:

.. code-block:: text

   make signoff NUM_THREADS=8 CPUS=0-6 ECO1_CPUS=7-14 RECORD=1

The Release 1.0 stages were built in that clone at commit ``60bad7c``, up to
the GDS, and the clone was then brought to commit ``c2424f8``, whose changes
touch no input of those stages. ``make signoff`` found them current, signed
off Release 1.0 (npd) and, side by side on CPUs of its own, applied the patch,
ran the ECO stages, built the Release 1.1 views and signed off npd_eco1. Both
levels wrote runs/signoff.csv in record runs of their own before the release
runs. The Release 1.0 stages took 3,994 s of stage time in that clone, and
``make signoff`` then took 5,353 s (89 minutes). The last lines of the
release run at each level:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_round_cycles=751 synth_cells=53880 die_area_um2=28904 core_area_um2=27425 cell_area_um2=8453.7 wire_length_um=4.2855e+05 power_mw=66.529 period_ns=1 setup_slack_ns=0.030675 hold_slack_ns=0.010724 timed_endpoints=32248 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS npd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 288 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 756 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_round_cycles=751 synth_cells=53904 die_area_um2=28904 core_area_um2=27425 cell_area_um2=8457 wire_length_um=4.2873e+05 power_mw=66.529 period_ns=1 setup_slack_ns=0.030723 hold_slack_ns=0.009117 timed_endpoints=39659 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS npd_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed on both databases: four-state reset simulation, scan
flush, clock tree and Vt shares, and on the Release 1.1 database the scan
flush with the SCANDEF and idle memories and the capture test. Release 1.0
gave the figures of its own release run again (runs/release_run.rst), and
runs/signoff.csv gained the rows of npd_eco1 and kept those of npd.

The ECO databases of the run (place, route and final) and its final netlist
equal those of the development build of the same scripts, byte for byte.

The ECO stage started from a Release 1.0 database whose SHA-256 begins with
``7f0ad4bc3d28``, that of the Release 1.0 release run, and the stage refuses
any other (eco/eco1/release_1.0.sha256). The hashes of every Release 1.0 stage
of that rebuild are in eco/eco1/release_1.0_stages.txt.

The change
----------

The patch eco/eco1/eco1.patch gates ``ce`` and ``we`` with ``!scan_en`` in
both memory wrappers, removes the case analysis on ``scan_en`` from mode shift
and gives it the shift port budget there, and extends the reset_packet run of
the bench with five scan bursts (cases in tests/cases/eco1). ``make eco1-src``
applies it to a copy under build/eco1/src, and signoff/npd_eco1.toml names that
copy.

One procedure, ``eco1_insert_gates`` in eco/eco1/gates.tcl, makes the netlist
edit on the synthesized netlist of Release 1.0 and on its routed database. For
each of the 8 macros it adds an inverter on ``scan_en`` (``eco1_scan_n_K``) and
an AND2 on each of ``ce_in`` and ``we_in`` (``eco1_ce_in_gate_K``,
``eco1_we_in_gate_K``), the last cell before the pin. In the database the
inverter reads the ``scan_en`` buffer nearest to the macro. Equivalence
therefore compares two netlists with the same edit, and the rtl check proves
the layout against the patched RTL.

The ECO stage
-------------

The stage runs in three steps, each writing a database: place
(eco/eco1/place.tcl), route and finish. Place reads the Release 1.1
constraints through a reader of its own, which holds no clock gate pin, so
``scan_en`` is timed at every scan enable, clock gate and memory gate. It
clears fill in a window of 4.3 x 4.5 um beside each macro's ``ce_in`` and
``we_in``, places the 24 cells there with every Release 1.0 cell locked, and
then mends ``scan_en`` hold at FF in rounds. Each round puts a BUFx2 in front
of the failing loads of each ``scan_en`` net, in a window of 4 um by four rows
cleared around them. The first round found 9 scan enables under the 10 ps
target, the worst at -2.9 ps (``rst_early``). A net that a buffer splits loses
its extracted wire, so the loads left on it read earlier, and the rounds went
on until none was left, after 7 rounds and 19 buffers.

.. code-block:: text

   eco1: 24 cells added, 2724 fill cells cleared along the pin edges
   eco1: round 0, 9 scan_en endpoints under the hold target
   eco1: round 7, 0 scan_en endpoints under the hold target
   eco1: 19 delay buffers on the scan_en branches, 3738 fill cells cleared in all

The memory gates needed no delay. The ``scan_en`` tree of Release 1.0 was
never timed, because both modes held ``scan_en`` constant. With the input
delay of 0 counted from the mean clock arrival, its earliest path reaches a
macro pin at 689.5 ps at FF, against a required time of 251.3 ps that holds
the macro's 50 ps and the 8 ps of uncertainty, so 438.2 ps are to spare. The plan's estimate
of 60 ps of delay cells on each branch was not needed.

The route step destroys the wires of the 66 nets that the new cells touch and
runs the detailed router on the database with every other wire in place. It
ended with no violation. The finish step fills the windows again with cells
named ``ECO1_FILLER_*`` and writes the database, DEF, netlist and SPEF.

================================  ==========================================
ECO step                          Run time
================================  ==========================================
place (edit, windows, hold)       172 s
route (66 nets)                   646 s
finish (fill, files)              58 s
all three                         876 s, against 3,994 s for the stages
                                  of Release 1.0 in the same clone
================================  ==========================================

.. image:: eco1_windows.png
   :width: 640
   :alt: cells added by the ECO and its windows

eco/eco1/window_image.py marks the 43 added cells on the die and shows three
windows: the pin edge of g_weight[0] and of g_ring[0], and the densest group
of delay buffers.

.. image:: routed_eco1_release_run.png
   :width: 640
   :alt: routed layout of Release 1.1

The routed layout of Release 1.1 (flow/layout_image.py, layers M2 to M7 with
their straps, M8 and M9 left out).

Figures
-------

The sign-off of npd_eco1 compares the final database with that of Release
1.0 (frozen: ports, pins, pin order, outline, placement and clock tree).

================================  ==========================================
Figure                            Release 1.1
================================  ==========================================
cells added                       43 (16 AND2x2, 8 INVx2, 19 BUFx2, all RVT)
cells moved, removed, resized     0, 0, 0 (goals at most 0)
nets rerouted                     69 (goal at most 200); 66 were
                                  destroyed, the router moved 3 more
fill cleared and placed again     3,738 cleared, 3,634 placed; the command
                                  leaves fill out of its comparison
placed cells                      61,756
``scan_en`` setup, shift SS       +522.9 ps (a scan enable)
``scan_en`` hold, shift FF        +9.1 ps (a scan enable); +438.2 ps at the
                                  memories (ECO report)
memory enables through the gates  setup +344.2 ps at SS, hold +45.5 ps at
                                  FF, mode func (ECO report)
Vt mix                            SLVT 1.0%, LVT 13.2%, RVT 85.8%
================================  ==========================================

Setup and hold WNS by mode and corner, from the sign-off of both levels:

=====  ======  ============  ============  ==========  ==========
Mode   Corner  Setup 1.0     Setup 1.1     Hold 1.0    Hold 1.1
=====  ======  ============  ============  ==========  ==========
func   SS      +30.7 ps      +30.7 ps      +29.5 ps    +29.5 ps
func   TT      +222.2 ps     +222.0 ps     +18.5 ps    +18.5 ps
func   FF      +293.9 ps     +293.8 ps     +10.7 ps    +10.7 ps
shift  SS      +2,492.4 ps   +522.9 ps     +29.5 ps    +29.5 ps
shift  TT      +2,622.2 ps   +943.8 ps     +18.5 ps    +16.3 ps
shift  FF      +2,693.9 ps   +1,196.5 ps   +10.7 ps    +9.1 ps
=====  ======  ============  ============  ==========  ==========

Mode func is unchanged within 0.2 ps. Mode shift now holds the ``scan_en``
paths, which set its setup and hold WNS. The worst paths of Release 1.1 in the
timer's own lines are in eco1_release_timing_paths.md, written by
scripts/timing_record.py from the run's reports after the script learned to
name every database that a run reads.

Tests of the change
-------------------

The scan flush reads the chain order from the SCANDEF and checks ``ce_in`` and
``we_in`` at all 8 macros at every clock edge of the shift, from 3 seeds. On
the Release 1.1 database it passed with no sample other than 0 in 11,487 a
macro. On the Release 1.0 database it fails, and on a SCANDEF with two
elements of chain 5 swapped it fails (``make eco1-planted``):

.. code-block:: text

   g_weight[0].u_ram.u_ram                  3829         1875          911
     simulation: memory scan_flush_tb.dut.g_weight[0].u_ram.u_ram.probe: ce_in x, we_in x with clock 1 at 2.5 ns
     chain 5: position 300 is logit_flip\[2\]$_DFFE_PP_, the SCANDEF lists thresh\[24\]$_SDFFE_PP0P_
   PASS eco1-planted

The capture test loads 3 patterns that obey the ATPG cell constraints (10
registers, the rest random) and one that loads ``u_ingress.w_we`` with 1, and
gives one capture edge with ``scan_en`` at 0:

.. code-block:: text

   load      seed  selected  written  words changed
   obeys        1         0        0              0
   obeys        2         0        0              0
   obeys        3         0        0              0
   breaks       1         1        1              1

The reset_packet run of the Release 1.1 bench shifts five times, resets, and
sends the weights again only where ``scan_out`` moved. In the RTL it never
moves, and the run checks that the weights survived: with the gates removed
from the weight wrapper, or wired as ``ce || scan_en``, the run fails, and it
fails on the Release 1.0 RTL. On the final netlist the chains shift, the
bench follows the reload rule, and the run passes gate simulation from four
starts. The faults check of npd_eco1 plants the removed weight gate in the
patched RTL (caught by the bench) and removes ``eco1_we_in_gate_0`` from the
ECO database (caught by the scan flush).

What failed on the way
----------------------

- The first netlist edit named each inverter's output net after the inverter.
  The database accepts that, but a Verilog netlist does not, and the scan
  flush stopped at compilation (``'eco1_scan_n_0' has already been declared in
  this scope``). The nets are now ``eco1_scan_n_net_K``, and the delay
  buffers' nets ``eco1_scan_delay_N_net``.
- The first windows covered the whole hold strip beside each macro and
  cleared 11,092 fill cells. The second cover 3.24 um beyond the halo and
  2.16 um above and below the pins, and cleared 3,738.
- A trial sign-off of npd_eco1 passed every check but two: record, which the
  release run writes, and frozen, whose exception for fill matched nothing,
  since the command does not compare fill. The exception is gone, and the
  goal on removed cells is 0.

What was not run
----------------

- No ATPG patterns were generated. The capture test covers one capture edge
  from three constrained loads and one that breaks the constraint on the
  weight write enable only.
- The scan flush and capture test are zero-delay simulations, and
  ``scan_en`` switches there at an ideal edge. Its timing rests on sign-off.
- ``make formal`` was not run again, since its proofs read the Release 1.0
  RTL of the sequencer and window, which the patch leaves as they are.
