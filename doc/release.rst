.. ----------------------------------------------------------------------
.. release.rst  :  release notes of doris
.. ----------------------------------------------------------------------

=====================
doris Release Notes
=====================

1  Release 1.3
==============

Release 1.3 is release 1.1 with two functional changes: the count of the
frame sync errors of each tuner in register ``FRAME_ERR`` that release 1.2
introduced, and the write index that a window write sets (doris Interface
Specification, section 9.4), so that a history written whole through its
window is in logical order. It is laid out again from the patched sources
by release 1.1's flow, on release 1.1's outline and pad ring, with an AND
gate with ``test_mode`` in front of each scan output pad (doris
Specification, section 13). It is built by the flow from commit f55ff32 as
level ``doris_rel13``. Release 1.1's RTL, testbench, constraints and
sign-off configuration are unchanged, and ``make`` rebuilds its layout
exactly: its routed DEF keeps the checksum that release 1.1 recorded.

Release 1.3 is signed off. Its record run R22 and its release run REL5
gave SIGNOFF PASS at both levels, and every project check of ``make
signoff`` passed at both levels in each. REL5 gave every figure equal to
R22's but the bench's time.

==========  =======  ====================================================  =================================================
run         commit   command                                               verdict
==========  =======  ====================================================  =================================================
R22         f55ff32  ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``     ``doris``: SIGNOFF PASS, 30 checks passed;
                                                                           ``doris_rel13``: SIGNOFF PASS, 31 checks passed
REL5        1af25c8  ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``    ``doris``: SIGNOFF PASS, 31 checks passed;
                                                                           ``doris_rel13``: SIGNOFF PASS, 32 checks passed
==========  =======  ====================================================  =================================================

The record check is not applicable in a run that writes the figures, so a
release run has one check more. The bench took 80.4 and 97.8 s in R22 and
103.1 and 116.3 s in REL5, under the budget of 120 s.

1.1  Release 1.3 against release 1.1
-------------------------------------

The figures of both levels in R22 are listed below. Each is sign-off's
unless a project check is named.

==============================================  =======================  =======================  =======================
figure                                          specification            release 1.1 (doris)      release 1.3 (doris_rel13)
==============================================  =======================  =======================  =======================
synthesized cells (sign-off count)              -                        44,937                   44,789
standard-cell area, placed                      -                        962,067 um2              964,602 um2
routed utilization of the core                  -                        65.8%                    65.9%
ports, pins, pin order, outline                 kept                     -                        kept
die area                                        <= 4,448,900 um2         4,448,893 um2            4,448,893 um2
setup, func, slow corner, 8.503 ns              >= 0                     +0.203 ns                +0.941 ns
hold, func, fast corner                         >= 0                     +0.100 ns                +0.087 ns
setup and hold, shift and capture, 25 MHz       >= 0                     +1.762 ns, +0.056 ns     +1.811 ns, +0.081 ns
clk_core skew (``make clock-report``)           0.150 ns                 0.136 ns, 0.059 ns       0.133 ns, 0.067 ns
power on the workload, typical                  recorded                 15.74 mW                 15.33 mW
static IR drop                                  3% per rail              0.18%                    0.23%
scan chains                                     four, balanced           2,026 to 2,028           2,033 to 2,035
scan outputs in operation                       known after reset        unknown                  0
bench runs, all together                        under 120 s              80.4 s                   97.8 s
coverage, lines and branches                    90%                      96.7%, 95.5%             96.8%, 95.5%
mutants, all and control                        85%, 70%                 96.7%, 90%               96.7%, 90%
equivalence with the synthesized netlist        proved                   proved                   proved
DRC of the sealed, filled GDS, LVS              clean                    clean                    clean
==============================================  =======================  =======================  =======================

Power is lower in release 1.3 because the scan output pads do not toggle
in the functional mode. Setup has more room than in release 1.1; the
layout is a new placement of a netlist that synthesis built anew.

1.2  Views
----------

