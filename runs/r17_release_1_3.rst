.. ----------------------------------------------------------------------
.. r17_release_1_3.rst  :  release 1.3 laid out again, and its sign-off
.. ----------------------------------------------------------------------

==================================================================
L1 to REL5 Release 1.3: write index repair, a new layout
==================================================================

1. Runs
=======

A window write left a history's write index where the last capture had
put it, so a history written whole through its window was not in the
logical order that the doris Interface Specification, section 9.4,
promised, and an estimate-only request over such histories correlated
them rotated by their old write indices. Release 1.3 repairs it: a granted
window write of word w loads the index with sample 2w + 2, modulo 1,024.
Release 1.2 had not been signed off, since sign-off's equivalence check
left one register of its ECO undecided (run record of P6 to REL4). The
repair was therefore not made as a second ECO on that database, which
would have kept the same undecided register, but as a new layout of the
patched copy with release 1.1's flow, on release 1.1's outline.

=====  =======  ====================================================  ==========================================================
run    commit   what                                                  result
=====  =======  ====================================================  ==========================================================
W1     1676ef3  testbench run ``window_order`` on release 1.2's copy  fails, 6 errors (section 2)
                and on the repaired one                               passes
L1     4048f8a  first layout of the patched copy, release 1.1's       clk_core skew 0.172 ns, tuna_clk 0.166 ns
                flow with its core rows kept
L2     4048f8a  and scan output gates in the stitching stage          skew unchanged, 0.172 and 0.166 ns
L3     4048f8a  and the clock ECO on the tuner clocks, stronger       clk_core 0.166 ns, tuna_clk 0.128 ns
                cells up to 3 tree buffers above a late branch
L4     4048f8a  and a tree buffer hung a level higher                 not kept: other pins 19 ps further out
L5     4048f8a  and the new net's driver one size stronger with it    not kept: the branch came out early
D1     4048f8a  the clock ECO's first pass alone, printing the pin    the pins that blocked L4 and L5 (section 3)
                that moves out
L6     d78383f  a change kept where it lowers the clock's worst       clk_core 0.133 ns, tuna_clk 0.128 ns
                excursion                                              (section 3)
T3     c22ce12  whole sign-off of level ``doris_rel13`` on L6         31 checks passed; record failed, no row yet (section 4)
R22a   ff61da2  record run, ``make signoff``, ``--record``, stopped   floorplan check failed on release 1.3's chains
R22    f55ff32  record run, ``make signoff``, ``--record``            both levels SIGNOFF PASS (section 5)
REL5   1af25c8  release run, ``make signoff``, ``--release``          both levels SIGNOFF PASS (section 6)
=====  =======  ====================================================  ==========================================================

L1 to L6 are ``make rel13-gds`` in the working copy of main, each
followed by ``make clock-report`` on the level; L6 was also judged by
``signoff run signoff/doris_rel13.toml --only slack,electrical``. D1 ran
the clock ECO stage on a copy of L6's detailed route with a print of the
pin that moved furthest out and an exit after the first balance. After the
flow's changes release 1.1 was rebuilt (``make gds``), and its routed DEF
kept the checksum that release 1.1 recorded (77edd2e7).

2. The repair and its test
==========================

The write index and the newest stamp shared one clock gate, opened only by
a capture, so no window write could load the index. The patch gives the
index a gate of its own, opened by a capture or a granted window write;
the stamp keeps the capture gate. Both histories use the module.

The testbench patch adds the run ``window_order``, chained after ``twin``
(``+test=twin +then=window_order``), since sign-off allows 12 bench runs
and there were 12. It captures 48 samples into history A and 21 into
history B, writes both histories whole, checks that no write is refused
and both fill counters read 0, lets one and two samples arrive, and reads
word 0 and the word at the old index. It then runs an estimate-only
request and compares lag, fraction, peak, ratio, both roots and the lag
and level faults with the correlator arithmetic of the doris
Specification, section 2.11, computed in the testbench. On release 1.2's
copy it failed with 6 errors::

    history A: sample 0 still holds its written value ff63
    history A: word 24 at the old write index 48 reads 01550f0a, written 0155fd75
    estimate after the writes differs from the arithmetic on the written order

