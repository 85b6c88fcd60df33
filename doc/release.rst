.. ----------------------------------------------------------------------
.. release.rst  :  release notes of doris 1.0
.. ----------------------------------------------------------------------

=====================
doris Release 1.0
=====================

1  Release
===========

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

2  Figures against the specification's targets
===============================================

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

3  Views
========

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

4  What was run and what was not
================================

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