``make rel13-views`` built release 1.3's views below
(``build/doris_rel13/views``). The LEF, Liberty and SDC files are
committed under ``views/rel13/``, and sign-off's ``rebuilt`` check at
level ``doris_rel13`` compared them with those built (7 of 7 items). The
LEF and the SDC files equal release 1.1's; the Liberty models have no arc
to the scan outputs, which the functional mode holds at 0.

The checksums below are REL5's (``build/doris_rel13/views/manifest.txt``).
R22 built every view equal to these but the GDS, which REL5 merged and
sealed again: it has the same size and another checksum.

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
doris_chip.gds              163,905,416  645303975e5de135a52dd4757b5aa7fb26eba159d658c3e65b003b8716d304d8
doris_chip.v                7,337,389    70db4102513570e42f9bae17b44d4d26d867b02410a033d4f563d9ddd272f786
doris_chip_physical.v       12,907,367   526544fe60119732480f734473560c2aea1d193d4b5ca9f20d60be613940016b
doris_chip.lef              11,857       f6109143c567188646f33a3eca7b98d6fb2ed5ab2cb8ae716092d6a779a43603
doris_chip_slow.spef        56,400,798   cd65b174f00ae4bd5e1a4140b46cef01957dea630fab77666d015388351ed42a
doris_chip_slow.lib         71,688       4fc4dcad088c07b755767d07c294b1367a025518408536daeac446648f03da2a
doris_chip_typ.spef         56,400,795   35c2afcd62983c79d34bcf8a88af77fa527594a924f9091d3b8bf8311abfeaf3
doris_chip_typ.lib          70,180       13f422f31f832e0983ae68bd7d6263414d74915c5cbf6e1d5931cee83665376b
doris_chip_fast.spef        56,400,798   91bcd7d70e501e70540c3d900a444aebfbbedd2d5e5b0ca14073be72b8ca7c8f
doris_chip_fast.lib         70,306       036485c4e8f15b5addb9d6fe498cea0d7cb0c3f3114ca1035546038e890f2ef1
doris_chip_func.sdc         12,571       b46a955ceaa4d2287c6f5e9efc8ffe0fa713ddf89131fa8d904b27683c0cde9f
doris_chip_shift.sdc        10,663       bead6cf8dc1092041b0356bb011bb787033350cc25e759554b17839c5a127aa3
doris_chip_capture.sdc      10,663       f9f0087071e9118b74770f40c1d4c7a0bd72afdbe9a0b47db8cb89643ca5883b
==========================  ===========  ================================================================

1.3  What was run and what was not
----------------------------------

R22 ran every check of the sign-off command at both levels, side by side,
and every project check of ``make signoff``. At level ``doris_rel13`` these
were the gating report, the four-state check and the scan shift test on
the routed netlist (the latter with its bad-input case), the floorplan
check, the clock report, the pad map check on the level's GDS with its
bad-input case, the equivalence tool's proof of the routed netlist against the patched
RTL, and the view check with its bad-input case. The chip-level RDS run
reads release 1.1's RTL, whose demodulator the patches leave as they are,
and ran at level ``doris`` only. No tester pattern ran through the scan
output gates. REL5 ran the same checks but the kit's extra DRC rules,
which sign-off leaves out of a release run of over 10,000 cells.

2  Release 1.2
==============

Release 1.2 was not signed off and is superseded by release 1.3, which
keeps its function. Its ECO scripts and views stay in the tree and run at
commit b211e8f.

Release 1.2 is release 1.1 with one functional change, a count of the
frame sync errors of each tuner in register ``FRAME_ERR`` (doris Interface
Specification, section 8.2), made as an ECO on release 1.1's routed
database (doris Specification, section 13). The ECO also puts an AND gate
with ``test_mode`` in front of each scan output pad, so that the scan
outputs are 0 in operation. It is built by the flow from commit 367f9d3 as
level ``doris_eco1``. Release 1.1's RTL, testbench, constraints and flow
scripts are unchanged, and ``make`` rebuilds its layout exactly: R21 and
REL4 rebuilt it from clean clones and found its start DEF equal to the
recorded checksum. Release 1.1 alone is still rebuilt from commit 274d9d6.

