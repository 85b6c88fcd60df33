.. ----------------------------------------------------------------------
.. integration.rst  :  notes for the board and the test engineer
.. ----------------------------------------------------------------------

==================================================================
doris Integration Notes
==================================================================

------------------------------------------------------------
1  Design
------------------------------------------------------------

doris is delivered as a complete chip: a square die of 2,109.24 um with its pad
ring, bond pads and seal ring, for a 56-lead QFN with 14 leads a side. It runs
from a 1.2 V core supply and a 3.3 V I/O supply, takes four board clocks and
one board reset, and drives every output into a 10 pF board load. The doris
Specification and the doris Interface Specification remain the reference for
every register and protocol. These notes give what the board designer and the test
engineer need beyond them.

These notes describe release 1.3, which adds to release 1.1 the frame sync
error counts of register ``FRAME_ERR`` (doris Interface Specification,
section 8.2) and the write index that a window write sets (section 9.4 of
that document), and holds the scan outputs at 0 in operation. It is laid
out again on release 1.1's outline, so pins, pads, die, pad map and board
timing budgets are release 1.1's. Figures come from R22, the record run
of both releases, at level ``doris_rel13`` unless another level or run is
named. Both releases are signed off: the record run R22 and the release
run REL5 gave SIGNOFF PASS at levels ``doris`` and ``doris_rel13`` (doris
Release Notes, section 1).

------------------------------------------------------------
2  Pins
------------------------------------------------------------

Every signal pin is a single 3.3 V pad cell of the kit. The pad kinds are
listed below. Section 8 gives each pin's lead number and bond-pad centre.

=======  ====================  =====  ==================================================
kind     pad cell              count  drive and load
=======  ====================  =====  ==================================================
input    sg13g2_IOPadIn        18     0.22 pF at the pad (slow-corner Liberty of the kit)
output   sg13g2_IOPadOut30mA   18     30 mA, timed into 10 pF, tables up to 30 pF
VDD      sg13g2_IOPadVdd       6      core supply, 1.2 V
VSS      sg13g2_IOPadVss       6      core ground
IOVDD    sg13g2_IOPadIOVdd     4      I/O supply, 3.3 V
IOVSS    sg13g2_IOPadIOVss     4      I/O ground
=======  ====================  =====  ==================================================

The signal pins are listed below by interface. The doris Interface
Specification, section 2, gives the function of each pin.

===================  ======  ======================================================================
interface            side    pins
===================  ======  ======================================================================
tuner A              west    in: ``tuna_clk``, ``tuna_fs``, ``tuna_sd``
tuner B              west    in: ``tunb_clk``, ``tunb_fs``, ``tunb_sd``
control SPI          west    out: ``spi_sck``, ``spi_mosi``, ``spi_cs_n``; in: ``spi_miso``
host ring            north   in: ``ring_clk``, ``ring_cs_n``, ``ring_sdi``; out: ``ring_sdo``
reset                north   in: ``rst_n``
status               north   out: ``sts_irq``, ``sts_scan``, ``sts_switch``, ``sts_sync``, ``sts_ready``
MPX                  east    out: ``mpx_sck``, ``mpx_fs``, ``mpx_sd``, ``mpx_qd``, ``mpx_mute``
core clock           east    in: ``clk_core``
test                 south   in: ``test_mode``, ``scan_en``, ``scan_in[3:0]``; out: ``scan_out[3:0]``
===================  ======  ======================================================================

The 30 mA output pad is the strongest of the kit. Its own Liberty limit
(2.6 pF at the slow corner) lies below the 10 pF board load, so the outputs are
timed with the pad's delay tables, which reach 30 pF. ``spi_sck`` and
``mpx_sck`` are forwarded clocks and must be routed on the board beside their
data. ``test_mode`` and ``scan_en`` must be tied low in operation.

------------------------------------------------------------
3  Clocks
------------------------------------------------------------

The chip takes four clocks from the board and forwards two. They are listed
below with their sources and limits. Setup uncertainty is 3% of each period,
and hold uncertainty is 50 ps.

==========  =================  ======================  =========  ======================================
clock       pin                source                  period     limits
==========  =================  ======================  =========  ======================================
clk_core    ``clk_core``       board oscillator        8.503 ns   117.6 MHz, asynchronous to the others
tuna_clk    ``tuna_clk``       tuner A                 34.265 ns  29.184 MHz, asynchronous
tunb_clk    ``tunb_clk``       tuner B                 34.265 ns  29.184 MHz, asynchronous
ring_clk    ``ring_clk``       host                    40 ns      up to 25 MHz, free running
mpx_clk     ``mpx_sck``, out   tuna_clk divided by 4   137.06 ns  7.296 MHz, 50% duty
spi_clk     ``spi_sck``, out   clk_core divided by 8   68.024 ns  14.7 MHz, high 3 and low 5 core cycles
scan_clk    ``clk_core``       tester                  40 ns      25 MHz at most, test modes only
==========  =================  ======================  =========  ======================================

