.. ----------------------------------------------------------------------
.. r14_clock_skew.rst  :  the core clock's skew of release 1.1 closed
.. ----------------------------------------------------------------------

============================================================
S3 to REL3 Release 1.1: the core clock's skew by gate copies
============================================================

1. Runs
=======

R18 and REL2 signed release 1.1 off with one target missed: the core
clock's skew at the slow corner was 0.166 ns against the 0.150 ns of the
doris Specification (run record of release 1.1, section 5). The runs below
closed it in the clock ECO, the stage after detailed routing, and signed
the layout off again. The layout up to detailed routing is R18's.

=====  =======  ================================================  ==========================================================
run    commit   what                                              result
=====  =======  ================================================  ==========================================================
S3a    2616a78  late gate drives its tree buffers directly        gate output slew 160 to 300 ps, branch later (not kept)
S3b    2616a78  gate copies, each on the original's clock net     clk_core skew 0.157 ns slow (not kept)
S3c    2616a78  gate copies on nets of their own, clock-wide      clk_core skew 0.136 ns slow, 0.059 ns fast
                check, gate-buffer sizing repaired
F2     7c120a7  S3c as committed, to the filled GDS and views     equal to S3c; views of the Liberty models renewed
R19    be94d9e  record run, ``make signoff``, ``--record``        SIGNOFF PASS, 30 checks; every project check passed
REL3   274d9d6  release run, ``make signoff``, ``--release``      SIGNOFF PASS, 31 checks; bench 120.4 s, over budget
=====  =======  ================================================  ==========================================================

S3a to S3c are scratch runs of the clock ECO and final stages on a copy of
R18's build folder, with the ECO changed in a working copy of 2616a78, each followed by ``make clock-report`` at both corners;
F2 is ``make gds THREADS=8`` and ``make views`` on the same copy once the
change was committed. S3c and F2 wrote the same layout (the DEF's checksum
is equal).

2. The cause
============

