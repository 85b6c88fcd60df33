.. ----------------------------------------------------------------------
.. runs.rst  :  table of the layout and synthesis runs
.. ----------------------------------------------------------------------

====
Runs
====

Each row is one run of the flow. Slack is setup at the slow corner in the
functional mode unless stated; a dash is a figure that the stage does not
give. Area is the design area that the run reports.

=====  ======================  =========  =========  =========  ========  =====  ============  ====================
run    stage reached           WNS (ns)   TNS (ns)   hold (ns)  overflow  DRC    area (um2)    record
=====  ======================  =========  =========  =========  ========  =====  ============  ====================
R01    synthesis, 2-6 lanes    -1.119     -171.8     -          -         -      2,084,844     r01_trial_synthesis
R02    detailed placement      -0.450     -1.646     -          -         -      1,442,519     r02_first_placement
R02b   detailed placement      +1.192     0          -          -         -      -             r02_first_placement
R03F0  routed, GDS             -0.221     -0.707     +0.084     39        0      1,445,166     r03_routed_closing
R03F1  routed                  +0.223     0          +0.062     11        0      1,445,699     r03_routed_closing
R03F2  routed                  -0.634     -1.578     +0.081     199       0      1,443,990     r03_routed_closing
R03F3  routed                  -0.640     -3.507     +0.078     15        0      1,447,682     r03_routed_closing
R03F4  routed                  -1.197     -1.256     +0.074     6         0      1,448,305     r03_routed_closing
R03F5  routed                  +0.044     0          +0.064     2         0      1,464,763     r03_routed_closing
R03F6  routed                  +0.265     0          +0.077     15        0      1,452,407     r03_routed_closing
R03F7  routed                  +0.289     0          +0.076     8         0      1,502,911     r03_routed_closing
R03F8  routed, sealed GDS      +0.288     0          +0.078     20        0      1,454,341     r03_routed_closing
R04    whole sign-off (F10)    +0.314     0          +0.076     156       5      -             r04_first_signoff
R05S1  routed, scratch         -0.609     -0.733     +0.081     -         0      -             r05_freeze_and_record
R05S2  routed, scratch         -0.612     -0.689     +0.077     -         0      -             r05_freeze_and_record
R05S3  routed, scratch         -0.611     -0.611     +0.069     -         0      -             r05_freeze_and_record
R05    whole sign-off, record  +0.878     0          +0.054     100       10     1,508,492     r05_freeze_and_record
R06a   refill, drc only        -          -          -          -         3      -             r06_rectangle_fill
R06b   refill, drc only        -          -          -          -         0      -             r06_rectangle_fill
R07    whole sign-off, record  +0.676     0          +0.026     16        1      1,385,521     r07_gating_freeze
R08S1  routed, scratch         +0.771     0          +0.035     -         0      -             r08_tree_resize
R08S2  routed, scratch         +0.818     0          +0.080     -         0      -             r08_tree_resize
R08    routed, part sign-off   +0.818     0          +0.080     47        0      1,385,075     r08_tree_resize
R09B   routed, scratch         +0.527     0          +0.090     -         0      -             r09_clock_layers
R09L1  routed, scratch         +0.753     0          +0.078     -         0      -             r09_clock_layers
R09L2  routed, scratch         +0.516     0          +0.080     -         0      -             r09_clock_layers
R09P   routed, scratch         +0.920     0          +0.090     -         0      -             r09_clock_layers
R09R   routed, scratch         +0.527     0          +0.090     -         0      -             r09_clock_layers
R10    routed, record stopped  +0.527     0          +0.090     -         0      -             r10_clock_eco
R10E1  clock ECO, scratch      +0.527     0          +0.089     -         0      -             r10_clock_eco
R10E2  clock ECO, scratch      +0.527     0          +0.070     -         0      -             r10_clock_eco
R10V   clock ECO, views        +0.527     0          +0.070     -         0      -             r10_clock_eco
R11    whole sign-off, record  +0.609     0          +0.080     -         0      -             r11_scan_order
R12    whole sign-off, record  +0.617     0          +0.097     43        0      1,386,062     r11_scan_order
R13    whole sign-off, record  +0.617     0          +0.097     43        0      1,386,062     r11_scan_order
REL1   sign-off, release       +0.617     0          +0.097     43        0      1,386,062     r11_scan_order
R14    GDS, growth table       +0.596     0          +0.107     -         0      1,386,062     r11_scan_order
R15    sign-off, release       +0.617     0          +0.097     -         0      1,386,062     r11_scan_order
R16    sign-off, release       +0.617     0          +0.097     -         0      1,386,062     r11_scan_order
T1     routed, sealed GDS      +0.786     0          +0.087     -         0      -             r13_release_1_1
T2     routed, part sign-off   +0.815     0          +0.052     126       0      -             r13_release_1_1
A1     routed, 4 threads       +0.703     0          -          -         -      -             r13_release_1_1
A2     routed, 4 threads       +0.753     0          -          -         0      -             r13_release_1_1
E1     global route            +0.313     0          +0.100     107       -      -             r13_release_1_1
F1     routed, filled GDS      +0.485     0          +0.094     94        0      1,371,989     r13_release_1_1
S1     clock ECO, scratch      +0.499     0          +0.094     -         0      -             r13_release_1_1
S2     clock ECO, scratch      +0.485     0          +0.094     -         0      -             r13_release_1_1
R17    whole sign-off, record  -          -          -          -         -      -             r13_release_1_1
R18    whole sign-off, record  +0.203     0          +0.100     94        0      1,371,989     r13_release_1_1
REL2   sign-off, release       +0.203     0          +0.100     94        0      1,371,989     r13_release_1_1
S3b    clock ECO, scratch      +0.487     0          +0.094     -         0      -             r14_clock_skew
S3c    clock ECO, scratch      +0.486     0          +0.094     -         0      -             r14_clock_skew
F2     routed, filled GDS      +0.486     0          +0.094     94        0      1,371,920     r14_clock_skew
R19    whole sign-off, record  +0.203     0          +0.100     94        0      1,371,920     r14_clock_skew
REL3   sign-off, release       +0.203     0          +0.100     94        0      1,371,920     r14_clock_skew
S4     sign-off slack only     +0.203     0          +0.100     -         -      -             r15_eco1
P1     ECO, no clock or scan   -          -          -          -         0      -             r15_eco1
P2     ECO, no repair          -0.404     -1.313     +0.100     -         0      -             r15_eco1
P3     ECO, repaired           +0.202     0          +0.100     -         0      -             r15_eco1
P4     ECO, start cells held   +0.202     0          +0.100     -         0      -             r15_eco1
P5     ECO, gate guard         +0.202     0          +0.100     -         0      -             r15_eco1
R20    whole sign-off, record  +0.203     0          +0.100     94        0      1,371,920     r15_eco1
R20e   ECO sign-off, record    +0.202     0          +0.100     -         0      1,376,253     r15_eco1
P6     ECO, scan output gates  +0.202     0          +0.100     -         0      -             r16_release_1_2
B5     sign-off, doris alone   +0.203     0          +0.100     94        0      1,371,920     r16_release_1_2
R21    whole sign-off, record  +0.203     0          +0.100     94        0      1,371,920     r16_release_1_2
R21e   ECO sign-off, record    +0.202     0          +0.100     -         0      1,376,322     r16_release_1_2
REL4   sign-off, release       +0.203     0          +0.100     94        0      1,371,920     r16_release_1_2
REL4e  ECO sign-off, release   +0.202     0          +0.100     -         0      1,376,322     r16_release_1_2
L1     routed, filled GDS      +0.827     0          +0.087     -         0      -             r17_release_1_3
L2     routed, filled GDS      +0.827     0          +0.087     -         0      -             r17_release_1_3
L3     routed, filled GDS      +0.827     0          +0.087     -         0      -             r17_release_1_3
L4     routed, filled GDS      +0.827     0          +0.087     -         0      -             r17_release_1_3
L5     routed, filled GDS      +0.827     0          +0.087     -         0      -             r17_release_1_3
L6     routed, filled GDS      +0.827     0          +0.087     92        0      -             r17_release_1_3
T3     whole sign-off, trial   +0.941     0          +0.087     92        0      1,374,455     r17_release_1_3
R22    whole sign-off, record  +0.203     0          +0.100     94        0      1,371,920     r17_release_1_3
R22r   1.3 sign-off, record    +0.941     0          +0.087     92        0      1,374,455     r17_release_1_3
REL5   sign-off, release       +0.203     0          +0.100     94        0      1,371,920     r17_release_1_3
REL5r  1.3 sign-off, release   +0.941     0          +0.087     92        0      1,374,455     r17_release_1_3
=====  ======================  =========  =========  =========  ========  =====  ============  ====================