A stopped ``tuna_clk`` stops ``mpx_sck`` whichever tuner is the foreground.
The tuner clocks must keep their insertion in the chip under 1.9 ns for the
2 ns minimum input delay of the tuner data, which the clock report checks.

------------------------------------------------------------
4  Power-up and reset
------------------------------------------------------------

The board brings up both supplies and starts every clock, then holds
``rst_n`` low for at least 1 us. ``rst_n`` resets every domain at once. On its
release each domain leaves reset two edges of its own clock later, so a
domain whose clock is stopped stays in reset. The core then clears every SRAM,
which takes about 513 core cycles, and sets ``sts_ready``. A typical start is:

1. Wait for ``sts_ready``, then read ``ID`` (0x0000) through the host ring and
   compare it with 0x444F0100.
2. Program the quality windows, the scan range, settle time and dwell, the
   mute depth and ramp lengths and the estimate threshold (doris Interface
   Specification, section 8).
3. Set ``CTRL.MPX_EN`` to start the MPX output, and ``CTRL.SCAN_RUN`` to start
   the background scan.
4. Enable the interrupts of interest in ``IRQ_EN``. ``sts_irq`` follows any
   enabled bit of ``IRQ``.
5. Read ``FRAME_ERR`` (0x0005) from time to time for each tuner's frame sync
   errors, and write the value read back with bits 16 and 17 set, which
   takes it off the counts without losing an error counted meanwhile
   (from release 1.2 on; release 1.1 reads 0 there).
6. Request a switch when ``STATUS.HIST_FULL`` is set. A refused request sets
   ``IRQ.SWITCH_REFUSED``.

The host keeps ``ring_cs_n`` high for at least 2 us between frames, so that
each access completes before the next frame loads its response.

The host can reset one domain alone through the soft-reset bits of ``CTRL``.
Each bit is a level, and its domain stays in reset while the bit is 1. What
each reset does at the pins is listed below. No port accepts a transfer while
the logic behind it is in reset.

=============  ==========================================================================
reset          effect at the pins
=============  ==========================================================================
SRST_TUNA      ``tuna_fs`` and ``tuna_sd`` are ignored. ``mpx_sck`` keeps running. The
               MPX output is muted (``mpx_mute`` 1) while tuner A is the foreground and
               runs on while tuner B is.
SRST_TUNB      ``tunb_fs`` and ``tunb_sd`` are ignored. The MPX output is muted while
               tuner B is the foreground and runs on while tuner A is.
SRST_MPX       ``mpx_sck`` keeps running. The transmitter leaves reset on a frame
               boundary with ``mpx_mute`` 1 and sends muted frames until its FIFO is
               back at its start level.
SRST_CORE      ``sts_ready`` is 0 until every SRAM is cleared again. The host ring keeps
               working. The control SPI and the MPX transmitter are reset with the core,
               and muted frames are sent until the FIFO refills.
``rst_n``      Every domain is reset. No logic keeps running.
=============  ==========================================================================

The ring, the register file and the MPX divider are reset by ``rst_n`` alone,
so no soft reset stops the host ring or shortens an ``mpx_sck`` pulse.

------------------------------------------------------------
5  Board timing
------------------------------------------------------------

The budgets hold at the pins with 10 pF on every port: the tuner data within
15 ns (2 ns minimum) of each tuner clock, the host ring within 18 ns in and
20 ns out of ``ring_clk``, the control SPI within 30 ns of ``spi_sck`` each way,
and the MPX data within 60 ns of ``mpx_sck``. The doris Specification,
section 11, gives their edges and the budgets of the status, reset and test
pins.

.. include:: port_margins.rst

The table is made by ``make port-margins`` from the views of section 9, so
it follows the database that those views were built from.

------------------------------------------------------------
6  Scan test
------------------------------------------------------------

With ``test_mode`` at 1 the test clock multiplexers give the clock on pin
``clk_core`` to every domain, the dividers included, and every reset
synchronizer is held inactive. ``rst_n`` must be held high. The chains are
listed below as stitched in run R22 (release 1.3, with release 1.1's
lengths beside them).

=====  ==========  ===========  ============  ============
chain  input       output       release 1.3   release 1.1
=====  ==========  ===========  ============  ============
0      scan_in[0]  scan_out[0]  2,033         2,026
1      scan_in[1]  scan_out[1]  2,034         2,027
2      scan_in[2]  scan_out[2]  2,033         2,026
3      scan_in[3]  scan_out[3]  2,035         2,028
=====  ==========  ===========  ============  ============

