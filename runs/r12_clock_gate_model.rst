.. ----------------------------------------------------------------------
.. r12_clock_gate_model.rst  :  bench time with the clock gate model
.. ----------------------------------------------------------------------

======================================================
B1 to B4 Bench time with a simulation clock gate model
======================================================

1. Change
=========

The bench simulates the 257 gated clocks through the clock gate wrapper.
Before this change every simulation took the kit cell ``sg13g2_slgcp_1``,
which sign-off's bench models from the cell's Liberty. The wrapper now
holds the cell's function as a latch, open while the clock is low, and an
AND, under the define ``CLOCK_GATE_MODEL``. The bench sets that define in
``design.json`` (the bench's ``defines``), and sign-off's bench, coverage
and mutant runs compile with it. Every other reader leaves it unset and
takes the kit cell, as the table below lists.

==============================================  ===============================  ==========
reader                                          macros it sets                   gate taken
==============================================  ===============================  ==========
sign-off bench, coverage, mutant runs           FUNCTIONAL, UNIT_DELAY, the      model
                                                bench's CLOCK_GATE_MODEL
sign-off design check (Verilator, JSON only)    FUNCTIONAL, UNIT_DELAY           kit cell
sign-off rtl check, mutant draw (Yosys, slang)  SYNTHESIS                        kit cell
synthesis and the equivalence reference         SYNTHESIS                        kit cell
survivor proofs (Yosys, slang)                  SYNTHESIS                        kit cell
four-state, unit and chip-level PI-code runs    FUNCTIONAL                       kit cell
==============================================  ===============================  ==========

A branch on ``SYNTHESIS`` was tried first. Sign-off's design check fails
it::

    FAIL  design       13 of 14 items passed, 1 s
            fail rtl/tool_switches: 1 places where one tool reads other code than another, assertions aside: rtl/clock_gate.sv:12 `ifdef SYNTHESIS

A define that only the bench sets passes that check (14 of 14 items).

``make check-clock-gate`` proves the model equal to the cell. It reads the
cell's statetable and output function from the kit's slow-corner Liberty,
writes them as Verilog into the build folder, and compares the wrapper
read without the define against the wrapper read with it, with ABC's
``dsec`` on the latches turned into flip-flops of one global clock, so that
every input, the clock included, may change at every step. Both start
from equal latch states, all zeros and all ones. ``make
check-clock-gate-case`` runs the same proof on a model whose latch is open
while the clock is high, and it must not pass.

==========================  =========================================  ======
target                      result                                     time
==========================  =========================================  ======
check-clock-gate            networks are equivalent, from zeros and    1 s
                            from ones
check-clock-gate-case       networks are NOT EQUIVALENT after          1 s
                            simulation, from zeros and from ones
==========================  =========================================  ======

2. Bench time
=============

Each run is ``signoff run signoff/doris.toml -j 4 --only lock,design,bench``
on four cores of their own, on the 15-core machine shared with other
work. B1 and B2 ran commit 90d3f98, before the change, and B3 and B4 the
change. The figure is sign-off's ``rtl_simulation_s``, the eleven runs'
simulator times together; the check time adds the compilation.

=====  ===========  ==============  ===========
run    commit       eleven runs     bench check
=====  ===========  ==============  ===========
B1     90d3f98      116.0 s         136 s
B2     90d3f98      108.0 s         150 s
B3     f40e32b      93.8 s          130 s
B4     f40e32b      105.8 s         146 s
=====  ===========  ==============  ===========

Because the machine's load moved the figures by about 10% between runs,
the two builds of B2 and B3 were also run side by side, each of the
eleven runs in turn on one core, two copies of each build on four cores
at once. Every run printed the same lines with both builds, their wall
times aside.

=====================  =============  =============
build                  first copy     second copy
=====================  =============  =============
B2, kit cell           118.9 s        112.8 s
B3, model              95.2 s         106.1 s
=====================  =============  =============

``make bench SIGNOFF_JOBS=4`` on the same commit and cores then passed
with the eleven runs at 97 s together and the bench check at 129 s.

The model saves about 13% of the simulator's time, far less than the 40%
that the profile gave the kit cell's model (R11 to R16 record, section 7).
Sign-off's model of the cell is itself a latch and an AND, written as a
chain of the statetable's rows, so most of that share is likely the
latches' evaluation, which stays with the new model. The runs were not
profiled again.

3. Coverage and mutants
=======================

``make coverage`` and ``make mutants`` were run with ``SIGNOFF_JOBS=4`` on
the change, and both compile the bench with the define. The mutant draw
is taken from the RTL as Yosys reads it, which holds the kit cell, so the
model adds no mutant to it. The table below sets the figures against
R12's.

=============  ===========================  ==================================
check          R12                          with the model
=============  ===========================  ==================================
coverage       96.7% lines, 95.5% branches  96.7% lines (3,212 of 3,321),
                                            95.5% branches (1,474 of 1,544),
                                            164 s
mutants        96.7% and 90%, 3 survivors   96.7% (29 of 30) and 90% (18 of
                                            20), the same 3 survivors, 862 s
=============  ===========================  ==================================

4. Other checks and what was not run
====================================

``make check-survivors`` and ``make check-survivors-case`` still pass and
fail as before, and ``make four-state`` and ``make check-rds``, which
simulate the kit cell, pass. No whole sign-off run was made with the
change, so the bench time inside such a run, where R15 and R16 took 127 s
and 130 s, was not measured, and the bench-time row stays in
``signoff/pending``. Gate-level simulation reads netlists and was not run,
nor were the correlator's unit bench, the chip-level PI-code run and the
layout flow. The sign-off rtl check was not run, since no layout was
built; its reader, as seen in earlier runs, sets no define of the bench
and takes the kit cell.
