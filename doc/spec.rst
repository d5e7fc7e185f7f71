Sphalerite-NPD specification
============================

Sphalerite-NPD is the neural-network syndrome predecoder for one distance-9
surface-code patch. Every 1 us the patch delivers one round of 80 stabilizer
outcomes, 40 X and 40 Z, each grid laid out as 5 rows by 8 columns. The block
runs a three-layer network centered two rounds back, applies its corrections to
the syndromes of that round, and sends the residual syndromes to the matching
decoder and the corrections to the Pauli frame unit. It is closed flat on ASAP7
at 1.0 GHz in the slow corner (SS, 0.63 V, 100 C). The ports, packets, records
and collision rules are given in the Sphalerite-NPD interface document.

Network
-------

A site is one stabilizer of one grid. The X and Z grids use separate weights,
biases, shifts, thresholds and masks, and never mix.

Layer 1 computes, for round ``u`` and site ``(r, c)`` of grid ``g``, 8 channels
from the 27 syndromes of rounds ``u - 1`` to ``u + 1``, rows ``r - 1`` to
``r + 1`` and columns ``c - 1`` to ``c + 1`` of the same grid. Layer 2 computes,
for center round ``u`` and site ``(r, c)``, 8 channels from the 216 layer-1
channels of rounds ``u - 1`` to ``u + 1`` over the same 3 x 3 neighborhood.
Layer 3 maps the 8 layer-2 channels of a site to two logits, data flip (0) and
measurement fault (1). The input order of each layer, which fixes the weight
layout, is given under Weight words in the interface document.

An input reads as zero when its position lies outside the 5 x 8 grid, when its
site is masked, or when its round lies before round 0 of the stream. This holds
for syndromes at the layer-1 input and for layer-1 channels at the layer-2
input, whatever the registers or memories hold.

Arithmetic
----------

=====================  ========================================================
Quantity               Format
=====================  ========================================================
weight                 signed 4 bits, -8 to 7
activation             unsigned 4 bits, 0 to 15 (a syndrome is 0 or 1)
product                signed 9 bits, -120 to 105
sum of a layer         signed 16 bits (at most 216 x 120 = 25,920 in magnitude)
biased sum             signed 18 bits: sum + bias
rounded, shifted       ``(biased + 2^(shift - 1)) >>> shift`` for shift 1 to
                       15, the biased sum itself for shift 0, at 18 bits
activation out         the shifted value saturated to 0 to 15
logit                  signed 17 bits: layer-3 sum + layer-3 bias
decision               logit >= sign-extended threshold
=====================  ========================================================

The shift is arithmetic, so rounding is half up toward positive infinity
(-2.5 rounds to -2). No legal register value makes any of these wrap.

Decisions act on the residual as described under Decisions and the residual in
the interface document.

Schedule
--------

When round ``t`` has been accepted, a pass runs layer 1 for round ``t - 1``
(phase A), then layers 2 and 3 for center round ``t - 2`` (phase B), then
hands the two records of that center to the output buffers.

The multiply-accumulate array has 8 rows (output channels) by ``LANES`` lanes.
``LANES`` is 31 (see Lane count). One array step multiplies one weight word by ``LANES``
activations, which are broadcast to all rows, and adds each row's products into
its accumulator.

=====  ==========================================  ===============  ==========
Phase  Work                                        Steps per site   Cycles
=====  ==========================================  ===============  ==========
A      layer 1 of sites X0 to X39, Z0 to Z39       1                80
B      layer 2 of site ``s`` in 7 steps, then      8                640
       layer 3 of site ``s - 1`` on rows 0 and 1
       with lanes 0 to 7
B      layer 3 of the last site (drain step)       1                1
=====  ==========================================  ===============  ==========

The layer-1 results of phase A are written to the activation ring, one word of
8 channels per site. Phase B starts once the last of them has been written.
Layer 3 runs one site late because its inputs are the site's requantized
layer-2 channels, which return from the requantizer to the array several cycles
after the site's last layer-2 step. Pipeline fill and drain, the phase change,
the drain step and the record hand-off take the rest of the round, which must
stay within 780 cycles.

Cycle budget
~~~~~~~~~~~~

A pass issues one phase A step and ``S + 1`` phase B steps for each of the 80
sites, where ``S = ceil(216 / LANES)`` is the number of layer-2 steps. The rest
of the round is overhead, which is limited to 60 cycles.

========================  ===========  ===========
Part of the round         LANES 31-32  LANES 28-30
========================  ===========  ===========
phase A, 80 x 1           80           80
phase B, 80 x (S + 1)     640          720
overhead                  60           60
round, at most            780          860
========================  ===========  ===========

The block is built at 31 lanes, where a round may take at most 780 cycles. At
28 to 30 lanes a round still fits the 1000-cycle round period but not that
limit, so those widths serve only to check the weight packing in the reference
model and the testbench.

The overhead is made up of the items below. The counts are estimates from the
array timing contract under Internal interfaces, and the sequencer sets the
final ones.