Release 1.2 is not signed off. Its record run R21 gave SIGNOFF OPEN with
30 checks passed: the equivalence check leaves one register undecided, an
item of the pending list whose reason is the command's. Its release run
REL4 gave SIGNOFF FAIL at that level on the same item alone, since a
release run allows none open, and SIGNOFF PASS at level ``doris``.

==========  =======  ====================================================  =================================================
run         commit   command                                               verdict
==========  =======  ====================================================  =================================================
R21         367f9d3  ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``     ``doris``: SIGNOFF PASS, 30 checks passed;
                                                                           ``doris_eco1``: SIGNOFF OPEN, 30 checks passed,
                                                                           equivalence open
REL4        0f03605  ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``    ``doris``: SIGNOFF PASS, 31 checks passed;
                                                                           ``doris_eco1``: SIGNOFF FAIL, 31 checks passed,
                                                                           equivalence undecided
==========  =======  ====================================================  =================================================

In R21 every project check of ``make signoff`` passed at both levels but
the view check at level ``doris_eco1``, which expected a timed path to the
scan outputs that the functional mode now holds constant. The check was
corrected in 6cba78b and passed on R21's views. In REL4 every project
check passed at both levels, and the bench took 107.0 and 102.5 s.

2.1  Release 1.2 against release 1.1
-------------------------------------

The figures of both levels in R21 are listed below. Each is sign-off's
unless a project check is named.

==============================================  =======================  =======================  =======================
figure                                          specification            release 1.1 (doris)      release 1.2 (doris_eco1)
==============================================  =======================  =======================  =======================
synthesized cells (sign-off count)              -                        44,937                   44,916
standard-cell area, placed                      -                        962,067 um2              966,469 um2
routed utilization of the core                  -                        65.8%                    66.0%
cells added, removed, moved by the ECO          goals 420, 117, 0        -                        409, 112, 0
nets routed again by the ECO                    goal 1,000               -                        962
ports, pins, pin order, outline, placement      kept                     -                        kept
die area                                        <= 4,448,900 um2         4,448,893 um2            4,448,893 um2
setup, func, slow corner, 8.503 ns              >= 0                     +0.203 ns                +0.202 ns
hold, func, fast corner                         >= 0                     +0.100 ns                +0.100 ns
setup and hold, shift and capture, 25 MHz       >= 0                     +1.762 ns, +0.056 ns     +1.763 ns, +0.012 ns
clk_core skew (``make clock-report``)           0.150 ns                 0.136 ns, 0.059 ns       0.137 ns, 0.061 ns
power on the workload, typical                  recorded                 15.74 mW                 15.38 mW
static IR drop                                  3% per rail              0.18%                    0.19%
scan chains                                     four, balanced           2,026 to 2,028           2,030 to 2,039
scan outputs in operation                       known after reset        unknown                  0
bench runs, all together                        under 120 s              95.4 s                   107.2 s
coverage, lines and branches                    90%                      96.7%, 95.5%             96.8%, 95.5%
mutants, all and control                        85%, 70%                 96.7%, 90%               96.7%, 95%
equivalence with the synthesized netlist        proved                   proved                   one register undecided
DRC of the sealed, filled GDS, LVS              clean                    clean                    clean
==============================================  =======================  =======================  =======================

Power is lower in release 1.2 because the scan output pads no longer
toggle in the functional mode (pad power 2.01 and 1.57 mW).

2.2  Views
----------

