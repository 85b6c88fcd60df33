.. ----------------------------------------------------------------------
.. r13_release_1_1.rst  :  die area recovery runs of release 1.1
.. ----------------------------------------------------------------------

===========================================================
T1 to REL2 Release 1.1: margins, area recovery and sign-off
===========================================================

1. Runs
=======

Release 1.1 keeps the function and the pads of release 1.0 and takes the
die down. The runs that decided it are listed below. Each
layout run is ``make gds THREADS=8`` unless the table says otherwise.

=====  =======  ================================================  ==========================================================
run    commit   what                                              result
=====  =======  ================================================  ==========================================================
T1     a29edf0  trial outline: 1.0 netlist, new margins           die 2,113.02 um, GatPoly 14.68% with 1.0's fill
T2     19d5ed1  T1 with bond pad band poly fill, seal 62 um       part sign-off: all passed but goals (no bench)
A1     a65bd6b  synthesis without kept constant registers          107 registers and 6,964 um2 fewer, placed 12,157 um2 fewer
A2     ddc5677  SRAM tie cells shared eight to a cell             placed 4,387 um2 fewer, die unchanged
E1     ddc5677  core sized without synthesis's hand-over buffers  die 2,097.90 um, placed area not smaller (did not count)
F1     ddc5677  the new freeze, in a clean clone                  die 2,109.24 um (4,448,893 um2), router DRC 0
S1     ddc5677  late clock branches trade pins with early ones      clk_core skew 0.174 ns slow (not kept)
S2     ddc5677  strongest cells for a late branch's own buffers     clk_core skew 0.166 ns slow (not kept)
R17    e937396  record run, ``make signoff``, ``--record``        crossings failed (section 5); stopped in drc
R18    59a9f59  record run, ``make signoff``, ``--record``        SIGNOFF PASS, 30 checks; clock-report failed
REL2   128aad3  release run, ``make signoff``, ``--release``      SIGNOFF PASS, 31 checks; clock-report failed
=====  =======  ================================================  ==========================================================

A1 and A2 were built at 4 threads, whose layout differs in detail from that
at 8 threads, so their slack is compared with builds of the same thread
count only.

2. Margins on a trial outline
=============================

T1 lays out release 1.0's netlist with the margins that section 8.1 of the
doris Specification derives: core ring 10 um, routing gap 10 um, seal
allowance 61.5 um. The margin of 331.5 um snaps to 88 rows (332.64 um), and
the die is 2,113.02 um square, 4,464,854 um2. The kit's density deck on T1's
filled GDS read the global densities below. T1b and T1c refill T1's sealed
GDS with the front-end patterns named; their metals were not filled.

==========================================  ========  =======
front-end fill on T1                        GatPoly   Activ
==========================================  ========  =======
release 1.0's pattern everywhere (T1)       14.68%    39.31%
poly squares in seal and bond pad bands     16.63%    35.26%
poly squares in the bond pad band (T1c)     16.03%    36.22%
release 1.0 on its own outline (R16)        15.52%    40.37%
==========================================  ========  =======

The first row shows the fault A2 of the design review on the layout: the
narrower bands leave GatPoly under its 15% minimum. The bond pad band now
takes poly squares of 4.8 um alone, 1 um apart, and the rest keeps the
diffusion squares with their poly strips. Poly in the seal band as well
leaves Activ only 0.26 points over its minimum, so it was not taken.

The pad map check measured 25.100 um from the bond pads to EdgeSeal on T1
(seal allowance 61.5 um). The seal allowance was then set to 62 um, which
the row snap leaves free: T2 and later measure 25.6 um.

T2 is T1 with that fill and allowance. Sign-off ran on it without the
function and logic groups (``--only layout,decks,timing,goals``). Every
check that ran passed but ``goals``, which found no estimate figure since
the bench was left out; both die-area goals passed (4,464,854 um2). As T2
was no release run, its drc check ran the kit's extra rules too (863 rules
in 2,470 s), Pad.dR and Pad.d1R among them, and none gave a marker. Its static drop was 0.22% on VDD and 0.17% on VSS, against
0.17% and 0.14% with release 1.0's 17 um ring, so the thinner ring adds
0.05 points of the 3% limit. The largest current in a segment of the ring
was 0.46 mA, against 45 mA that 3 um of TopMetal1 may carry.

3. Synthesized area
===================

``make synth-area`` tables the synthesized standard cells by unit and kind
(doc/synth_area.rst). At a29edf0 synthesis gave 45,257 cells and 758,929
um2, 1.37 times the plan's 33,000 cells and 1.21 times its 627,000 um2.
Registers are 53% of the area, and each becomes a scan flop at the scan
swap. The reports were read for each kind of waste that the release names.

