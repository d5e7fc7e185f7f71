Fifth full run: make signoff again from a clean checkout
========================================================

The fifth full run repeats the fourth on a fresh clone of commit ``cc07cdc``
with an empty build folder:

.. code-block:: text

   make signoff NUM_THREADS=8 CPUS=0-6 RECORD=1

Between ``6bd4ff4`` and ``cc07cdc`` no RTL, constraint or flow script changed,
only documents, run records and tests. The run took about 1 hour 31 minutes and gave
SIGNOFF PASS (27 checks passed, 7 not applicable in a clone without the locked
limits), and every own check passed. A second whole run on its database from
the working tree, with the locked limits and runs/signoff.csv beside it, gave
SIGNOFF PASS with the lock and record checks included.

Repeatability
-------------

Synthesis, floorplan, global placement, scan stitching and detailed placement
gave the same files as in the fourth run. The cts stage did not: its detailed
placement mirrored 19,251 instances instead of 19,250, with the same timing
after the stage. Global routing, repair and Vt recovery then took different
paths, so the figures differ within a few picoseconds and about 80 cells.
Both runs pass every check, so the spread is recorded and not pursued.

Results
-------

==========================================  ==============  ==============
Figure                                      Fourth run      Fifth run
==========================================  ==============  ==============
verdict                                     SIGNOFF PASS    SIGNOFF PASS
setup WNS, all modes and corners            +30.2 ps        +35.0 ps
hold WNS, all modes and corners             +10.9 ps        +16.3 ps
setup and hold WNS before Vt recovery       +36.6, +6.7 ps  +49.5, +8.6 ps
clock insertion at SS (own check)           291.8 ps        299.1 ps
clock skew at SS (own check)                42.8 ps         51.8 ps
clock-pin slew at TT (sign-off figure)      37.6 ps         37.6 ps
port registers from the mean arrival        20.2 ps         21.1 ps
static IR drop, worst rail                  1.06%           1.00%
Vt mix, SLVT / LVT / RVT                    1.0/13.2/85.7%  1.0/13.3/85.7%
placed cells                                61,751          61,833
standard-cell area                          8,457.0 um2     8,462.2 um2
power at TT, workload                       66.51 mW        66.52 mW
==========================================  ==============  ==============

The own clock check reads insertion and skew without derates at SS and FF in
both modes; at FF the fifth run gives 208.2 ps and 38.2 ps. The RTL check
proves 6,802 of 7,407 register next states, and the rest, in the array's
multipliers, rest on its 64 random runs of 20,000 cycles, as in the fourth
run.

Not run
-------

``make views`` and ``make formal`` were not part of this run.