``make eco1-views`` in REL4 built release 1.2's views below
(``build/doris_eco1/views``). The LEF, Liberty and SDC files are committed
under ``views/eco1/``, and sign-off's ``rebuilt`` check at level
``doris_eco1`` compared them with those built (7 of 7 items). The LEF and
the SDC files equal release 1.1's. The Liberty models have no arc to the
scan outputs, which the functional mode holds at 0. Release 1.1's views
under ``views/`` are unchanged. The GDS of R21 differs from REL4's only in
its structures' time stamps.

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
doris_chip.gds              164,128,700  94fe3d632cb363d713b7d00d982791c0ce7eb3db84d10cb308a0fbfa87295127
doris_chip.v                  7,355,025  ef85c26bc974e4d53eab0cd134852500c2e18d9e900b98db26bf6fc1b0a46761
doris_chip_physical.v        12,919,929  882f02843309a4ce41b3d1f15d36d21466a96a567f13e9fb25855655be676ec8
doris_chip.lef                   11,857  f6109143c567188646f33a3eca7b98d6fb2ed5ab2cb8ae716092d6a779a43603
doris_chip_slow.spef         56,573,845  3ce6086412b9808c9d806a063115fd3ea119decbd57fee9602925d9b647a1373
doris_chip_slow.lib              70,892  de044c36a6425ce201668cd1626c252d5c4fe4bea57198020cff63293cc1fda6
doris_chip_typ.spef          56,573,842  6e2906c06d41ee2ba216eeae0f1d47ac30374fb4091b109d123487910111ff9d
doris_chip_typ.lib               70,098  c20769a8c8ab52c15462017815d4d5bcfa2c959b19c93367c3ff1d1032d5d2f0
doris_chip_fast.spef         56,573,845  e5113189cd64b4c74c59befe7175b9158ec95c33d5e7ce0af1816c108315424d
doris_chip_fast.lib              70,310  eb4c4cd3ae11a6549074f37b78e69cb7f648b4f357cdf98c37b88ed255a3e0ac
doris_chip_func.sdc              12,571  b46a955ceaa4d2287c6f5e9efc8ffe0fa713ddf89131fa8d904b27683c0cde9f
doris_chip_shift.sdc             10,663  bead6cf8dc1092041b0356bb011bb787033350cc25e759554b17839c5a127aa3
doris_chip_capture.sdc           10,663  f9f0087071e9118b74770f40c1d4c7a0bd72afdbe9a0b47db8cb89643ca5883b
==========================  ===========  ================================================================

2.3  What was run and what was not
----------------------------------

R21 ran every check of the sign-off command at both levels, one after the
other, and every project check of ``make signoff``. The ECO's own checks
were the start DEF's checksum and its bad-input case, the import's
bad-input case, the gating report, the four-state check and the scan shift
test on the ECO's netlist (the latter with its bad-input case), the clock
report, the pad map check on the ECO's GDS with its bad-input case,
the equivalence tool's proof of the ECO's final netlist against the patched RTL, and
the view check with its bad-input case. The floorplan check and the
chip-level RDS run read release 1.1's floorplan and RTL, which the ECO
does not change, and ran at level ``doris`` only. The kit's extra DRC
rules were not run on release 1.2. No tester pattern ran through the scan
output gates. REL4 ran the release bars on the same checks, with R21's
figures as the record.

3  Release 1.1
==============

Release 1.1 is the doris chip as built by the flow from commit 274d9d6.
It keeps the RTL and the pads of release 1.0 and takes the die from
4,691,296 um2 to 4,448,893 um2, 5.2% less. Every target of the
specification was met in the record run R19; in the release run REL3 the
bench's eleven runs took 120.4 s together, over their budget of 120 s.
The same bench took 95.4 and 107.0 s in release 1.2's record and release
runs R21 and REL4, which rebuilt release 1.1, so that open item is closed.
Each margin of the die is derived from the kit's rules
and the design's measured needs (doris Specification, section 8.1), and
synthesis no longer keeps constant and duplicated registers. The
testbench and its stimulus are those of release 1.0. Release 1.0 is
rebuilt from commit 64dc30c.

The runs below gave the release. Each ran on a clean clone with an empty
build folder.

==========  =======  ==================================================  =================================
run         commit   command                                             verdict
==========  =======  ==================================================  =================================
R19         be94d9e  ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``    SIGNOFF PASS, 30 checks passed
REL3        274d9d6  ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``   SIGNOFF PASS, 31 checks passed
==========  =======  ==================================================  =================================