.. list-table::
   :header-rows: 1
   :widths: 14 10 60

   * - Item
     - Cycles
     - Cause
   * - start
     - 1
     - ``round_take`` of the waiting round to the first phase A step
   * - fill
     - 13
     - last layer-1 result 8 cycles after its step, its ring write, and four
       reads of ring slot ``t - 1`` for the first layer-2 window
   * - drain
     - 12
     - layer-3 step of the last site 7 cycles after its last layer-2 step,
       logits 6 cycles after that
   * - decision
     - 3
     - threshold compare, residual update and ``rec_valid``
   * - hand-off
     - 8
     - output registers loaded, the six correction beats sent, and
       ``egress_empty``
   * - total
     - 37
     - about 757 cycles a round at 31 or 32 lanes

The round time is measured at the ports with ROUND packets offered back to back
and ``res_ready`` and ``cor_ready`` held at 1. It is the number of cycles
between the transfers of the header beats of two successive ROUND packets,
taken after the first four rounds of the stream. The workload run prints the
largest round time it sees as
``FIGURE round_cycles N``, which sign-off reads as ``bench_round_cycles``. It
must not exceed the round limit above.

Lane count
----------

``LANES`` is 31. Synthesis gave 54,501 cells at 31 lanes, 54,725 at 32 and
51,308 at 28, all above the plan's estimate of about 49,000. At 28 to 30 lanes
a round needs 8 layer-2 steps a site and the workload run measured 831 cycles,
over the round limit of 780, while 31 and 32 lanes give 7 steps and 751 cycles.
31 lanes is therefore the narrowest width that meets the round limit. The runs
behind these figures are recorded under runs/ in the record on the lane count.

Streams and configuration
-------------------------

Stream start
~~~~~~~~~~~~

A stream starts when reset ends and when a flush has finished. Its first ROUND
packet is round 0. The passes of rounds 0 and 1 run as usual but take no
decisions and release no records, because their centers lie before round 0.
Whether these passes compute layer-1 outputs of rounds before round 0 is free,
since those outputs read as zero at the layer-2 input.

The zero rule for rounds before round 0 depends only on how many rounds the
stream has accepted, so the wrap of the 16-bit round number after 65,536 rounds
does not affect it. A ring word of a round before round 0 may hold data of an
earlier stream, or undefined data after power-up, and must not reach an output.

The network reads the syndromes as received. Corrections change only the
residual.

Flush
~~~~~

A FLUSH packet is taken only while no pass runs and no round waits. Two passes
then run on all-zero rounds ``T`` and ``T + 1``, where ``T`` rounds had been
accepted. They release the records of centers ``T - 2`` and ``T - 1`` where
these are 0 or above, so a flush after a single round releases the records of
center 0 alone and a flush right after reset releases none. A measurement-fault
decision of center ``T - 1`` toggles round ``T``, which is a flush round and is
not emitted. After the second pass the syndrome history, the toggles passed on
to the next round and the round counter are cleared, and the next ROUND packet
is round 0 of a new stream. Registers and weight words are kept.

Decisions and the residual history
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision unit keeps the residual of the center round ``c`` and the toggles
that center ``c`` passes on to round ``c + 1``. At the start of a pass the
residual is loaded with the syndromes of the new center and the toggles passed
on by the previous center. Decisions then arrive one site at a time in issue
order. A data-flip decision toggles the site and its neighbor in round ``c``,
with the neighbor taken from the table under Decisions and the residual in the
interface document. A measurement-fault decision toggles the site in round
``c`` and passes a toggle of the site on to round ``c + 1``. A masked site is
not toggled, also when it is the neighbor of a site that flips. The toggles of
one center commute, so the order in which they are applied does not change the
record. The records of center ``c`` are handed off once the decision of its last
site has been applied.

A toggle passed on to round ``c + 1`` is applied even when a SITE_MASK write
has masked the site in between. This is the one case in which a masked site's
residual bit differs from its syndrome, and it falls in the centers that a mask
change mixes (Configuration changes).

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

REGISTER and WEIGHT packets are taken only while no pass runs and no round
waits (Collisions and ordering, interface document). A write behind round ``t``
therefore first affects the pass started by round ``t + 1``, which emits center
``t - 1``. How far a change reaches depends on what it touches, because the
layer-1 outputs of the two previous rounds stay in the activation ring and were
computed with the old values.

.. list-table::
   :header-rows: 1
   :widths: 44 20 20

   * - Change
     - Centers that mix old and new values
     - First center with the new values only
   * - layer-2 or layer-3 weight word, L2_BIAS, L2_SHIFT, L3_BIAS, THRESH
     - none
     - ``t - 1``
   * - layer-1 weight word, L1_BIAS, L1_SHIFT, SITE_MASK
     - ``t - 1`` and ``t``
     - ``t + 1``

A FLUSH sent ahead of the change avoids the mixing. Payload bits above the
width of a register are ignored.

Units
-----

=================  ==========================================================
Module             Function
=================  ==========================================================
npd                top level, port registers, reset distribution, weight
                   memory port selection
npd_ingress        input skid buffer, packet parser, round capture, register
                   and weight writes
