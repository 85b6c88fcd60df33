.. ----------------------------------------------------------------------
.. r15_eco1.rst  :  release 1.2, ECO 1 on release 1.1's routed database
.. ----------------------------------------------------------------------

==================================================================
S4 to R20 Release 1.2: ECO 1, frame sync error counts
==================================================================

1. Runs
=======

Release 1.2 adds the frame sync error counts (doris Specification, section
2.1) and register ``FRAME_ERR`` as a functional ECO on release 1.1's routed
database after its clock ECO. The runs below decided its form. Release
1.1's build for all of them is the flow at ``cd586a2`` and later, at 8
threads, whose views other than the GDS equal REL3's and whose start DEF
has the checksum recorded in ``eco/eco1/start.sha256``.

=====  =======  ====================================================  ==========================================================
run    commit   what                                                  result
=====  =======  ====================================================  ==========================================================
S4     cd586a2  sign-off's slack group alone on release 1.1's build   R19's slack again (setup +0.203 ns, hold +0.056 ns)
C1-13  cd586a2  the worst path of release 1.1 timed in the router     the 0.28 ns between the flow and sign-off explained
                with one input changed at a time                      (section 2)
D1     e96391e  import stage with release 1.1's own netlist as the    empty patch, DEF equal to the start
                new one
D2     e96391e  import stage on a scratch change of the read path     signatures alone missed 7 of 16 changed registers
I1     421a9e2  import and placement stages on the RTL patch          345 cells in, 112 out, 0 moved; the imported netlist
                                                                      proved equal to the patched RTL
K1     421a9e2  clock and scan stages on I1, 4 threads                spans as in release 1.1, chains 2036 to 2039
K2     421a9e2  the same on a copy of the start with the new flops    served to build the scripts only
                and gates added by hand
P1     010243d  I1 routed and written out, no clock or scan stage     frozen: 117 cells removed, 910 nets rerouted
P2     b4ad44e  all stages without repair                             setup -0.404 ns at ``err_a[5]``; equivalence undecided
                                                                      on one register
P3     a1e5555  repair stage added, without the put-back              setup +0.202 ns, hold +0.012 ns; 404 cells added,
                                                                      one start cell moved
P4     a1e5555  start cells put back after repair                     frozen passes, 965 nets rerouted; clk_core skew
                                                                      0.164 ns slow once routed
P5     4e0f84a  new gates held 0.03 ns inside the window's early      clk_core skew 0.137 ns slow, 0.060 ns fast; slack,
                edge                                                  clocks, electrical, frozen and goals pass
R20    29f114b  record run, ``make signoff``, ``--record``            section 6
=====  =======  ====================================================  ==========================================================

D1 to I1 ran in a working copy with the RTL patch as committed in
``421a9e2``, K1 and K2 in another. P1 to P5 are ``make eco1`` in the
working copy of main, with the stage scripts as the commit named holds
them (P3 before the put-back of start cells that ``a1e5555`` also holds),
followed by ``signoff run signoff/doris_eco1.toml --only`` on the groups
concerned (``make eco1-timing`` for the slack).

2. Flow and sign-off timing of release 1.1
==========================================

The flow's own final report of release 1.1 (F1) gives the worst setup path,
filter A's ``pre_odd_i[9]`` to ``high_i[22]`` in the functional mode at the
slow corner, +0.486 ns, and sign-off (R19, and S4 again) +0.203 ns. The
path was timed in the router on release 1.1's final database once for
each set of inputs below. With S4's SPEF and the platform's cell views
(C5) the router gives +0.2030 ns, so the two timers agree to 0.4 ps on the
same inputs and the whole difference lies in the inputs.

=======  ===============================  ==========================================  ========  ========
session  Liberty, standard cells          parasitics                                  slack     step
=======  ===============================  ==========================================  ========  ========
C1       kit's, as the flow reads         flow's SPEF                                 +0.486    (F1)
C2       platform's, as sign-off reads    flow's SPEF                                 +0.688    +0.202
C3       platform's                       router's extraction, LEF via resistance     +0.652    -0.036
C4       platform's                       S4's extraction at nominal capacitance      +0.690    +0.038
C5       platform's                       S4's SPEF, capacitance x 1.12               +0.203    -0.487
=======  ===============================  ==========================================  ========  ========