Every project check of ``make signoff`` passed in both, the clock report
among them. An earlier record and release run of the same die, R18 on
59a9f59 and REL2 on 128aad3, also gave SIGNOFF PASS, but the clock report
found the core clock's skew at the slow corner at 0.166 ns against the
specification's 0.150 ns. The clock ECO then gave the late gates of more
than eight registers a copy for each tree buffer below them, which brought
the skew to 0.136 ns; the layout up to detailed routing is unchanged
(run record of S3 to REL3). R17, a record run before R18, failed the
crossings check on the output FIFO's pointers and was stopped; the run
record of release 1.1 gives its cause and fix.

3.1  Release 1.1 against release 1.0
-------------------------------------

The figures of both releases are listed below. Each is sign-off's in the
release run unless a project check is named.

==============================================  =======================  =======================  =======================
figure                                          specification            release 1.0 (REL1)       release 1.1 (REL3)
==============================================  =======================  =======================  =======================
die side                                        -                        2,165.94 um              2,109.24 um
die area                                        <= 4,691,300 um2 (1.1:   4,691,296 um2            4,448,893 um2
                                                <= 4,500,000 um2)
core side                                       56% at the freeze        1,448.16 x 1,447.74 um   1,444.32 x 1,443.96 um
core ring, routing gap, seal allowance          derived (section 8.1)    17, 20, 70 um            10, 10, 62 um
bond pad to EdgeSeal (``make check-pad-map``)   >= 25 um (Pad.dR)        33.6 um                  25.6 um
synthesized cells, standard-cell area           -                        45,293, 758,929 um2      44,937, 751,965 um2
utilization at the floorplan, routed            56% at the freeze        55.7%, 66.1%             55.7%, 65.8%
setup, func, slow corner, 8.503 ns              >= 0                     +0.617 ns                +0.203 ns
hold, func, fast corner                         >= 0                     +0.097 ns                +0.100 ns
setup and hold, shift and capture, 25 MHz       >= 0                     +1.861 ns, +0.079 ns     +1.762 ns, +0.056 ns
clk_core skew (``make clock-report``)           0.150 ns                 0.109 ns, 0.048 ns       0.136 ns, 0.059 ns
static IR drop                                  3% per rail              0.17%                    0.18%
power on the workload, typical                  recorded                 15.5 mW                  15.7 mW
GatPoly and Activ density                       >= 15%, >= 35%           15.52%, 40.37%           16.10%, 36.48%
one delay estimate, 2 lanes                     <= 132,000 cycles        131,103 cycles           131,103 cycles
bench runs, all together                        120 s                    114 s                    120.4 s (not met; 98 s in R19)
coverage, lines and branches                    90%                      96.7%, 95.5%             96.7%, 95.5%
mutants, all and control                        85%, 70%                 96.7%, 90%               96.7%, 90%
DRC of the sealed, filled GDS, LVS              clean                    clean                    clean
==============================================  =======================  =======================  =======================

3.2  Views
----------

``make views`` in REL3 built the views below (``build/doris/views``,
manifest ``manifest.txt``). The LEF, Liberty and SDC files are committed
under ``views/``, and sign-off's ``rebuilt`` check compared them with those
built.

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
doris_chip.gds              163,793,350  c3445b0ddcc258cebe6cb07d8019fed08395c97069a66c8c39d58249835a0553
doris_chip.v                  7,314,759  032b7d485e6a2c435f86838bb62e5a4bfdd17fc7dc7867123f2b932c131397b5
doris_chip_physical.v        12,888,026  ff7f7b98e492cc571142a72b65a4f115f6abae5750cb77565f78a07130fb13a2
doris_chip.lef                   11,857  f6109143c567188646f33a3eca7b98d6fb2ed5ab2cb8ae716092d6a779a43603
doris_chip_slow.spef         56,048,312  546ac5d2ba89337e91979007d2c44a60abb2790e277918011598b37cf18612b4
doris_chip_slow.lib              76,440  439379509c624e76554bbbd257ad32bc0d8528b18e0c0221ab5f6b660aed8733
doris_chip_typ.spef          56,048,309  477d2f51d380897c670b58e6d0864340990feccbe04963bca00cd93141ade972
doris_chip_typ.lib               75,634  939cec977ebb29e1a7acd397fb13952fe1c7f947ad73b301d15e00d2f4ed8eff
doris_chip_fast.spef         56,048,312  45b15f18108cd897af371974671ca27fe826611d7d245a5b8faea8bdb9058538
doris_chip_fast.lib              75,827  3ba00f12fc0607ecfe70c2553bd3e612b725ed9efc4337ebe62b7c3b03f1c927
doris_chip_func.sdc              12,571  b46a955ceaa4d2287c6f5e9efc8ffe0fa713ddf89131fa8d904b27683c0cde9f
doris_chip_shift.sdc             10,663  bead6cf8dc1092041b0356bb011bb787033350cc25e759554b17839c5a127aa3
doris_chip_capture.sdc           10,663  f9f0087071e9118b74770f40c1d4c7a0bd72afdbe9a0b47db8cb89643ca5883b
==========================  ===========  ================================================================