Every register of the chip is on a chain (8,135 in release 1.3, 8,107 in
release 1.1). A chain takes the
falling-edge registers first, then the other domains, and ends on a
rising-edge register of the core clock. Within a domain the registers of
each clock gate follow each other. A lockup latch is placed wherever a
chain passes from one clock domain to another, except after a falling-edge
register, which gives 8 latches in both releases. A reset synchronizer's second stage
follows its first directly, so no chain leaves a synchronizer's first stage
into a lockup latch. The exact lengths of a build are
printed by the scan stitching stage.

A pattern is applied in three steps:

1. Shift: ``scan_en`` at 1, 2,035 scan clock cycles (2,028 in release 1.1) at up to 25 MHz load the
   chains and unload the previous response.
2. Capture: ``scan_en`` at 0 for one scan clock cycle. Every register takes
   its functional input, and every clock gate follows its enable.
3. Shift again with ``scan_en`` at 1, which unloads the captured state while
   the next pattern is loaded.

The tester changes an input no earlier than the scan clock edge at the pin and
has it settled 10 ns after it, and strobes every output, ``spi_sck`` and
``mpx_sck`` included, 10 ns before the next edge. ``scan_en`` changes only
while the scan clock is stopped. ``test_mode`` changes only while every clock
is stopped low, the divided clocks ``mpx_clk`` and ``spi_clk`` included, so
``tuna_clk`` is stopped where ``mpx_sck`` is low (doris Interface
Specification, section 12). The worst slack of both scan modes in sign-off on
the R22 layout of release 1.3 is listed below, in ns. Release 1.1's hold at the
fast corner is +0.056 ns. Each scan output of release 1.3 passes an AND
gate with ``test_mode``, so it is 0 whenever ``test_mode`` is 0.

=======  ==============  ==============  ==============  ==============
mode     setup, slow     hold, slow      setup, fast     hold, fast
=======  ==============  ==============  ==============  ==============
shift    +1.811          +0.289          +5.796          +0.081
capture  +1.812          +0.289          +5.796          +0.081
=======  ==============  ==============  ==============  ==============

------------------------------------------------------------
7  Power and IR drop
------------------------------------------------------------

The testbench's workload run streams both tuners, runs the background scan,
one estimate and one switch, and gives the activity for power. On the R22
layout of release 1.3 it draws 15.3 mW at the typical corner (1.6 mW of it
in the pads; 15.7 mW in release 1.1, whose scan output pads toggle in
operation), with a worst static drop of 0.23%
(2.8 mV) against the limit of 3% on each
rail. The core ring of 3 um on TopMetal1 and TopMetal2 carries at most
0.46 mA in any segment (trial T2). Clock gating throughout and the two lanes fewer took the power from
the 36.6 mW of the first freeze (R05). The drop is computed from the six VDD and six VSS bond pads as ideal
sources, without the pads' own current. The chip is signed off as one flat
level, so the whole limit is the chip's own, and the drop in the bond wires,
the package and the board comes on top of it. Three of the six core supply
pairs stand on the east side, beside the correlator and the output stage.

------------------------------------------------------------
8  Pad map
------------------------------------------------------------

The Pad Map document, and the table ``pad_map.csv`` beside it for the package
drawing, are generated by ``make pad-map`` from the final layout and its GDS.
Lead 1 is the north end of the west side, and the leads are numbered
counterclockwise seen from above. Bond-pad centres are given from the die's
lower-left corner, which is the GDS origin, and from the die centre. The
bond pads are 70 um square and stand about 106 um apart on each side.
``make check-pad-map`` holds the map to the bond pads, their labels and pad
cells in the final GDS, and checks that the leads run in the pads' order on
every side, so that no two bond wires cross. ``make check-pad-map-case`` shows
the check failing on a moved bond pad, two swapped signals, two crossed
leads, and a pad moved 10 um toward the die edge.

The kit recommends at least 25 um from a bond pad to the seal ring's EdgeSeal
shapes for wire bonding (SG13G2 Process Layout Rules, pad rules, Pad.dR).
A release run of sign-off does not run the kit's extra rules for a design
of over 10,000 cells, so ``make check-pad-map`` stands for Pad.dR. It measures each of the 56 bond pads'
metal edges, 2.1 um outside the passivation opening that the rule names, to
the inner edge of the EdgeSeal ring in the sealed GDS. Release 1.3 keeps
release 1.1's pads, and the map is unchanged on its GDS. In run R22 the least
distance was 25.600 um on the west and south sides and 25.840 um on the
east and north sides. The kit's own rule ran in the trial sign-off of T2
(run record of release 1.1, section 2) and in the record runs R18 and R19,
and gave no marker.