In R18 the four latest branches of the core clock all had the same form:
a gate of 9 to 12 registers, more than one buffer may drive, so that the
tree builder gave the gate's buffer a level of its own below it, two tree
buffers each driving part of the registers. At the slow corner, without
derates and from the clock pad (extracted, R18's layout):

====================================================  =====  ===========  ============
gate                                                   regs   clock pin    registers
====================================================  =====  ===========  ============
copy 4 of the quality unit's role 0 total gate          12    1.340 ns     1.762-1.765
the sorter's fetch gate                                  9    1.313 ns     1.746-1.747
copy 5 of filter A's accumulator gate                    9    1.298 ns     1.737-1.740
copy 2 of filter A's accumulator gate                    9    1.284 ns     1.731-1.734
====================================================  =====  ===========  ============

A gate with one buffer level takes about 0.33 ns from its clock pin to its
registers; these took 0.42 to 0.45 ns. The ECO had moved such gates to
earlier tree nets where one in reach had room, and otherwise upsized the
tree buffer above; for these four it found no such change.

3. The changes tried
====================

S3a took the gate's buffer out and hung its two tree buffers on the gate's
output. The kit has no stronger clock gate than ``sg13g2_slgcp_1``, whose
output slew with two tree buffers and their wire was estimated at 160 to
300 ps, and the branches came out later than before (the quality branch
0.099 ns outside the ECO's window against 0.072 ns). None was kept, and
the stage was stopped.

S3b gives such a gate a copy beside each tree buffer below its buffer,
takes the buffer out, and moves the original beside the nearest tree
buffer: each branch then has one buffer level. Seven late branches took
copies; the latest end came down from 1.765 to 1.736 ns, but the skew was
0.157 ns. The copy of the quality branch joined its original's tree net,
whose extra load and wire made the seven tree leaves of another branch of
that net, 56 registers, 0.04 ns later, and four leaves of the ungated tree
came 0.038 ns earlier (1.579 ns, the new early end). The ECO judged each
change by the branch it was made for only; which change moved those four
leaves was not traced further.

S3c keeps the copies and changes how they are judged and placed:

* every change is measured, after it is made, on all 7,780 clock pins of
  the core clock at both corners, and is kept only if no pin moves further
  outside the window by more than the tolerance (5 ps); a kept change's
  measured excursions are the next change's reference;
* each copy's clock pin goes on the tree net in reach, with room for a
  load, whose loads' mean arrival suits the copy's own registers best;
* the gate-buffer sizing step compared a slew read in ns with a limit
  written in seconds, and so had never kept a size; it now compares in ns.

A trial places every copy as a new cell, since the router's estimate of a
moved cell's wires still counts from where it stood; once a change is
kept, the original gate takes the place of the trial copy nearest to it.
Copies are named as the gate split names its copies (NAME_partN), so that
the equivalence check joins each to its original by their shared enable.

The ECO of S3c ran its three passes on R18's routed database. It gave
six gates copies (the quality unit's role 0 total gate copy 4 and job
gate copy 2, the sorter's fetch gate, the second history's capture gate
copy 2, filter A's accumulator gate copy 5 and the first audio path's
ring gate copy 2), moved five gates' clock pins, upsized four tree buffers
and resized four gate buffers; the core clock went from 464 to 470 gates,
and the equivalence check joined 242 copies to their originals (236 in
R18). At the slow corner the early end is now the two tree leaves of
filter B's multiplier gate copy 2 (1.600 ns) and the late end a tree leaf
of the ungated tree and filter A's accumulator gate copy 2 (1.736 ns),
whose clock net had no room for a copy. Setup and hold in the flow's
final report were unchanged to 1 ps::

    clock_report: PASS clk_core  skew       0.136 ns, target 0.150 (7780 sinks, 1.600 to 1.736 ns)
    clock_report: PASS clk_core  skew       0.059 ns, target 0.150 (7780 sinks, 0.681 to 0.740 ns)
    timing: slow    setup wns    0.486 tns      0.000   hold wns    0.230 tns      0.000
    timing: fast    setup wns    3.949 tns      0.000   hold wns    0.094 tns      0.000

4. Record and release
=====================

R19 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of be94d9e, which holds the ECO and F2's views. It rebuilt F2's layout
exactly (the committed views were equal to those built, 7 of 7 items) and
gave SIGNOFF PASS with 30 checks passed, the kit's extra DRC rules
included, with no marker. Every project check of ``make signoff`` passed,
the clock report now too::

    clock_report: PASS clk_core  skew       0.136 ns, target 0.150 (7780 sinks, 1.600 to 1.736 ns)
    clock_report: PASS clk_core  insertion  1.736 ns, target 2.500 (mean 1.660 ns)
    clock_report: PASS clk_core  skew       0.059 ns, target 0.150 (7780 sinks, 0.681 to 0.740 ns)

Its main figures against R18's, all sign-off's but the clock report's:

=================================================  ==================  ==================
figure                                             R18                 R19
=================================================  ==================  ==================
setup, func, slow corner                           +0.203 ns           +0.203 ns
hold, func, fast corner                            +0.100 ns           +0.100 ns
setup and hold, shift and capture                  +1.762, +0.056 ns   +1.762, +0.056 ns
clk_core skew, slow and fast (clock report)        0.166, 0.075 ns     0.136, 0.059 ns
standard-cell and SRAM area                        962,136 um2         962,067 um2
power on the workload, typical                     15.74 mW            15.74 mW
static IR drop, worse rail                         0.18%               0.18%
coverage, lines and branches                       96.7%, 95.5%        96.7%, 95.5%
mutants, all and control                           96.7%, 90%          96.7%, 90%
bench runs together                                90 s                98 s
=================================================  ==================  ==================

The same three mutants survive as in R18. The worst setup and hold slack
of sign-off moved by less than 1 ps (setup +0.2026 ns in R18, +0.2034 ns
in R19), though the branches that took copies came about 0.03 to 0.1 ns
earlier at the slow corner.

REL3 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
clone of 274d9d6, which adds R19's figures and documents and leaves
``signoff/pending`` without a row. It gave SIGNOFF PASS with 31 checks passed, the
record comparison with R19's figures included (16 of 16 items), and every
project check passed as in R19. Every figure of sign-off equalled R19's
but the bench's time: the eleven runs took 120.4 s together (sign-off's
``rtl_simulation_s``), against 98 s in R19 and the specification's budget
of under 120 s. The bench is locked and its content was the same in both
runs, so the time depends on what ran beside it; the ``bench-time`` row
went back into ``signoff/pending`` with these figures. The views equalled
R19's; the GDS differs from R19's only in the date records of the stream
(compared record by record with those left out).

5. What failed or was not checked
=================================

* S3a and S3b were scratch runs whose changes were not kept; S3a was
  stopped in the ECO, so its figures are the ECO's estimates only.
* The ECO's trial judges each change on estimated wires for the nets that
  it changed and on the extraction for the rest; the next pass's
  extraction and the clock report on the final extraction judged the
  result, not the trial.
* The margin to the skew target is 14 ps at the slow corner. The late end
  is now an ungated tree leaf and a gate whose clock net had no room for a
  copy, which the ECO does not change.
* The gate-buffer sizing step of the ECO had never kept a size since it was
  written (run record R10), because of the unit fault that S3c repaired;
  the runs from R10 to REL2 had that step in effect switched off, and
  where R10's record reads that a branch found no buffer size that brought
  it nearer, no size could have been kept.
* The bench's time was 98 s in R19 and 120.4 s in REL3, over its budget:
  an open item again (section 4).