npd_config         biases, shifts, thresholds and site masks
npd_sequencer      pass and phase control, site and step counters, weight
                   addresses, ring slot pointer, round counter
npd_window         three syndrome rounds, layer-1 windows, activation ring
                   access and prefetch, layer-2 window, lane select
npd_mac_array      weight register, activation broadcast registers, 8 rows,
                   accumulators, requantizer, return path for layer 3
npd_mac_row        one row: LANES multipliers and the adder tree
npd_requant        bias, rounding shift and saturation, layer-3 logits
npd_decision       threshold compare, neighbor decode, residual update,
                   record assembly
npd_egress         residual and correction output buffers and registers
npd_weight_ram     wrapper of one fakeram7_64x256
npd_act_ram        wrapper of one fakeram7_256x32
npd_clock_gate     wrapper of the ASAP7 integrated clock gate
=================  ==========================================================

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All units run on ``clk_core`` and take an active-high synchronous reset copy
``rst`` from the top. The ingress and egress also take ``rst_early``, the port
register of the reset, which clears their handshake registers one cycle before
the units' copies.

Issue bus. The sequencer issues at most one array step per cycle. Its issue
registers and the weight memory read address change at the same edge, so in
cycle ``x`` they describe the step whose weight word the memories sample at the
end of cycle ``x``.

===============  =====  ====================================================
Signal           Width  Meaning in cycle x
===============  =====  ====================================================
iss_valid        1      a step is issued
iss_kind         2      0 layer 1, 1 layer 2, 2 layer 3
iss_first        1      first step of a site (clears the accumulators)
iss_last         1      last step of a site (sends the sums to requantization)
iss_step         4      layer-2 step 0 to S - 1, else 0
iss_grid         1      grid of the site, 0 X, 1 Z
iss_site         6      site 0 to 39 within the grid (row * 8 + column)
w_rd_ce          1      weight memories read
w_rd_addr        6      weight word address
===============  =====  ====================================================

Timing contract of the array, for a step issued in cycle ``x``:

- ``w_rdata`` (1,024 bits, macro ``m`` on bits ``256 * m + 255`` to
  ``256 * m``) and ``lane_act`` (``LANES * 4`` bits, lane ``l`` on bits
  ``4 * l + 3`` to ``4 * l``) are valid in cycle ``x + 1``. The array registers
  both at the end of that cycle.
- A layer-1 result leaves the array in cycle ``x + 8`` as ``act_valid``,
  ``act_site`` (7 bits, ``40 * grid + site``) and ``act_data`` (32 bits,
  channel ``k`` on bits ``4 * k + 3`` to ``4 * k``), for one cycle.
- A layer-2 result is kept in the array's return register from cycle
  ``x + 8`` of the site's last step. A layer-3 step uses the return register as
  lanes 0 to 7 and ignores ``lane_act``. It may be issued no earlier than 7
  cycles after the last layer-2 step of its site.
- The logits of a layer-3 step issued in cycle ``y`` leave in cycle ``y + 6``
  as ``logit_valid``, ``logit_grid``, ``logit_site`` (6 bits), ``logit_flip``
  and ``logit_fault`` (17 bits signed each), for one cycle.

Rounds and flushes. The ingress holds one captured round (``round_valid``,
``round_x``, ``round_z``) until the sequencer takes it with ``round_take`` at
the start of a pass. A FLUSH packet raises ``flush_valid`` until the sequencer
takes it with ``flush_take``. The sequencer drives ``engine_idle`` while no
pass or flush runs and no weight read, result or record is in flight. The
ingress starts a REGISTER, WEIGHT or FLUSH packet only while ``engine_idle`` is
1 and ``round_valid`` is 0.

Configuration. The ingress writes registers through ``reg_we``, ``reg_addr``
(6 bits, the register address) and ``reg_data`` (40 bits). It writes the
weight memories through ``w_we``, ``w_macro`` (2 bits), ``w_addr`` (6 bits)
and ``w_wdata`` (256 bits), one macro per cycle. The top gives the weight
memory port to the ingress in a cycle where ``w_we`` is 1 and to the sequencer
otherwise. The configuration unit presents its registers as packed arrays
indexed by grid: ``l1_bias[1:0][7:0][15:0]``, ``l2_bias[1:0][7:0][15:0]``,
``l3_bias[1:0][1:0][15:0]``, ``thresh[1:0][1:0][15:0]``,
``l1_shift[1:0][3:0]``, ``l2_shift[1:0][3:0]`` and ``site_mask[1:0][39:0]``.

Records. When the last decision of a center has been applied, the decision
unit raises ``rec_valid`` for one cycle with ``rec_round`` (16 bits),
``rec_res_x``, ``rec_res_z``, ``rec_flip_x``, ``rec_flip_z``,
``rec_fault_x`` and ``rec_fault_z`` (40 bits each). The egress loads both
buffers in that cycle. It drives ``egress_empty`` while both buffers and both
output registers are empty, and a pass starts only then.