* Constant and duplicated registers (A1). Synthesis kept every register
  for a one-to-one pairing with the RTL. Without that, it joins or drops
  107 register bits: 30 of the 32 write-mask bits in each history unit
  (each half repeats one bit), 12 low divider bits of the correlator that
  are always 0, constant read-data bits of the output stage and the
  quality unit, and single bits elsewhere. Sign-off's ``equiv``, ``rtl``
  and ``structure`` checks passed on a routed build of that netlist, and
  the equivalence target proved it equal to the RTL.
* Tie cells at the SRAMs (A2). Repair gave each of the 704 tied SRAM test
  and delay pins a tie cell of its own. Shared eight to a cell along the
  pin edge, 97 remain. This lowers the placed area but not the die, since
  the core is sized from the synthesized netlist.
* Unread registers: none. Synthesis settings for area, higher effort and
  more forms gave the same netlist.

Each change was judged at placement. The figures below are the helper
builds' at 4 threads, placed area after tree and repair.

===========================  ===========  ===========  ===========
figure                       a29edf0      A1           A2
===========================  ===========  ===========  ===========
synthesized cells            45,257       44,901       44,901
synthesized area (um2)       758,929      751,965      751,965
die side (um)                2,113.02     2,109.24     2,109.24
placed, 10_capture_repair    970,403      958,246      953,973
placed, 11_global_route      978,167      967,209      962,822
slow setup, 14_final         +0.786 ns    +0.703 ns    +0.753 ns
===========================  ===========  ===========  ===========

A1 includes the hold of the split clock gates' enables through setup
repair. At a29edf0 the repair had rebuilt the enable of the correlator's
peak gate for its copies, and the equivalence job could no longer join
them. The placed area did not change by it.

Tried and not counted:

* All registers free to join, complements too: 2 registers more than A1
  but slow setup -0.144 ns at global route.
* A tie cell for each run of eight registers without a reset, in place of
  the buffer tree that repair builds from the one synthesized tie: 2,462
  um2 less placed, slow setup -0.160 ns at global route.
* E1: synthesis hands its fanout trees over as 2,033 plain buffers (18,380
  um2), which the repair at placement removes and builds anew. Removing
  them before the core is sized gives a core of 1,432.80 um and a die of
  2,097.90 um (4,401,184 um2), but the placed area after tree and repair
  is 963,786 um2 against 962,822 um2, not smaller. The die would shrink
  only because the same cells stand at a higher utilization, so E1 does
  not count and the core stays sized from the synthesized netlist.

4. The freeze
=============

F1 is the new freeze: ``make gds THREADS=8`` of ddc5677 in a clean clone.
The core holds 751,965 um2 of standard cells and 409,853 um2 of SRAMs at
55.7%, 1,444.32 x 1,443.96 um, and the margin of 332.16 to 332.76 um a side
gives a die of 2,109.24 um (4,448,893 um2). The macros keep their regions,
orientations and channels, which the query-based floorplan re-fitted to
the smaller core. The layout grew to 65.8% by the final stage, against
66.1% in release 1.0 (doc/util_growth.rst), since the SRAM tie cells are
shared. The kit's density deck read 16.10% GatPoly and 36.48% Activ on its
filled GDS. The flow's own final report gave setup +0.485 ns at the slow
corner and hold +0.094 ns at the fast corner, and the router found no
violation. The hand-off views, pad map, port margins and growth table were
built from F1 and committed (a2946e6, e937396).

5. Record and release
=====================

R17 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of e937396. Its flow rebuilt F1's layout exactly (the ``rebuilt`` check
passed 7 of 7 items against F1's views), and every project check passed
but ``clock-report`` (below, as in R18). Sign-off failed ``crossings``::

    FAIL  crossings    9 of 10 items passed, 457 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry:
            u_core.u_out_fifo.rd_bin[3] (tuna_clk) to
            u_core.u_out_fifo.g_sync[3].u_rd_to_wr.meta (clk_core), ...

The top bit of a Gray code equals the top bit of the binary count that it
is made from. Once synthesis no longer kept every register (A1), it kept
one register for both, and the top bit's synchronizer is fed from the
binary count's register. The pointers still change one bit at a time, so
the scheme holds, and the sign-off configuration now lists those two
sources with that reason (59a9f59). ``signoff run --only crossings`` on
F1's layout then passed 11 of 11 items. R17 was stopped during its drc
check, and R18 repeated the record run on 59a9f59.

R18 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of 59a9f59. It gave SIGNOFF PASS with 30 checks passed and
none failed; frozen, levels, faults and record had nothing to judge, and
``runs/signoff.csv`` took its figures. Its flow rebuilt F1's layout
exactly. The main figures are listed below beside release 1.0's.

