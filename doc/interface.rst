Sphalerite-NPD interface
========================

Sphalerite-NPD takes syndrome rounds and configuration packets on one 64-bit
input stream and returns, for every decoded round, a residual record on a
64-bit stream and a correction record on a 32-bit stream. All three streams use
valid/ready handshakes on ``clk_core``. A beat transfers at a rising edge of
``clk_core`` where both valid and ready are 1. A valid beat holds its data until
it transfers.

Ports
-----

=============  =====  =====  ======  ==========================================
Port           Dir    Width  Edge    Function
=============  =====  =====  ======  ==========================================
clk_core       in     1      west    Core clock, 1.0 GHz
rst_core_n     in     1      west    Synchronous reset, active low
in_valid       in     1      west    Input beat valid
in_data        in     64     west    Input beat
in_ready       out    1      west    Input beat accepted (registered)
res_valid      out    1      east    Residual beat valid
res_data       out    64     east    Residual beat
res_ready      in     1      east    Residual beat accepted by the decoder
cor_valid      out    1      east    Correction beat valid
cor_data       out    32     east    Correction beat
cor_ready      in     1      east    Correction beat accepted
scan_en        in     1      south   Scan shift enable, 0 in functional mode
scan_in        in     8      south   Scan chain inputs
scan_out       out    8      south   Scan chain outputs
=============  =====  =====  ======  ==========================================

Every output is driven by a register. Every input except ``res_ready`` and
``cor_ready`` goes straight to a register. The two ready inputs drive the load
enables of the output registers of their streams, because a registered ready
would drop or repeat a beat after a stall.

The scan ports carry the eight scan chains that are stitched after placement.
In the RTL ``scan_out`` is tied low and ``scan_in`` is unused. ``scan_en`` is
held at 0 in functional operation and also drives the test enable of every
clock gate. In Release 1.1 ``scan_en`` at 1 also deselects the weight and
activation memories, so no memory is read or written during a shift. Capture
runs with ``scan_en`` at 0 and can write a memory from the loaded state of the
flops that drive its enables, unless the patterns obey the ATPG cell
constraints (Scan, integration notes). In Release 1.0 both shift and capture
can write the memories. The neighbors make no transfer while ``scan_en`` is 1,
and a reset follows every scan test.

Input packets
-------------

Every packet starts with a header beat, followed by the number of payload beats
that the header states.

=========  =========  ===================================================
Bits       Field      Meaning
=========  =========  ===================================================
63:56      type       packet type, see below
55:48      length     number of payload beats that follow the header
47:32      address    register address or weight word address
31:0       reserved   ignored
=========  =========  ===================================================

====  ========  ======  ================================================
Type  Name      Length  Payload
====  ========  ======  ================================================
0x01  ROUND     2       X syndromes in bits 39:0, then Z syndromes in 39:0
0x02  WEIGHT    16      one 1,024-bit weight word, bits 63:0 first
0x03  REGISTER  1       register value, right-aligned
0x04  FLUSH     0       none
====  ========  ======  ================================================

Syndrome bit ``8 * row + col`` of a grid is the stabilizer at ``row`` 0 to 4 and
``col`` 0 to 7. Payload bits above bit 39 of a ROUND beat are ignored.

The parser always uses the length field for framing. A packet of an unknown
type, a known type with a length other than the one above, or a WEIGHT packet
with an address above 63 is consumed and has no effect. A REGISTER packet with
an address outside the register map is consumed and has no effect.

A WEIGHT packet writes the 1,024-bit word at ``address`` of the weight memory.
Payload beat ``i`` carries word bits ``64 * i + 63`` to ``64 * i``. The word is
written 256 bits at a time, after beats 3, 7, 11 and 15, so a reset in the
middle of a WEIGHT packet can leave the word partly written.

Weight words
------------

A weight word holds one signed 4-bit weight for each of 8 rows (output channels)
and 32 lanes (inputs). The weight of row ``k`` and lane ``l`` is at word bits
``4 * (32 * k + l) + 3`` to ``4 * (32 * k + l)``. Lanes at and above ``LANES``
(31 in this design) must be written as zero. Positions below ``LANES`` that no
layer uses are ignored. These are lanes 27 and up of the layer-1 word, the
lanes of the last layer-2 step whose input ``i`` is 216 or above, and rows 2 to
7 and lanes 8 and up of the layer-3 word.

Each grid ``g`` (0 for X, 1 for Z) uses ``S + 2`` words from address
``g * (S + 2)``, where ``S = ceil(216 / LANES)`` is the number of layer-2 steps
(7 at 31 or 32 lanes, so 18 words in all).

============  ==============================================================
Word          Content
============  ==============================================================
base + 0      layer 1: row ``k`` lane ``l`` is the weight of channel ``k`` for
              input ``l`` (``l`` below 27)
base + 1 + s  layer-2 step ``s``: row ``k`` lane ``l`` is the weight of channel
              ``k`` for input ``i = LANES * s + l`` (``i`` below 216)