Memories. The window owns the four activation memories, each through an
``npd_act_ram`` with ``ce``, ``we``, ``addr`` (8 bits), ``wdata`` and
``rdata`` (32 bits). Round ``u`` is held in memory ``u mod 4`` at address
``40 * grid + site``. Both memory wrappers read on ``ce`` with ``we`` low and
present the word in the next cycle, write on ``ce`` with ``we`` high, and keep
``rdata`` unchanged in a cycle that follows no read. In Release 1.1 both
wrappers also take ``scan_en`` and pass ``ce`` and ``we`` to the macro only
while it is 0 (Test).

Clock gates. ``npd_clock_gate`` has ports ``clk``, ``en``, ``test_en`` and
``gclk``. Every unit ORs its reset copy into the enable of each of its gates,
so that a synchronous reset reaches registers behind a closed gate.
``scan_en`` drives every ``test_en``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 42 16

   * - Group
     - Macro
     - Count
     - Content
     - Words used
   * - weight
     - fakeram7_64x256
     - 4
     - 256 bits of every weight word, macro ``m`` holding word bits
       ``256 * m + 255`` to ``256 * m`` (rows ``2m`` and ``2m + 1``)
     - ``2 * (S + 2)`` of 64
   * - activation ring
     - fakeram7_256x32
     - 4
     - layer-1 channels of one round, round ``u`` in macro ``u mod 4`` at
       address ``40 * grid + site``
     - 80 of 256

Each grid uses ``S + 2`` weight words (Weight words, interface document). At 32
lanes ``S`` is 7 and the two grids use 18 of the 64 addresses. At 28 to 30 lanes
they use 20.

The pass of round ``t`` uses the memories as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 26 22 28

   * - Memory
     - Phase A
     - Phase B
     - No pass running
   * - weight, all four
     - one read per step
     - one read per step
     - writes from the ingress, one macro per cycle
   * - ring ``(t - 1) mod 4``
     - one write per site
     - reads for the window
     - idle
   * - ring ``(t - 2) mod 4`` and ``(t - 3) mod 4``
     - idle, or reads for the first window
     - reads for the window
     - idle
   * - ring ``t mod 4``
     - idle
     - idle
     - idle

The weight macros are single-port. A read and a write cannot meet, because
weight words are written only while no pass runs. The ingress stages 256 bits
of a word at a time and writes one macro per cycle, and the top gives it the
port in those cycles.

A ring macro sees at most one access per cycle. The window reads ring slot
``(t - 1) mod 4`` only after phase A has written its last word. It reads three
words per macro for each column step (8 cycles) and prefetches the first
columns of the next row during the last two sites of a row, so a row change
costs no cycle.

SRAM contents are undefined at power-up and are kept through reset. The weight
words must be written after power-up. The ring needs no clearing, because each
word that a stream reads has been written earlier in that stream or reads as
zero by the rule for rounds before round 0.

Both macros have a Liberty view at the typical corner only, with a 218 ps read
access and a 50 ps hold requirement on each input. Timing at SS and FF uses
that view with a 10% derate on the macro instances, so any slack on a path
through a macro is an estimate. The kit ships no simulation model for
fakeram7_64x256, so the project supplies a model of both macros with the
behavior given under Internal interfaces and unknown contents at start.

Reset
-----

``rst_core_n`` is sampled by a port register, whose active-high output
``rst_early`` clears the handshake registers of the ingress and the egress and
feeds a registered copy ``rst`` for each unit. The copies carry a keep
attribute, because synthesis would otherwise merge them into one register. Each
unit ORs its copy into the enable of each clock gate in the unit, so that the
reset reaches registers whose gate would otherwise stay closed. The OR also
holds the gate latches at 1 during reset, so gated clocks are known in
four-state simulation.

With edges ``a`` and ``b`` as defined under Reset in the interface document,
the stages act as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Edges
   * - port register ``rst_early``
     - set at ``a``, cleared at ``b``
   * - handshake registers ``in_ready``, ``res_valid`` and ``cor_valid``
     - cleared at ``a + 1`` to ``b + 1`` by ``rst_early`` or ``rst``, first set
       at ``b + 2``
   * - unit copies ``rst``
     - set at ``a + 1``, cleared at ``b + 1``
   * - unit registers, behind a clock gate or not
     - reset at ``a + 2`` to ``b + 1``, first functional edge ``b + 2``
   * - weight read register
     - last load from before the reset at ``a + 3``

The sequencer can issue a step at edge ``a + 1``, before its copy acts. The
weight macros sample that read at ``a + 2`` and the array loads the word into
its weight read register at ``a + 3``. The reset is therefore four stages deep
from the pin to the last register that an operation from before the reset can
change: the port register, the unit copies, the clock-gate latch and the weight
read register. When ``rst_core_n`` is sampled low at the four edges ``a`` to
``a + 3``, the port register still holds the reset when the last of these loads
lands, and the units stay in reset for two more edges after it. Nothing issued
before the reset is then left in flight when it ends. This sets the minimum
reset length given under Reset in the interface document.

Reset clears the configuration registers to 0 and the control state: the parser
and its skid buffer, the captured round, the sequencer and the round counter,
the syndrome history, the toggles passed on to the next round, and the output
buffers with their valid registers. Datapath registers (weight register,
broadcast registers, adder-tree and accumulator stages, output data registers)
need no reset, since no output depends on them before a pass writes them. After
reset no control output is unknown.

