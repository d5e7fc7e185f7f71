Sphalerite-NPD integration notes
================================

Sphalerite-NPD is delivered as a flat hard block, one instance for each
distance-9 logical patch. Its outline is 207.468 x 139.320 um around a core of
203.148 x 135.000 um. The input stream comes from the readout aggregator on the
west edge. The residual stream goes to the matching decoder and the correction
stream to the Pauli frame unit, both on the east edge. The scan ports are on
the south edge. The ports, packets, records and reset edges are given in the
Sphalerite-NPD interface document, and the block's design and budgets in the
Sphalerite-NPD specification.

Figures that come from a run are those of the release run, the full sign-off
run whose database the hand-off views are built from. Figures that follow from
the committed settings, such as the outline, layers, pin slots and grid
pitches, hold for every build.

Release 1.1 is an ECO on the Release 1.0 layout that changes scan alone.
``scan_en`` now keeps the eight SRAM macros deselected while the chains shift,
and it is timed as an input in mode shift (Scan). Its sign-off holds the pins,
the outline, the placement and the clock tree to those of Release 1.0, and
Release 1.0 stays buildable as released.

Release 2.0 is a second layout of the Release 1.1 function on the same
outline, with the same ports, pin slots and power grid. Its chains are
stitched again in the order of the clock tree, its memories are clocked
ahead of the registers, it carries about a tenth of the hold buffers of
Release 1.1, and it holds spare cells for metal-only changes (Spare cells).
Its views are built from its own database in build/r2/views.

These notes hold for every release except where one is named, and their
figures are those of the Release 1.0 release run unless they are marked as
Release 1.1 or 2.0.

Ports
-----

Every output comes from a register. Every input except ``res_ready`` and
``cor_ready`` goes straight to a register, and the two ready inputs drive the
load enables of their output registers, so no path runs from an input to an
output. Every port meets a buffer before any logic. Pins are 0.024 um wide and
reach 0.2 um into the outline. Positions are pin centres in the abstract LEF,
measured from the southwest corner of the outline.