------------------------------------------------------------
9  Hand-off views
------------------------------------------------------------

``make rel13-views`` builds release 1.3's views below from its final
database into ``build/doris_rel13/views``. The LEF abstract, the Liberty
models and the SDC files are committed under ``views/rel13/``
(``make rel13-views-update`` copies them there), and sign-off's ``rebuilt``
check at level ``doris_rel13`` compares them with those just built. Release
1.1's are built by ``make views`` into ``build/doris/views`` and committed
under ``views/``. The LEF and the SDC files of the two releases are equal.
The size and SHA-256 of every view are written to ``manifest.txt`` in the
views folder, and the doris Release Notes list them.

==================  =======================================  =====================================================
view                file                                     content
==================  =======================================  =====================================================
GDS                 ``doris_chip.gds``                       the sealed, filled layout
LEF                 ``doris_chip.lef``                       the die as a block, with the bond pads as its pins
Liberty             ``doris_chip_{slow,typ,fast}.lib``       a timing model of the functional mode at each corner
netlist             ``doris_chip.v``                         the final netlist without fill, filler, corner,
                                                             bond pad and antenna cells
physical netlist    ``doris_chip_physical.v``                the final netlist with every cell and the supplies
SPEF                ``doris_chip_{slow,typ,fast}.spef``      parasitics of the final layout at each corner
SDC                 ``doris_chip_{func,shift,capture}.sdc``  the constraints of each mode, as the timer reads
                                                             them on the final netlist
==================  =======================================  =====================================================

Each Liberty model is written in a session with that corner alone, from the
functional constraints without the board's drivers and loads. The model
leaves out path exceptions with ``-through`` or ``-to`` and so can be tighter
than the chip, and it gives the forwarded clocks ``mpx_sck`` and ``spi_sck``
no arc, so a board that times the MPX or SPI port against them must use the
margins of section 5, which come from the flat analysis. The SPEF files come
from the open extractor, as sign-off's do, with every capacitance 12% higher
at the slow corner and 12% lower at the fast one.

``make check-views`` reads each view back with the tool that would use it:
the placer places the LEF abstract as a block in a larger die and its pins
are compared with the netlist's ports, the timer links the Liberty model of
each corner into a board netlist with all 36 ports and times a path through
every data port, and the timer reads the netlist, the SPEF and the SDC of each
mode and corner and must give sign-off's worst setup and hold slack within 2%
of the period. The results on the R19 layout are listed below.

===================  ======================================================================
view                 result on the R19 layout
===================  ======================================================================
LEF                  a block of 2,109.24 um square with 40 pins, placed at (500, 501) um
Liberty, 3 corners   36 pins; a timed path through each of the 28 data ports, and none
                     through ``mpx_sck`` and ``spi_sck``
netlist, SPEF, SDC   worst setup and hold slack within 0.003 ns of sign-off's in all three
                     modes at all three corners (limit 0.17 ns in func, 0.8 ns in the scan
                     modes)
committed views      built from the freeze F2, whose layout R19 rebuilt exactly; R19's
                     ``rebuilt`` check found them equal (7 of 7 items)
===================  ======================================================================

``make check-views-case`` shows the read-back failing on a LEF without one
pin, a Liberty model with one pin renamed and a sign-off figure 0.5 ns off,
and the ``rebuilt`` check was seen to fail on a changed LEF size and a changed
Liberty delay.

------------------------------------------------------------
10  Open items
------------------------------------------------------------

Release 1.1 is signed off: R19 and REL3 gave SIGNOFF PASS, and R21, REL4,
R22 and REL5 again at level ``doris`` (doris Release Notes, section 3).
Release 1.3 is signed off: R22 and REL5 gave SIGNOFF PASS at level
``doris_rel13`` (doris Release Notes, section 1), and sign-off's pending
list has no rows.
Release 1.2 was never signed off and is superseded by release 1.3. The
items below concern the hand-off.

* In release 1.1 a board that reads ``scan_out`` in the functional mode
  sees the last register of each chain, which has no reset, so the pins
  carry no defined value until the datapath loads it. In release 1.3 they
  are 0, and its Liberty models give them no arc.
* The Liberty models give ``mpx_sck`` and ``spi_sck`` no arc and leave out the
  exceptions with ``-through`` or ``-to`` (section 9).
* The kit's extra DRC rules are not run by a release run; the record runs
  R18 and R19 ran them with no marker, and R22 on both releases with no
  marker counted. The IR drop leaves out the pads' own current
  (doris Release Notes, section 3.3).
