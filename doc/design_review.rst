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

Release 1.1
-----------

Release 1.1 changes the released layout by an ECO so that a scan shift no
longer selects the memories and ``scan_en`` is timed in mode shift. Its plan
was reviewed the same way, and findings E1 to E5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Synthesis flattens the design and maps it in one timing-driven pass,
       so a resynthesis of the patched RTL gives the multipliers another
       structure than the layout that the ECO keeps. Equivalence then has
       undecided points, which fail it.
     - high
     - The synthesized netlist of Release 1.1 is that of Release 1.0 with the
       ECO's own netlist edit (eco/eco1/gates.tcl on both), and the rtl check
       proves the layout against the patched RTL.
     - equiv and rtl at npd_eco1 in the Release 1.1 release run
   * - E2
     - Capture runs with ``scan_en`` at 0, so the weight write enable and the
       window's memory enables come from the loaded pattern, and about half
       of all random patterns write a weight word.
     - high
     - The ATPG cell constraints (npd_atpg_constraints.txt beside the SCANDEF)
       load 0 into the flops that select a memory. The integration notes keep
       the rule that the weights are loaded again after any pattern set that
       does not obey them.
     - checks/scan_capture.py: a capture cycle from loads that obey the
       constraints selects no macro, and a load that breaks them writes one
   * - E3
     - The flow's reader of mode shift holds the test enable of every clock
       gate at 0, so an ECO stage or views built on it never see the
       ``scan_en`` clock-gating checks, and the written shift SDC and models
       carry no ``scan_en`` arc.
     - high
     - The ECO stages and the Release 1.1 views read the constraints through
       a reader of their own that holds nothing.
     - the written shift SDC has no case analysis on a clock gate, the shift
       models have ``scan_en`` arcs, and sign-off shift slack includes the
       clock-gating checks
   * - E4
     - In the filled layout of Release 1.0 there is no free site for a gate
       or a buffer, and the new ``scan_en`` paths must meet the macros' 50 ps
       hold and the 8 ps uncertainty at FF, which the hold buffers upstream
       of the enables do not help.
     - high
     - Fill is cleared in windows beside the macro pins and around each
       repair site and put back at the end. Repair uses new buffers and
       same-footprint swaps only, and the hold at the macro pins is taken
       from the reports of the ECO stage.
     - frozen at npd_eco1 with no Release 1.0 cell moved or resized, and hold
       met at FF in both modes
   * - E5
     - Every check holds ``scan_en`` at 0, so a gate wired as ``ce ||
       scan_en`` equals the RTL there and selects every macro in every shift
       cycle, and a mutant that removes the gate survives.
     - high
     - The gate-level scan flush checks ``ce_in`` and ``we_in`` at all 8
       macros in every shift cycle from random states. The reset_packet run
       of the Release 1.1 bench shifts between packets and checks that the
       weights survive. A fault that removes a gate must be caught.
     - scan flush with ``--idle-memories`` on both databases (failing on
       Release 1.0), the reset_packet run, and the faults check at npd_eco1

Release 2.0
-----------

Release 2.0 implements the Release 1.1 function again on the same outline,
with the hold buffers removed at their cause and spare cells designed in. Its
plan was reviewed the same way, and findings F1 to F5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - About 60 spare flops with a tied clock are registers that no clock
       reaches. Each adds an unclocked clock pin and unconstrained D, SI and
       SE endpoints, and the constrained check and the early run fail.
     - high
     - The spare flops' clock pins are sinks of ``clk_core``, hung on the
       nearest leaf of the built tree, and not dont_touch. D, SI and SE are
       tied low and QN is open. Only the spare gates and the tie nets are
       dont_touch.
     - the early run on the placed Release 2.0 database, the constrained
       check at npd_r2, and the spare-cell check, which traces every spare
       flop's clock to the port
   * - F2
     - If recovery had stopped at the Vt mix and the hold buffers were its
       RVT cells, removing 6,888 of them would leave RVT at 27.6%.
     - rejected
     - No fix. Release 1.1 has SLVT 1.0%, LVT 13.2% and RVT 85.8% of 61,756
       cells, so RVT stays above 84% even if every removed buffer was RVT.
     - the Vt shares check at both points of the Release 2.0 run
   * - F3
     - SDFHx1 at FF needs 7.3 ps SI hold in RVT against 3.9 ps in LVT, so a
       hop repaired to a small derived margin fails sign-off if its capture
       flop is swapped to RVT afterwards.
     - medium
     - Vt recovery leaves flops, clock gates and clock cells alone, as in
       Release 1.0. No later step changes a flop's Vt.
     - sign-off hold at FF in both modes at npd_r2, and the Vt record
   * - F4
     - 6,888 BUFx2 save 502 um2 and 50 spare groups add 80 um2, so the
       first target of 8,050 um2 left 15 um2 for a fresh implementation.
     - medium
     - The target is 8,120 um2: Release 1.1 less the removed buffers, plus
       40 spare groups and 1% of the logic area.
     - the cell_area_um2 goal at npd_r2
   * - F5
     - The kit has no 2:1 multiplexer cell, so a spare group with a MUX2
       cannot be built.
     - medium
     - An AO22x1 with one of the group's inverters forms the multiplexer,
       and every spare master is named from the kit's LEF.
     - the spare-cell check, which reads the group contents from the placed
       and final databases

