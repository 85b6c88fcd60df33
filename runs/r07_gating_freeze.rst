.. ----------------------------------------------------------------------
.. r07_gating_freeze.rst  :  two lanes, clock gating and the new freeze
.. ----------------------------------------------------------------------

=================================================
R07 Two lanes, clock gating and the second freeze
=================================================

1. Run
======

R07 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of commit 68d1a6c. It is the first whole run of the RTL with 2 correlator
lanes and clock gating throughout, and of the flow that copies and
balances the gates (section 4.1 of the doris Specification). It built the
chip from synthesis to the sealed, filled GDS, ran the project's own checks
and then the whole sign-off run in the modes ``func``, ``shift`` and
``capture``.

2. The two RTL changes
======================

The correlator was built with 4 lanes, although the size rule of the
specification asks for the count nearest the planned size, which the
trial synthesis of R01 gave at 2 lanes. With the estimate goal of the
sign-off limits now at 132,000 cycles, 2 lanes meet it: one estimate takes
N = 131,100 cycles, and the bench measures the setting of
``STATUS.EST_BUSY`` to that of ``IRQ.EST_DONE`` as N + 3 = 131,103 (the
request to ``IRQ.EST_DONE`` takes one cycle more).

Most register banks held their value through an enable multiplexer on a
free clock. Every bank that shares a load enable is now clocked through its
own gate, and the synthesized netlists before and after compare as below
(``make gating-report``; R05's netlist is that of the first freeze).

==========================================  ===========  ===========
figure                                      R05          R07
==========================================  ===========  ===========
clock gates                                 15           235
register bits                               8,623        8,214
register bits behind a gate                 4,089        7,207
register bits on a free clock               4,534        1,007
registers that feed their own D input       6,581        1,032
standard cells (synthesis)                  59,320       45,257
standard-cell area (synthesis)              892,768 um2  758,773 um2
power on the workload (sign-off)            36.6 mW      15.4 mW
==========================================  ===========  ===========

The count of registers that feed their own D input within two cells holds
the enable multiplexers and also every counter and accumulator, so it
overstates the multiplexers that are left. Of the 1,007 free bits, each
unit's section of the specification gives the reason. Part of the change
in cells and area is the two lanes fewer; a synthesis with the gates of the
receive and measurement units alone gave 54,814 cells against 59,383.

3. Second freeze
================

The floorplan sizes the core from the synthesized area at 56%. The frozen
figures are listed below beside those of R05.

==============================================  ======================  ======================
item                                            R05                     R07
==============================================  ======================  ======================
synthesized cells (sign-off count)              59,356                  45,293
standard-cell area                              893,073 um2             758,929 um2
SRAM area                                       409,853 um2             409,853 um2
core                                            1,527.36 x 1,527.12 um  1,448.16 x 1,447.74 um
utilization at the floorplan                    55.9%                   55.7%
die with ring, pads, bond pads and seal ring    2,245.32 um square      2,165.94 um square
die area (goal at most 5,041,500 um2)           5,041,462 um2           4,691,296 um2
==============================================  ======================  ======================

4. Utilization from the floorplan to routing
============================================

Utilization rises from 55.7% at the floorplan to 66.1% routed. The cells of
each stage's DEF were summed by kind (cell area from the kit's LEF; pads,
macros, taps and fill left out), and the growth comes from the items below.

===============================================  ==========  ===========  ==========
item                                             cells       area (um2)   of core
===============================================  ==========  ===========  ==========
scan registers in place of plain ones            8,214       +119,209     +5.7%
clock-tree buffers                               1,439       +35,031      +1.7%
repair buffers, less logic that sizing freed     6,750       +30,592      +1.5%
gate copies and the buffer after each gate       219 + 453   +17,440      +0.8%
hold cells (at SRAM inputs, ports and scan)      1,032       +13,935      +0.7%
lockup latches                                   16          +290         0.0%
===============================================  ==========  ===========  ==========

Hold repair added 810 cells after the tree and 68 more on global routes in
the functional mode, 131 in the shift mode and none in the capture mode.
The scan chains hold 2,052 to 2,056 of the 8,214 registers, with 8 lockup
latches, and were stitched with each gate's registers in sequence.

5. Port paths in the flow's last report
=======================================

The flow's last timing report showed ``spi_miso`` at -1.285 ns where
sign-off gave +1.951 ns. The router's extraction put 1.52 pF on the pad
cell's pin node of every port net: it takes the pad cell's pin shapes for
wire, while the pad's Liberty pin capacitance (0.221 pF at the slow corner)
already holds that metal. The flow now sets those nodes to zero and keeps
the bond pad and the wire (commit a54e21d). On the routed database of the
first freeze, the same path then reads as below.

