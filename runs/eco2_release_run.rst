Release 2.1: the decision enable as a metal-only ECO
====================================================

Every register resets to 0, so before the configuration is written all four
thresholds are 0 and a zero logit meets them: a block that receives rounds in
that window takes a flip and a fault decision at every unmasked site.
Release 2.1 adds a decision enable, cleared by reset and set by the write of
THRESH1 of grid Z (address 0x33), and builds it in metal alone on the
Release 2.0 final database from the spare cells that Release 2.0 carries.

The figures below come from the development build: the ECO scripts of
commit ``4325a56`` run on the Release 2.0 database of the Release 2.0
release run (``build/r2/final.odb``, SHA-256 beginning ``d3e1a03bad6b``),
signed off in the runs ``eco2_dev`` (every check) and ``eco2_frozen`` (the
frozen check with its exception). The release run of all four levels, at the
end, gave the same figures.

Before the edit
---------------

The flow's Vt recovery session of Release 2.0 prints ``setup wns -423.3 ps``
where sign-off reads +30.5 ps. No cell, arc or library causes it. The figure
is a stale entry in the timer's incremental record of endpoint slack, left by
the swaps: it names ``u_array.g_row[5].u_row.pair_q[0][86]/SI``, whose real
slack is +788.8 ps, and equals minus its arrival of 423.3 ps. After
``sta::delays_invalid`` the same session reads +30.5 ps, and the same swaps
made in one pass never show it (runs/r2_vt_session_trace.md).

The ECO is timed by sessions of its own, one corner and one mode a session,
which read the SPEF before the SDC as sign-off does (eco/eco2/timing.tcl). On
the Release 2.0 database they agree with the Release 2.0 sign-off exactly,
and eco/eco2/timing_agreement.py fails on a changed figure, a missing report
or a session with two corners loaded (runs/eco2_timing_agreement.md):

=====  ============  ============  ==========
Mode   Item          Sign-off      Session
=====  ============  ============  ==========
func   setup, SS     +30.456 ps    +30.456 ps
func   hold, FF      +11.671 ps    +11.671 ps
shift  setup, SS     +502.766 ps   +502.766 ps
shift  hold, FF      +11.671 ps    +11.671 ps
=====  ============  ============  ==========

In Release 2.0 the worst path into the decision stage registers runs from
``logit_grid`` through the threshold compare to ``stage_toggle[38]`` with
+31.2 ps of setup at SS, 0.8 ps behind the parser's clock-gate path. The
cone from the center valid register to those registers has +413.4 ps, so the
enable joins decide beside the center valid and not after the compare.

Gate mapping
------------

The edit finds every signal from register names and from the cells' Liberty
functions (eco/eco2/gates.tcl):

- ``reg_we`` leaves its register only as ``QN``, so a spare inverter beside
  the register gives the true strobe.
- Synthesis left a decode net of address 0x33 in the write enable of
  ``thresh[48]`` to ``thresh[63]`` (THRESH1 of grid Z). The edit evaluates
  every net in that register's fan-in over the 64 addresses and takes the one
  that is true for 0x33 alone. It is an AND2 of an AND4 of ``!a2``, ``!a3``,
  ``a4`` and the grid select, and a NOR2 of ``!a0`` and ``!a1``.
- ``rst_config`` has a true copy from an inverter that drove nothing in
  Release 2.0.
- The decide cone reads the center valid inverted, on a buffered net of 13
  loads. One load, pin B of an OR4x1, reaches the decision stage registers
  (42 of them and nothing else). ``rec_valid`` reads the true center valid
  through a NAND2 and keeps it (finding G3).

The strobe is ``NAND2(reg_we, decode)``, low when active. The next state is
``AOI22(rst_config, rst_config, enable_n, strobe_n)``, the flop stores the
enable and gives ``enable_n`` on ``QN``, and the decide gate is
``AO22(center_valid_n, center_valid_n, enable_n, enable_n)``, which ORs the
inverted enable into the inverted center valid at the OR4's input. The
synthesized netlist gets the same cells under the same names, with a
DFFHQNx1 for the flop, and equivalence passes against it.

The spares
----------

The flop was chosen among the spare flops within 40 um of the decode by the
difference between its clock arrival and the mean arrival of the 50
registers that it talks to, plus its distance:

.. code-block:: text

   eco2: 50 registers talk to the enable, mean clock arrival 198.3 ps at FF
   eco2: candidate spare_21_flop0   skew   0.6 ps,  24.8 um from the decode
   eco2: candidate spare_14_flop1   skew   0.8 ps,  31.2 um from the decode
   eco2: candidate spare_20_flop0   skew   3.0 ps,  15.2 um from the decode
   eco2: flop     spare_20_flop0     SDFHx1_ASAP7_75t_R
   eco2: nand     spare_20_nand1     NAND2x1_ASAP7_75t_R
   eco2: aoi      spare_20_aoi0      AOI22x1_ASAP7_75t_R
   eco2: inverter spare_9_inv0       INVx1_ASAP7_75t_R
   eco2: ao       spare_27_ao0       AO22x1_ASAP7_75t_R
   eco2: scan hop chain 4 position 327 lane_act\[85\]$_SDFF_PP0_ -> lane_act\[28\]$_DFF_P_ added 8.311 um
   eco2: hold round 0, 1 pins under 10 ps at FF
   eco2:   lane_act\[28\]$_DFF_P_/SI                   8.7 ps, spare_20_buf0 in front

The groups lie 30 to 60 um apart here, closer than the 100 to 150 um of
finding G1, so no net needs a repeater. The flop joins chain 4, one of the
six of 924 flops, at the hop that adds the least SI wire, and its ``SE``
joins the nearest ``scan_en`` branch. The hop after it had 8.7 ps of FF hold
before routing, under the 10 ps target, and takes the group's BUFx2.

New nets at SS
--------------

From eco/eco2/new_nets.tcl on the final database, with the routed wire, at
SS in mode func:

=======================  ==========================  =======  =====  =======  =======
Net                      Driver                      Wire um  Loads  Load fF  Slew ps
=======================  ==========================  =======  =====  =======  =======
eco2_reg_we              spare_9_inv0 (INVx1)        57.7     1      9.57     153.6
eco2_strobe_n            spare_20_nand1 (NAND2x1)    1.1      1      1.25     52.0
eco2_enable_next         spare_20_aoi0 (AOI22x1)     1.2      1      0.70     57.5
eco2_enable_n            spare_20_flop0 (SDFHx1)     57.3     4      9.16     152.3
eco2_center_valid_n      spare_27_ao0 (AO22x1)       6.4      1      1.52     33.9
eco2_hold_0              spare_20_buf0 (BUFx2)       5.3      1      1.59     22.9
rst_config               INVx1, gains the AOI22      52.9     2      13.28    222.2
net5253 (center valid,   BUFx6f, gains the AO22      147.6    13     33.72    123.8
inverted)
=======================  ==========================  =======  =====  =======  =======

Every net is within the 320 ps slew limit and the capacitance limit of its
driver, and the longest net driven by an x1 spare has 57.7 um of wire. The
new paths have at least +298.8 ps of setup at SS (``rst_config`` to the
enable flop) and +51.9 ps of hold at FF (the enable flop to
``lane_act[28]/SI``); the path from the enable flop into the decision stage
registers has +358.5 ps at SS.

Masks
-----

From eco/eco2/masks.py, Release 2.0 against Release 2.1 (a via counts on its
cut and on both metal layers):

=====  =======  =====
Layer  Removed  Added
=====  =======  =====
M1     47       59
V1     47       59
M2     393      411
V2     210      215
M3     397      496
V3     38       92
M4     66       203
V4     4        42
M5     9        66
V5     2        2
M6     3        3
=====  =======  =====

No other layer and no power shape changes. Every M1 shape that changed is
the pad of a V1 via at a pin that the ECO connects or cuts. The sign-off
command counts those as M1 changes (15 nets), which no ECO can avoid when the
cell pins lie on M1, so signoff/npd_eco2.toml names the 15 nets under
``frozen.except`` with the reason and ``make eco2-masks`` fails if any other
M1 shape changes. The M6 and V5 changes belong to the inverted center valid,
which ran on M6 in Release 2.0 and is routed again whole.

18 nets changed their wires: the 16 that the edit touched and two that it
did not, the clock leaf net ``clknet_tree_143`` and ``_37194_``, which the
router moved on M1 to M4 to clear spacing to the new wires. Routing again
with every other wire marked FIXED moved the same two nets, so the marking
has no effect on the router. Sign-off counts 19 nets rerouted, against a
goal of at most 40.