The largest step is the slow corner's capacitance. Sign-off writes its slow
SPEF with ``*C_UNIT 1.12 PF`` (0.88 at the fast corner), and the flow times
both corners on one nominal extraction. Four nets of 32 to 105 fF on the
path, each driven by a cell of drive 1, take 0.326 ns of the 0.299 ns by
which S4's data path is slower (the clock side gives 0.016 ns back). The
flow's Liberty, the kit's release of the cells, is about 2% slower than
the platform's copy that sign-off reads, and hid 0.2 ns of that step. The
flow's layer settings also write a tenth of the technology LEF's via
resistance into the database (2 ohm for Via1 to Via4), so the flow's SPEF
has 2.2 to 8.3 times less resistance on these nets. That moves this path
little, since capacitance sets its delay. The derates are applied alike in
both (cell and net delays times 1.05 late and 0.95 early, CRPR given back).
Why release 1.0's two figures agreed within 0.1 ns was not traced.

``scripts/eco_timing.tcl`` therefore times a layout in the router as
sign-off does: sign-off's SPEF for each corner, the platform's standard
cell views, and none of the flow's layer settings. On release 1.1 with S4's
SPEFs it gave the same worst path as S4 in every mode, corner and check,
within 2.5 ps (func slow setup +0.2030 against +0.2034 ns, shift fast hold
+0.0569 against +0.0561 ns). It stops on a missing, empty or foreign SPEF.
The ECO's trial figures below are sign-off's own, from ``--only slack``.

3. The patch
============

The RTL patch adds 28 registers and 2 clock gates and changes the read
multiplexer of ``resp_frame[15:0]``. The patched copy synthesizes to 44,943
cells and 8,135 registers (release 1.1: 44,964 and 8,107). The import
stage compares the start's netlist with it register by register, on net
signatures of 131,072 random patterns in functional mode with the kit's
cell functions. In D2 signatures alone missed 7 of the 16 changed
registers, because the new read needs address 0x0005 of 15 bits. Since
then a net that reads a new register is never matched to a start net, part
of each pattern word holds register buses at small values or near all
ones, and a net that takes one value in fewer than 32 patterns is never
matched. The stage simulates its result again and stops on any mismatch
(``make check-eco1-import-case`` moves one cut net, and the stage fails
with 18 faults and writes no checkpoint).

In I1, and in every later run, 16 registers changed (``resp_frame[15:0]``,
at their D pins) and 208 start nets were reused as cut points. The 345
cells taken in are 28 scan flops, 2 gates and 315 logic cells: 200 read a
new register, 71 have no start net of their signature, and 44 toggle too
rarely to be matched. The 112 cells removed are the old read multiplexer,
which drove nothing once the 16 D pins moved. The patch is thus not the
least change. Synthesis restructured the whole 16-bit read path, and only
its inputs match release 1.1's nets. ``make eco1-import-equiv`` proved the
imported netlist equal to the patched RTL in functional mode (140 s).

The new cells went beside their fan-in, with every start cell locked. The
register file's new logic lies in about 500 x 520 um around the register
file, the tuner registers beside their receivers' port registers, and the
handoffs' registers beside the handoffs. The largest displacement from a
target was 76 um (``err_b[6]``, 12 cells moved over 12 rows to find free
sites). The picture below is the register file's region with the new
cells highlighted (``make eco1-picture``).

.. image:: ../doc/images/doris_eco1_region.png

4. Clock and scan
=================

Of the 106 register leaves of the core tree, 104 already drive 8 loads and
the other two lie 300 and 630 um from the handoffs. The handoffs' 8 free
registers therefore take a new leaf buffer (``eco1_clkbuf_0``,
sg13g2_buf_16), hung on the tree net and size that keep them inside the
window. The tuner registers sit on the leaf of their receiver's ``fs_in``.
Each new gate is moved from beside its enable logic to its registers (at
110 um its drive-1 output gave the buffer 0.157 ns of slew) and then back
towards the enable logic in steps of 20 um until its branch fits.