The block has one clock and one reset. A reset of the block while its stream
neighbors keep running breaks the framing of all three streams, so the
neighbors take the same reset (Reset, interface document).

Clocking
--------

``clk_core`` is the only clock, in both modes. It enters on the west edge at
the southmost pin slot, next to the ingress. The tree is built by the flow's
own script rather than by the tree builder, which delayed every branch to match
the deepest one behind the array's clock gate and reached 435 ps of insertion
delay. Its structure is as follows.

- A trunk of SLVT repeaters (BUFx16f, one at the pin and then about every
  90 um) runs east along the south edge and north to a hub beside the array's
  clock gate. The trunk nets take a non-default rule of double spacing.
- The hub drives the array's clock gate and four zone buffers, which feed the
  other clock gates and the free-running registers.
- Each clock gate, and the group of free-running registers, gets its own
  subtree. Its sinks are cut into leaf clusters of at most 40 registers within
  20 um, and above the leaves every branch has the same number of levels with
  a fanout of at most 4 (SLVT BUFx16f branches, SLVT BUFx12f leaves). Each gate
  is placed beside the root of its subtree.
- After legalization the arrivals are estimated, and every leaf subtree that is
  early by 22 ps or more gets LVT delay buffers in front of it, without passing
  the latest sink (Releases 1.0 to 2.1).
- Release 3.0 times the balance on a global route of the whole block rather
  than on the placement estimate, which misjudged the long branch nets by a
  different amount on each branch. A subtree early by more than 3 ps gets the
  delay buffers (BUFx12f in SLVT, LVT or RVT, about 20, 24 and 30 ps at SS)
  that come nearest to its lack, and one that stays early or late has the
  flavor of its first delay buffer changed a step, pass by pass, so that each
  subtree ends within 3 ps of the goal on the routed estimate where possible.
  Release 3.0 repairs hold once, in the route repair on the extraction of the
  detailed route, with the kit's HB delay cells allowed there.

The clock pins of the eight macros are disconnected before the tree is built
and joined afterwards, each through a buffer of its own, to the free-running
registers' subtree rather than to a separate macro tree. Where each joins
depends on the release:

- Release 1.0 (and its ECO, Release 1.1): at the nearest net that drives leaf
  buffers, so that the macro sits at the depth of the registers around it, and
  the macros are balanced with the registers.
- Releases 2.0 and 2.1: at a tap two levels above that net, outside the
  balance, so that the macros are clocked about 75 ps ahead of the registers'
  mean arrival at SS and their 50 ps of input hold needs no buffers. Over every
  sink this exceeds the skew limit (integration notes, Clock).
- Release 3.0: at a tap two levels above that net, inside the balance, whose
  goal for a macro is 45 ps ahead of the latest register subtree rather than
  at it. The macros then arrive ahead of the earliest registers, which leaves
  their 50 ps of input hold few buffers and keeps every sink within the skew
  limit.

Spare flops join the nearest free-running leaf. In Release 3.0 the spare
flops more than 30 um from every such leaf are gathered, within 30 um of each
other, on spare-flop leaves of their own, each driven from the nearest net
two levels above the free-running leaves: driven from one level above, the
long wires of those leaves made their flops the latest sinks of the tree.

The skew limit in the table below covers every sink of ``clk_core``: register
clock pins, spare flops and the eight macro clock pins.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Quantity
     - Limit
     - Where
   * - insertion delay
     - 350 ps
     - SS
   * - skew
     - 80 ps
     - SS
   * - arrival at port registers, from the mean arrival
     - 50 ps
     - every corner
   * - slew at clock pins
     - 60 ps
     - typical corner

An estimate of 310 to 350 ps of insertion delay in LVT leaves no margin, so
SLVT cells are used on the trunk, the branches and the leaves. Clock cells are
left out of Vt recovery.

Clock gates are ICGs behind ``npd_clock_gate``, one for each register group
with a common enable.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register group
     - Unit
   * - array pipeline, weight read register included
     - ``npd_mac_array``
   * - window registers
     - ``npd_window``
   * - configuration registers
     - ``npd_config``
   * - residual history
     - ``npd_decision``
   * - output buffers
     - ``npd_egress``

The whole array pipeline sits behind one gate, so that launch and capture of
each array stage are on the same clock branch. Gated and free-running branches
can still differ by up to the skew limit, which the setup budget allows for.

Timing budgets
--------------

The setup budget of a register-to-register stage at SS is derived as follows.
Every item below the clock period is subtracted from it.

===================================================  ==========
Item                                                 ps
===================================================  ==========
clock period                                         1000
setup uncertainty                                    30
clock-to-Q of an SDFH flop                           about 90
setup time                                           15
offset between gated and free-running branches       up to 80
5% derate on the data path and uncommon clock path   about 55
left for logic and wire                              about 730
===================================================  ==========

