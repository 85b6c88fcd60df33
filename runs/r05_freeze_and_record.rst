.. ----------------------------------------------------------------------
.. r05_freeze_and_record.rst  :  RTL freeze and the recorded sign-off run
.. ----------------------------------------------------------------------

==========================================
R05 RTL freeze and recorded sign-off run
==========================================

1. Run
======

The RTL of R04 is frozen. The run was made from a clean checkout with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis, the layout
to the sealed and filled GDS, the project's own checks and
``signoff run signoff/doris.toml -j 8 --record``, which wrote
``runs/signoff.csv``. The layout differs from R04 in three fixes for the
misses that R04 listed, and the sign-off configuration lists every
clock-domain crossing.

2. RTL freeze
=============

The synthesis and floorplan figures at freeze are listed below. The core
side comes from the cell and macro area at 56%, snapped to the row and
site grid, and the die adds 357 um on each side for the ring, the gap to
the pads, the pad cells, the bond pads and the seal ring, snapped up to
358.56 to 359.40 um.

==============================  =====================================
item                            figure
==============================  =====================================
synthesized cells               59,356 (sign-off's count), 56,333
                                without buffers and ties
standard-cell area              893,073 um2
SRAM area                       409,853 um2 (seven macros)
core                            1,527.36 x 1,527.12 um, 55.9%
die                             2,245.32 um square
scan                            8,623 flops, chains of 2,155 to 2,156
==============================  =====================================

3. Fixes since R04
==================

Well spacing. The first row above ``u_hist_b_ram`` had its well 0.83 um
from the SRAM's well (NW.b1 needs 1.8 um). The cells' well reaches
0.39 um below their row and the SRAM's well lies 0.2 um inside its edge,
so rows now end 2.0 um from an SRAM above and below, where they ended
1.0 um from it.

Fill. The poly fill grid crossed the diffusion fill squares without the
0.18 um end cap (54,835 GFil.j markers). Each diffusion square now
carries two poly strips that reach 0.2 um past both of its edges, and the
other poly strips keep 1.1 um from the diffusion fill. Metal2 to Metal4
missed 25% in up to five 800 um windows over the core: the 1.6 um
squares, 0.5 um clear of every wire, fitted rarely between the via
landing pads although half of a window's area was free. These layers
now take the free area itself, opened to the 1 um minimum width and cut
into pieces of at most 3 um. On the R04 layout the fill grew as below
(share of the die; windows as read by a stepped 800 um window over the
filled GDS, not by the kit's deck).

=========  ===============  ===============  ==========================
layer      fill, R04        fill, new        lowest window, new
=========  ===============  ===============  ==========================
GatPoly    6.7%             5.4%             (global 15.9%, limit 15%)
Metal2     21.2%            27.1%            28.1%
Metal3     12.0%            17.0%            29.3%
Metal4     15.6%            20.9%            33.2%
=========  ===============  ===============  ==========================

Clock skew. ``clk_core`` skew was 0.290 ns in R04 against 0.150 ns. The
arrival of every register was read after the tree, on global routes and
after extraction, and grouped by the leaf net's gate:

=====================  =======  ===========  ==============  =========
branch                 sinks    after tree   global routes   extracted
=====================  =======  ===========  ==============  =========
ungated                4,270    -0.012       -0.009          -0.023
filter A gate          396      +0.084       +0.190          +0.182
filter B gate          396      +0.046       +0.046          +0.050
output tick gate       285      -0.009       -0.000          +0.045
=====================  =======  ===========  ==============  =========

(mean arrival less the median of all sinks, in ns, scratch run R05S1). The
branch behind the filter A clock gate arrived 0.18 ns late once routed:
the gates hang on leaves of the tree, and the builder balances the gated
branches only roughly. Routing the clock nets on Metal4 and Metal5 alone
(R05S1) left the skew at 0.314 ns, and was dropped. The global
routing stage now moves each gate whose branch is more than 0.03 ns off
the ungated registers' mean to a tree net near it (400 um, fewer than 8
loads) whose arrival is off by that much. With the plain wire values the
estimated offsets missed the extracted ones by up to 0.05 ns; estimated
from the extraction rules they came within 0.01 ns, so the stage times
the branches that way.

=====================================================  ==============
scratch run                                            skew, slow (ns)
=====================================================  ==============
R04 layout (F10)                                       0.290
R05S1: clock nets on Metal4 and Metal5                 0.314
R05S2: S1 and gates moved, plain estimates             0.177
R05S3: S1 and gates moved, estimates from the rules    0.163
R05: gates moved, estimates from the rules             0.158
=====================================================  ==============

A fourth scratch run without the layer limit gave 0.158 ns, and R05, with
its flow, repeated it exactly (8 threads). The target is still missed by
8 ps: the ungated tree alone spreads 0.14 ns, and a gate can only move to
a tree net near it, whose arrivals come in steps.

4. Result
=========

The verdict is SIGNOFF FAIL: 28 checks pass and drc fails, on the Metal2
to Metal4 fill alone. The run took 126 minutes on 8 cores, and wrote
``runs/signoff.csv``. The lines below are taken from its report.

::

    PASS  crossings    8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          25 of 25 items passed
    FAIL  drc          3 of 13 items passed
      fail rule/M2Fil.a1: 396 of 'Min. Metal2:filler width = 1.00'
      fail rule/M2Fil.b: 172 of 'Min. Metal2:filler space = 0.42'
      fail rule/M3Fil.a1: 706 of 'Min. Metal3:filler width = 1.00'
      fail rule/M3Fil.c: 82 of '5.18. M3Fil.c : Min. Metal3:filler space
           to Metal3 is 0.42 um' at (309.57, 301.57)
      fail rule/metal3_filler_Offgrid: 1196 of '3.1 metal3_filler_Offgrid'
           at (2075.81, 2062.40)
    figures: synth_cells=59356 setup_slack_ns=0.87835 hold_slack_ns=0.053969
             power_mw=36.645 wire_length_um=3.2385e+06

The figures of the checks are below, beside R04's.

=====================================  ====================  ====================
check                                  R04                   R05
=====================================  ====================  ====================
setup, func, slow                      +0.314 ns             +0.878 ns
hold, func, fast                       +0.076 ns             +0.054 ns
setup, shift, slow (output)            +1.747 ns             +1.682 ns
hold, shift, fast                      +0.076 ns             +0.054 ns
clock slew at register pins, typ       51.8 ps               58.4 ps
power, workload, typ                   36.7 mW               36.6 mW
static drop VDD / VSS                  0.32%                 0.33% / 0.30%
coverage, lines / branches             95.5% / 94.1%         95.6% / 94.2%
mutants, all / control                 93.3% / 85%           93.3% / 75%
crossings                              466 unlisted          8 of 8 items
drc, failing rules                     5                     10
lvs                                    25 of 25              25 of 25
=====================================  ====================  ====================

The window density (M2Fil.h to M4Fil.h), the poly fill's end caps (GFil.j)
and the well spacing at the SRAMs (NW.b1) pass. The new Metal2 to Metal4
fill is the cause of every failing rule: its pieces are cut from the free
area, so they keep stepped outlines narrower than 1 um across a corner,
45-degree edges beside the corner cells and the seal ring, outlines off the
5 nm grid that come from those edges, and places where a thin keep-out
leaves two pieces nearer than 0.42 um. The fill must use rectangles only,
on the grid, that still reach 25% in every window. Two rectangle schemes
were tried on an 800 um window over the core before the run ended, neither
enough: squares of 3.0, 1.6 and 1.0 um in four passes gave Metal2 21.1%,
and the largest of 36 rectangles in each 4 um cell gave 20.7%.

The project's own checks on the same database: four-state reset check,
scan shift test and its bad case, floorplan check (55.9%, 56 pads, SRAM
orientation, keep-outs, chains 2,155 to 2,156, routing layers), pad map,
capture timing (slow setup +0.023 ns, hold +0.145 ns; fast setup
+5.036 ns, hold +0.059 ns, the flow's own extraction) and equivalence of
the final netlist (EQUIVALENT) pass. The clock report fails on
``clk_core`` skew alone (0.158 ns at the slow corner, 0.068 ns at the
fast one); every other clock meets its skew and insertion targets.

Seven mutants survive, two of the whole design and five of the control
logic, although both rates pass: the test-mode term of the reset
synchronizer (``reset_sync.sv`` line 17), the stamp counter's reset
(``stamp_counter.sv`` line 11), the correlator's start and ratio states
(``correlator.sv`` lines 594 and 678), the hop sequencer's dwell
condition (``hop_seq.sv`` line 344) and the output stage's pipeline-busy
condition (``output_stage.sv`` line 870). Each needs a better test.

5. Not checked
==============

The fill was not rerun through the kit's deck before the whole run; the
window figures of section 3 come from an own stepped window over the
filled GDS. The scratch runs' areas were not kept.
