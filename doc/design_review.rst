============================================================
doris Design Review
============================================================

------------------------------------------------------------
1  First review
------------------------------------------------------------

The plan of doris was reviewed before design work. Concrete cases were worked
through it against the floorplan, the timing budgets across boundaries and
corners, the clock and power plans, and the hazards of the design itself. Only
faults shown by a failing case were kept. They are listed below with their
severity, the fix now in the doris Specification, and the test or run that
covers each one. A name ``test=<name>`` is a run of the testbench, a name
``run=<name>`` is a stage or script of the layout flow, and a sign-off check is
named as the sign-off command names it.

+-----+----------+----------------------------------+----------------------------------+----------------------------+
| row | severity | failing case                     | fix                              | covered by                 |
+=====+==========+==================================+==================================+============================+
| R1  | high     | Slewing the delay by 1/64 sample | Delays change only as single     | test=workload (lead),      |
|     |          | per sample resamples the MPX     | steps at the bottom of the mute  | test=switch_lag (lag)      |
|     |          | signal on air. The 19 kHz pilot  | ramp. No delay slews while the   |                            |
|     |          | moves to 18,703 Hz for up to 287 | output is audible.               |                            |
|     |          | ms, and the DSP loses stereo and |                                  |                            |
|     |          | RDS lock.                        |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| R2  | high     | With tuner B as the foreground,  | Path B always passes the         | test=switch_lag            |
|     |          | its samples come at B's rate     | fractional-delay interpolator,   |                            |
|     |          | while the MPX frames run at A's  | which places its samples on A's  |                            |
|     |          | rate. At 100 ppm this gives 22.8 | frames from their arrival        |                            |
|     |          | slips a second, each a jump of   | stamps.                          |                            |
|     |          | 4.4 us, or 30 degrees of the     |                                  |                            |
|     |          | pilot.                           |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| R3  | medium   | The audio samples of the two     | Each history keeps a core-cycle  | test=workload              |
|     |          | paths arrive at unrelated        | stamp of its newest sample at    |                            |
|     |          | phases. Equal history indices    | the freeze, and the delay is     |                            |
|     |          | differ by up to one audio sample | corrected by the difference of   |                            |
|     |          | (17.5 us), and the delay is off  | the stamps.                      |                            |
|     |          | by up to 4 MPX samples.          |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| R4  | medium   | ``mpx_qd`` carries the multipath | The quality unit also measures   | test=qd_follow             |
|     |          | of the foreground, but multipath | field strength and multipath on  |                            |
|     |          | was measured on the background   | the foreground path.             |                            |
|     |          | path only.                       |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| R5  | medium   | A peak at lag -256 needs 1,024   | A peak is valid only within lags | test=lag_edges,            |
|     |          | samples of delay plus the        | -254 to +253 and above a         | run=check_correlator       |
|     |          | interpolator taps, more than the | threshold normalized to the      |                            |
|     |          | line holds. A transmitter offset | window energies, and otherwise   |                            |
|     |          | of 6 ms gives a peak at the edge | no switch follows. At most 1,016 |                            |
|     |          | of the range that would be       | samples of delay are applied.    |                            |
|     |          | applied as valid. With 3, 5 or 6 | Lanes above +255 are masked.     |                            |
|     |          | lanes the last group computes    |                                  |                            |
|     |          | lags above +255 from wrapped     |                                  |                            |
|     |          | data.                            |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| R6  | high     | A soft reset of tuner A as the   | The MPX divider is reset only by | test=switch_lag            |
|     |          | background tuner also clears the | ``rst_n``. The MPX soft reset is |                            |
|     |          | MPX divider. ``mpx_sck`` shows a | released on ``mpx_clk`` at a     |                            |
|     |          | runt pulse and stops while tuner | frame boundary with ``mpx_mute`` |                            |
|     |          | B plays, and the frame restarts  | asserted.                        |                            |
|     |          | in the middle.                   |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| R7  | high     | A switch requested 5 ms after    | Fill counters on both histories  | test=switch_lag            |
|     |          | the previous one correlates      | are cleared by a retune, a       |                            |
|     |          | history A while most of it still | reset, a window write and the    |                            |
|     |          | holds delay-line data. A request | end of a switch. A request is    |                            |
|     |          | during a switch would freeze the | accepted only when idle with     |                            |
|     |          | live delay line.                 | both counters full, and is       |                            |
|     |          |                                  | refused with a status bit        |                            |
|     |          |                                  | otherwise. History A is never    |                            |
|     |          |                                  | frozen as the delay line.        |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| R8  | medium   | A soft reset of the MPX domain   | Each crossing resets as one      | test=resets                |
|     |          | alone clears the read pointer of | unit. Both FIFO pointers take    |                            |
|     |          | the output FIFO while the write  | the OR of both resets in their   |                            |
|     |          | pointer keeps its value. The     | own clocks, muted frames are     |                            |
|     |          | FIFO shows 13 entries of 8 and   | sent until the FIFO refills, and |                            |
|     |          | replays samples after the reset. | toggle handoffs reload their     |                            |
|     |          |                                  | last-seen value on release.      |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| R9  | high     | A die of 1,950 um leaves too     | The die is derived from the core | run=floorplan              |
|     |          | little room for the pad ring,    | plus core ring, gap, pad cell,   |                            |
|     |          | which takes about 337 um a side. | bond pad and seal ring, about    |                            |
|     |          | The 1,360 um core does not fit,  | 2,050 to 2,075 um square.        |                            |
|     |          | or utilization rises to 64 to    |                                  |                            |
|     |          | 68%.                             |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| R10 | high     | No output pad has a Liberty      | Every output uses the 30 mA pad, | sign-off check electrical  |
|     |          | capacitance limit that reaches   | whose delay tables reach 30 pF.  |                            |
|     |          | the 10 pF board load (2.63 pF    | The outside pin of each output   |                            |
|     |          | for the 30 mA pad at the slow    | pad is held to that range, with  |                            |
|     |          | corner), so every output fails   | the reason written in the        |                            |
|     |          | the electrical check whatever    | sign-off configuration.          |                            |
|     |          | drive is chosen.                 |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| R11 | high     | Rotated 512x32 macros put their  | No macro is rotated. The         | run=check_floorplan,       |
|     |          | Metal4 supply rails parallel to  | histories form a mirrored pair   | sign-off check grid        |
|     |          | Metal5, so the Metal5 straps     | on the east edge with a shared   |                            |
|     |          | find no crossing, and their      | channel for the correlator       |                            |
|     |          | Metal2 pins leave in the         | lanes.                           |                            |
|     |          | non-preferred direction.         |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+