Timing is closed in LVT with SLVT only where repair needs it. RVT is about 29%
slower than LVT at SS, so a stage of 730 ps in LVT could take no RVT cells at
all. Array stages are therefore cut to about 600 ps of LVT logic. That leaves
about 130 ps, which pays for RVT on about 450 ps of a stage's logic, and a stage
under about 565 ps can go entirely to RVT.

A first cut of the array pipeline is: weight address registered, macro access
into the weight read register next to the array, lane select into the
activation broadcast registers, multiply with the first adder levels, the rest
of the adder tree, accumulate, and requantize. The broadcast registers are
duplicated, one copy per pair of rows, and carry a keep attribute so that
synthesis does not merge them.

A weight read takes the 218 ps access plus its 10% derate and the short wire
from the macro pins to the weight read register, with no logic between. The
residual update is a one-cycle loop, so the threshold compare and the neighbor
decode are registered in the stage before it and only the XOR and the write
enable sit in the loop. Hold uncertainty is 8 ps, and the 50 ps hold
requirement of the macro inputs is met by hold buffers at the macro pin edges.

Port budgets count from the mean clock arrival at the registers. All inputs
except ``res_ready`` and ``cor_ready`` go straight to port registers, and all
outputs come straight from registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports in mode func
     - Outside
     - Inside, before derate and arrival offset
   * - ``in_valid``, ``in_data``, ``rst_core_n``
     - 400 ps input
     - 555 ps to the port register
   * - ``res_ready``, ``cor_ready``
     - 400 ps input
     - 555 ps through the load enables of the output registers
   * - ``in_ready``
     - 400 ps output
     - 480 ps from the port register
   * - ``cor_valid``, ``cor_data``
     - 450 ps output
     - 430 ps from the output register
   * - ``res_valid``, ``res_data``
     - 550 ps output
     - 330 ps from the output register
   * - ``scan_in``, ``scan_out``
     - 400 ps input or output
     - 555 ps in, 480 ps out

In mode shift the clock period is 5 ns and all ports have 2.0 ns outside. In
Release 1.1 this includes ``scan_en``, which Release 1.0 holds at 1 in that
mode.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Budget
   * - cells
     - about 49,000 after synthesis at 32 lanes (estimate)
   * - static IR drop
     - 3% per rail, with 3 mW per weight macro and 1.5 mW per activation macro
       at full rate
   * - Vt mix
     - SLVT at most 28% of cells, RVT at least 35%

Timing is closed in LVT, and a recovery stage on the routed database then
moves logic cells to RVT. Cells go in steps of falling slack, from paths with
more than 400 ps down to paths with more than 100 ps. After each step, the
cells of that step on any path left under 30 ps of setup slack at SS go back to
LVT and stay there. A driver in RVT whose loads see more than 290 ps of slew
(the library limit is 320 ps) goes back as well. Flip-flops, clock gates and
the cells of the clock tree keep their flavor, so that the clock pins' loads
and the hold windows met by the repair do not move. The three flavors share
footprint and pins, so the routing is kept and only the GDS changes. Vt shares,
setup and hold WNS are recorded before and after recovery.

The release run recorded both points with the sign-off command. Timing closed
at 1.0% SLVT, the clock tree alone, and recovery left the setup WNS at SS
7.1 ps lower.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 12 12 12

   * - Point
     - SLVT
     - LVT
     - RVT
     - Setup SS, TT, FF (func)
     - Hold SS, TT, FF
     - Setup SS (shift)
   * - timing closed, before recovery
     - 623 (1.0%)
     - 61,090 (99.0%)
     - 0
     - +37.8, +252.1, +304.7 ps
     - +28.0, +14.4, +6.2 ps
     - +2,539.2 ps
   * - final mix
     - 623 (1.0%)
     - 8,161 (13.2%)
     - 52,929 (85.8%)
     - +30.7, +222.2, +293.9 ps
     - +29.5, +18.5, +10.7 ps
     - +2,492.4 ps

Hold is the same in both modes. Recovery moved 53,217 cells in its steps, of
which 284 went back to LVT for paths under the margin and 4 for slew.

Release 3.0 at 833 ps
---------------------

Release 3.0 runs the Release 2.1 function at 1.2 GHz (833 ps at SS) and
replaces Release 2.1 on the same outline, pins and macro places. The function,
the register map and every cycle-independent rule of the interface are those
of Release 2.1. The floorplan is that of Release 2.0: the same macro places,
orientations and keep-outs, pin places, power grid and spare-group grid, so
the data flow runs west to east as before.

Stage budget
~~~~~~~~~~~~

The budget of a register-to-register stage is derived as at 1,000 ps, with the
offset between branches measured on the Release 2.0 tree.

===================================================  ==========
Item                                                 ps
===================================================  ==========
clock period                                         833
setup uncertainty                                    30
clock-to-Q of an SDFH flop                           about 90
setup time                                           15
offset between gated and free-running branches       up to 45
5% derate on the data path and uncommon clock path   about 40
left for logic and wire                              about 610
===================================================  ==========