base + S + 1  layer 3: row ``o`` lane ``j`` is the weight of logit ``o`` (0
              data flip, 1 measurement fault) for channel ``j`` (rows 0 and 1,
              lanes 0 to 7 used)
============  ==============================================================

Layer-1 input ``l = 9 * dt + 3 * dr + dc`` is the syndrome of round
``t - 2 + dt`` at row ``r - 1 + dr`` and column ``c - 1 + dc``, for a layer-1
output of round ``t - 1`` at site ``(r, c)``.

Layer-2 input ``i = 8 * (9 * dt + 3 * dr + dc) + j`` is channel ``j`` of the
layer-1 output of round ``c0 - 1 + dt`` at row ``r - 1 + dr`` and column
``c - 1 + dc``, for a layer-2 output of center round ``c0`` at site ``(r, c)``.

Registers
---------

Registers are written by REGISTER packets. Every register resets to 0 and keeps
its value through a flush. The address is ``0x20 * g + offset`` for grid ``g``.

======  ============  =====  ===============================================
Offset  Name          Bits   Meaning
======  ============  =====  ===============================================
0x00    L1_BIAS0..7   16     layer-1 bias of channel 0 to 7 (offsets 0x00 to
                             0x07), signed
0x08    L2_BIAS0..7   16     layer-2 bias of channel 0 to 7 (0x08 to 0x0F),
                             signed
0x10    L3_BIAS0..1   16     layer-3 bias of logit 0 (flip) and 1 (fault),
                             signed
0x12    THRESH0..1    16     decision threshold of logit 0 and 1, signed
0x14    L1_SHIFT      4      layer-1 right shift
0x15    L2_SHIFT      4      layer-2 right shift
0x16    SITE_MASK     40     1 masks the site at bit ``8 * row + col``
======  ============  =====  ===============================================

Offsets 0x17 to 0x1F and addresses above 0x36 are outside the map.

Decision enable
~~~~~~~~~~~~~~~

Release 2.1 adds a decision enable, a state bit outside the register map. It is
cleared by reset and set by every REGISTER packet that writes THRESH1 of grid Z
(address 0x33), whatever the value. No other write changes it, and a flush
keeps it. While it is clear no site takes a decision. Records leave at the same
cycles as in Release 2.0, the residual of each round is its syndrome, and the
correction record carries no flip or fault bit. As for every register, a write
behind round ``t`` first acts on the pass started by round ``t + 1``, which
emits center ``t - 1``.

A configuration must therefore write THRESH1 of grid Z last. Release 2.0 and
earlier have no enable and take decisions from reset on, with every threshold
at 0, so a zero logit meets them at every unmasked site until the thresholds
are written.

Output records
--------------

Each decoded center round ``c`` produces one residual record and one correction
record. The round number is ``c`` modulo 65,536, counted from 0 at the first
round of the stream.

Residual record, two beats on ``res_data``:

=====  ======  ===========================================
Beat   Bits    Content
=====  ======  ===========================================
0      39:0    residual X syndromes of round ``c``
0      40      0 (grid X)
1      39:0    residual Z syndromes of round ``c``
1      40      1 (grid Z)
0, 1   47:41   0
0, 1   63:48   round number
=====  ======  ===========================================

Correction record, six beats on ``cor_data``:

=====  ============================================================
Beat   Content
=====  ============================================================
0      bits 15:0 round number, bits 31:16 zero
1 - 5  beat ``b`` carries bits ``32 * b - 1`` to ``32 * b - 32`` of the
       160-bit vector {fault Z, fault X, flip Z, flip X}, where flip X
       is bits 39:0
=====  ============================================================

Streams and rounds
------------------

A stream starts at reset and after every flush. Its rounds are numbered from 0
in the order in which they are accepted. When round ``t`` has been accepted, the
block runs one pass: layer 1 for round ``t - 1``, then layers 2 and 3 and the
decisions for center round ``c = t - 2``. The records of center ``c`` therefore
leave after round ``c + 2`` has been accepted. Centers below 0 produce no
decisions and no records.

A FLUSH packet runs two passes with all-zero syndrome rounds (rounds ``T`` and
``T + 1`` of the stream, where ``T`` rounds had been accepted), so that centers
``T - 2`` and ``T - 1`` are emitted, and then clears the syndrome history, the
pending corrections and the round counter. The configuration and the weights
are kept.

Records keep the order of their rounds on each stream. The residual and
correction streams are independent: either can stall while the other moves.

Decisions and the residual
--------------------------

A data-flip decision at site ``s`` of center ``c`` toggles residual bit ``s`` and
the residual bit of the neighbor of ``s`` in round ``c``. A measurement-fault
decision at site ``s`` toggles residual bit ``s`` in rounds ``c`` and ``c + 1``.
The residual of round ``c`` is the syndrome of round ``c`` with every toggle
that centers ``c - 1`` and ``c`` apply to it.

