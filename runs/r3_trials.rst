Release 3.0 trials at 833 ps
============================

Release 3.0 runs the Release 2.1 function at 833 ps at SS. Before any RTL cut,
the growth from a stage's logic to its routed delay and the offset between
gated and free-running clock branches were measured on the Release 2.0
database. The Release 2.1 RTL was then synthesized at 833 ps and placed on the
Release 2.1 footprint, with scan flops, clock gates, 5% OCV and the clock
uncertainty, in LVT with SLVT on the clock alone. Each trial was read by unit
and stage, and the RTL was cut where the projected routed slack fell short.
All figures are at SS in mode func.

Growth and clock offset on Release 2.0
--------------------------------------

r3/growth.tcl timed the Release 2.0 synthesized netlist without wires and its
LVT closure point (build/r2/route_repair.odb with its extraction), and
r3/growth.py joined them by register name. The table holds the 300 worst
routed register-to-register endpoints of each unit. Growth is the routed
delay, from the launch clock pin to the D pin, less the no-wire delay of the
same endpoint, without derates. All 1,606 endpoints matched.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 12 14 18

   * - Unit
     - Endpoints
     - Median growth (ps)
     - 90th percentile (ps)
     - Growth at the worst stage (ps)
     - Worst routed stage (ps)
   * - top level
     - 300
     - 255.1
     - 310.0
     - 291.0
     - 741.8
   * - ``u_array``
     - 300
     - 110.7
     - 177.1
     - 262.2
     - 703.5
   * - ``u_config``
     - 1
     - 185.5
     - 185.5
     - 185.5
     - 641.3
   * - ``u_decision``
     - 86
     - 83.7
     - 182.3
     - 180.5
     - 702.8
   * - ``u_egress``
     - 261
     - 38.6
     - 43.7
     - 199.1
     - 425.1
   * - ``u_ingress``
     - 27
     - 159.5
     - 199.5
     - 210.8
     - 680.6
   * - ``u_sequencer``
     - 58
     - 108.0
     - 156.8
     - 124.3
     - 684.3
   * - ``u_window``
     - 300
     - 249.4
     - 282.0
     - 228.2
     - 698.2
   * - clock-gate enables
     - 17
     - 175.9
     - 245.3
     - 273.2
     - 709.2