The 80 ps allowed for the branch offset at 1,000 ps is the skew limit. The
Release 2.0 tree gives at most 45 ps on real paths between branches, and the
Release 3.0 tree is built the same way. A clock-gate enable is checked at its
gate's clock pin, which the tree reaches 90 to 215 ps before the registers, so
an enable stage has about 145 to 190 ps less than a register stage.

Placement, wires and loads add to a stage's logic delay by unit rather than by
a fixed amount. On Release 2.0 the array's multiply stages grew by about
100 ps from the synthesized netlist to the routed one, and the broadcast,
window and control stages by 180 to 270 ps. The stages are therefore judged
at placement with the loss that each endpoint showed in Release 2.0 from
placement to its routed closure, and a logic cell is expected to reach RVT
when its projected slack is at least a quarter of the rest of its path
(157.6 ps at 833 ps).

Stages
~~~~~~

The Release 2.1 RTL placed at 833 ps with every array and requantizer stage
projected above +46 ps routed, and about 70% of the logic projected to RVT.
Release 3.0 therefore keeps the array pipeline and the sequencer schedule of
Release 2.1 and changes the stages below, none of which adds a cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 44 10

   * - Stage
     - Release 3.0
     - Cycles added
   * - weight address, macro access, weight read register
     - unchanged
     - 0
   * - lane select and broadcast registers
     - unchanged
     - 0
   * - multiply and first adder level, second and third levels, fourth and
       fifth levels, accumulate
     - unchanged
     - 0
   * - bias, shift and saturation, layer-3 logits
     - unchanged
     - 0
   * - threshold compare into the decision stage registers
     - each grid's thresholds compared side by side and the mask of each
       grid looked up, ``logit_grid`` selecting the results last; the
       decisions registered as two bits with the neighbor mask
     - 0
   * - residual update (one-cycle loop)
     - forms the toggle from the registered decisions, site and neighbor
       masks, then the XOR
     - 0
   * - parser: head decode, pop, framing and beat counters
     - each skid slot decoded in place and the decoded result picked by the
       read pointer, two registered copies of the read pointer for the type
       and length and for the address field
     - 0
   * - clock-gate enables of the round and weight staging registers
     - a payload pop is the head valid and the parser state alone, without
       the header decode
     - 0
   * - output registers loaded by ``res_ready`` and ``cor_ready``
     - both next values formed ahead of the ready, which selects last
     - 0

Layer-3 lag
~~~~~~~~~~~

A site's requantized layer-2 channels are in the return register from cycle
``x + 8`` of its last layer-2 step ``x``, and a layer-3 step reads them two
cycles after its issue, so it may be issued at ``x + 7`` at the earliest. In
a slot of ``S + 1`` steps the layer-3 step of site ``s - 1`` is the last step
of the slot of site ``s``, ``S + 2`` cycles after the last layer-2 step of
``s - 1``, which is 9 cycles at 31 lanes and leaves 2 cycles to spare. The
drain step of the last site is issued at ``x + 7`` exactly. No Release 3.0
change adds a stage between issue and return, so the layer-3 step stays one
site late.

Cycle budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~

The overhead items of the cycle budget keep their counts, so a round takes the
cycles of Release 2.1: 720 cycles of steps and 31 of overhead, 751 cycles
under the sustained workload, which is 625.6 ns at 833 ps against the limit of
780 cycles (650 ns).

Floorplan
---------

The core is a 1.5:1 rectangle, long side east-west, at 54% starting
utilization. Its size follows from the cell area, which is an estimate until
the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - um2
   * - standard cells, estimate
     - 6,000 to 7,000
   * - weight macros, 4 x 33.25 x 46.80 um
     - 6,224
   * - activation macros, 4 x 8.36 x 42.00 um
     - 1,404
   * - total
     - 13,629 to 14,629
   * - core at 54%
     - 25,240 to 27,090

At 1.5:1 this gives 195 x 130 um to 202 x 134 um. The floorplan starts at
195 x 130 um. The first synthesis replaces the estimate, the outline is derived
again the same way, and it is fixed at RTL freeze.

Data flows west to east through five bands.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Band
     - Width
     - Contents
   * - west band
     - about 35 um
     - ingress and configuration in the south, next to the clock entry. In the
       north, the four activation macros in two columns of two, facing a common
       pin channel that holds the ring read and write logic. The layer-1
       window and lane select.
   * - west weight column
     - 33.25 um
     - weight macros 0 and 1, stacked and centered, in orientation MY with
       their pins facing east
   * - array
     - about 78 um
     - rows 0 to 3 beside the west column and rows 4 to 7 beside the east
       column, weight read register strips along the macro pin edges,
       activation broadcast along the rows
   * - east weight column
     - 33.25 um
     - weight macros 2 and 3, stacked and centered, in orientation R0 with
       their pins facing west
   * - east band
     - about 15 um
     - requantization, decision, residual history, output buffers and output
       ports

Global placement has no fences, so the bands hold the macros and the ports,
and the logic settles where its nets pull it. In the placed design the
requantization, decision, configuration and sequencer logic lie in the middle
of the array, between the weight columns, beside the accumulators that feed
them, and the east band holds array logic and the output registers. The
placement picture of each full run shows the units in their own colors.