In P4 both gates were on ``clknet_leaf_18`` behind a buf_8, gate B's
registers estimated 0.003 ns before the window's early edge, within the
tolerance. Once routed and extracted they arrived 0.029 ns before release
1.1's earliest sink (1.572 against 1.600 ns), and the core clock's skew
was 0.164 ns. Placement estimates had read gate branches of release 1.1
-0.025 to +0.008 ns off its extraction (K1). From P5 on a gate's registers
must lie 0.03 ns inside the early edge. No tree net in reach then brings
them there behind a buf_8, and both gates take an sg13g2_buf_4, as release
1.1's clock ECO may size a gate's buffer. The clock report gave the spans
below on each layout's own extraction.

========  ======  ================  ================  ================
clock     corner  release 1.1       P4                P5
========  ======  ================  ================  ================
clk_core  slow    0.136 ns          0.164 ns          0.137 ns
clk_core  fast    0.059 ns          0.077 ns          0.060 ns
tuna_clk  slow    0.098 ns          0.098 ns          0.098 ns
tunb_clk  slow    0.122 ns          0.116 ns          0.116 ns
========  ======  ================  ================  ================

Each new flop joined a chain beside a neighbour of its own clock domain,
so the 8 lockup latches stay, and each synchronizer's first stage is
followed by its second. The chains went from 2026, 2027, 2026 and 2028 to
2036, 2039, 2030 and 2030, a spread of 9 against the 2 of release 1.1
plus 28 / 4. That limit sends three units to other chains over 280 to
440 um of scan wire (1,157 um in all); a limit of 5 would take 2,539 um.
The scan shift test passed on the ECO's netlist through all four chains
and failed with release 1.1's lengths and with one scan input cut.

5. Repair and routing
=====================

P2 missed setup by 0.404 ns at ``err_a[5]`` (7 endpoints, all in the new
counts): a start inverter that the import reuses, of drive 1, drove 22 new
cells of the read path at their synthesized sizes. The repair stage runs
the flow's repair on the new logic with every start cell held. It added 56
buffers on 21 start nets that the new logic loads beyond the fanout limit
of 8, and sized 21 of the ECO's cells. In P3 it also shifted one held start
buffer (``rebuffer4464``) by one site, which the frozen check counted, so
every start cell is now put back where it stood before the new cells are
legalized.

The routing stage routes again the nets whose pins changed against the
start DEF (675 in P5): the incremental router is told of each by
reconnecting its driver, since the edits were made in earlier sessions. It
found no rule or antenna violation. Detailed routing of those nets took
the tracks of about 300 neighbouring nets and routed them again too. The
frozen figures are below.

==============  =====  =====  =====  =====  =====
figure          goal   P1     P3     P4     P5
==============  =====  =====  =====  =====  =====
cells_added     420    345    404    404    404
cells_removed   117    117    112    112    112
cells_moved     0      0      1      0      0
nets_rerouted   1,000  910    981    965    965
==============  =====  =====  =====  =====  =====

The goals were set at 400, 117, 0 and 760 from I1, before P1. cells_added
was raised to 420 after P3 for the repair's fanout buffers, and
nets_rerouted to 1,000 after P1 and P4 for the neighbours.

Sign-off's equivalence of the final netlist with the patched copy's
synthesized one proves 8,142 of 8,143 registers and leaves
``u_core.u_output.pp_high[19]`` undecided (P2 to P5, also with patience
10). That register is a bit of a 17 x 9 multiplier of the unchanged output
stage, which the ECO keeps as release 1.1 synthesized it (576 cells in its
cone) while the new synthesis builds it anew (550 cells). The equivalence tool proves
the ECO's final netlist equal to the patched RTL (``make eco1-equiv-final``,
3.4 minutes), and stands in. The item is open in ``signoff/pending``.