========  ==========================================================
Grid      Neighbor of site ``(row, col)``
========  ==========================================================
X         ``(row, col + 1)`` for ``col`` below 7, else none
Z         ``(row + 1, col)`` for ``row`` below 4, else none
========  ==========================================================

A masked site takes no decision, reads as zero at the input of every layer, and
is not toggled by any decision of a center that ran with it masked. The correction
record carries the flip and fault decision bits of every site of center ``c``.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - REGISTER or WEIGHT packet while a pass runs or a round waits
     - The header waits (``in_ready`` low once the skid buffer is full) until
       the pass and the waiting round have finished. A write behind round
       ``t`` therefore first affects the pass of round ``t + 1``, which emits
       center ``t - 1``.
   * - Weight write against the array read
     - Cannot happen, because weight words are written only while no pass
       runs.
   * - Change of a layer-2 or layer-3 weight word, L2_BIAS, L2_SHIFT,
       L3_BIAS or THRESH in mid-stream
     - Center ``t - 1`` and every later center use the new value, and no
       center mixes old and new values.
   * - Change of a layer-1 weight word, L1_BIAS, L1_SHIFT or SITE_MASK in
       mid-stream
     - The passes of rounds ``t + 1`` and ``t + 2`` (centers ``t - 1`` and
       ``t``) combine layer-1 outputs computed before the change with layer-1
       outputs computed after it. At the layer-2 input a center applies the
       mask of its own pass. A fault toggle that center ``t - 2`` left for
       round ``t - 1`` is applied even if the change masks that site. Send a
       FLUSH first for a clean change.
   * - Round packet while a round waits
     - The header waits until the waiting round has started its pass.
   * - FLUSH while a pass runs
     - The header waits as for a REGISTER packet, then the two flush passes
       run.
   * - Residual or correction stream stalled
     - A pass starts only when both output buffers are empty, so a stall holds
       back passes and, through them, the input stream. No record is dropped.
   * - Unknown or malformed packet
     - Consumed by its length, with no effect.
   * - Register value wider than the register
     - Payload bits above the register's width are ignored.
   * - Reset in mid-packet or mid-record
     - See Reset. Partial packets and records are discarded at both ends.

Reset
-----

``rst_core_n`` is synchronous to ``clk_core``. Let edge ``a`` be the first
rising edge that samples it low and edge ``b`` the first that samples it high
again.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - Last edge at which a beat can transfer on any stream
     - ``a + 1``
   * - No transfer on any stream
     - ``a + 2`` to ``b + 2``
   * - First edge at which a beat can transfer, with ``in_ready`` at 1
       (set at edge ``b + 2``)
     - ``b + 3``

The minimum reset length is 4 cycles (``b - a`` at least 4). It covers the port
register of the reset, the registered reset copy of each unit, the clock-gate
latch that lets the reset reach gated registers, and the weight-memory read
register. A new reset can begin at any edge after edge ``b`` of the one before
it. Reset clears the configuration registers, the stream state and every
partial packet and record. The weight and activation memories keep their
contents. Activation words of rounds before the first round of the new stream
read as zero whatever the memory holds.

A beat that transfers at edge ``a + 1`` or earlier without completing its packet
or record is discarded. A packet whose last beat transfers at edge ``a + 1`` or
earlier is complete, and a WEIGHT packet so ended writes its whole word. The
neighbors at all three stream ends (the readout aggregator, the matching decoder
and the Pauli frame unit) must take the same reset, discard their partial
packets and records, and start again at a header.

Release 3.0
-----------

Release 3.0 is a 1.2 GHz grade of Release 2.1 that runs ``clk_core`` at
833 ps. The ports, their edges and order, the packet and record formats, the
register map, the decision enable and the stream rules are those of Release
2.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.1
     - Release 3.0
   * - ``clk_core`` period
     - 1,000 ps
     - 833 ps
   * - cycles from the edge at which the last beat of round ``c + 2``
       transfers to the edge at which the last beat of the later record of
       center ``c`` transfers, with the block idle when the round arrives and
       ``res_ready`` and ``cor_ready`` at 1
     - 751 at 31 lanes (831 at 28)
     - 751 at 31 lanes (831 at 28)
   * - round time under the sustained workload
     - 751 cycles (751 ns)
     - 751 cycles (625.6 ns)
   * - input delay, output delay of ``cor_*`` and ``res_*``
     - 400 ps, 450 ps, 550 ps
     - the same times, in a shorter cycle

Every reset rule of Release 2.1 holds, including the minimum reset length of
4 cycles and the edges of the table under Reset. No register that Release 3.0
adds is on the path from the reset pin to the weight read register. The parser,
its two slots and both copies of its read pointer are reset from the second
cycle of the ingress copy of the reset, within the minimum reset length, so
that a beat taken at ``a + 1`` is still counted.