The macro pins lie on the west edge of each macro in R0, on M4. The western
column of activation macros is placed in MY and the eastern one in R0, so both
face the channel. Macros keep R0 or MY. Weight macro ``k`` feeds rows ``2k`` and
``2k + 1``, and its data bits follow the lanes of those rows, so the bus runs
straight. The two weight macros of a column take 93.6 um, which leaves about
18 um above and below them for logic and east-west buses. M5 to M7 cross over
the macros.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Pins
     - Edge
     - Position
   * - ``clk_core``
     - west
     - southmost slot
   * - ``rst_core_n``, ``in_valid``, ``in_data``, ``in_ready``
     - west
     - south part, beside the ingress
   * - ``res_valid``, ``res_data``, ``res_ready``
     - east
     -
   * - ``cor_valid``, ``cor_data``, ``cor_ready``
     - east
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - west half

Pins on the west and east edges are on M4 and pins on the south edge on M5.

Signals route on M1 to M7. The power grid has rails on M1 and M2, straps on M5
to M7 and a mesh on M8 and M9, and the block's supply pins are on M9. The
macros' supply pins on M4 connect to the M5 straps. Taps stay within 30 um of
every cell, also in the short rows beside the macros.

The macro inputs have a 50 ps hold requirement, so room is kept along the macro
pin edges for hold buffers on the 1,056 data, address and control inputs of the
weight macros and the 168 of the activation macros. The array column is sized
for about 50% utilization at the start, because scan, hold buffers and repair
add to it and legalization at high density costs the critical paths.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - scan style
     - full scan, all flops replaced by SDFH flops after the floorplan
   * - chains
     - 8, of about equal length, stitched by location after global placement
   * - chain polarity
     - the SDFH flops have only QN, so each flop inverts the chain data
   * - mode func
     - 1.0 GHz, ``scan_en`` held at 0
   * - mode shift
     - 200 MHz. Release 1.0 holds ``scan_en`` at 1. Release 1.1 times it as
       an input under the shift port budget (2.0 ns).
   * - clock gates
     - ``scan_en`` drives the ``test_en`` of all gates, so they are open in
       shift
   * - memories
     - idle in shift in Release 1.1, since ``scan_en`` deselects every macro

The scan ports stand in the RTL with ``scan_out`` tied low and ``scan_in``
unused. The SRAMs are not in a chain. Capture runs with ``scan_en`` at 0 and is
timed as mode func. A value shifted into a chain of ``n`` flops appears at
``scan_out`` after ``n`` cycles, inverted ``n`` times.

Release 1.1 is an ECO on the Release 1.0 layout. Its RTL is the Release 1.0
RTL with ``eco/eco1/eco1.patch`` applied to a copy, which ``make eco1-src``
writes under ``build/eco1/src``, while the RTL, testbench and constraints in
the repository stay those of Release 1.0. The patch changes both memory
wrappers, which take ``scan_en`` and drive ``ce_in`` and ``we_in`` of the
macro with ``ce && !scan_en`` and ``we && !scan_en``. While the chains
shift, no macro is selected, so the memories are neither read nor written and
draw no access power. Since a wrapper keeps ``rdata`` in a cycle that follows
no read, the read data hold through a shift. With ``scan_en`` at 0 the
function is that of Release 1.0. In Release 1.0 the enables are not gated, so
a shift can write the memories.

A capture edge can still write a memory in either release, because the flops
that drive the memory enables hold scan-loaded values while ``scan_en`` is 0.
Patterns that load 0 into these flops (the ATPG cell constraints given in the
integration notes) select no macro. After any scan test whose patterns do not
obey them, the weight words must be written again. The activation memories
need no rewrite, because every ring word that a stream reads has been written
earlier in that stream or reads as zero (Memories).

Release 2.1 is a metal-only ECO on the Release 2.0 layout, whose function is
that of Release 1.1. Its RTL is the Release 1.1 copy with
``eco/eco2/eco2.patch`` applied, which ``make eco2-src`` writes under
``build/eco2/src``. It adds the decision enable of the interface document
(Registers). ``npd_config`` holds it in a register on the free-running clock,
set when ``reg_we`` is high with address 0x33 and cleared by the unit's
registered reset copy. ``npd_decision`` takes it on an input of its own and
ANDs it into the decide term alone, so the record valid still follows the
center valid and the records of a disabled center leave on time. Ports,
register map, reset lengths and every other rule are those of Release 2.0.

Sign-off names
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - level and top module
     - ``npd``, closed flat
   * - level of Release 1.1
     - ``npd_eco1`` (``signoff/npd_eco1.toml``), same top module
   * - level of Release 2.0
     - ``npd_r2`` (``signoff/npd_r2.toml``), same top module
   * - level of Release 2.1
     - ``npd_eco2`` (``signoff/npd_eco2.toml``), same top module
   * - clock
     - ``clk_core`` in both modes
   * - modes
     - ``func`` and ``shift``
   * - port prefixes
     - ``in_``, ``res_``, ``cor_``, ``scan_``
   * - throughput figure
     - ``bench_round_cycles``
   * - sizing parameter
     - ``LANES``
