.. ----------------------------------------------------------------------
.. r09_clock_layers.rst  :  clk_core skew, estimates against extraction
.. ----------------------------------------------------------------------

=========================================
R09 Clock estimates against extraction
=========================================

1. Run
======

R08 left ``clk_core`` at 0.170 ns of skew at the slow corner on main's head
(commit 91c204b), against a target of 0.150 ns. R09B is that head rebuilt
with ``make final clock-report THREADS=4``. R09L1, R09L2, R09P and R09R are
builds of the same head with one change each, redone from the global-route
or the detailed-route stage with the same command. No sign-off check was
run on any of them.

Each build's clock arrivals were compared pin by pin between the global
routes, with the estimates from the extraction rules that the gate balance
uses, and the extracted 14_final, both without derates. The wire
capacitance of every net of the core tree was compared in the same way,
and its routed length per layer was read from the detailed-route DEF. The
scripts that did this were scratch scripts and are not kept.

2. Cause
========

The wire delays of the tree nets agree within 0.01 ns between the two
readings. The cell delays do not, because the wire capacitance that a tree
buffer drives does not. A fit of the extracted and the estimated wire
capacitance of R09B's 1,532 clock nets with 50 um of wire or more, against
their routed length on each layer, is given below.

==========  ====================  =====================  =====
layer       estimate (fF/um)      extracted (fF/um)      ratio
==========  ====================  =====================  =====
Metal2      0.136                 0.129                  0.95
Metal3      0.140                 0.141                  1.01
Metal4      0.121                 0.112                  0.93
Metal5      0.122                 0.117                  0.96
TopMetal1   0.149                 0.172                  1.15
TopMetal2   0.055                 0.066                  1.21
==========  ====================  =====================  =====

Of the nets with 100 um of wire or more, those with over half of it on the
top metals come out 1.12 times their estimate on average (31 nets), and
those on the lower metals 0.97 times (596 nets), with a spread of about
0.07 in both groups. The top
metals read high whether or not the wire runs over an SRAM (1.12 over,
1.13 elsewhere). The router takes the long upper nets of the tree to the
top metals, so a branch gains delay after extraction by the share of top
metal on its path:

::

    clknet_0__00356_        TopMetal2 287 um, TopMetal1 113 um   cap x 1.24
    clknet_leaf_0__00356_   TopMetal2 237 um, TopMetal1 386 um   cap x 1.20
    clknet_6_5__f__00356_   Metal5 298 um, Metal4 177 um         cap x 0.86

In R09B every sink of ``clk_core`` arrives between 0.059 and 0.110 ns later
after extraction than on global routes. The latest branch after extraction,
``u_filt_a.u_low_gate.u_icg_part2``, hangs below ``clknet_leaf_0`` and gains
0.110 ns, while the registers that gain least, below ``clknet_leaf_1``, gain
0.059 ns. The common part, 0.051 ns at the clock pad's output, moves every
sink alike and does not count in skew. The span of all sinks on global
routes is 0.146 ns in R09B, so the balance is already near the target
before extraction adds 0.024 ns.

3. Builds
=========

R09L1 gives the upper tree nets (those that reach no register clock pin)
the layers Metal2 to Metal5 on global routes, and R09L2 the top metals
alone. R09P keeps the layers and, before each balance and repair on global
routes, gives every clock net with over 30% of its route guides on the top
metals a lumped load of its estimate scaled by the per-layer ratios above.
R09R runs the router's own repair of the routed clock tree after
detailed routing, with a skew limit of 0.13 ns. The figures are listed
below. Skew is from ``make clock-report``, setup and hold from the flow's
reports, and the shift is the range over the sinks of the arrival after
extraction less the arrival on global routes as the balance saw it, at
the slow corner.

=======  ===============  ==============  ===============  =============  ===========  ===========
build    span of          gates outside   shift after      skew slow /    setup slow   hold fast
         ungated, GR      span, GR        extraction       fast (ns)      (ns)         (ns)
=======  ===============  ==============  ===============  =============  ===========  ===========
R09B     0.123 ns         0.031 ns        0.059 to 0.110   0.170 / 0.061  +0.527       +0.090
R09L1    0.138 ns         0.071 ns        0.024 to 0.180   0.257 / 0.135  +0.753       +0.078
R09L2    0.099 ns         0.032 ns        0.077 to 0.146   0.192 / 0.083  +0.516       +0.080
R09P     0.123 ns         0.031 ns        0.052 to 0.101   0.192 / 0.073  +0.920       +0.090
R09R     as R09B          as R09B         as R09B          0.170 / 0.061  +0.527       +0.090
=======  ===============  ==============  ===============  =============  ===========  ===========

In R09L1 the trunk on Metal4 and Metal5 is slower and the balance on global
routes already fails, and one branch (``u_filt_a.u_mult_gate``) gains
0.18 ns after extraction, so it was dropped. R09L2 puts more top metal
into every path, and the shift grows with it. In R09P the route guides
caught 20 nets where the routed layers give 37, the shift narrowed by only
0.002 ns, and the span of all sinks on global routes ended at 0.165 ns,
against 0.146 ns in R09B. In R09R the router judged its
only round worse and undid it. The setup and hold of R09L1 were read from
its saved 14_final with the extracted parasitics, because its stage log
was overwritten. The estimates from plain wire values, with each layer's
capacitance set to the extracted figures above, were also tried on R09B's
global routes without a build, and spread the shift further (0.035 to
0.124 ns).

The share of the top metals in the shift was measured on R09B's global
routes without a build. Its 37 tree nets with over 30% of their wire on the
top metals were given the extracted capacitance of their routed layers, as
lumped loads, which their wire resistance allows. The shift then narrows
to 0.036 to 0.073 ns, and the span of all sinks on global routes reads
0.154 ns instead of 0.146 ns. The remaining spread comes from the scatter
of single nets on the lower metals.

4. Not met
==========

No change was kept, and the skew stays at 0.170 ns at the slow corner. A
fix needs the gate balance on global routes to see the top metals priced as
extraction prices them, and then to bring the span of all sinks under
about 0.11 ns, because the scatter of single nets still adds up to
0.037 ns after extraction.