The array's multiply stages (``pair_q``) grow by about 100 ps, as the plan
assumed, but the broadcast and control stages grow by 180 to 270 ps
(``lane_act`` 272 ps, the window's column registers 227 to 253 ps), and routed
clock-to-Q on the worst array stages is 113 ps at the median against the 90 ps
of the 1.0 budget. A single growth figure per stage would therefore be wrong
in both directions.

r3/clock_offset.tcl read the clock latency at every register on the same
database. The free-running registers see 255.7 to 281.4 ps and the gated ones
256.4 to 295.0 ps. Over the real paths between the two kinds, the capture
clock less the launch clock, net of reconvergence pessimism, is at worst
-26.5 ps from free to gated and -44.8 ps from gated to free, against -25.8 ps
within one branch. The budget's 80 ps for this offset is therefore
conservative. A clock-gate enable, however, is checked at its gate's clock
pin, 90 to 214 ps into the tree, so enable paths lose 145 to 190 ps of the
cycle. That was the worst path of Release 2.0 (``read_slot`` to the enable of
``g_stage[3]``, +28.0 ps at its LVT closure point).

Projection from a placement
---------------------------

Ideal-clock placement slack overstates the routed slack by the clock tree,
the wires and the gate enables, so each trial placement was projected with
the loss that Release 2.0 itself showed between its detailed placement and its
LVT closure point. make r3-trial runs r3/trial_report.tcl on the trial and on
the two Release 2.0 databases and r3/trial_projection.py on the three. Each
endpoint loses what the endpoint of the same name lost in Release 2.0, or the
90th percentile of its unit and kind (register, clock-gate enable, macro pin,
output) where Release 2.0 has no such endpoint.

A logic cell is projected to RVT when its projected slack is at least a
quarter of the rest of its path, which at 833 ps is 157.6 ps. RVT is about 25%
slower than LVT at SS. The same rule applied to the Release 2.0 placement at
1,000 ps gives 85.4% RVT, where its recovery reached 84.1%.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 12 14 12 14

   * - Trial
     - RTL
     - Placed WNS (ps)
     - Projected worst (ps)
     - Projected RVT
     - Cell area (um2)
     - Flops
   * - 1
     - Release 2.1 as it is
     - +42.3
     - -52.2
     - 50 to 62% (estimate before the calibration)
     - 7,669.7
     - 7,455
   * - 2
     - parallel grid compare in the decision unit, two copies of the
       parser's read pointer, ready selected last in the egress
     - +41.3
     - -80.0
     - 70.6%
     - 7,745.3
     - 7,456
   * - 3
     - each skid slot decoded in place, payload pop without the header
       decode, XOR form of the correction output register
     - +55.9
     - -36.6
     - 68.6%
     - 7,727.0
     - 7,456

Every trial ran the sustained workload in 751 cycles, so no trial added a
cycle to the round. The cell area counts no spares, which the flow adds after
global placement.

Trial 1. The Release 2.1 RTL placed at +42.3 ps, inside the 5% window of the
plan, but the projection showed 33 endpoints below 0 ps. The parser lost most:
``read_slot`` drives 64 multiplexers through an inverter and a BUFx3 before
the header decode, and the decode, the pop and the next state of the parser
take the rest of the cycle (-52.2 ps projected into ``beat``, ``last_beat``
and ``state``). ``cor_ready`` reaches the correction output register through
the enable of its 33 bits (-21.1 ps). The threshold compare of the decision
unit was at +28.0 ps, where ``logit_grid`` selects 72 bits of mask and
threshold through a BUFx6f of fanout 40 ahead of the compare, and the decide
term then fans out to 40 toggle bits.

Trial 2. The decision unit compares the logits with both grids' thresholds
side by side and lets ``logit_grid`` pick the result last; its decisions are
registered as two bits and meet the site and neighbor masks in the residual
update, so the 40-bit fanout left the compare (decision registers from +28.0
to +137.8 ps projected). Two registered copies of the parser's read pointer
took its load. The copies removed the buffer but not the decode, and the
clock-gate enables of the round and weight staging registers, which waited
for the pop through the decode, fell to -80.0 ps. Synthesis folded the
egress change back into a register enable, which gained nothing.

Trial 3. Each skid slot is decoded where it stands and the read pointer picks
the decoded result, so the multiplexer left the decode. A payload beat is
never blocked, so its pop is the head valid and the parser state alone, which
takes the header decode out of every clock-gate enable (the ingress enables
went from -80.0 to +158.1 ps projected). The correction output register is
written as an XOR of its two next values, which synthesis cannot fold into an
enable, and ``cor_ready`` moved from -21.1 to +13.3 ps projected. The worst
projected endpoints left were the read-pointer copies themselves (-36.6 ps,
projected with the 90th percentile of the parser, as Release 2.0 had no such
register) and the residual output register (-7.5 ps from ``res_ready``).

The layout run takes the RTL of trial 3 with the XOR form on the residual
output register too. Its placement and routed figures are in
runs/r3_run.rst.

Not done
--------

- No trial cut the array, the requantizer or the sequencer. Their projected
  routed slack stayed above +46 ps in every trial, and the projected RVT share
  stayed near 70%, so the cuts of two adder-tree levels that the plan
  assumed were not needed. The plan's 1,500 added registers were not added,
  and Release 3.0 has one more flop than Release 2.1.
- The projection holds the Release 2.0 growth. Release 2.0 closed its paths
  at 1,000 ps, so the growth of an endpoint that had slack there includes
  repair that was never needed, and the projection is pessimistic for them.
  It knows nothing of the clock tree of the trial.
- Trial 1's RVT figure was taken before the calibration against Release 2.0
  and with a fixed growth of 35 to 65 ps.
