Release 2.0 trace: where the hold buffers and the power go
============================================================

Release 1.1 carries 8,388 BUFx2 hold buffers from the Release 1.0 flow
(2,781 inserted at the clock tree stage, 172 at global route and 5,435 at
route repair) and 19 more from its ECO. Before any Release 2.0 setting was
chosen, the Release 1.0 flow was traced on its own databases at commit
7554617: hold at the clock tree stage before its repair, the flow's
extraction and timing against sign-off's on the routed database, the slack
that the route repair's full re-route moves, and the power of Release 1.1 by
group. The scripts are committed, and each was seen to fail on a bad input.

Hold at the clock tree stage
----------------------------

``scripts/trace_pre_hold.tcl`` reruns the clock tree stage of the Release
1.0 build unchanged up to its hold repair and writes that database. Its
inputs and settings give the stage's own fingerprint, and its log equals the
stage's log line for line up to the repair. ``scripts/hold_trace.tcl`` then
times FF hold as the repair does (func constraints, scan_en free, placement
parasitics) and classes every endpoint below 20 ps by the leaf buffers and
clock gates of its launch and capture clocks.

.. code-block:: text

   Hold endpoints at FF below 20.0 ps: 5800 (below 5.0 ps at any corner: 2182, the count the stage's hold repair starts from)
   class        relation        <0    0-5   5-20  total   need@5  need@20    data    skew   hold
   data_pin     cross_gate      79     73    335    487      844     5291    42.5    19.7    5.7
   data_pin     port           130      0      0    130     4207     6157     0.0     0.0    5.1
   macro_input  cross_gate     461    107    232    800    10372    20861    83.0    31.0   50.0
   macro_input  same_gate       96      6     23    125     1372     3026    62.8     9.1   50.0
   scan_hop     cross_gate     669    521    767   1957     8567    33620    34.1    17.8    5.4
   scan_hop     same_gate        8     21    807    836       93     5048    34.1     6.6    5.5
   scan_hop     same_leaf        0      0   1426   1426        0     3569    31.6     0.3    5.8

(need: summed delay missing to the margin, in ps; data, skew and hold:
means in ps.) Three causes stand out.

- The chains are stitched by location, so 28% of the 7,386 scan hops cross
  a clock gate. Those hops have a median skew of 16.3 ps and hold 669 of the
  677 failing hops. No hop within one leaf fails at 5 ps (minimum slack
  14.1 ps), but 37% of them fail at 20 ps.
- The memories hang on the free tree at leaf depth, behind a long wire that
  scales less with the corner than the registers' buffers do, so at FF they
  are clocked 31 ps after the registers that feed them, on top of their
  50 ps hold time. 925 memory inputs fall below 20 ps.
- 130 input-port paths fail by up to 37 ps, because the port budget counts
  from the register at the mean clock arrival and the ingress registers are
  clocked later than it.

Extraction and timing against sign-off
--------------------------------------

``scripts/rc_compare.py`` compares the flow's SPEF of the Release 1.0 final
database with the one that sign-off extracted from the same database, net
by net. They are equal: the flow's session already sets the platform's via
resistances, which are the ones that sign-off sets.

.. code-block:: text

   common 62909, reference only 0, other only 0
   == signal nets: 62024
   cap total 69204.578 fF -> 69204.578 fF ratio 1.0000
   res total 20264956.3 ohm -> 20264956.3 ohm ratio 1.0000

``scripts/slack_compare.tcl`` times the same database with either SPEF.
FF hold is 10.72 ps and SS setup 30.67 ps in the flow's session, against
10.72 and 30.68 ps at sign-off. The comment in the Release 1.0 settings that
sign-off's extraction reads 10% above the flow's is therefore wrong, and no
extraction setting needs to change.

What the margin has to cover is the route repair's own method. It repairs on
the extraction of the detailed route and then routes every signal wire
again. ``scripts/hold_margin.tcl`` and ``scripts/hold_margin.py`` take the
8,987 endpoints that the repair left alone (20 to 80 ps before it) and count
how far they moved:

.. code-block:: text

   re-routed minus before repair (ps)
   endpoints     count      min     p0.1       p1       p5   median
   all            8987   -13.63   -12.57   -11.00    -2.58    -0.09
   final minus before repair (ps)
   all            8987   -11.47    -6.16    -2.67    -1.36     3.97
   re-routed database: margin 12.70 ps for 99.9% of endpoints, 13.63 ps for every endpoint
   final database: margin 6.19 ps for 99.9% of endpoints, 11.47 ps for every endpoint

Vt recovery gives back part of the loss, but that credit depends on the
later stages of a different layout. The route repair margin of Release 2.0
is therefore 13 ps, which covers the re-route alone for 99.9% of endpoints,
in place of the flat 20 ps.

Power of Release 1.1 by group
-----------------------------

``scripts/power_groups.py`` sums sign-off's per-instance power of the
Release 1.1 release run (TT, workload activity). The groups add up to
sign-off's total exactly.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - power (mW)
     - share
   * - clock network
     - 884
     - 6.055
     - 9.1%
   * - registers
     - 7,394
     - 9.169
     - 13.8%
   * - hold cells
     - 8,407
     - 0.477
     - 0.7%
   * - macros
     - 8
     - 41.371
     - 62.2%
   * - other logic
     - 45,058
     - 9.457
     - 14.2%
   * - total
     -
     - 66.529
     -

The hold cells draw 0.48 mW, of which 0.45 mW is on the scan inputs, so
removing them alone does not reach 66.0 mW. Within the clock network the
leaf buffers (401 BUFx12f) take 3.27 mW, the branch buffers (212 BUFx16f)
2.19 mW and the 244 balance buffers 0.39 mW.

Fixes chosen
------------

- Chains stitched again after the tree in its order (``CTS_SCAN_RESTITCH``).
- Memories left out of the balance and clocked from two levels above the
  leaves through a tap beside the branch driver and a buffer at the memory
  (``CTS_MACRO_LEVELS``, ``CTS_MACRO_UNBALANCED``). The memory inputs have
  at least 272 ps of setup slack at SS in Release 1.0 to give.
- Route repair margin 13 ps, derived above.
- scan_en repaired in mode shift as the Release 1.1 constraints time it
  (``CTS_SHIFT_REPAIR``), and those constraints read as written in the
  flow's own sessions (``SHIFT_GATE_CASE = 0``).

On the first Release 2.0 placement the same trace at the clock tree stage
gives 230 endpoints below 5 ps, against 2,182 in Release 1.0:

.. code-block:: text

   Hold endpoints at FF below 20.0 ps: 4064 (below 5.0 ps at any corner: 230, the count the stage's hold repair starts from)
   data_pin     port           130      1      0    131     3458     5423     0.0     0.0    6.0
   macro_input  cross_gate       0      0    102    102        0      557    56.7   -15.9   50.0
   scan_hop     cross_gate      15     20     44     79      201     1146    36.6    18.4    4.7
   scan_hop     same_leaf        0      0   2910   2910        0     6768    31.7     0.3    5.7

The input-port paths remain, and they are left to the hold repair.