.. list-table::
   :header-rows: 1
   :widths: 34 12 30 24

   * - Ports
     - Edge, layer
     - Position (um)
     - Neighbour
   * - ``clk_core``
     - west, M4
     - y = 2.652
     - chip clock spine
   * - ``rst_core_n``
     - west, M4
     - y = 4.476
     - chip reset controller
   * - ``in_valid``, ``in_ready``, ``in_data[63:0]``
     - west, M4
     - y = 5.148 and 5.820, then 6.492 to 48.252
     - readout aggregator
   * - ``cor_valid``, ``cor_ready``, ``cor_data[31:0]``
     - east, M4
     - y = 3.132 and 5.148, then 7.116 to 68.652
     - Pauli frame unit
   * - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - east, M4
     - y = 70.188 and 71.196, then 72.204 to 136.668
     - matching decoder
   * - ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` in turn for k = 0
       to 7
     - south, M5
     - x = 9.036, then 14.748 to 100.860
     - chip scan access

Clock
-----

``clk_core`` enters on the west edge at the southmost pin slot, on M4, next to
the southwest corner. It is the only clock of the block, at 1.0 GHz in mode
func and 200 MHz in mode shift on the same pin, and every register takes its
rising edge. Sign-off assumes a 50% duty cycle and carries 30 ps of setup and
8 ps of hold uncertainty, which must cover the jitter of the clock that the chip
delivers to the pin.

The port budgets count from the mean arrival of the clock at the block's
registers, not from the pin. The chip must therefore balance its tree so that
the edge reaches the block's pin earlier than the neighbours' port registers by
the block's mean arrival. The Liberty models carry this latency as minimum and
maximum clock-tree paths from the pin, and a chip timer that reads them applies
it by itself. The table gives the latency of the release run in ps, without
derates, for a rising and a falling edge at the pin.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Source
     - SS
     - FF
   * - Liberty models, rise, min to max
     - 228.0 to 284.0
     - 158.2 to 198.3
   * - Liberty models, fall, min to max
     - 244.0 to 300.2
     - 163.1 to 211.1
   * - final timing report, rise, min to max
     - 236.9 to 294.5
     - 162.4 to 203.1
   * - final timing report, fall, min to max
     - 253.1 to 310.9
     - 167.6 to 216.2
   * - clock tree check, insertion over every sink and skew over the
       registers and spare flops
     - 294.5 and 46.2
     - 203.1 and 32.6
   * - sign-off, mean arrival at the registers
     - 265.1
     - 178.1

The clock tree check takes its skew over every sink of ``clk_core``: the
register clock pins, the spare flops and the eight memory clock pins. The
table's row for it comes from the Release 1.0 release run, when the check took
skew over the registers alone; Release 1.0 balances its memories with the
registers, but its skew over every sink was not measured again.

In Releases 2.0 and 2.1 the memories take their clock two levels above the
leaves of the tree and are not balanced with the registers, so that their
50 ps input hold needs no buffers. They are clocked about 75 ps ahead of the
registers' mean arrival at SS, which sets the models' minimum latency. From
the Release 2.0 release run: Liberty latency, rise, 193.7 to 284.5 ps at SS
and 133.1 to 199.3 ps at FF; clock tree check, insertion 295.0 ps at SS and
204.1 ps at FF; skew over the registers and spare flops alone 39.2 ps at SS
and 31.6 ps at FF; sign-off's mean arrival at the registers, 268.7 ps at SS
and 180.1 ps at FF. Over every sink the skew is 82.4 ps at SS, memories at
212.6 to 235.8 ps against registers at 255.7 to 295.0 ps, and 60.7 ps at FF
(clock tree check on a rebuild of Release 2.0 that gives the same insertion
and register skew). Release 2.0 therefore misses the skew limit of 80 ps at
SS by 2.4 ps at its memory clock pins. Release 2.1 keeps the tree of 2.0 and
was not measured again.

Release 3.0 balances the memories too, 45 ps ahead of the latest register
subtree, on a global route of the block (Clocking, in the specification),
and gives spare flops far from a free-running leaf leaves of their own. Its
figures are under Release 3.0 below.

The model latency is a scalar for an ideal edge at the pin. The final timing
report keeps the BUFx4_ASAP7_75t_R that the constraints place in front of
``clk_core``, and the slew of that driver adds 8.9 to 10.7 ps at SS and 4.2 to
5.1 ps at FF. The chip must add the effect of its own slew at the pin in the
same way. The clock tree check and sign-off hold the tree to the limits under
Clocking in the specification, in both modes.

Port timing
-----------

The port budgets are the specification's (Timing budgets). They stand in the
constraints of each mode as maximum input and output delays, counted from the
mean clock arrival at the registers, with a minimum delay of 0 ps on every
port.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Ports
     - Mode func
     - Mode shift
   * - ``rst_core_n``, ``in_valid``, ``in_data``
     - input 400 ps
     - input 2.0 ns
   * - ``in_ready``
     - output 400 ps
     - output 2.0 ns
   * - ``res_valid``, ``res_data``
     - output 550 ps
     - output 2.0 ns
   * - ``res_ready``
     - input 400 ps
     - input 2.0 ns
   * - ``cor_valid``, ``cor_data``
     - output 450 ps
     - output 2.0 ns
   * - ``cor_ready``
     - input 400 ps
     - input 2.0 ns
   * - ``scan_in``
     - input 400 ps
     - input 2.0 ns
   * - ``scan_out``
     - output 400 ps
     - output 2.0 ns
   * - ``scan_en``
     - held at 0
     - held at 1 in Release 1.0, input 2.0 ns in Release 1.1

A neighbour that drives an input must fit its clock-to-output, its wire to the
pin and the lag of its clock behind the block's mean arrival within the input
budget at SS. At FF the same sum must not be negative. A neighbour that takes
an output must fit its wire, its setup time and the time by which its clock
arrives before the block's mean arrival within the output budget at SS. At FF
its hold time, less its wire, plus the lag of its clock behind the block's mean
arrival, must not be positive. The constraints assume that every input is
driven by a BUFx4_ASAP7_75t_R with an ideal edge at its input and that every
output drives 5 fF. A neighbour that drives more weakly or loads more must be
timed at chip level, because the Liberty models leave out both.

The models give the arcs of each port group from the ``clk_core`` pin, in ps,
as printed by ``make views`` from the release run's database. Setup and hold
are the worst over the group's pins and edges. Clock-to-output is read at 5 fF.
The sign-off columns give the worst slack in mode func of the same ports
against their budgets, setup at SS and hold at FF, where each is worst.

.. list-table:: Inputs
   :header-rows: 1
   :widths: 16 10 10 10 10 10 17 17

   * - Ports
     - Pin cap (fF)
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Sign-off setup slack SS
     - Sign-off hold slack FF
   * - ``in_valid``
     - 0.7
     - -77.9
     - 119.9
     - -92.2
     - 115.3
     - 345.0
     - 27.5
   * - ``in_data``
     - 2.2
     - -63.9
     - 151.0
     - -83.5
     - 127.3
     - 325.7
     - 15.5
   * - ``rst_core_n``
     - 0.7
     - -60.8
     - 119.4
     - -82.1
     - 113.1
     - 327.4
     - 29.5
   * - ``res_ready``
     - 6.2
     - 136.9
     - 43.1
     - 61.2
     - 71.0
     - 106.6
     - not listed
   * - ``cor_ready``
     - 17.3
     - 137.2
     - 68.6
     - 58.7
     - 61.9
     - 92.4
     - not listed
   * - ``scan_in``
     - 5.9
     - -65.8
     - 165.3
     - -87.6
     - 132.3
     - 331.7
     - 14.0
   * - ``scan_en``
     - 1.4
     - no arc
     - no arc
     - no arc
     - no arc
     - not timed
     - not timed

.. list-table:: Outputs
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Ports
     - Clock to output SS
     - Clock to output FF
     - Sign-off setup slack SS
     - Sign-off hold slack FF
   * - ``in_ready``
     - 464.8
     - 276.2
     - 355.0
     - 81.0
   * - ``res_valid``
     - 424.5
     - 264.6
     - 215.2
     - 88.2
   * - ``res_data``
     - 461.4
     - 275.9
     - 210.0
     - 54.4
   * - ``cor_valid``
     - 531.2
     - 322.3
     - 236.7
     - 125.7
   * - ``cor_data``
     - 558.4
     - 345.5
     - 208.2
     - 94.9
   * - ``scan_out``
     - 449.1
     - 265.2
     - 357.6
     - 57.2

Sign-off lists the worst path at each endpoint only, and no path from
``res_ready`` or ``cor_ready`` is the worst hold path at its endpoint, so their
hold slack is at least the block's worst hold slack of 10.7 ps in the release
run. In mode shift the same arcs meet the 2.0 ns budgets with at least
2,492.4 ps of setup slack at SS, and the hold slacks are those of mode func.
In Release 1.0 the shift models carry the same arcs as the func models. The
shift models of Release 1.1 also carry setup and hold arcs for ``scan_en``,
whose budget and slack are given under Scan. The func models have no
``scan_en`` arc, since it is held at 0 in mode func.

The models and sign-off see the same arcs in different frames. A model figure
is measured from the ``clk_core`` pin, without the port budgets, the derates
(5% on cells and nets, 10% on the SRAM macros), the clock uncertainty or the
port driver. Sign-off counts the budgets from the mean clock arrival and
includes all of these, and the late derate also delays the clock arrival that
the input budgets count from. For ``res_ready`` at SS the model leaves
1000 - 30 - 265.1 - 400 - 136.9 = 168.0 ps, where sign-off finds 106.6 ps. For
``cor_data`` the model leaves 1000 - 30 + 265.1 - 450 - 558.4 = 226.7 ps, where
sign-off finds 208.2 ps. The final timing report, which keeps the driver and
the derates, puts the ``cor_ready`` setup figure at 191.0 ps at SS in mode
shift and 84.7 ps at FF in mode func, against 137.2 and 58.7 ps in the models.
A chip timer that reads the models must therefore apply its own derates,
uncertainty and port drivers.

Streams and backpressure
------------------------

All three streams use valid and ready on ``clk_core``. A sender holds a valid
beat and its data until it transfers, and must not wait for ready before
raising valid.

``in_ready`` comes from a register. ``res_ready`` and ``cor_ready`` drive the
load enables of the block's output registers without a register, because a
registered copy of either would lose or repeat beats after a stall. They have
the least setup slack of any port (Port timing).

The block drops no record. A stall on either output stream holds back the next
pass, and through it the input stream, while the other output stream keeps
moving. Configuration packets are also held at the input (``in_ready`` low)
while a pass runs or a round waits.

Configuration
-------------

Configuration packets are sent while the block is idle, that is, after reset or
after a flush has finished and before the next round. A configuration change in
the middle of a stream takes effect as described under Configuration changes in
the specification, and a change of the layer-1 weights, layer-1 bias, layer-1
shift or site mask mixes two centers. The procedure is as follows.

1. After power-up, apply reset.
2. Send one WEIGHT packet for each weight word in use (18 words at 31 lanes,
   9 for each grid) and one REGISTER packet for each register whose value is
   not 0. In Release 2.1 THRESH1 of grid Z (address 0x33) is written last,
   even when its value is 0, because that write sets the decision enable
   (Registers, interface document). Until then no site takes a decision.
3. Send the ROUND packets of the stream.
4. For a network change, send a FLUSH, which releases the records of the last
   two centers, then the new WEIGHT and REGISTER packets, then the rounds of
   the new stream.

A full configuration takes 18 WEIGHT packets of 17 beats and at most 46
REGISTER packets of 2 beats, about 400 beats in all. Weight words survive a
reset. In Release 1.1 they also survive a scan test whose patterns obey the
ATPG cell constraints, while in Release 1.0 any scan test can overwrite them
(Scan). Registers must be written again after each reset.

Throughput and latency
----------------------

The aggregator offers one round every 1000 cycles. The block needs at most 780
cycles a round, as defined under Cycle budget in the specification, so it
returns to idle between rounds. Output stalls that add up to less than the
difference (at least 220 cycles a round) do not slow the input. Longer stalls
make rounds wait at the input, where ``in_ready`` stays low until the block
catches up.

The records of center round ``c`` leave once round ``c + 2`` has been accepted
and its pass has run. The first two rounds of a stream release no records, and
a FLUSH releases the records of the last two centers.

Reset
-----

``rst_core_n`` is active low and synchronous to ``clk_core``. The block has no
reset synchronizer, so the chip's reset controller must synchronize it and
drive it as an ordinary input within the 400 ps input budget. With edges ``a``
and ``b`` as defined under Reset in the interface document, the rules are:

- ``rst_core_n`` stays low for at least 4 cycles (``b - a`` at least 4), the
  minimum reset length that the specification derives under Reset.
- The readout aggregator, the matching decoder and the Pauli frame unit take
  ``rst_core_n`` from the same output of the reset controller, so that all four
  sample it at the same edges.
- While a neighbour is in reset it offers and accepts no beat, and it leaves
  reset with no partial packet or record. Its reset must act at some edge from
  ``a + 2`` to ``b + 2``, where no beat can transfer. This holds for a
  neighbour whose reset reaches its stream state within ``b - a + 2`` edges of
  sampling ``rst_core_n`` low, which is 6 edges at the minimum length.
- A beat that transfers at edge ``a + 1`` or earlier without completing its
  packet or record is discarded at both ends. The first beat after the reset
  transfers no earlier than edge ``b + 3`` and starts a new packet or record
  on every stream.
- Reset clears the configuration registers to 0, so they must be written
  again. The weight words are kept, except that a WEIGHT packet cut by the
  reset can leave its word partly written, because the word is written 256
  bits at a time. That word must be sent again. Releases 1.0 to 2.1 also leave
  the last quarter (bits 1023 to 768) unwritten when the last beat of a WEIGHT
  packet transfers at edge ``a + 1``, although that packet is complete, so
  there the word must be sent again too. Release 3.0 writes it whole.

A reset of the block alone, while its neighbours keep running, is not
supported, because the three streams then lose their framing.

Scan
----

The block has full scan in 8 chains. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, and ``scan_en`` is common to all chains. Every flop is an SDFH
scan flop, and the chains are stitched by location after global placement, so
their order changes with every layout. The flow records the order of each
build in ``scan_chains.txt`` in its build folder (chain, position, instance and
inversion), and the same order can be traced in the final netlist. The ECO of
Release 1.1 keeps the chains of Release 1.0 and hands their order over as a
SCANDEF (Hand-off views). Release 2.0 stitches each chain again after the
clock tree, with the same flops, ports, lengths and inversion rule, so that
consecutive flops share a leaf buffer where they can. Its SCANDEF and ATPG
cell constraints come from its own database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Flops each, release run
     - End to end
   * - 0, 1, 2, 4, 5, 6
     - 924
     - true
   * - 3, 7
     - 925
     - inverted

Release 2.1 joins its decision enable flop, the spare ``spare_20_flop0``, to
chain 4 at position 327, between ``lane_act[85]`` and ``lane_act[28]``. Chain 4
then holds 925 flops like chains 3 and 7, and every later flop of chain 4
changes its inversion. The chain record, the SCANDEF and the ATPG cell
constraints of Release 2.1 are therefore written from its own database. The
flop's ``SE`` joins the ``scan_en`` branch of its neighbours, and a spare BUFx2
(``spare_20_buf0``) in front of ``lane_act[28]`` keeps the hop's hold at FF. A
capture test on the ECO database loads the enable with 0 and with 1 and checks
the captured value.

The SDFH flops have only an inverting output, so the flop at position ``p`` of
a chain holds the value shifted in at ``scan_in`` inverted ``p`` times, and a
chain of ``n`` flops returns it at ``scan_out`` inverted ``n`` times. The chains
shift at 200 MHz (mode shift) with ``scan_en`` at 1, so a full load of the
longest chain takes 925 cycles, or 4.625 us. Capture runs with ``scan_en`` at 0
and is timed as mode func.

``scan_en`` drives the scan enable of every flop and the test enable of each of
the 17 clock gates, which it holds open during shift. In Release 1.1 it also
deselects the memories. The ``ce_in`` and ``we_in`` pins of each macro are
driven through an AND gate whose other input is ``scan_en`` inverted, and the
gate is the last cell before the pin (``eco1_ce_in_gate_K`` and
``eco1_we_in_gate_K`` behind the inverter ``eco1_scan_n_K``, for K = 0 to 7).
While ``scan_en`` is 1 no macro is selected, so a shift neither reads nor
writes the memories and they draw no access power. The macro model of the
project keeps ``rd_out`` while ``ce_in`` is 0, so in simulation the read data
hold through a shift. With ``scan_en`` at 0 the block works as in Release 1.0.

In Release 1.1 ``scan_en`` is held at 0 by case analysis in mode func only.
In mode shift it is an input with the shift port budget, from 0 to 2.0 ns of
the 5.0 ns period, counted from the mean clock arrival like every other port
(Port timing). It is timed to the SE pins of the 7,394 scan flops, to the test
enables of the 17 clock gates (clock-gating setup and hold) and to the 8
inverters of the memory gates. Because it is timed against the shift period
only, it must change no later than one shift period before the ``clk_core``
edge that uses it, and launch-off-shift at speed is not supported. Its buffer
tree is slow: it reaches the scan enables about 2.3 ns after the port at SS.
In the Release 1.1 release run the worst ``scan_en`` slack in mode shift is
+522.9 ps for setup at SS and +9.1 ps for hold at FF, both at scan enables.
At the memory gates its hold slack at FF is +438.2 ps. The shift models give
``scan_en`` a setup of 2,037.6 ps at SS and 1,492.8 ps at FF, and a hold of
179.1 ps at SS and 133.8 ps at FF, against the pin.

In Release 1.0 ``scan_en`` is held at 0 in mode func and at 1 in mode shift,
so it has no timing arc in the models and no path at sign-off. The chip must
switch it with enough time before the next ``clk_core`` edge reaches the
block, and Release 1.0 gives no figure for its delay.

With the test enables held at 1, OpenSTA passes no clock edge through the
gates, and the registers behind them would go untimed in mode shift. The
Release 1.0 flow therefore holds the SE pins of the 17 clock gates at 0 in its
own timing of mode shift, which keeps the same arcs from CLK to GCLK, and its
written ``npd_shift.sdc`` keeps those lines. Sign-off reads the mode's
constraints without them and times the gated registers itself. A chip timer
that reads the Release 1.0 ``npd_shift.sdc`` needs the same lines. The ECO
stages and views of Release 1.1 read the constraints through a reader of their
own (``eco1_read_mode`` in ``eco/eco1/common.tcl``) that holds nothing. The
Release 1.1 ``npd_shift.sdc`` therefore has no case analysis on ``scan_en`` or
on any clock gate pin, and the clock reaches the gated registers through the
gates.

The SRAMs are not in a chain. Capture runs with ``scan_en`` at 0, so in
Release 1.1 as well a capture cycle can write a memory from the scan-loaded
state of the flops that drive its enables. These are 10 flops, listed with
their chain positions in ``npd_atpg_constraints.txt`` (Hand-off views):

- ``u_ingress.w_we``, the weight write enable
- ``iss_valid``, into which synthesis merged the sequencer's weight read
  enable
- the ``ce`` and ``we`` registers of the four activation memories
  (``u_window.g_ring[m].u_ram.ce`` and ``.we`` in the netlist, m = 0 to 3)

Patterns that load 0 into all 10 select no macro at a capture edge and write
no memory. After any scan test whose patterns do not obey these constraints,
the weights must be loaded again. The activation memories need no reload,
because ring words of rounds before the first round of a stream read as zero
(Reset, interface document). In Release 1.0 ``scan_en`` does not reach the
memory enables, so shift and capture can both write the weight and activation
memories, and the weights must be loaded again after any scan test. Neither
release comes with ATPG patterns.

Two checks of the project cover the gating on the Release 1.1 database. The
scan flush checks the SCANDEF order against the chains traced in the
database, shifts random states through every chain (3 seeds), and requires
``ce_in`` and ``we_in`` at 0 at all 8 macros at every shift edge. The capture
check loads patterns that obey the constraints and requires that no macro is
selected at the capture edge, and it loads one pattern with ``u_ingress.w_we``
at 1 and requires that a weight word is written.

Physical integration
--------------------

Signals are routed on M2 to M7, and M1 is used inside the cells only. The clock
tree is routed on M5 to M7. M8 and M9 carry the power mesh, and the block's
VDD and VSS pins are on M9. The abstract LEF obstructs M1 to M9 and the six
threshold-voltage implant layers (LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP) over
the outline from y = 0 to 137.920 um. Chip signals must route around the block,
since the kit has no routing layer above M9. The northmost 1.400 um of the
outline (y = 137.920 to 139.320 um) is not obstructed and holds no shape.

The power grid of the block is built by pdngen with the settings below. The
offsets are pdngen's, from the core boundary at (2.16, 2.16) um.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - rails
     - 0.018
     - along the rows
     -
     -
   * - M5
     - vertical
     - 0.120
     - 0.072
     - 5.4
     - 0.300
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 10.8
     - 1.080
   * - M8
     - horizontal
     - 1.600
     - 1.600
     - 21.6
     - 2.160
   * - M9
     - vertical
     - 1.600
     - 1.600
     - 21.6
     - 2.160

The abstract LEF gives the supply pins as 10 M9 stripes for each rail, 1.6 um
wide at a pitch of 21.6 um. The M8 stripes are not pins.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Rail
     - Layer
     - Stripes (um, k = 0 to 9 on M9 and 0 to 6 on M8)
     - Extent (um)
   * - VSS
     - M9
     - x = 3.52 + 21.6k to 5.12 + 21.6k
     - y = 2.151 to 137.169
   * - VDD
     - M9
     - x = 6.72 + 21.6k to 8.32 + 21.6k
     - y = 2.151 to 137.920
   * - VSS
     - M8
     - y = 3.52 + 21.6k to 5.12 + 21.6k
     - x = 2.968 to 199.520
   * - VDD
     - M8
     - y = 6.72 + 21.6k to 8.32 + 21.6k
     - x = 4.056 to 202.720

The chip's grid reaches the block only through these M9 pins, so its M9 straps
over the block must lie exactly on them. A chip mesh with the same pitch of
21.6 um therefore places the block at an x offset that brings the stripes onto
its own straps.

Static IR drop is limited to 3% per rail within the block, with ideal supplies
at the 10 M9 pin shapes of each rail, and the drop in the chip's grid down to
those pins adds to it. In the release run sign-off measured 1.01% (7.06 mV) on
VDD and 0.96% (6.71 mV) on VSS, and a block power of 66.5 mW on the sustained
workload at the typical corner in mode func. Both rest on the typical-only SRAM
views and on the macro power that the specification (Timing budgets) and the
sign-off limits give, 3 mW for each weight macro and 1.5 mW for each
activation macro at full rate, so they are estimates.

Hand-off views
--------------

``make views`` builds the hand-off views from the final database into
``views`` in the build folder, checks that each is present and not empty, and
prints their figures. ``make signoff`` builds them as well. No view is kept in
the repository. The model figures in these notes come from ``make views`` on
the release run's database.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Corners, modes
     - Content and origin
   * - ``npd.gds``
     - none
     - final layout, streamed by KLayout from the routed DEF with the kit's
       cell layouts. The eight SRAM macros are empty cells, because the kit
       ships no layout for them.
   * - ``npd.lef``
     - none
     - abstract written by OpenROAD, with signal pins on M4 and M5, supply
       pins on M9 and the obstructions above
   * - ``npd.v``
     - none
     - final netlist with the scan chains, without supply ports, fill cells
       or tap cells
   * - ``npd_pg.v``
     - none
     - final netlist with ``VDD`` and ``VSS`` ports and every cell
   * - ``npd.spef``
     - all corners
     - parasitics of the final layout from the flow's extraction
   * - ``npd_func.sdc``, ``npd_shift.sdc``
     - func, shift
     - constraints written by the timer after the flow has read the mode's
       constraints, standalone
   * - ``npd_func_SS.lib``, ``npd_func_FF.lib``, ``npd_shift_SS.lib``,
       ``npd_shift_FF.lib``
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C), func and shift
     - timing models written by OpenSTA, one corner and mode a session, on
       ``npd.spef``

The written SDC needs no other file. It gives each port delay against the clock
pin of the register nearest the mean clock arrival, named in the file, so it
fits only the netlist that it was written with. One SPEF serves both corners,
because the flow extracts one.

The Liberty models leave out the following:

- the port budgets, derates, clock uncertainty, port driver and port load, as
  described under Port timing
- any arc for ``scan_en`` in the func models, where it is held at 0, and in
  the shift models of Release 1.0, where it is held at 1
- supply pins as such, since ``VDD`` and ``VSS`` appear as plain input pins
  without ``pg_pin`` groups
- any dependence of the clock latency or of the setup and hold figures on the
  slew at the pin, since these are scalars
- capacitance and slew limits on the ports
- a typical corner

No port arc passes through an SRAM, so the port arcs do not rest on the
typical-only SRAM views, but internal slack through the SRAMs is an estimate.

``make eco1-views`` builds the views of Release 1.1 in the same way from the
final database of the ECO into ``eco1/views`` in the build folder, and
``make signoff`` builds them as well. The set is that of Release 1.0 with two
additions.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Corners, modes
     - Content and origin
   * - ``npd.scandef``
     - none
     - the chain order as the SCANCHAINS section of a DEF, written from the
       final database by ``scripts/write_scandef.py``. Each chain runs from
       ``START PIN scan_in[k]`` to ``STOP PIN scan_out[k]`` and lists its
       flops as ``ORDERED`` elements ``( IN SI ) ( OUT QN )``. Every chain is
       a separate partition, so that no tool moves a flop to another chain.
   * - ``npd_atpg_constraints.txt``
     - none
     - the ATPG cell constraints (Scan), written from the final database by
       ``scripts/atpg_constraints.py``. Below its comment lines, each row
       gives a flop's instance, its chain, its position counted from
       ``scan_in``, the inversions from ``scan_in`` to its QN pin, the value
       that it must hold (0), the level at QN, and the bit to present at
       ``scan_in``, which must be applied as many shift edges before the
       last edge of the load as the position gives.

Spare cells
-----------

Release 2.0 carries spare cell groups for later changes in metal alone. The
groups stand on a grid of about 29 x 27 um over the standard-cell area, which
keeps every row point within 25 um of a group. Grid points that fall on a
macro, its 1.08 um halo or a hold buffer strip are moved to the nearest free
rows where the rows around them need a group, and are dropped otherwise. On
the floorplan, which Release 2.0 shares with Release 1.0, 11 of the 35 grid
points fall on a keep-out, 6 of them are moved and 5 dropped. This gives 30
groups, and in the Release 2.0 release run every row point lies within
22.3 um of a group, in the placed and in the final database. A group contains
13 cells and takes 1.60 um2, so the spares take 48.1 um2 in all.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Master
     - Count
     - Use
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - gate
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - gate
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - gate, and the select inverter of a multiplexer
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - gate
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - gate
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 2:1 multiplexer with one of the inverters, since the kit has no MUX2
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - register
   * - ``TIELOx1_ASAP7_75t_R``
     - 2
     - one tie for the gate inputs, one for the flop inputs

Instances are named ``spare_<group>_<kind><n>`` (``spare_7_nand1``,
``spare_7_flop0``) and the tie nets ``spare_<group>_low<n>``. Groups are
numbered from south to north and from west to east. Every gate input is tied
low and every gate output is open. The gates, the tie cells and the tie nets
are dont_touch. The flops are not, because the clock tree builder passes over a
dont_touch register. Their ``CLK`` is a sink of ``clk_core``, hung on the
nearest leaf buffer of the ungated tree once the tree is balanced, so that it
runs free and adds no level to the tree. ``D``, ``SI`` and ``SE`` are tied low
and ``QN`` is open. The spare flops are in no scan chain and in no SCANDEF.

A metal-only change connects a spare as follows:

#. The dont_touch is cleared on the spare and on its tie net, because
   OpenROAD refuses to change the connections of a dont_touch instance or
   net (ODB-0370).
#. Each input that the change uses is cut from the tie net, and the tie net
   keeps the unused inputs low. The kit has no high tie in the groups, so an
   input that must be high is taken from a logic net, or the inputs of a gate
   are joined (a NAND2 with both inputs joined is an inverter).
#. The input is routed to its new driver, and the output is routed to its
   loads, which are cut from their old driver.
#. For a flop, ``D`` moves from the tie to the logic, and ``SI`` and ``SE``
   stay tied unless the flop must join a chain, in which case the chain
   record and the SCANDEF change with it. The clock is already on the tree
   and needs no change. The flop has only the inverted output ``QN``.
#. The changed nets are routed and extracted again, and the change is signed
   off like any ECO.

Release 2.1 connects six spares and leaves the other 384 cells and all 30
groups in place. Every group keeps at least ten of its cells, and every row
point still lies within 22.3 um of a group.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance
     - Master
     - Use in Release 2.1
   * - ``spare_9_inv0``
     - ``INVx1_ASAP7_75t_R``
     - ``reg_we`` from its register's ``QN``, beside that register
   * - ``spare_20_nand1``
     - ``NAND2x1_ASAP7_75t_R``
     - write strobe of address 0x33, low
   * - ``spare_20_aoi0``
     - ``AOI22x1_ASAP7_75t_R``
     - next state, with both inputs of one pair on the reset
   * - ``spare_20_flop0``
     - ``SDFHx1_ASAP7_75t_R``
     - decision enable, ``QN`` low when enabled, in scan chain 4
   * - ``spare_27_ao0``
     - ``AO22x1_ASAP7_75t_R``
     - decide gate beside the decision unit, the inverted center valid ORed
       with the inverted enable
   * - ``spare_20_buf0``
     - ``BUFx2_ASAP7_75t_R``
     - hold delay on the scan hop after the enable flop

After Release 2.1 the nearest unused AO22x1 can lie 31.5 um from a row point,
and the nearest AOI22x1 or BUFx2 25.8 um, against at most 22.4 um for the
kinds that each group holds twice. The spare check of the project lists the
used cells and prints these distances for every kind.

Release 3.0
-----------

Release 3.0 runs ``clk_core`` at 833 ps (1.2 GHz) in mode func and keeps the
ports, pin order, outline, macros, power grid layers, scan ports, register
map and reset rules of Release 2.1, so it drops into the Release 2.1 place in
the chip floorplan. The figures below come from its third run
(runs/r3_third_run.rst) and are not yet those of a release run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.1
     - Release 3.0
   * - ``clk_core`` in mode func
     - 1,000 ps
     - 833 ps
   * - cycles from the acceptance of round ``c + 2`` to the records of
       center ``c``
     - given under Release 3.0 in the interface document
     - the same as Release 2.1
   * - round under the sustained workload
     - 751 cycles, 751 ns
     - 751 cycles, 625.6 ns
   * - power at TT, sustained workload
     - 65.90 mW
     - 80.39 mW (estimate, typical-only memory views)
   * - Vt mix
     - SLVT 1.2%, LVT 14.8%, RVT 84.1%
     - SLVT 1.3%, LVT 20.6%, RVT 78.1%
   * - clock insertion at SS, over every sink
     - 295.0 ps
     - 308.3 ps
   * - clock skew at SS over every sink: registers, spare flops and the
       eight memory clock pins, without derates
     - 82.4 ps (memories 212.6 to 235.8 ps, registers and spare flops 255.7
       to 295.0 ps)
     - 62.7 ps (memories 245.6 to 260.8 ps, registers and spare flops 267.1
       to 308.3 ps)
   * - clock skew at SS over the registers and spare flops alone
     - 39.2 ps
     - 41.2 ps
   * - cells inserted for hold
     - 867
     - 951 (HB4xp67 delay cells)

The SDC of Release 3.0 differs from that of Release 2.1 in the period of
``clk_core`` alone. The port delays keep their absolute values (400 ps in,
450 ps out for ``cor_*`` and 550 ps out for ``res_*``), so the block keeps
433, 383 and 283 ps of the shorter cycle for its side of these paths, and the
neighbours' budgets are unchanged in time. The round period of the readout
aggregator may shrink to 650 ns, the time of 780 cycles at 833 ps.

The hand-off views are built as for Release 2.0 (``make r3-views``), from the
Release 3.0 database. ``res_ready`` and ``cor_ready`` still load the output
registers in the cycle in which they arrive, now as the last select of the
registers' next value. The scan chains hold 925 or 926 flops, so a full load
takes 926 shift cycles.

Open weaknesses
---------------

- ``cor_ready`` has 92.4 ps of setup slack at SS in the release run, the least
  of any port, and ``scan_in`` has 14.0 ps of hold slack at FF (``in_data``
  15.5 ps). A neighbour
  clock that arrives after the block's mean arrival spends the setup margin,
  and one that arrives before it by more than its own clock-to-output and wire
  spends the hold margin.
- The models hold the clock latency and the port constraints as scalars for an
  ideal edge. The chip's own slew at ``clk_core`` (10.7 ps at SS with the
  assumed driver) and at the inputs must be added by hand.
- The abstract obstructs M9 over the whole outline, including the 2.151 um
  between the south edge and the ends of the supply stripes. A chip strap that
  joins a pin from outside crosses that obstruction, although the layout holds
  no other shape there.
- No ATPG patterns are handed over, only the SCANDEF and the ATPG cell
  constraints.
- Releases 1.0 and 1.1 hold 8,388 BUFx2 hold buffers (13.6% of the cells),
  and 6,937 of them lead to a scan flop's SI pin. Release 2.0 holds 867, 215
  of them ahead of an SI pin. Up to Release 2.1 the HB delay cells of the kit
  stay barred by the don't-use list of the flow, so hold repair uses BUFx2
  buffers.
- Releases 1.0 and 1.1 have no spare cells, so a later change to them cannot
  be made in metal alone. In Release 2.0 the spare flops hang on leaves of
  the ungated tree up to 84 um away, so a change that uses one must check that
  leaf's slew and skew again.
- Release 2.0 draws 65.90 mW at TT with the workload's activity, 0.10 mW
  under its target, and the figure rests on the memories' estimated power.
- The SRAM macros are empty in the GDS and typical-only in timing and power, so
  chip DRC and LVS treat them as black boxes and their timing, power and IR
  figures are estimates.
- In Release 3.0 every spare flop lies within 28.1 um of its leaf buffer, 22
  of them on six spare-flop leaves of their own, and the spare flops arrive
  within the registers' range (274.2 to 303.6 ps at SS). A change that uses
  one may take its clock from that leaf as it stands.
- Release 3.0 repairs hold once, in the route repair, with HB4xp67 delay
  cells (951). A metal-only change that moves a path's timing must time hold
  again at FF, where the final margin is +7.2 ps.