====================================  ==============  ==============  ==========
figure                                flow, before    flow, after     sign-off
====================================  ==============  ==============  ==========
load of the spi_miso port net         1.853 pF        0.334 pF        0.233 pF
slew at the pad pin                   2.349 ns        0.434 ns        0.308 ns
setup slack spi_miso, slow corner     -1.285 ns       +1.666 ns       +1.951 ns
====================================  ==============  ==============  ==========

The remaining 0.29 ns is within 2% of the 68.024 ns period. The 0.1 pF left
against sign-off is the extractor's estimate of the bond pad's TopMetal2
square and its wire.

6. Result
=========

The run took 119 minutes on 8 cores (the flow and fill about 24, the
project's own checks 13, sign-off 81) and ended with::

    FAIL  drc          3 of 4 items passed, 4975 s
            fail rule/NW.b1: 3 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ...
    FAIL  parasitics   0 of 3 items passed, 1340 s
            fail slow_1p08V_125C: 1 of 53673 loaded nets have no or partial parasitics (unrouted or open?): net7079
    FAIL  rebuilt      3 of 7 items passed, 0 s
    SIGNOFF FAIL doris (not signed off): 27 passed; failed: drc, parasitics, rebuilt

Every other check passed: crossings 10 of 10, slack 51 of 51, clocks,
electrical, LVS 25 of 25, grid, IR drop, power, gate simulation, coverage,
mutants, equivalence and rtl among them. The figures are listed below, in
ns where timing.

=======================================  ==========  ==========  ==========
figure                                   slow        typ         fast
=======================================  ==========  ==========  ==========
setup slack, func                        +0.676      +3.706      +3.950
hold slack, func                         +0.098      +0.063      +0.026
setup slack, shift and capture           +1.410      +4.231      +5.663
hold slack, shift and capture            +0.098      +0.063      +0.026
=======================================  ==========  ==========  ==========

Power on the workload is 15.4 mW against 36.6 mW in R05, with a static drop
of 0.17% on VDD and 0.14% on VSS. Coverage is 96.7% of lines and 95.5% of
branches, and the mutant check caught 96.7% of its 30 and 85% of its 20 in
control logic. The bench measured ``FIGURE estimate_cycles`` 131,103, and
its runs took 235 s on the loaded machine. ``runs/signoff.csv`` holds the
run's figures.

The three failures have these causes.

* NW.b1: the SRAM's well reaches 0.225 um past its pin edge, not 0.2 um
  inside it as the row cut assumed, and the new core put the rows below the
  north SRAMs 2.18 um from their edges, where 2.415 um are needed. The three
  markers lie in the middle of the table and rank-list pin edges, beside
  the interface cells. Rows are now cut 2.5 um from an SRAM (commit after
  R08); no drc run has judged that yet.
* parasitics: sign-off's extraction splits one routed net (run record R08,
  section 4), a tool row with its stand-in check.
* rebuilt: the committed views were those of the first freeze. They are now
  taken from the layout at main's head.

Of the project's own checks, ``clock-report`` failed on ``clk_core`` skew
(0.306 ns slow, 0.127 fast), and ``equiv-final`` was stopped by hand after
its job, at that commit, could not pair the layout's copied gates; the same
netlist proves EQUIVALENT with the job of commit 4aec0dc (219 copies joined
to their originals). The scan shift test, four-state reset, floorplan,
pad map and its cases, the chip-level PI-code run, the gating report and
the views read back all passed.

The seven survivors of R05 were each applied by hand to a scratch copy of
the RTL. Four are now killed: the test-mode term of the reset synchronizer,
the stamp counter's reset and the output stage's pipeline-busy term by the
``stopped`` run, and the hop sequencer's dwell condition by the
``sync_record`` run. The correlator's three do not show at the pins: its
foreground select cannot change in the two cycles before a start, its square
roots do not change between the ratio setup and the peak wait, and the
switch control never starts it while busy. With two of them applied all ten
runs of the bench passed. R07's own draw left four survivors. The RDS
demodulator's match position of offset word B is caught by the later
``sync_record`` run, whose stream starts on a B block and must sync within
13 ms, where R07's bench allowed 25 ms. The other three were read in the
mutated netlist and change no output from a reachable state: the output
stage's compare fires one step early and moves the clear of
``write_pointer`` and ``recorded`` to cycles in which nothing reads them,
the correlator's ``busy`` becomes ``busy | start`` where it is already 1,
and the rank-list read register held open reloads the word it holds, since
the macro's output changes only on an access.

7. Not run or not met
=====================

The NW.b1 fix, the tree sizing of R08 and the views taken from R08 have no
whole sign-off run yet. The skew target, the bench's time budget and the
four mutant survivors named in the specification's open items stay open.