Sign-off's ``rebuilt`` check found the committed LEF, Liberty and SDC files
equal to those built (7 of 7 items), and ``make check-views`` read each view
back within 0.003 ns of sign-off's worst setup and hold slack in every mode
and corner. The record check of REL3 found its main figures within 2% of
R19's (16 of 16 items).

3.3  What was run and what was not
----------------------------------

Run for the release: the whole flow from RTL to the sealed, filled GDS, the
hand-off views, every project check of ``make signoff`` and every sign-off
check. The record run R19 also ran the kit's extra DRC rules, Pad.dR among
them, with no marker, as R18 had. Not run or not met:

* the bench's time in REL3: 120.4 s for the eleven runs against the budget
  of under 120 s (98 s in R19, 90 s in R18, 117 s in REL2);
* the kit's extra DRC rules in the release run itself, which sign-off leaves
  out for a release of over 10,000 cells;
* 806 DRC markers where a bond pad meets its I/O cell (Pad.fR rules), which
  lie inside the kit's cells and which sign-off does not count;
* glitch power, since the activity comes from a run without cell delays;
* the pads' own current in the IR drop;
* the continuous-integration target on the release commit, which runs on
  the project's machine after the release was recorded.

The same three mutants survive as in release 1.0, each proved by ``make
check-survivors`` to change no output. The bench simulates the clock gate
as a latch and an AND, proved equal to the kit cell by ``make
check-clock-gate``.

4  Release 1.0
==============

Release 1.0 is rebuilt from commit 64dc30c, which is kept unchanged. Its
notes follow.

4.1  Release
------------

Release 1.0 is the doris chip as built by the flow from commit 64dc30c.
The layout of that commit equals that of 67f2a91 and ffcbb86: the commits
between them change committed views, documents and the list of open items
only.

==========  =======  ==================================================  =================================
run         commit   command                                             verdict
==========  =======  ==================================================  =================================
R13         67f2a91  ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``    SIGNOFF PASS, 30 checks passed
REL1        64dc30c  ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``   SIGNOFF PASS, 31 checks passed
==========  =======  ==================================================  =================================

