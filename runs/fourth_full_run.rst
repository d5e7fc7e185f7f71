Fourth full run: one make signoff from a clean checkout
=======================================================

The fourth full run is the first that was built in one piece. A fresh clone of
commit ``6bd4ff4`` with an empty build folder ran

.. code-block:: text

   make signoff NUM_THREADS=8 RECORD=1

which synthesized the RTL, ran every stage to GDS, ran the whole
``signoff run signoff/npd.toml`` with ``--record``, and then the own checks.
The verdict was SIGNOFF PASS, and every own check passed. The run took 1 hour 36 minutes on
seven cores at eight threads. runs/signoff.csv holds the figures it recorded.

Changes since the third run
---------------------------

Register names. Synthesis now gives each flip-flop the name of the register
bit that it drives (``splitnets`` and ``rename -wire`` ahead of
``dfflibmap``). The RTL check pairs every register and every macro input, and
the two registers that it had listed as different in the third run were an
effect of the missing names. The netlist has 53,888 cells instead of 54,501.

Clock tree. The tree builder delayed every branch to match the deepest one,
behind the array's clock gate, and reached 435.4 ps of insertion delay. The
cts stage now builds the tree itself: a trunk of SLVT repeaters from the
southwest pin to a hub beside the array's clock gate, one subtree of equal
depth under each of the 17 clock gates and under the 397 free-running
registers, leaf clusters of at most 40 registers within 20 um, and delay
buffers in front of early leaf subtrees. The SRAMs hang at the depth of the
registers around them.

Vt recovery. A new stage between route repair and finish moves logic cells to
RVT by slack, as described under Timing budgets in the specification.

Outline. The floorplan sized the core from the synthesized area, so the
smaller netlist shrank the die. The core is now fixed at the outline recorded
at RTL freeze.

Results
-------

Sign-off figures are from the whole run at SS, TT and FF in modes func and
shift; clock figures from ``checks/clock_tree.tcl`` on the final database and
its SPEF.

====================================  ================  ==================
Figure                                Third run         Fourth run
====================================  ================  ==================
verdict                               SIGNOFF FAIL      SIGNOFF PASS
setup WNS, all modes and corners      +19.8 ps          +30.2 ps
hold WNS, all modes and corners       +3.7 ps           +10.9 ps
clock insertion at SS (own check)     435.4 ps          291.8 ps
clock skew at SS (own check)          109.3 ps          42.8 ps
clock skew (sign-off figure)          108.6 ps          40.8 ps
clock-pin slew (sign-off figure)      54.8 ps           37.6 ps
registers paired by the RTL check     2,331 of 3,635    all
Vt mix, SLVT / LVT / RVT              0 / 100 / 0%      1.0 / 13.2 / 85.7%
placed cells                          65,108            61,751
utilization                           59.8%             59.0%
router violations, DRC markers        0, 0              0, 0
static IR drop                        1.00%             1.06%
power, workload at TT                 65.6 mW           66.5 mW
====================================  ================  ==================

The die is 207.468 x 139.320 um (28,904.4 um2) with a core of 203.148 x
135.000 um, as recorded at RTL freeze.

.. image:: routed_fourth_full_run.png
   :width: 420

The picture is written by ``flow/layout_image.py`` from the run's GDS.

Clock tree
~~~~~~~~~~

=======  ======  =================  ==========  ====================
Corner   Mode    Insertion delay    Skew        Worst tree-pin slew
=======  ======  =================  ==========  ====================
SS       func    291.8 ps           42.8 ps     71.3 ps
SS       shift   291.8 ps           42.8 ps     71.3 ps
FF       func    200.9 ps           30.2 ps     64.8 ps
FF       shift   200.9 ps           30.2 ps     64.8 ps
=======  ======  =================  ==========  ====================

The own check measures without derates, against 350 ps and 80 ps at every
corner and mode. Sign-off gives a mean arrival of 264.0 ps at SS, 40.8 ps of
skew, 37.6 ps of slew at the clock pins at TT (limit 60 ps), and the port
registers within 20.2 ps of the mean arrival (limit 50 ps). The worst
tree-pin slew is at a buffer input, and the SDC sets no limit on it.

The cts stage placed 858 clock buffers, of which 244 are delay
buffers from two balancing passes; the latest sink was estimated at 334.6 ps
before the hold repair. Route repair upsized 2 leaf buffers and split 2 leaves
to hold clock-pin slew under 52 ps at the worst corner, below the 60 ps limit,
because the reroute after it and sign-off's extraction both read higher.