6. Record run R20
=================

R20 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
of ``29f114b``, which rebuilt release 1.1 from its sources, signed it off
as level ``doris``, ran the ECO and signed it off as level ``doris_eco1``.
The two levels' sign-off runs went side by side, 7 jobs each. Release
1.1's start DEF came out equal to the recorded checksum, and the ECO's
final DEF equal to P5's. The lines of the two verdicts::

    SIGNOFF PASS doris: 30 passed; not applicable: frozen, levels, faults, record
    OPEN  equiv        5 of 6 items passed, 433 s
            error registers: 1 of 8143 registers' next states are undecided: u_core.u_output.pp_high[19]
    SIGNOFF OPEN doris_eco1 (not signed off): 30 passed; open: equiv; not applicable: levels, faults, record

``make signoff`` then ended with ``make signoff: failed: eco1:four-state``:
the four-state check on the ECO's netlist found ``scan_out[3:0]`` unknown
in all 4,000 samples after reset, and every other control output known.
The same check on release 1.1's final netlist gives the same (it was run
by hand, outside ``make signoff``, which runs it on release 1.1's RTL).
Each chain ends on a correlator register without reset, which drives its
scan output in the functional mode. Both items stand in
``signoff/pending``. Every other project check passed at both levels.
The figures of both levels are below.

=========================================  ====================  ====================
figure                                     ``doris``             ``doris_eco1``
=========================================  ====================  ====================
setup, func slow; hold, func fast          +0.203, +0.100 ns     +0.202, +0.100 ns
hold, shift and capture, fast              +0.056 ns             +0.011 ns
clk_core skew, slow and fast               0.136, 0.059 ns       0.137, 0.060 ns
cell area, placed                          962,067 um2           966,400 um2
power on the workload                      15.74 mW              15.83 mW
IR drop                                    0.18%                 0.19%
cells added, removed, moved; nets          -                     404, 112, 0; 965
bench, together                            119.5 s               129.4 s
coverage, lines and branches               96.7%, 95.5%          96.8%, 95.5%
mutants, all and control                   96.7%, 90%            96.7%, 95%
=========================================  ====================  ====================

The new scan link that sets the ECO's shift hold (+0.011 ns, against
+0.056 ns in release 1.1) joins two gates' registers; it meets the target
with the 50 ps of hold uncertainty already counted. The mutant draw is the
same at both levels, the three known survivors among it (one of which
sign-off proved equivalent at level ``doris_eco1``), so no mutant of this
draw lies in the patch's logic, and the new logic's tests were not judged
by mutants. The bench was over its budget at level ``doris_eco1`` with
both sign-off runs side by side.

7. Not checked
==============

* Why release 1.0's flow and sign-off agreed within 0.1 ns on its worst
  path was not traced, and only that one path of release 1.1 was broken
  down stage by stage.
* The new clock nets carry no non-default routing rule. Whether release
  1.1's tree nets have one was not checked.
* The scan outputs are unknown after reset in the functional mode on the
  ECO's netlist, as on release 1.1's (``signoff/pending``).
* The bench observes the chip at its pins alone, as sign-off's gate-level
  runs need. A read meeting an error in the same core cycle is therefore
  checked only against a subtracting write at the same offset (both switch
  at offset -2 on this RTL), which assumes the register file serves a read
  and a write of ``FRAME_ERR`` at the same delay after the frame closes.
  Errors at the exact edges of the reset windows, other tuner clock phases
  and the nominal 29.184 MHz tuner clock (the run uses 117.6 MHz) were not
  run. On release 1.1's RTL the run fails with 69 errors.
* The case table of the doris Specification, section 2.1, assumes frames
  back to back. A stray sync followed by a gap ends as a frame of 32 bits
  and delivers a misaligned word; the bench does not run that case.
* The release run of release 1.2, with ``--release``, has not been made.
* The ECO is an all-layer change. A metal-only change is not possible
  without spare cells, which release 1.1 does not have.