Hold is the worst at the fast corner in the functional mode, and DRC the
router's own count, except in R04 to R07, whose figures are sign-off's and
whose DRC figure counts the failing rules of the filled GDS. From R07 on the
RTL has 2 lanes and clock gating throughout. The slack of R08S1, R08S2 and
R08 is sign-off's, from its slack check alone, and R08's DRC figure is the
router's, since no drc check judged it. R09's builds give the flow's own
final report; their rows cut 2.5 um from the SRAMs. R10's builds give the
flow's own final report too, on the same rows, and the DRC figure of R10E1
to R10V is the router's count after the clock ECO. R11 to REL1 give
sign-off's figures; their DRC figure counts the failing rules of the filled
GDS, the area of R12 to REL1 is cell and SRAM area as in R07, and R11's overflow and
area were not read. R14 gives the flow's own final report and the router's
DRC count, and R15 and R16 sign-off's figures as R12; no overflow was read. T1 to F1 give the
flow's own figures (E1 at global route, A1 and A2 from builds at 4 threads
whose hold was not read), and F1's area is cell and SRAM area as in R12.
S1 and S2 give the flow's own final report after a changed clock ECO on
F1's routed database. R17 stopped after its crossings check failed, and
R18 and REL2 give sign-off's figures with F1's overflow count, their
layout being F1's. S3b and S3c give the flow's own final report after the
clock ECO with gate copies on R18's routed database (S3a was stopped in
the ECO and gives no row); F2 gives the flow's own figures and R19 and
REL3 sign-off's, all with R18's overflow count and with cell and SRAM area,
their layout up to detailed routing being R18's.
R20 is one run of both levels: R20 is level ``doris``, with R18's
overflow count, and R20e level ``doris_eco1``, both areas with cells and
SRAMs. S4 and P2 to P5 give sign-off's slack of a ``--only slack`` run, P2 to P5
on level ``doris_eco1`` (the ECO of release 1.2), and their DRC is the
router's count after the ECO's routing stage; P1 was judged on its frozen
figures alone.
P6 is read as P2 to P5. B5 signs off level ``doris`` alone on the build
of R20's sources, and R21 and R21e are the two levels of one run, read as
R20 and R20e, as are REL4 and REL4e.
R06a and R06b
refill R05's layout and run sign-off's drc check alone. The scratch
runs R05S1 to R05S3 give the flow's own slack after routing, which reads
the pad pins' wire into every port path (spi_miso is the worst path), and
their areas and congestion reports were not kept. Overflow counts the
global-routing cells whose edges carry more than the adjusted capacity,
as the congestion report lists them. R05's area is the flow's routed
design area (65% of the core). R01's slack is the synthesis tool's timing with ideal clocks and fan-out
wire loads before any repair, at 4 lanes; its area includes pads and
SRAMs. R02's area is cells and SRAMs inside the core, at 63% utilization.

L1 to L6 are layouts of release 1.3, the patched copy laid out again, and
give the flow's own final report, which the clock ECO's changes left the
same to 1 ps; L6's overflow is the count of congested regions that global
routing reports, as for R21, and was not read for L1 to L5. T3 gives
sign-off's figures on L6's layout, with cell and SRAM area. R22 and REL5
are the record and release runs at level ``doris``, R22r and REL5r the
same runs at level ``doris_rel13``, whose layout gave L6's figures and
picture again.

