.. ----------------------------------------------------------------------
.. r16_release_1_2.rst  :  release 1.2, scan output gates and sign-off runs
.. ----------------------------------------------------------------------

==================================================================
P6 to REL4 Release 1.2: scan output gates, record and release runs
==================================================================

1. Runs
=======

The record run R20 (run record S4 to R20, section 6) left three items of release 1.2
open: the scan outputs unknown after reset on the ECO's netlist, the bench
over its budget at level ``doris_eco1``, and one register that sign-off's
equivalence check leaves undecided. The runs below address them and make
the record and release runs of release 1.2.

=====  =======  ====================================================  ==========================================================
run    commit   what                                                  result
=====  =======  ====================================================  ==========================================================
P6     6525d76  ECO with an AND gate with ``test_mode`` in front of   four-state check passes on the ECO's netlist; 409 cells
                each scan output pad                                  added, 962 nets rerouted; equivalence as in P5
B5     f418e8b  level ``doris`` alone, every check at 12 jobs         SIGNOFF PASS, bench 98 s, 38 minutes
R21    367f9d3  record run, ``make signoff``, ``--record``, the two   section 4
                levels one after the other
REL4   0f03605  release run, ``make signoff``, ``--release``          section 5
=====  =======  ====================================================  ==========================================================

P6 is ``make eco1`` in the working copy of main, followed by ``signoff run
signoff/doris_eco1.toml --only`` on frozen, goals, structure, placement,
routing, antenna, electrical, crossings and equiv, ``make eco1-timing``,
and the project's checks of the level. B5 ran on the build of main, with
P6's ECO stages running beside it for part of the time.

2. Scan outputs in the functional mode
======================================

In R20 the four-state reset check on the ECO's final netlist found
``scan_out[3:0]`` unknown in all 4,000 samples after reset. Each chain
ends on a correlator datapath register without reset, and release 1.1's
layout wires it straight to the output pad, so the pad carries that
register in the functional mode too. The RTL ties the scan outputs low,
which is why the check passes there.

From P6 on, the ECO's scan stage puts an ``sg13g2_and2_1`` in front of each
scan output pad, its inputs the chain's last net and the net of
``test_mode``'s input pad. Each gate is placed on the pad's pin, clamped
into the core, and legalized with every other cell locked. The four went
to the core's lower edge under their pads (x 1,426 to 1,744 um, y 340.2
um). The repair stage added one buffer.

=========================================  ====================  ====================
figure                                     P5                    P6
=========================================  ====================  ====================
four-state check, ECO's final netlist      4,000 unknown         no unknown output
scan shift test, four chains               passes                passes
setup, func slow (``--only slack``)        +0.202 ns             +0.202 ns
hold, shift fast                           +0.011 ns             +0.012 ns
clk_core skew, slow and fast               0.137, 0.060 ns       0.137, 0.061 ns
cells added, removed, moved                404, 112, 0           409, 112, 0
nets rerouted                              965                   962
=========================================  ====================  ====================