The review also recomputed the pad counts and sides, the fit of the macros
with their channels, the SRAM read timing, the 40-bit accumulate, the estimate
cycle count, the port budgets with 30 mA pads and the static IR drop, and found
that they close. The hold delay cells needed on about 630 SRAM inputs were
added to the plan.

------------------------------------------------------------
2  Second review
------------------------------------------------------------

A second pass over the fixed plan found the five cases below. Their fixes are
part of the design.

+-----+----------+----------------------------------+----------------------------------+----------------------------+
| row | severity | failing case                     | fix                              | covered by                 |
+=====+==========+==================================+==================================+============================+
| S1  | high     | The scan keeps hopping during a  | The hop sequencer is held, and   | test=switch_lag            |
|     |          | switch. Its next retune, or a    | host retunes are refused, from   |                            |
|     |          | host retune, moves the           | the acceptance of a switch until |                            |
|     |          | background tuner, which is the   | it ends or fails. The            |                            |
|     |          | target of the switch, off its    | interrupted dwell then restarts  |                            |
|     |          | station.                         | with a retune of the new         |                            |
|     |          |                                  | background tuner.                |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| S2  | medium   | After an estimate that ends      | Every estimate end, valid or     | test=switch_lag            |
|     |          | without a valid peak, the        | not, clears both fill counters.  |                            |
|     |          | histories resume with their fill |                                  |                            |
|     |          | counters still full, though      |                                  |                            |
|     |          | samples were missed during the   |                                  |                            |
|     |          | freeze. A new request at once    |                                  |                            |
|     |          | correlates histories with a gap  |                                  |                            |
|     |          | in them.                         |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| S3  | medium   | In the capture cycle every       | Capture timing (``test_mode`` =  | sign-off, capture mode     |
|     |          | domain runs on the scan clock,   | 1, ``scan_en`` = 0, the scan     |                            |
|     |          | so paths between domains that    | clock in every domain) is        |                            |
|     |          | are asynchronous in operation    | analysed at the slow and the     |                            |
|     |          | become timed paths. Left         | fast corner.                     |                            |
|     |          | unanalysed, capture can fail on  |                                  |                            |
|     |          | the tester.                      |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| S4  | high     | With a large delay, the          | The ramp-down waits until the    | test=workload,             |
|     |          | ramp-down and the delay step can | delay line has recorded the      | test=switch_lag            |
|     |          | come before the delay line holds | delay plus the interpolator      |                            |
|     |          | that many samples, and the       | taps.                            |                            |
|     |          | delayed path then plays samples  |                                  |                            |
|     |          | that were never written.         |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| S5  | high     | An output stage paced by tuner   | The output stage is paced by the | test=switch_lag            |
|     |          | A's words stops when tuner A is  | MPX frame tick, never by tuner   |                            |
|     |          | reset or silent, even while      | A's words.                       |                            |
|     |          | tuner B is the foreground and    |                                  |                            |
|     |          | ``mpx_sck`` keeps running.       |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+