====================  =====  ========  ======  ==========  ==========  ==========
copy                  lag    fraction  ratio   peak        root A      root B
====================  =====  ========  ======  ==========  ==========  ==========
arithmetic            36     175       0DBC    002AB8B6    26316       30654
release 1.3           36     175       0DBC    002AB8B6    26316       30654
release 1.2           63     170       0DEF    002AB3F2    26394       30300
====================  =====  ========  ======  ==========  ==========  ==========

The repair also changed an existing run. ``lag_edges`` writes a part of
each history and assumed the index stayed at 0. With the repair its first
case read peak 0 and roots 0 against the model's. The patch ends each
history's writes with a write of 0 to word 511, which puts the index back
at 0, and the run passes on both copies.

3. Clock skew
=============

The first layout met setup and hold with room, but the core clock's skew
was 0.172 ns and tuner A's 0.166 ns at the slow corner, against the
specification's 0.150 ns::

    clock_report: FAIL clk_core  skew       0.172 ns, target 0.150 (7804 sinks, 1.587 to 1.759 ns)
    clock_report: FAIL tuna_clk  skew       0.166 ns, target 0.150 (80 sinks, 1.015 to 1.181 ns)

The late end of the core clock was the output FIFO's entry gates, 16 gate
copies of 8 registers, whose clock pins arrived at 1.43 ns against about
1.15 ns for most gates. Their branch passed two more tree buffers than the
audio path's at the early end, all ``sg13g2_buf_8``. Tuner A's late end was
the receiver's word gate, 16 registers, whose buffer drove a tree level of
its own. The clock ECO of release 1.1 works on the core clock alone, and
for the FIFO's gates found no change: no tree net in reach had room, and
the one tree buffer it may strengthen moved other pins out.

L3 gave the ECO the tuner clocks, each balanced in its own window, and up
to three tree buffers above a late branch to strengthen. Tuner A's word
gate took a stronger buffer (0.128 ns). L4 and L5 let a tree buffer above
a late branch hang a level higher; D1 showed why neither was kept. Moving
the FIFO gates' buffer onto the net above brought the branch into the
window, but its wire loaded that net's driver, and the RDS energy
registers under it went from 13 to 32 ps outside the window. With the
driver one size stronger the branch came out early. Each of these changes
had failed the ECO's rule that no pin may move further out by more than
5 ps.

That rule is stricter than the skew needs: the worst excursion from the
window, not each pin's, bounds the spread. L6 also keeps a change that
lowers the clock's worst excursion by 5 ps. In its first pass the ECO
then strengthened the FIFO branch's two tree buffers and three others, and
the second pass found nothing more to do:

=========================================  ==========  ==========  ==========
figure                                     L1          L3          L6
=========================================  ==========  ==========  ==========
clk_core skew, slow                        0.172 ns    0.166 ns    0.133 ns
clk_core skew, fast                        0.075 ns    0.074 ns    0.067 ns
tuna_clk skew, slow                        0.166 ns    0.128 ns    0.128 ns
tunb_clk skew, slow                        0.092 ns    0.091 ns    0.091 ns
clock ECO changes kept                     6           8           8
=========================================  ==========  ==========  ==========

Every new setting is in ``flow/rel13_settings.tcl``; release 1.1's values
leave each step as it was, which the unchanged checksum of its rebuilt DEF
shows.

4. Trial sign-off
=================

T3 ran every check of level ``doris_rel13`` at 12 jobs on L6's build,
with the continuous-integration run beside it for most of the time. It
passed 31 checks. Record failed, as it must before a first ``--record``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for doris_rel13: run once with --record, and commit it
    SIGNOFF FAIL doris_rel13 (not signed off): 31 passed; failed: record; not applicable: levels, faults

The equivalence check passed (6 of 6 items in 253 s), where release 1.2's
ECO had left one register undecided: the layout is now built from the
netlist that the check takes as its reference. Its main figures were
setup +0.941 ns, hold +0.081 ns, 44,789 synthesized cells, a routed
utilization of 65.9%, 15.33 mW on the workload and 0.23% of static drop.
The bench's runs took 241 s together, against the budget of under 120 s
(section 7). The kit's extra DRC rules took 86 minutes on one core.

5. Record run R22
=================