The equivalence tool again proved the final netlist equal to the patched RTL in
functional mode (``make eco1-equiv-final``). The committed Liberty views
of level ``doris_eco1`` no longer matched the built ones: the scan outputs'
arcs changed, and so did two constraint values by 1 to 3% (``clk_core``'s
fall constraint and ``scan_in[0]``'s), so ``make eco1-views-update``
renewed them. Sign-off's equivalence check, tried again with sign-off
1.6d, left ``u_core.u_output.pp_high[19]`` undecided as in P2 to P5 (98 s).

3. Bench time
=============

Sign-off adds up the wall time of the bench's runs. In R20 the two levels'
sign-off runs went side by side at 7 jobs each, and the runs took 119.5 s
at level ``doris`` and 129.4 s at level ``doris_eco1``. The same runs took
82 s at level ``doris`` with sign-off's bench alone at 3 jobs, 91 s at 14
jobs, and 98 s in B5, a whole sign-off run of that level alone at 12 jobs,
so the excess came from the load beside them. ``make signoff`` now runs
the two levels one after the other at 12 jobs each. B5 took 38 minutes,
against about 55 for each level side by side.

4. Record run R21
=================

R21 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of ``367f9d3``. The lines of the two verdicts::

    SIGNOFF PASS doris: 30 passed; not applicable: frozen, levels, faults, record
    OPEN  equiv        5 of 6 items passed, 141 s
            error registers: 1 of 8143 registers' next states are undecided: u_core.u_output.pp_high[19]
    SIGNOFF OPEN doris_eco1 (not signed off): 30 passed; open: equiv; not applicable: levels, faults, record

It rebuilt release 1.1 from its sources, with its start DEF equal to the
recorded checksum, signed it off, ran the ECO and signed it off, each
level's sign-off at 12 jobs after the other's. It took 106 minutes. The
ECO's final DEF came out equal to P6's. The bench met its budget at both
levels (95.4 and 107.2 s). The four-state check, the scan shift test, the
pad map check and the equivalence tool's proof of the final netlist passed at both
levels.

``make signoff`` then ended with ``make signoff: failed: eco1:check-views``.
The project's view check times every data port of the Liberty model in the
functional mode, and the ECO's models have no arc to ``scan_out[3:0]``,
which that mode now holds at 0. Every slack read back from the views was
within 3 ps of sign-off's. From ``6cba78b`` on, the check takes the scan
outputs of level ``doris_eco1`` as constant outputs, which must have no
arc, and its bad-input case names a timed output constant and sees it
fail. Run on R21's views and reports, the check and its case then passed
at both levels. This was the only project check that failed.

Power on the workload fell from 15.83 mW in R20 to 15.38 mW, because the
scan output pads no longer toggle in the functional mode (pad power 2.01
mW at level ``doris``, 1.57 mW at level ``doris_eco1``). The figures of
both levels are below.

=========================================  ====================  ====================
figure                                     ``doris``             ``doris_eco1``
=========================================  ====================  ====================
setup, func slow; hold, func fast          +0.203, +0.100 ns     +0.202, +0.100 ns
hold, shift and capture, fast              +0.056 ns             +0.012 ns
clk_core skew, slow and fast               0.136, 0.059 ns       0.137, 0.061 ns
tuna_clk and tunb_clk skew, slow           0.098, 0.122 ns       0.098, 0.117 ns
cell area, placed                          962,067 um2           966,469 um2
power on the workload                      15.74 mW              15.38 mW
IR drop                                    0.18%                 0.19%
cells added, removed, moved; nets          -                     409, 112, 0; 962
bench, together                            95.4 s                107.2 s
coverage, lines and branches               96.7%, 95.5%          96.8%, 95.5%
mutants, all and control                   96.7%, 90%            96.7%, 95%
=========================================  ====================  ====================

5. Release run REL4
===================

REL4 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
clone of ``0f03605``, which holds R21's ``runs/signoff.csv`` and the
corrected view check. It took 82 minutes and left the clone clean. The
lines of the two verdicts::

    SIGNOFF PASS doris: 31 passed; not applicable: frozen, levels, faults
    ERROR equiv        5 of 6 items passed, 167 s
            error registers: 1 of 8143 registers' next states are undecided: u_core.u_output.pp_high[19]
    SIGNOFF FAIL doris_eco1 (not signed off): 31 passed; failed: equiv; not applicable: levels, faults

A release run allows no open item, so the undecided register that R21
left open fails it at level ``doris_eco1``. Every other check passed at
both levels, the record check against R21's figures included, and
``make signoff`` ended with ``make signoff: failed: eco1:signoff`` alone:
every project check passed at both levels, the view check with its
bad-input cases. The ECO's final DEF and its Liberty views came out equal
to R21's. Its GDS differs from R21's only in the structures' time stamps
(1,736 bytes, the same size). The bench took 107.0 s at level ``doris``
and 102.5 s at level ``doris_eco1``, so the budget of under 120 s held in
a record and a release run at both levels, and ``bench-time`` was taken
off the pending list. Release 1.2 stays unsigned until the equivalence
item is decided.

6. Not checked
==============

* The scan output gates were checked by the four-state check, the scan
  shift test and sign-off's timing of the shift and capture modes. No
  tester pattern ran through them.
* The bench's time depends on what runs beside it. Only sign-off's own
  figure was read, in the runs named.
