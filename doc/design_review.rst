Sphalerite-NPD design review
============================

The plan of Sphalerite-NPD was reviewed against the block requirements before
design work started. Concrete cases were worked through the schedule, the
memories, the port timing, the reset and the floorplan, and each fault was
kept only with a failing case that shows it. Findings R1 to R9 come from that
review and S1 and S2 from a second reading of the plan. The fixes are part of
the specification and the interface document.

A finding is rated high when the block as planned misses its function, its
throughput or a sign-off target in normal operation. It is rated medium when
the failure needs a value limit, a reset, a configuration change or another
build option, or when it costs margin in a later stage of the flow. Bench runs
are named by their test name. A covering run marked planned has not been made
yet. Figures come from the runs recorded under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Layer 3 of a site was issued right after its last layer-2 step, but the
       site's requantized channels arrive about five cycles later. Each site
       stalls for 4 to 5 cycles and a round takes about 1,040 to 1,070 cycles,
       over the 780-cycle limit and the 1000-cycle round period.
     - high
     - Layer 3 of site ``s`` runs in slot 7 of site ``s + 1``, fed from the
       return register, with its own logit adders behind rows 0 and 1. The
       last site drains in one extra step.
     - workload run, round time at most 780 cycles (751 measured). Records are
       compared with the reference model in all bench runs.
   * - R2
     - A weight word is ``32 x LANES`` bits. At 36 lanes that is 1,152 bits
       against the 1,024 bits that the four weight macros deliver per cycle,
       so each step needs two reads and phase B grows to about 1,040 cycles.
     - medium
     - ``LANES`` is offered from 28 to 32 with these memories, and the lanes
       at and above ``LANES`` are written as zero.
     - reference model and bench run at LANES 28, for the cycle count and the
       weight packing (tests/run_bench.sh, 831 cycles at 28 lanes)
   * - R3
     - With ``res_ready`` registered, valid and data move one cycle before the
       egress knows whether the shown beat was taken. With ready high in
       cycles 0 to 4 and low from 5 on, beat 5 is lost and beat 6 is later
       sent twice. The correction stream fails the same way.
     - high
     - ``res_ready`` and ``cor_ready`` drive the load enables of the output
       registers directly. ``in_ready`` stays a register, backed by a
       two-entry skid buffer.
     - stalls runs with seeds 1 and 2, random stalls on both outputs, records
       compared beat for beat
   * - R4
     - After reset, phase B for centers -2 and -1 read ring slots that were
       never written (random in gate simulation, the old stream after a
       flush). A measurement-fault decision of center -1 then toggled round 0,
       so the residual of round 0 depended on the start state.
     - high
     - Inputs from rounds before round 0 read as zero at all layers, decided
       by the position of the round in the stream. Centers before round 0 take
       no decisions and release no records. A flush starts a new stream.
     - start and flush runs, the first three rounds with non-zero biases
       after reset and after a flush. Gate-level bench runs from random and
       all-ones start states (sign-off gate simulation, first full run).
   * - R5
     - The biased sum could wrap at 16 bits. A sum of -25,920 with a bias of
       -7,000 wraps to +32,616 and saturates to 15 instead of 0. A layer-3
       bias of 32,000 plus a sum of 840 wraps and misses a correction.
     - medium
     - Sums stay at 16 bits, which they fit. Bias add and rounding use 18
       bits before saturation, and the logit is a 17-bit sum compared with
       the sign-extended threshold.
     - extremes run, with weights, activations, biases, shifts and thresholds
       at their limits
   * - R6
     - A synchronous reset did not reach registers behind a closed clock gate.
       After a reset following round 99, the window still held rounds 97 to
       99, so the first centers of the next stream used stale syndromes, and
       a waiting residual record was still sent after the reset.
     - medium
     - Each unit ORs its reset copy into the enable of each clock gate in
       the unit. The gate latch counts in the minimum reset length.
     - reset_random and reset_record runs, reset in mid-traffic and during a
       stall. Four-state reset simulation, no control output unknown after
       reset (checks/reset_x_sim.py).
   * - R7
     - With the reset registered at the port and again in each unit,
       ``in_ready``, ``res_valid`` and ``cor_valid`` could stay at 1 for two
       to three cycles after ``rst_core_n`` fell, so a beat could transfer
       while the logic behind the port was in reset.
     - medium
     - The handshake registers are cleared from the port register of the
       reset and released with the units. The interface document states the
       edges at which transfers stop and start again.
     - reset_packet and reset_record runs, reset at every cycle offset of a
       packet and of a record, with an access in the first cycle after reset

   * - R8
     - A stage budget of 850 ps left no room for Vt recovery. Clock-to-Q,
       setup, uncertainty, the offset between gated and free-running branches
       and the derate leave about 730 ps, and RVT is about 29% slower at SS,
       so an array cut at 850 ps takes no RVT cells at all.
     - high
     - The closure budget is about 730 ps a stage and array stages are cut to
       about 600 ps of LVT logic. The array pipeline shares one clock gate.
       Clock cells stay out of recovery.
     - placed-timing runs at SS (WNS +105.6 ps after detailed placement),
       and the Vt recovery stage of the fourth full run (RVT 0% to 85.7%,
       setup WNS +36.6 ps to +30.2 ps at SS)
   * - R9
     - At the widths first planned, the array column started at 53 to 65%
       utilization (73 to 91% beside the macros) while the bands sat near
       19%. Scan flops, hold buffers on 1,056 macro inputs and repair all add
       to the array column.
     - medium
     - The bands are about 35 um west, 78 um array and 15 um east, and room
       is kept for hold buffers along the macro pin edges.
     - floorplan check of the array-region density at placement (42.7%
       between the weight columns)
   * - S1
     - "Takes effect from the next round" has two readings for a threshold
       written behind round 10. The write waits for the pass of round 10, and
       the pass of round 11 emits center 9 with the new value. Read as
       starting at center 11, centers 9 and 10 differ, which is two records.
     - medium
     - A write behind round ``t`` first affects the pass started by round
       ``t + 1``, which emits center ``t - 1``. Changes of weights, layer-1
       bias and layer-1 shift mix rounds as the interface document states. A
       FLUSH gives a clean change.
     - config run
   * - S2
     - A reset in the middle of a packet loses framing on the streams. If the
       aggregator resumes after reset with beat 6 of a WEIGHT payload, the
       block takes it as a header. Its top byte comes from weight data and can
       read as a REGISTER header that writes an arbitrary register.
     - medium
     - The reset also resets the stream neighbors. They discard partial
       packets and records and restart at a header.
     - reset_packet and reset_record runs at every beat offset, and the
       packets run for framing by length

Later changes to the architecture are reviewed the same way and added to this
table.