Vt recovery
~~~~~~~~~~~

Lines from reports/vt_recover.txt:

.. code-block:: text

   before     cells 61751  SLVT 1.0%  LVT 99.0%  RVT 0.0%  setup wns 36.6 ps  hold wns 6.7 ps
   leakage at TT 96.3 uW in standard cells, 1031.2 uW in macros
   step over  400 ps:  29047 cells to RVT,     0 back to LVT
   step over  300 ps:  18606 cells to RVT,     0 back to LVT
   step over  200 ps:   4695 cells to RVT,   124 back to LVT
   step over  150 ps:    644 cells to RVT,   129 back to LVT
   step over  100 ps:    284 cells to RVT,    73 back to LVT
   back to LVT for slew or load 3
   slew and load violations 0 before, 0 after
   after      cells 61751  SLVT 1.0%  LVT 13.2%  RVT 85.7%  setup wns 30.2 ps  hold wns 10.9 ps
   leakage at TT 55.3 uW in standard cells, 1031.2 uW in macros

The SLVT cells are the clock tree's trunk, branches and leaves. The macros'
models carry most of the leakage, so the block's total leakage falls by only
about 4%.

Worst paths
~~~~~~~~~~~

=====  =====  =======================================================  ==========
Mode   Check  Path                                                     Slack
=====  =====  =======================================================  ==========
func   setup  SS: sequencer issue register ``iss_grid`` to the window  +30.2 ps
              lane register ``lane_act[48]``
func   setup  FF: ``res_ready`` to the residual output register        +285.9 ps
              ``res_data[4]``
func   hold   SS: requantizer offset register of channel 7 to the      +28.9 ps
              scan input of configuration register ``l1_bias[227]``
func   hold   FF: the same path                                        +10.9 ps
shift  setup  SS: ``res_ready`` to ``res_data[4]``                     +2,443.2 ps
shift  hold   the same paths as func                                   as func
=====  =====  =======================================================  ==========

At TT the worst setup path is ``res_ready`` to ``res_data[4]`` (+201.5 ps) and
the worst hold path is the one above (+18.4 ps).

The clean checkout had no lock folder beside it, so that run listed the lock
check as not applicable and wrote the record without comparing it. A second
whole run on the same database, from the working tree at commit ``00cc18c``
(which adds this record and runs/signoff.csv), compared both and gave SIGNOFF
PASS with 29 checks passed, lock and record included. ``make views`` then
wrote the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC)
from the same database.

Runs that led to it
-------------------

A trial of the same flow with the tree builder's clock tree, on the placed
database of the new netlist, failed three checks. LVS and DRC found 14 router
patches missing from the GDS (with thousands of routing-rule markers), because
the Vt recovery stage extracted parasitics before it wrote its database, which
drops the patches; the stage now reads the parasitics that route repair
extracted from the same wires. The clock-pin slew at TT was 63.1 ps on 11 of
7,394 pins, where the leaf repair had judged 60 ps ahead of the reroute; its
target is now 52 ps. After the recovery fix, the same trial still had one
corner-spacing marker on M3 in the routing check, which the fourth run does
not have.

A clean run of commit ``5d261af``, whose floorplan still followed the
synthesized area, gave SIGNOFF PASS and passed every own check, on a die of
206.172 x 139.320 um (28,723.9 um2): setup +30.6 ps, hold +1.9 ps, clock
insertion 320.9 ps and skew 67.4 ps at SS. The outline was then fixed and the
fourth run made.

Open
----

- The locked ``cells`` of 98,000 is a ceiling at twice the specification's
  estimate of about 49,000 synthesized cells, because synthesis settings
  alone move the count by half. It bounds no requirement of the
  specification. The run listed it in signoff/pending as lock-cells, a row
  that has since been removed.
- The RTL check rests 605 of 23,546 compare points, in the array's
  multipliers, on its random runs instead of a proof.
- Two mutants survive (``u_window.load_valid`` stuck at 1, and bit 0 of
  ``act_site`` in the row-1 ``next_column`` select). ``make mutant-lockstep``
  simulates each beside the original RTL over every bench run and finds no
  output difference in any cycle. ``make formal`` proves for the sequencer
  and the window that neither changes a word that the array uses; that the
  array reads ``lane_act`` only after layer-1 and layer-2 steps rests on
  reading its RTL.
- The hold margin at FF is 10.9 ps after extraction by sign-off.