The ECO windows are drawn in runs/eco2_windows.png (eco/eco2/window_image.py)
and the routed layout in
runs/routed_eco2_release_run.png (flow/layout_image.py, from the release run).

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 19
   * - setup at SS, func
     - +30.5 ps
     - +30.5 ps
   * - hold at FF
     - +11.7 ps
     - +11.6 ps
   * - scan_en setup at SS, shift
     - +502.8 ps
     - +502.7 ps
   * - chains
     - six of 924, two of 925
     - five of 924, three of 925
   * - clock insertion and skew at SS
     - 295.0 and 39.2 ps
     - 295.0 and 39.3 ps
   * - standard-cell area
     - 7,974.7 um2
     - 7,974.7 um2
   * - power at TT
     - 65.90 mW
     - 65.90 mW
   * - spares used, coverage of the groups
     - none, 22.3 um
     - 6, 22.3 um
   * - IR drop, Vt mix
     - 1.25%, SLVT 1.2% RVT 84.1%
     - the same

After the ECO the nearest unused AO22x1 can lie 31.5 um from a row point and
the nearest AOI22x1 or BUFx2 25.8 um, since those kinds stand once in each
group.

The sign-off run ``eco2_dev`` passed every check but ``frozen`` (the M1 via
pads, before the exception was written) and ``record`` (no row for npd_eco2
in runs/signoff.csv before a record run), with the figures

.. code-block:: text

   figures: bench_round_cycles=751 synth_cells=54243 die_area_um2=28904 core_area_um2=27425 cell_area_um2=7974.7 wire_length_um=4.2271e+05 power_mw=65.9 period_ns=1 setup_slack_ns=0.030473 hold_slack_ns=0.011626 timed_endpoints=39664 exceptions=1 excepted_endpoints=0

and ``eco2_frozen`` passed the frozen check with the exception
(``layer/M1: frozen.except allows 15 changes``). The fault of the enable set
by THRESH1 of grid X failed the bench, and the fault of the flop left out of
its chain runs at a release only. The project's checks and ``make
eco2-planted`` passed on the development build.

Not run or not met
------------------

- The seven enable tests run in three of the twelve bench runs; no
  gate-level run of them was made beyond sign-off's gatesim.
- The flow's Vt recovery summary was not fixed, since the flow is frozen for
  Releases 1.0 and 2.0.
- A three-corner session reads TT and FF setup about 4.2 ps below sign-off;
  the one-corner sessions that the ECO uses agree. The difference was not
  traced.

The release run
---------------

The release run is one build of commit ``91b40dd`` on a fresh clone with an
empty build folder and the locked limits beside it (a first start on
``4325a56`` was stopped after 14 minutes to add the planted checks of
Releases 1.1 and 2.0 to ``make signoff``):

.. code-block:: text

   make signoff NUM_THREADS=8 CPUS=0-6 ECO1_CPUS=0-6 R2_CPUS=7-14 RECORD=1

It built Release 1.0 and its ECO on CPUs 0 to 6 and, beside them on CPUs 7 to
14, Release 2.0 and then the ECO of Release 2.1 beside the sign-off of
Release 2.0. It took 13,330 s (3 h 42 min) and ended with status
0. Each level wrote runs/signoff.csv in a record run of its own
and was then signed off with the release bars:

.. code-block:: text

   SIGNOFF PASS npd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS npd_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS npd_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS npd_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   figures: bench_round_cycles=751 synth_cells=54243 die_area_um2=28904 core_area_um2=27425 cell_area_um2=7974.7 wire_length_um=4.2271e+05 power_mw=65.9 period_ns=1 setup_slack_ns=0.030473 hold_slack_ns=0.011626 timed_endpoints=39664 exceptions=1 excepted_endpoints=0

Release 2.0 was laid out again bit for bit (``build/r2/final.odb`` SHA-256
beginning ``d3e1a03bad6b``, as ``make eco2-start`` checks), and the ECO chose
the same cells and touched the same 16 nets as in the development build, so
the figures above are those of the release run as well. The Release 1.0
stage hashes passed with the SDC files compared with their library-cell
derates sorted. At npd_eco2 both faults were caught: the enable set by
THRESH1 of grid X failed the bench, and the flop left out of its chain failed
the scan flush (``the record lists spare_``). Every own check passed at every
level, and the planted checks of Releases 1.1, 2.0 and 2.1 ran inside the
run and caught their planted inputs. The ECO's timing sessions agreed with
the Release 2.0 sign-off of the run within 0.1 ps in both modes. The ECO
window picture and the routed layout are redrawn from the release run
(runs/eco2_windows.png, runs/routed_eco2_release_run.png).