=================================================  ==================  ==================
figure (sign-off's)                                REL1 (release 1.0)  R18
=================================================  ==================  ==================
die area                                           4,691,296 um2       4,448,893 um2
standard cells after routing                       976,209 um2         962,136 um2
utilization routed                                 66.1%               65.8%
setup, func, slow corner                           +0.617 ns           +0.203 ns
hold, func, fast corner                            +0.097 ns           +0.100 ns
setup and hold, shift and capture                  +1.861, +0.079 ns   +1.762, +0.056 ns
power on the workload, typical                     15.5 mW             15.7 mW
static IR drop                                     0.17%               0.18%
GatPoly and Activ density                          15.52%, 40.37%      16.10%, 36.48%
coverage, lines and branches                       96.7%, 95.5%        96.7%, 95.5%
mutants, all and control                           96.7%, 90%          96.7%, 90%
bench runs together                                114 s               90 s
=================================================  ==================  ==================

The setup slack at the slow corner fell from +0.617 to +0.203 ns, on a
path of filter A's datapath (``pre_odd_i[9]`` to ``high_i[22]``), the same
group of paths that set the slack at global route in the trials. The flow's
own report read +0.485 ns on the same layout. The slack is positive in
every mode at every corner, and no change was made for it. As a record run, R18 also ran the kit's extra DRC rules (863 rules
in all, Pad.dR among them), with no marker. The same three mutants survive
as in release 1.0.

Every project check of ``make signoff`` passed but ``clock-report``, which
found the core clock's skew over its target at the slow corner::

    clock_report: clk_core  464 gates, branch means -0.061 to +0.104 ns from the clock's mean
    clock_report: FAIL clk_core  skew       0.166 ns, target 0.150 (7780 sinks, 1.598 to 1.765 ns)
    clock_report: PASS clk_core  skew       0.075 ns, target 0.150 (7780 sinks, 0.677 to 0.752 ns)

R17 and F1 gave the same figures. The latest branch is copy 4 of the
quality unit's role 0 total gate, 0.104 ns after the mean. Its 12
registers are more than one buffer may drive, so the tree builder gave the
branch a level of its own below the gate's buffer, and the gate's clock
pin hangs on a leaf that itself sits behind another leaf. The clock ECO
had upsized that leaf's buffer and left the branch 0.047 ns outside its
window, with no tree net in reach that had room for another load. Two
further changes of the ECO were tried on F1's routed database, each as a
scratch run of the ECO and final stages with the clock report after it:

=====  ====================================================  ==========  ==========
run    change                                                slow skew   fast skew
=====  ====================================================  ==========  ==========
F1     the clock ECO as committed                            0.166 ns    0.075 ns
S1     a late branch trades clock pins with an early branch  0.174 ns    0.074 ns
       on a tree net in reach
S2     the strongest cell for a late branch's own tree       0.166 ns    0.075 ns
       buffers
=====  ====================================================  ==========  ==========

S1 moved six late branches onto earlier nets, but its estimate of a net's
arrival from its loads' mean misjudged the early branches that took their
place, and one of them then set the early end. S2 found no change that
brought the branch nearer. Neither change was kept, and the skew stays an
open item with its figure and cause (``signoff/pending``, row
``clock-skew``). Gate copies of at most 8 registers, or that gate's clock
pin higher in the tree, are the next step.

The next step was taken after REL2: the run record of S3 to REL3 gives the
gate copies that the clock ECO now makes for such branches, and the record
and release runs that followed.

The bench's eleven runs took 90 s together in R18, against the 120 s
budget that R15 and R16 had missed at 127 s and 130 s before the bench
simulated the clock gate as a latch and an AND (runs B1 to B4), so the
``bench-time`` row left ``signoff/pending``. The release run REL2 then
took 117 s, within the budget by only 3 s, so the figure still varies by
about a quarter with the machine's load.

REL2 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
clone of 128aad3, which adds R18's figures and documents only. It gave
SIGNOFF PASS with 31 checks passed, the record comparison with R18's
figures included (16 of 16 items), and every figure equal to R18's but the
bench's time. The project checks gave the same results as in R18, the clock
report failing as there. The release notes give the views' checksums.

6. What failed or was not checked
=================================

* The core clock's skew at the slow corner stayed over its target in R18
  and REL2 (section 5), and S1 and S2 were scratch runs whose changes were
  not kept; the run record of S3 to REL3 follows it up.
* A1, A2 and E1 were judged on builds at 4 threads or at global route, not
  by sign-off; F1, R18 and REL2 judged the result.
* The ring current of ``make ring-current`` is computed on release 1.0's
  layout (R16); its typical-corner reading is 19% under sign-off's power
  figure for the core, which the script's reading of the activity does not
  explain, so the slow-corner current of 8.46 mA may be low by as much. The
  ring's 45 mA leaves room for that many times over.
* The release run leaves out the kit's extra DRC rules; R18 and T2 ran them.
* The bench took 117 s in REL2, 3 s inside its budget.