------------------------------------------------------------
3  Third review: two lanes and clock gating
------------------------------------------------------------

Two changes of the architecture followed a check of the landed design
against its own rules. The size rule of section 1 of the doris Specification
sets ``LANES`` to the count whose synthesis comes nearest the planned size,
which is 2, and the requirements ask for clock gating throughout, while most
register banks still held their value through an enable multiplexer. The
changed plan was then worked through for failing cases like the first two
plans. The two changes and the three faults found are listed below.

+-----+----------+----------------------------------+----------------------------------+----------------------------+
| row | severity | failing case                     | fix                              | covered by                 |
+=====+==========+==================================+==================================+============================+
| C1  | medium   | The correlator had 4 lanes,      | ``LANES`` is 2. One estimate     | test=workload              |
|     |          | although the trial synthesis     | takes 131,100 cycles, within the | (``FIGURE                  |
|     |          | gave the count nearest the       | 132,000 of the sign-off goal.    | estimate_cycles``),        |
|     |          | planned size at 2 lanes (50,185  | The masked lanes of 3, 5 and 6   | run=check_correlator at 3  |
|     |          | cells against 54,009).           | lanes stay correct.              | and 6 lanes                |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| C2  | medium   | About 6,300 registers held their | Every register bank that shares  | run=gating_report          |
|     |          | value through an enable          | a load enable is clocked through |                            |
|     |          | multiplexer on a free clock, so  | a clock gate at the granularity  |                            |
|     |          | that clock gating covered 11     | of that enable. A register left  |                            |
|     |          | unit-level datapaths only.       | on a free clock has its reason   |                            |
|     |          |                                  | in the specification.            |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| L1  | high     | An SRAM wrapper whose macro and  | The macro clock is gated by the  | test=memories              |
|     |          | read-data register share one     | access enable. The read-data     |                            |
|     |          | gated clock loses the edge that  | register has a gate of its own,  |                            |
|     |          | loads the register after an      | opened by the read enable one    |                            |
|     |          | isolated read, and returns the   | cycle later.                     |                            |
|     |          | word read before it.             |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| L2  | high     | The kit's only clock gate has    | One gate stage per bank, with    | run=clock_report,          |
|     |          | drive 1. Gates before banks of   | nested enables merged. Banks     | sign-off checks slack and  |
|     |          | unequal size arrive up to 0.17   | under 8 bits keep their enable   | clock slew                 |
|     |          | ns apart, nested gates add a     | multiplexer. Each gate drives a  |                            |
|     |          | stage, and a gate before 8 sinks | fixed load, and the branches are |                            |
|     |          | exceeds the 150 ps clock slew    | balanced on each gate's arrival  |                            |
|     |          | limit, so the leaves alone       | at the slow and fast corners.    |                            |
|     |          | spread more than the skew        |                                  |                            |
|     |          | target.                          |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| L3  | medium   | With many gates most scan links  | Chains are stitched in clock     | run=scan_stitch (hold      |
|     |          | cross between gate branches and  | tree order with each gate's      | cells), sign-off hold in   |
|     |          | need hold cells. In capture, the | sinks in sequence, and hold      | the capture mode           |
|     |          | path from the ring to the        | repair includes the capture      |                            |
|     |          | register file, which no mode     | constraints.                     |                            |
|     |          | repaired, loses 0.13 to 0.2 ns   |                                  |                            |
|     |          | once its registers sit behind a  |                                  |                            |
|     |          | gate.                            |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+

------------------------------------------------------------
4  Fourth review: die area recovery
------------------------------------------------------------

Release 1.1 takes the die down with the function, the pads and every target
unchanged. The plan for it was worked through against the kit's rule decks,
its cell views and the record of release 1.0. The three faults found are
listed below with their fixes, which section 8.1 of the doris Specification
carries.

+-----+----------+----------------------------------+----------------------------------+----------------------------+
| row | severity | failing case                     | fix                              | covered by                 |
+=====+==========+==================================+==================================+============================+
| A1  | high     | A seal allowance of 58 um puts   | The seal allowance is derived as | run=check_pad_map (each    |
|     |          | the bond pad 21.6 um from the    | 36.4 + 25 um and set to 62 um.   | bond pad's distance to     |
|     |          | kit seal ring's EdgeSeal metal   | The pad map check measures every | EdgeSeal, at least 25 um), |
|     |          | (32.2 to 36.4 um inside the die  | bond pad's distance to EdgeSeal  | run=check_pad_map_case (a  |
|     |          | edge), under the 25 um that the  | in the sealed GDS.               | pad moved 10 um outward    |
|     |          | kit recommends for wire bonding  |                                  | fails)                     |
|     |          | (Pad.dR). Sign-off does not run  |                                  |                            |
|     |          | the kit's extra rules at this    |                                  |                            |
|     |          | size, and no check measured it.  |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| A2  | high     | The front-end fill lies only in  | Density is measured on a trial   | trial outline T1 (density  |
|     |          | the seal band, between the bond  | outline before the margins are   | deck on each fill          |
|     |          | pads and in the ring and gap     | frozen. The bond pad band takes  | pattern), sign-off check   |
|     |          | band. Narrowing them takes about | poly squares alone, the pattern  | drc (density) on the       |
|     |          | 28% of the poly fill away, and   | with the most poly.              | release run                |
|     |          | global GatPoly density falls to  |                                  |                            |
|     |          | about 15.1% against the 15%      |                                  |                            |
|     |          | minimum (GFil.g).                |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| A3  | low      | The die-area goal of the limits  | The limits hold release 1.0's    | sign-off check goals on    |
|     |          | held the outline of R05          | outline (at most 4,691,300 um2), | the release run            |
|     |          | (5,041,500 um2), 350,204 um2     | and the release's own goal of at |                            |
|     |          | above release 1.0, and no check  | most 4,500,000 um2 stands in the |                            |
|     |          | measured the die area against    | sign-off configuration.          |                            |
|     |          | 1.0, so a larger die would pass. |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+

On trial outline T1 the fill pattern of release 1.0 gave 14.68% GatPoly, so
the case of A2 was shown on the layout before its fix.

------------------------------------------------------------
5  Fifth review: ECO 1, frame sync error counts
------------------------------------------------------------

Release 1.2 adds a count of frame sync errors for each tuner, register
``FRAME_ERR``, as a functional ECO on release 1.1's routed database. The
plan was worked through with the receiver, handoff and register file RTL,
the clock tree records of release 1.1 and the sign-off command's ECO rules.
The four faults found are listed below with their fixes, which sections 2.1
and 13 of the doris Specification and section 8.2 of the doris Interface
Specification carry.

+-----+----------+----------------------------------+----------------------------------+----------------------------+
| row | severity | failing case                     | fix                              | covered by                 |
+=====+==========+==================================+==================================+============================+
| E1  | high     | A stray frame sync 10 clocks     | A ``restarted`` bit, set by a    | test=frame_errors (a       |
|     |          | into frame N restarts the frame, | restart and cleared by the end   | one-clock and a two-clock  |
|     |          | and the true sync of frame N + 1 | of a frame: only the first       | stray sync on each tuner,  |
|     |          | then finds the stray frame in    | restart after a complete frame   | each counted once against  |
|     |          | progress and counts a second     | or a reset is counted.           | the frames lost)           |
|     |          | error for one word lost. A       |                                  |                            |
|     |          | two-clock pulse counts 3.        |                                  |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| E2  | high     | The core clock meets its skew by | Each new gate drives its own     | run=clock_report on the    |
|     |          | 14 ps, and a gate with its       | buffer and hangs on the tree net | ECO's layout at both       |
|     |          | buffer takes about 0.33 ns, so a | that brings its registers into   | corners, sign-off check    |
|     |          | new gate on a leaf net puts its  | the window, free registers go    | clocks of ``doris_eco1``   |
|     |          | registers 0.3 to 0.5 ns late;    | only where they arrive inside    |                            |
|     |          | one extra load on a leaf delayed | it, tuner registers on their own |                            |
|     |          | 56 registers by 0.04 ns.         | tree, and every change is kept   |                            |
|     |          |                                  | only if no clock pin moves       |                            |
|     |          |                                  | further out, on all sinks.       |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| E3  | medium   | The host reads ``FRAME_ERR`` and | A write subtracts the written    | test=frame_errors (errors  |
|     |          | clears it at least 3.9 us later; | value from each selected count,  | between a read and its     |
|     |          | a tuner that misframes every     | stopping at 0, and an error in   | write-back, a write-back   |
|     |          | frame loses about three counted  | the same cycle is added after    | meeting an error, a write  |
|     |          | errors in that gap.              | it; the host writes back what it | of more than the count)    |
|     |          |                                  | read.                            |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
| E4  | medium   | The ECO's except list and goals  | The flow's thread count is fixed | run=check_eco_start and    |
|     |          | depend on names and counts that  | at 8 for both levels, a project  | run=check_eco_start_case   |
|     |          | repair makes, and the default    | check compares the start DEF     | (a start DEF with one cell |
|     |          | thread count of make (4) differs | with release 1.1's recorded      | moved fails), the record   |
|     |          | from the signed-off build's (8), | checksum, the except entries are | and release runs from      |
|     |          | so a rebuild at another count    | patterns over the replaced cone, | clean checkouts            |
|     |          | starts the ECO from another      | and the ECO's views have a       |                            |
|     |          | database.                        | folder of their own.             |                            |
+-----+----------+----------------------------------+----------------------------------+----------------------------+