R22 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working
copy of main at ``f55ff32``, whose changes were documents alone. A first
R22 on the earlier host was cut off when that host was shut down, and
nothing of it was kept. This R22 ran on the current host in an empty
build folder: ``make gds`` and ``make rel13-gds`` side by side built both
levels from synthesis to the filled GDS in about ten minutes, and release
1.1's routed DEF kept its recorded checksum (77edd2e7). The whole of
``make signoff`` then took 54 minutes (3,249 s) and ended with exit 0.
The two verdicts::

    SIGNOFF PASS doris: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS doris_rel13: 31 passed; not applicable: levels, faults, record

Record is not applicable in a run that writes the figures; it wrote 14 of
each level's figures to ``runs/signoff.csv``, and level ``doris`` wrote
the values that R21 had recorded. Every project check of ``make signoff``
passed at both levels, and the bad-input cases of the scan shift test,
the pad map check, the four-state check and the view check failed as they
must. Level ``doris_rel13``'s figures equal T3's:

=============================================  ================  ================
figure                                         doris             doris_rel13
=============================================  ================  ================
setup, func, slow corner                       +0.203 ns         +0.941 ns
hold, func, fast corner                        +0.100 ns         +0.087 ns
setup and hold, shift and capture              +1.762, +0.056    +1.811, +0.081
synthesized cells                              44,937            44,789
standard-cell area, placed                     962,067 um2       964,602 um2
routed utilization                             65.8%             65.9%
power on the workload (pads)                   15.74 mW (2.01)   15.33 mW (1.56)
static IR drop                                 0.18%, 2.2 mV     0.23%, 2.8 mV
bench runs, all together                       80.4 s            97.8 s
coverage, lines and branches                   96.7%, 95.5%      96.8%, 95.5%
mutants, all and control                       96.7%, 90%        96.7%, 90%
equivalence                                    6 of 6, 262 s     6 of 6, 111 s
clk_core skew, slow and fast                   0.136, 0.059 ns   0.133, 0.067 ns
tuna_clk and tunb_clk skew, slow               0.098, 0.122 ns   0.128, 0.091 ns
scan chains, flops                             2,026 to 2,028    2,033 to 2,035
=============================================  ================  ================

The view check read release 1.3's netlist and SPEF back within 9 ps of
sign-off's slack in every mode at every corner (limits 170 ps in the
functional mode, 800 ps in the scan modes). The bench took 80.4 and 97.8 s
with both levels' sign-off side by side, under the budget of 120 s; T3's
241 s (section 7) were measured on the earlier host with the
continuous-integration run beside it. The drc check ended 41 and 44
minutes into the levels' runs.
``make rel13-pad-map-doc PAD_MAP_RUN=R22`` and ``make rel13-port-margins
PORT_MARGINS_RUN=R22`` then wrote the pad map and the port margin table
from release 1.3's layout; ``make rel13-picture`` gave a picture equal, pixel
for pixel, to L6's.

6. Release run REL5
===================

REL5 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
clone of ``1af25c8``, which holds R22's ``runs/signoff.csv``, with its
``build/`` linked to R22's build folder. make merged, sealed and filled
both levels' GDS again and ran no layout stage again. The whole run took 72 minutes (4,328
s), ended with exit 0 and left the clone clean. The two verdicts::

    SIGNOFF PASS doris: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS doris_rel13: 32 passed; not applicable: levels, faults

The record check compared each level's figures with R22's (16 of 16
items at each level), and every figure of both reports equals R22's but
the bench's time: 103.1 s at level ``doris`` and 116.3 s at level
``doris_rel13``, against 80.4 and 97.8 s in R22, under the budget of
120 s. A trial of the continuous-integration run started beside REL5
about 25 minutes into its sign-off runs, after both bench checks had
ended. Every project check of ``make signoff`` passed at both levels,
and the bad-input cases failed as they must. The drc check ran 591 of the
863 rules that R22 ran: sign-off leaves the kit's extra rules out of a
release run of over 10,000 cells. The views of REL5 equal R22's but the
GDS, merged again, which has the same size and another checksum.

7. What failed or was not checked
=================================

* The bench's runs took 241 s together in T3, with the continuous-
  integration run beside it, and 203 and 232 s at the two levels in that
  continuous-integration run, over the budget of under 120 s, on the
  earlier host. R22 on the current host measured 80.4 and 97.8 s. The
  figure follows the host and the load beside it; no run measured it on
  an idle machine.
* No tester pattern ran through the scan output gates, and the kit's
  extra DRC rules ran only in sign-off's own deck.
