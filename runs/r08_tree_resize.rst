.. ----------------------------------------------------------------------
.. r08_tree_resize.rst  :  tree sizing on global routes and SRAM hold
.. ----------------------------------------------------------------------

=========================================
R08 Tree sizing on global routes
=========================================

1. Run
======

R07's layout missed the ``clk_core`` skew target by far (0.306 ns at the
slow corner against 0.150 ns) and its flow report showed a hold miss of
-0.007 ns at the fast corner on an SRAM input, while the same flow on a
slightly older netlist had given 0.174 ns. R08S1 and R08S2 are scratch
builds (``make final THREADS=4`` and ``make clock-report``) of the changed
global-route stage, each followed by
``signoff run signoff/doris.toml --only slack``. R08 is
``make gds THREADS=8``, ``make clock-report`` and ``make views`` on a clean
clone of commit a307fd1, followed by sign-off's layout and timing checks
(``--only parasitics,slack,electrical,clocks,routing,antenna,placement,grid,
equiv,structure,crossings,corners,rebuilt``). Its drc, LVS, power, IR,
gate simulation and mutant checks were not run.

2. Cause and fix
================

The tree builder balances on placement estimates. On global routes the 858
registers on the tree itself spread 0.23 ns at the slow corner, against
0.086 ns at placement: about 56 registers of filter A, whose tree nets
cross the filter B SRAM strip, came out about 0.09 ns later than estimated.
The gate balancing only brought each gate's branch inside that span, so
moved gates landed at its edges. The global-route stage now resizes the
core tree's buffers first, which took the span of the ungated registers
from 0.23 to 0.09 ns, then balances the gates in three passes, and a gate
with no better net in reach tries other sizes of its buffer (commit
26fa269).

The SRAM gates sat on the late side of the span, so their macro clocks came
about 0.13 ns after the launching registers, and the hold repair on global
routes ran on plain wire values while the balancing used the estimates from
the extraction rules. Extraction then moved the clocks by 0.09 ns against
the data. An SRAM's gated clock is now kept in the early half of the span
(commit a90c3b8), and the repairs on global routes use the extraction-rule
estimates (commit 8015934).

3. Result
=========

The figures are listed below. Skew and the flow's hold are from the flow's
final report and ``make clock-report``, and the sign-off figures from its
slack check.

=======================  ==============  ===============  ===============  ==============
build                    skew slow/fast  flow hold, fast  sign-off setup   sign-off hold
=======================  ==============  ===============  ===============  ==============
R07 (68d1a6c)            0.306 / 0.127   -0.007 ns        passes           passes
R08S1 (a90c3b8)          0.185 / 0.069   +0.010 ns        +0.771 ns        +0.035 ns
R08S2 (8015934)          0.172 / 0.068   +0.085 ns        +0.818 ns        +0.080 ns
R08 (a307fd1)            0.172 / 0.068   +0.085 ns        +0.818 ns        +0.080 ns
=======================  ==============  ===============  ===============  ==============

In R08, sign-off's placement, structure, crossings, antenna, grid, equiv,
electrical, slack (51 items, three modes at three corners), corners,
routing and clocks checks passed. Capture and shift give +1.474 ns of setup
at the slow corner and +0.080 ns of hold at the fast one. The parasitics
check failed as in R07 (section 4), and the rebuilt check could not run,
because ``make clock-report`` stopped the chain before ``make views``; the
views were built afterwards and committed.

4. Sign-off's extraction of net7079
===================================

In R07 and R08 sign-off's parasitics check reports one net, ``net7079``,
with partial parasitics. The net has five pins, a driver and four inverter
and buffer inputs, and four Metal2 wires meeting on a Via1 at one point.
Sign-off's SPEF of R08 splits its resistor network into two parts, with one
load pin cut off from the driver. The router's check finds no open, LVS
passed in R07, and the router's own extraction, of the database and also of
the same final DEF that sign-off reads, joins every pin of all 53,402 nets
(``scripts/check_spef_nets.py``):

::

    check_spef_nets: PASS 53402 nets of .../final/doris_chip.spef, every pin joined to its net's resistor network
    check_spef_nets: FAIL net7079 falls into 2 parts        (sign-off's slow_1p08V_125C.spef)

A reroute of the net alone gave the same wires. The item stands in
``signoff/pending`` as a tool row, and ``make check-spef-nets`` stands in
for it, with ``make check-spef-nets-case`` showing the check failing on a
SPEF with one resistor of the net removed.

5. Not met
==========

Skew is still 0.022 ns over the target at the slow corner. The latest
branch, ``u_filt_a.u_first_gate`` (32 registers), reads +0.097 ns from the
mean after extraction but only 0.029 ns outside the span on global routes,
where no better net was in reach, and gates whose buffer grew to buf_16
land on average 0.027 ns early after extraction. Tried and dropped, with
the skew at global route or after extraction: moving the ungated leaf
buffers like gates (0.31 ns span at global route), a window of 0.03 ns
about the mean (0.182), resizing in every pass (sizes swung, 0.174),
buf_4 as a gate buffer (one branch 0.18 ns off after rerouting), resizing
gate buffers before the moves (0.193), no gate-buffer resizing (0.224),
400 um of reach for SRAM gates (gates moved back and forth), and the
router's own clock-tree repair (span 0.23 to 0.19 ns only).
