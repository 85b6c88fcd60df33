.. ----------------------------------------------------------------------
.. r10_clock_eco.rst  :  clk_core skew closed by an ECO on extracted wires
.. ----------------------------------------------------------------------

=====================================
R10 Clock ECO on the routed database
=====================================

1. Runs
=======

R10 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of commit 284369c. It was stopped during the GDS density fill, once the
flow had reached 14_final, because the clock ECO below was ready; no
sign-off check ran. Its flow is that of R09B, and its final report repeats
R09B's figures (setup +0.527 ns slow, hold +0.090 ns fast), and ``make
clock-report`` on it gives the same 0.170 ns of ``clk_core`` skew at the
slow corner.

R10E1 and R10E2 run the new stage ``13_clock_eco`` (``flow/clock_eco.tcl``)
on a copy of R10's ``13_detail_route`` database with four threads, then
the final stage and ``make clock-report`` on its output. No sign-off check
ran on them.

2. What the stage does
======================

A dump of every ``clk_core`` sink's arrival on R10's extracted database,
grouped by the clock gate or tree buffer above it, showed that the span is
set by a few gate branches at either end. At the slow corner, without
derates, all sinks' mean is 1.860 ns; the gate branches outside a window of
0.12 ns around it were 12, the tree buffers' own register groups outside it
3, reaching 0.006 ns out at most. The earliest branch
(``u_output.u_pickup_gate.u_icg``) hangs on an upper tree net, the latest
(``u_filt_a.u_low_gate.u_icg_part2``) on a leaf net with its eight
registers 150 um apart.

The stage extracts the routed layout with the extraction rules, takes the
window of 0.12 ns around the mean arrival of all the core clock's sinks at
each corner, and for each gate branch outside it, worst first, tries: its
clock pin on a tree net in reach with room for a load, whose own sinks keep
0.01 ns inside the window; another size of the buffer behind the gate
(buf_2 to buf_16, with the sinks' slew at most 0.13 ns at the slow corner);
for a late branch, a stronger tree buffer above it, if no sink below that
buffer then lies further out than the branch. It then removes the filler
cells, holds every cell but the resized ones, legalizes, destroys the
wires of every net whose pins changed or moved, routes them globally and
in detail, places the fillers again, and extracts again for the next pass,
up to three passes.

3. Results
==========

=======  ==========================================  ===============  ===========  ===========
build    change                                      skew slow /      setup slow   hold fast
                                                     fast (ns)        (ns)         (ns)
=======  ==========================================  ===============  ===========  ===========
R10      none (R09B's layout)                        0.170 / 0.061    +0.527       +0.090
R10E1    the global-route balance with the window:   0.184 / 0.081    +0.527       +0.089
         moves and buf_8 or buf_16 behind the
         gate, SRAM branches held to the early
         half, no check of the new net's sinks;
         one pass
R10E2    the stage as committed, three passes        0.136 / 0.053    +0.527       +0.070
=======  ==========================================  ===============  ===========  ===========

In R10E1 the ECO moved three clock pins. One of them, the clock gate of the
``u_filt_b_ram`` macro, went onto the leaf net of the latest branch, whose
registers became 0.014 ns later, and the skew grew. The check on the new
net's own sinks was added for that.

R10E2 made 8 changes in its first pass (4 clock pins moved, 4 tree buffers
from buf_8 to buf_16), 2 in its second and 2 in its third; 16, 4 and 4
nets were routed again, with no rule or antenna violation after the last
pass. The stage took under a minute. The earliest branch,
``u_output.u_pickup_gate.u_icg``, found no later net in reach and no buffer
size that brought it nearer, and stays the earliest (1.582 ns from the
pad pin); the latest sink is now ``u_audio_a.mult_valid`` at 1.718 ns. The
fast-corner hold fell by 0.020 ns and stays positive.

4. Views build
==============

R10V is ``make views THREADS=8`` on a clean clone of commit 8446e8d, the
first with the stage in the flow between ``13_detail_route`` and
``14_final``. Its stage logs repeat R10E2's changes pass for pass, and its
final report and ``make clock-report`` give R10E2's figures above, so the
stage gives the same result at four and at eight threads. Its LEF, Liberty
and SDC views are the ones committed under ``views/``.

5. Sign-off's extraction
========================

Sign-off's parasitics check alone (``signoff run signoff/doris.toml --only
parasitics -D flow_dir=...``, sign-off 1.6d) was run on three layouts:

::

    R10 (284369c)   PASS  parasitics   3 of 3 items passed, 140 s
    R10V (8446e8d)  PASS  parasitics   3 of 3 items passed, 124 s
    R08 (a307fd1)   FAIL  parasitics   0 of 3 items passed, 135 s
                    fail slow_1p08V_125C: 1 of 53366 loaded nets have no or
                    partial parasitics (unrouted or open?): net7079

So sign-off's extraction still splits R08's net7079 (run record R08), but
nothing fails on the layouts of the rows cut 2.5 um from the SRAMs. The
pending row for that item and the project's stand-in check, which
read the flow's own extraction of the named net, were removed.