Release 2.1
-----------

Release 2.1 holds the decisions off until the configuration has been written,
as a change in metal alone on the Release 2.0 layout built from its spare
cells.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The write strobe and reset sit with the ingress and configuration
       units and the decide logic with the decision unit. One x1 spare
       driving the crossing reaches the 320 ps input slew limit at SS at
       about 23 fF (about 110 um of wire).
     - high
     - Strobe, next state and flop come from a group beside the
       configuration unit, the decide gate from a group beside the decision
       unit, and the inverter of ``reg_we`` from the group beside its
       register. No new net driven by an x1 spare may span more than 90 um,
       which the edit checks, and a longer one would take spare BUFx2
       repeaters.
     - sign-off slew and capacitance checks at npd_eco2, and the new-net
       table of the run record with driver, length, load and SS slew
   * - G2
     - The nearest chain can be one of 925 flops, which gives 926. The flop
       has only QN, so every later flop of its chain changes inversion, and
       ATPG cell constraints from the Release 2.0 database would load a 1
       into a memory write enable.
     - medium
     - The flop joins one of the six chains of 924 flops, and the chain
       record, the SCANDEF and the ATPG cell constraints are written again
       from the ECO database.
     - the scan flush through the 8 chains with the new SCANDEF and idle
       memories, and the capture test with the new constraints, which loads
       the enable flop with 0 and with 1
   * - G3
     - Gating the center-valid input of ``npd_decision`` also stops
       ``rec_valid``, so no record leaves until the enabling write.
     - medium
     - ``npd_decision`` takes the enable on an input of its own, ANDed into
       decide alone. The netlist edit moves only the center-valid load whose
       cone reaches the decision stage registers.
     - the bench run of rounds after reset before the enabling write, which
       compares every record's cycle with an enabled stream, the mutant that
       gates the record valid, and the rtl check at npd_eco2
   * - G4
     - The plan placed the worst path of Release 2.0 in the decision loop,
       where the 2.0 record puts it in the parser, and gave no 2.0 slack for
       the cone that the change touches.
     - low
     - The 2.0 slack of the compare cone and of the center-valid path is
       read from the ECO's timing sessions on the Release 2.0 database,
       which agree with sign-off, before the edit.
     - the run record, which lists that cone's slack before and after the
       ECO

Release 3.0
-----------

Release 3.0 closes the Release 2.1 function at 833 ps at SS on the Release 2.1
footprint, with RTL timing changes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A stage cut to 470 ps of LVT logic arrives routed at 550 to 570 ps,
       which leaves 0 to 25 ps in LVT at 833 ps and pays for RVT on about
       100 ps of the stage, so the array would close only with SLVT repair
       and the RVT floor would bind.
     - high
     - The growth from logic to routed delay is measured by unit on the
       Release 2.0 database, and each trial placement is projected with the
       loss that each endpoint showed there, together with its RVT share.
       The measured growth is 100 ps on the array's multiply stages and 180
       to 270 ps on broadcast and control stages, and the array projected
       above +46 ps routed with about 70% RVT, so the cuts went to the
       parser, the decision compare and the output registers instead.
     - the trial record (growth by unit, projected slack and RVT share of
       each trial), the Vt record at both points and the goals on cell area
       and power at npd_r3
   * - H2
     - Claimed: one added stage before the decisions fails the locked 2.1
       bench. Rejected, since the bench compares a later segment of a run
       with an earlier one. Accepted: with the bench locked, a surviving
       mutant of a new line can get no better test.
     - low
     - The 3.0 copy may add case sets and assertion files, and every bench
       and case file of 2.1 stays unchanged in it.
     - make r3-bench-equal, which compares the 3.0 copy's bench and cases
       with 2.1's, and the mutants of the new lines (make r3-mutants)
   * - H3
     - A register added on the issue path keeps a step in flight after a
       reset of minimum length ends, which fails the locked reset tests or
       lengthens the minimum reset.
     - medium
     - The minimum reset length of 2.1 stays. Release 3.0 adds no stage on
       the path from the reset pin to the weight read register, and its
       only new control registers, the two copies of the parser's read
       pointer, are reset by the ingress copy of the reset in the same
       window as the pointer.
     - the locked reset tests at the minimum length, alone and together
       (bench runs reset_packet, reset_record and reset_random with the 2.1
       enable reset), on the 3.0 RTL and netlists at npd_r3