Both ran on a clean clone with an empty build folder; every project check
of ``make signoff`` passed in both. ``signoff/pending`` was empty in REL1,
and its record check compared the main figures with ``runs/signoff.csv``
(R12's) in 16 of 16 items.

4.2  Figures against the specification's targets
-------------------------------------------------

Each figure is sign-off's in REL1 unless a project check is named; R12 and
R13 gave the same.

==============================================  =======================  ==============================
target                                          specification            REL1
==============================================  =======================  ==============================
setup, func, slow corner, 8.503 ns              >= 0                     +0.617 ns
hold, func, fast corner                         >= 0                     +0.097 ns
setup and hold, shift and capture, 25 MHz       >= 0                     +1.861 ns, +0.079 ns
one delay estimate, 2 lanes                     <= 132,000 cycles        131,103 cycles
die area                                        <= 5,041,500 um2         4,691,296 um2
starting utilization                            56%                      55.7% (66.1% routed)
clk_core skew (``make clock-report``, R13)      0.150 ns                 0.109 ns slow, 0.048 ns fast
static IR drop                                  3% per rail              0.17%
bench runs, all together                        120 s                    114 s (112 s in R13)
coverage                                        90% lines and branches   96.7%, 95.5%
mutants                                         85% of all, 70% control  96.7%, 90%
DRC of the sealed, filled GDS, LVS              clean                    clean, 25 of 25 items
power on the workload, typical                  recorded                 15.5 mW
==============================================  =======================  ==============================

4.3  Views
----------

``make views`` in REL1 built the views below (``build/doris/views``,
manifest ``manifest.txt``). The LEF, Liberty and SDC files are committed
under ``views/`` and sign-off's ``rebuilt`` check found them equal to those
built (7 of 7 items).

==========================  ===========  ================================================================
file                        bytes        SHA-256
==========================  ===========  ================================================================
doris_chip.gds              175,521,718  c77ec396836c345476f16bbeaa99f53a4cdc9b5b09eb131305a7acd5635cd730
doris_chip.v                7,441,016    4ed54f8893ea64e8ee6a5807ba7acee71922361f9bc67a9454fddb2dfb95c8d5
doris_chip_physical.v       13,026,837   dbca178aaef7bc5f0b0b87bba2eb495cee5d050ff0e85cc21f2fda907e15563b
doris_chip.lef              11,857       5a222372f944f23be433d712731028fdfd103876df08217206deeec6d3a12285
doris_chip_slow.spef        58,231,797   6a6802a6b51464bfe04e514ec57acfc43de91a34eba055f6cc6dc1de9abca37d
doris_chip_typ.spef         58,231,794   5e0582c1cdd918952c2f74b60b9dbc3dcd697a734c72b3c27f3d295b37593fbb
doris_chip_fast.spef        58,231,797   476d7f0a531032c483b73858d67d2aa1bfa3e7e90b8d6d34235e55b7eec12df6
doris_chip_slow.lib         76,483       a72cd5d863fc7516c31a5872a12aef410b66718127bee24b893a5be8c5815115
doris_chip_typ.lib          75,708       b0d3916feafe6004aababf01ed54f37dc5b63c13f6f69ede8cfde4d698998ecd
doris_chip_fast.lib         75,834       2e9410cc38e22d534e1de121e44415a3e6129b0ca22002aa5d3d3c252ab8d6d1
doris_chip_func.sdc         12,571       b46a955ceaa4d2287c6f5e9efc8ffe0fa713ddf89131fa8d904b27683c0cde9f
doris_chip_shift.sdc        10,663       bead6cf8dc1092041b0356bb011bb787033350cc25e759554b17839c5a127aa3
doris_chip_capture.sdc      10,663       f9f0087071e9118b74770f40c1d4c7a0bd72afdbe9a0b47db8cb89643ca5883b
==========================  ===========  ================================================================

``make check-views`` read each view back in R13 and REL1: netlist, SPEF and
SDC gave sign-off's worst setup and hold slack within 0.002 ns in every mode
and corner.

4.4  What was run and what was not
-----------------------------------

Run for the release: the whole flow from RTL to the sealed, filled GDS, the
hand-off views, every project check of ``make signoff`` (gating report,
four-state reset, PI code at the pins, scan shift and its bad-input case,
floorplan, clock report, pad map and its bad-input case, view read-back and
its bad-input case) and every sign-off check. Not run or not counted:

* the kit's extra DRC rules, which sign-off leaves out for a release of over
  10,000 cells;
* 806 DRC markers where a bond pad meets its I/O cell (Pad.fR rules), which
  lie inside the kit's cells and which sign-off does not count;
* glitch power, since the activity comes from a run without cell delays;
* the pads' own current in the IR drop;
* the continuous-integration target on the release commit, which runs on
  the project's machine after the release was recorded.

Three mutants survive the draw although both rates pass; each changes no
output from any reachable state. That was read in the mutated netlist for
the release (R07 record) and proved after it by ``make check-survivors``
(run record of R11 to R16, section 6). The bench met its 120 s budget
on this machine by a margin of 6 to 13 s; on the slower machine of the
later release runs R15 and R16 it took 127 s and 130 s, and the budget is
pending again.
