============================================================
doris Interface Specification
============================================================

------------------------------------------------------------
1  Interfaces
------------------------------------------------------------

doris has five interfaces. Two tuner ports receive sample frames from the RF/ADC
device, each on its own forwarded clock. The control SPI sends tune and status
commands back to that device. The MPX port sends the output signal to the audio
DSP. The host ring gives the host access to every register and memory window,
and five status pins report the main states. A test port carries the scan
chains. Every port is a single pad with a board load of 10 pF.

The board timing budgets of each interface are given in the doris
Specification, section 11. This document gives what is seen at the ports and
registers, and the outcome wherever requests can meet on one resource.

------------------------------------------------------------
2  Ports
------------------------------------------------------------

The 36 signal ports are listed below. Inputs use the pad cell
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``, and each pad instance is
named ``u_pad_<port>`` (``u_pad_scan_in_0`` for a bus bit). The core
``doris_core`` has the same ports without pads.

=============  ===  =====  ========  =========================================================
port           dir  side   clock     function
=============  ===  =====  ========  =========================================================
tuna_sd        in   west   tuna_clk  tuner A serial data, I then Q
tuna_fs        in   west   tuna_clk  tuner A frame sync, 1 during the first bit
tuna_clk       in   west             tuner A forwarded clock, 29.184 MHz
spi_sck        out  west   spi_clk   control SPI clock, 14.7 MHz, idles low
spi_mosi       out  west   spi_clk   control SPI command data
spi_cs_n       out  west   spi_clk   control SPI select, active low
spi_miso       in   west   spi_clk   control SPI status data from the tuner device
tunb_clk       in   west             tuner B forwarded clock, 29.184 MHz
tunb_fs        in   west   tunb_clk  tuner B frame sync
tunb_sd        in   west   tunb_clk  tuner B serial data
ring_clk       in   north            host ring clock, up to 25 MHz, free running
ring_cs_n      in   north  ring_clk  host ring frame select, active low
ring_sdi       in   north  ring_clk  host ring data in
ring_sdo       out  north  ring_clk  host ring data out
rst_n          in   north            chip reset, active low, asynchronous
sts_irq        out  north  clk_core  1 while any enabled interrupt bit is set
sts_scan       out  north  clk_core  1 while the background scan runs
sts_switch     out  north  clk_core  1 while an estimate or a switch runs
sts_sync       out  north  clk_core  1 while the RDS demodulator holds block sync
sts_ready      out  north  clk_core  1 when the core is out of reset and every SRAM is cleared
mpx_sck        out  east   mpx_clk   MPX clock, 7.296 MHz, tuner A clock divided by 4
mpx_fs         out  east   mpx_clk   MPX frame sync, 1 during the first bit
mpx_sd         out  east   mpx_clk   MPX sample data
mpx_qd         out  east   mpx_clk   foreground field strength and multipath
mpx_mute       out  east   mpx_clk   1 for a frame whose sample is muted
clk_core       in   east             core clock, 117.6 MHz, scan clock in test mode
test_mode      in   south            1 in the scan modes, 0 in operation
scan_en        in   south  scan_clk  1 to shift the scan chains
scan_in[3:0]   in   south  scan_clk  scan chain inputs
scan_out[3:0]  out  south  scan_clk  scan chain outputs
=============  ===  =====  ========  =========================================================

The pads are placed in the order of the table on each side, from the
south-west corner on the west and east sides and from the north-west corner
on the north and south sides. The supply pads between them are given in the
doris Specification, section 9.

------------------------------------------------------------
3  Tuner ports
------------------------------------------------------------

3.1  Frame
============================================================

Each tuner sends one frame of 32 clocks for every complex sample. The tuner
launches ``tun?_fs`` and ``tun?_sd`` on the rising edge of ``tun?_clk``, and
doris captures them on the next rising edge. The frame sync is 1 for exactly
one clock, during the first bit. The data are two's complement and sent MSB
first. The contents of one frame are listed below.

==============  =======  =============
clock in frame  tun?_fs  tun?_sd
==============  =======  =============
0               1        I[15]
1 to 15         0        I[14] to I[0]
16              0        Q[15]
17 to 31        0        Q[14] to Q[0]
==============  =======  =============

At 29.184 MHz the frame rate is 912 kHz. A frame sync seen at any clock other
than clock 0 restarts the frame at that clock, and the frame in progress is
lost. Release 1.2 counts such losses in ``FRAME_ERR`` (section 8.2) by the rule
of the doris Specification, section 2.1. Clocks between frames with ``tun?_fs`` at 0 are ignored, so the tuner can
leave gaps between frames.

3.2  Word delivery
============================================================

After clock 31 the word {I, Q} is held in the tuner domain and passed into the
core clock with a synchronized toggle. The word reaches the channel filter 3
to 4 core cycles after the toggle flips. The datapath accepts up to one word
per 32 core cycles from each tuner. That word rate, 4.03 times the nominal one,
serves simulation only. The only tuner clock supported is 29.184 MHz, the clock
at which the port budgets are timed.

The tuner domain leaves reset on the second rising edge of its clock after
``rst_n`` or its soft-reset bit is released, and its port registers ignore the
pins until then. A tuner whose clock starts only after the release therefore
loses a frame whose frame sync is on the pin at the first or the second rising
edge, and the first word to reach the core is that of the next frame. A tuner that runs its
clock for two periods before its first frame loses nothing.

------------------------------------------------------------
4  Control SPI
------------------------------------------------------------

4.1  Command
============================================================

Every command is 24 bits, sent MSB first while ``spi_cs_n`` is 0. One select
serves both tuners of the device, and bit 23 of the command chooses the tuner.
The command fields are listed below.

=====  ========  =======================================
bits   field     value
=====  ========  =======================================
23     tuner     0 tuner A, 1 tuner B
22:20  command   1 TUNE, 2 STATUS
19:16  reserved  0
15:0   argument  TUNE: channel index 0 to 204, STATUS: 0
=====  ========  =======================================

A TUNE command tunes the selected tuner to 87.5 MHz + 0.1 MHz x channel
index. During a STATUS command the device returns 16 bits on ``spi_miso`` in
the last 16 clocks of the command, MSB first. Bit 0 of that word is 1 when the
tuner has settled. No other command code is sent.

4.2  Timing
============================================================

``spi_sck`` is a gated copy of ``spi_clk``, 14.7 MHz, high for 25.5 ns and low
for 42.5 ns. It idles low and gives exactly 24 pulses for each command, while
``spi_cs_n`` is 0. ``spi_mosi`` and ``spi_cs_n`` change on the falling edge,
and both sides sample on the rising edge. With the rising edges of a command
numbered 1 to 24, the sequence is listed below.

+----------------------------+-----------+----------------------------+--------------------------------+
| edge                       | spi_cs_n  | spi_mosi                   | spi_miso                       |
+============================+===========+============================+================================+
| falling edge 42.5 ns       | falls     | command bit 23             |                                |
| before rising edge 1       |           |                            |                                |
+----------------------------+-----------+----------------------------+--------------------------------+
| rising edge n, n = 1 to 24 | 0         | command bit 24 - n sampled | status bit 24 - n sampled by   |
|                            |           | by the device              | doris, for n = 9 to 24         |
+----------------------------+-----------+----------------------------+--------------------------------+
| falling edge after rising  | 0         | command bit 23 - n         | device drives status bit 23 -  |
| edge n, n = 1 to 23        |           |                            | n, for n = 8 to 23             |
+----------------------------+-----------+----------------------------+--------------------------------+
| falling edge after rising  | rises     | 0                          |                                |
| edge 24                    |           |                            |                                |
+----------------------------+-----------+----------------------------+--------------------------------+

``spi_cs_n`` is 0 for 24 periods (1.632 us), and it stays 1 for at least 2
periods (136 ns) between commands. A command takes 202 to 209 core cycles from
its start in the core to its end.

4.3  Scan steps
============================================================

Each step of the hop sequencer measures one channel of the background tuner,
which is the tuner that ``STATUS.FG_SEL`` does not select. The events of one
step are listed below, in core cycles from the start t0 of the step. The times
d1 and d2 are those of the two SPI commands.

===============================  =====================================================================
cycle                            event
===============================  =====================================================================
t0                               the background history's fill counter is cleared, the tuner is chosen
t0 + 8                           TUNE command starts
t1 = t0 + 8 + d1                 TUNE command ends
t1 + 2 + 256 x SETTLE            STATUS command starts
t2 = t1 + 2 + 256 x SETTLE + d2  STATUS command ends, the status word is kept
t2 + 1                           RDS demodulator, quality unit and background history fill restart
t2 + 2                           quality measurement starts, dwell begins
t2 + 3 + 256 x DWELL             the record is written, if the quality measurement has ended
===============================  =====================================================================

When the quality measurement has not ended with the dwell, the record waits for
it for up to another 256 x DWELL cycles. After that the record is written with
``quality_valid`` at 0 and ``FLAGS.QUALITY_TIMEOUT`` is set. A step therefore
takes 256 x (SETTLE + DWELL) + 419 to 433 core cycles plus the write of the
record. The next step starts 2 cycles after the record is written.

The settle time must also flush the channel filter, whose delay line of 128
words feeds the quality measurement. Every word in the delay line at the first
filter output of the measurement arrived after the TUNE command ended when
t2 - t1 spans 127 word periods and the filter latency of 73 cycles, which is
16,440 core cycles at the nominal word rate and 4,140 at the fastest accepted
rate. ``SETTLE`` must therefore be at least 64 at the nominal rate and 16 at
the fastest. The reset value of 448 meets this, and a smaller value gives
records whose figures mix the old and the new channel. The RDS demodulator
and the history fill restart at the same time and see the old channel in the
same way. For the history the audio decimator adds its own 48 MPX samples
(210 us at the nominal rate), which the reset value also covers.

With ``CTRL.SCAN_RUN`` at 1 the steps run from ``SCAN_FIRST`` to ``SCAN_LAST``
and start over. The channel after 204 is 0, so a range with ``SCAN_FIRST``
above ``SCAN_LAST`` wraps through 204 to 0. The first step after
``SCAN_RUN`` rises, or after a write of ``SCAN_RANGE``, measures
``SCAN_FIRST``, and every later step the channel after the last one recorded.
The step on ``SCAN_LAST`` ends a pass, counts the pass and sets
``IRQ.SCAN_PASS``. A host retune runs one step on the channel written to
``HOST_TUNE``. With ``SCAN_RUN`` at 0 the tuner stays on that channel
afterwards.

------------------------------------------------------------
5  MPX output
------------------------------------------------------------

5.1  Frame
============================================================

The MPX port sends one frame of 32 clocks for every output sample, at 228 kHz.
``mpx_sck`` is ``mpx_clk`` forwarded, 7.296 MHz with a 50% duty cycle. Every
output changes on the falling edge of ``mpx_sck``, and the DSP samples on the
rising edge. The contents of one frame are listed below.

The divider counts rising edges of ``tuna_clk``, so both edges of ``mpx_sck``
follow a rising edge of ``tuna_clk``, delayed only by the divider and the clock
tree. ``mpx_sck`` rises on every fourth rising edge of ``tuna_clk`` and falls
on the second one after that. The divider is reset by ``rst_n`` alone. Its
reset ends on the second rising edge of ``tuna_clk`` after the release, and
``mpx_sck`` first rises on the fourth.

==============  ======  ===================  ==========================
clock in frame  mpx_fs  mpx_sd               mpx_qd
==============  ======  ===================  ==========================
0               1       sample bit 15        field strength bit 7
1 to 7          0       sample bits 14 to 8  field strength bits 6 to 0
8 to 15         0       sample bits 7 to 0   multipath bits 7 to 0
16 to 31        0       0                    0
==============  ======  ===================  ==========================

The sample is the MPX signal in two's complement, and the field strength and
multipath are the unsigned 8-bit figures of the foreground path. ``mpx_mute``
is constant for a whole frame.

5.2  Mute
============================================================

``mpx_mute`` is 1 for every clock of a frame whose sample is muted, and the
sample of that frame is 0. A frame is muted in these cases:

* ``CTRL.MPX_EN`` is 0,
* the foreground path has no valid sample for the frame, as after a reset of
  its tuner domain or while path B is not yet locked (section 5.3),
* the output FIFO refills after a reset, for the first 4 frames,
* the output FIFO ran empty at the frame boundary,
* the switch is in its crossfade with a mute depth of 0.

The frames sent while the FIFO refills carry 0 on ``mpx_qd`` too.

5.3  Latency and timebase
============================================================

The output stage makes one sample for each MPX frame, paced by the frame
boundaries of ``mpx_clk``. The sample made at the boundary of frame n is sent in
frame n + 4, and the FIFO then holds 4 samples at each boundary. A path A
sample waits 1 to 2 frames in an elastic buffer, 4 frames in the direct-path
delay and 4 frames in the FIFO. A path B sample is placed 6 of its own periods
late and then takes the same 8 frames. Path B is converted from
its arrival times, which the output stage tracks with a first-order loop, and is
valid once 11 samples have arrived after a reset or a gap. Path B is followed
while its rate lies within about 0.8% of the frame rate. A tuner B rate further
off is outside the specification. The sample arithmetic
is that of the reference model (``model/output_stage.py``).

------------------------------------------------------------
6  Host ring
------------------------------------------------------------

6.1  Command frame
============================================================

The host ring is a 48-bit shift register on ``ring_clk``. Both ``ring_cs_n``
and ``ring_sdi`` are sampled on the rising edge. A frame opens at the first
rising edge with ``ring_cs_n`` at 0 after an edge with ``ring_cs_n`` at 1.
While the frame is open, every rising edge shifts the register left and bit 0
takes ``ring_sdi``. ``ring_sdo`` is bit 47 of the register, launched on the
rising edge. The command is sent MSB first, and its fields are listed below.

=====  =======  ==============================
bits   field    value
=====  =======  ==============================
47     write    1 write, 0 read
46:32  address  15-bit word address
31:0   data     write data, ignored for a read
=====  =======  ==============================

The frame closes at the first rising edge with ``ring_cs_n`` at 1. It is taken
as a command when its length is a nonzero multiple of 48 clocks and no earlier
command is still waiting for its response. The last 48 bits shifted in are the
command. Any other frame is ignored, and the shift register is cleared when a
frame closes.

6.2  Response
============================================================

Each command gets exactly one response, which is shifted out during a later
frame. The response is loaded into the shift register while ``ring_cs_n`` is 1,
so its bit 47 is on ``ring_sdo`` before the first rising edge of the next
frame. The host samples response bit 47 - k at rising edge k + 1 of the frame
(k = 0 to 47), the same edge at which doris samples command bit 47 - k. The
fields of the response are listed below.

=====  =======  ===============================================
bits   field    value
=====  =======  ===============================================
47     done     1 when the access was carried out
46:32  address  the address of the command
31:0   data     the read data, or the written value for a write
=====  =======  ===============================================

A response is 0 in every bit when no response was loaded since the previous
frame closed. This happens after an ignored frame or when the next frame starts
too early. An access to a unit whose logic is in reset is not carried out and
returns done = 0 with data 0. A read of an address that no register or window
decodes returns done = 1 and data 0. A write to such an address has no effect
and is answered like any other write, with done = 1 and the written value.

6.3  Frame spacing
============================================================

The response reaches the shift register at most 3 core cycles, the access
itself (up to 64 core cycles in the unit and a few in the register file) and 3
``ring_clk`` periods after the command frame closes. That is about 0.75 us at
25 MHz. The host keeps ``ring_cs_n`` at 1 between frames for at least 2 us, and
for at least 0.7 us + 4 ``ring_clk`` periods when ``ring_clk`` is slower than
3 MHz. A frame that starts while a command still waits for its response is
ignored, and its own response field carries zeros.

6.4  Daisy chain
============================================================

Several devices can share the ring, with the ``ring_sdo`` of one device
driving the ``ring_sdi`` of the next. For a chain of N devices the host sends
48 x N clocks in one frame. Each device keeps the last 48 bits that reached it
as its command, and its response leaves toward the next device during the first
48 clocks.

------------------------------------------------------------
7  Status pins
------------------------------------------------------------

The five status pins are registered on ``clk_core`` and are asynchronous to
the host. Each pin follows a register bit, as listed below.

==========  =====================================
pin         equals
==========  =====================================
sts_irq     OR of (IRQ and IRQ_EN)
sts_scan    STATUS.SCAN_ACTIVE
sts_switch  STATUS.EST_BUSY or STATUS.SWITCH_BUSY
sts_sync    STATUS.RDS_SYNC
sts_ready   STATUS.READY
==========  =====================================

Every status pin is 0 while ``rst_n`` is asserted.

------------------------------------------------------------
8  Registers
------------------------------------------------------------

8.1  Address map
============================================================

Addresses are 15-bit word addresses of 32-bit registers. The blocks are listed
below. Inside a block, an address without a register reads 0 and ignores
writes.

=============  ================  =====================================================
range          owner             contents
=============  ================  =====================================================
0x0000-0x00FF  register file     global registers
0x0100-0x01FF  quality unit      quality results and settings
0x0200-0x02FF  RDS demodulator   block sync, PI code, counters
0x0300-0x03FF  hop sequencer     scan settings, host retune, SPI status
0x0400-0x04FF  sorter            sorter status and settings
0x0500-0x05FF  switch control    estimate and switch requests, results, history status
0x0600-0x06FF  output stage      mute depth, ramp, crossfade, FIFO status
0x1000-0x11FF  station table     window, record r at 0x1000 + 2r
0x2000-0x20FF  sorter            window, front rank list, read only
0x4000-0x41FF  history A         window, word w
0x5000-0x51FF  history B         window, word w
0x6000-0x607F  channel filter A  window, word w at 0x6000 + 2w
0x7000-0x707F  channel filter B  window, word w at 0x7000 + 2w
=============  ================  =====================================================

8.2  Global registers
============================================================

The global registers of the register file are listed below. Reset values
apply after ``rst_n``. No soft reset changes them.

=======  =========  ======  ==========  ===================================
address  name       access  reset       contents
=======  =========  ======  ==========  ===================================
0x0000   ID         RO      0x444F0100  chip identification
0x0001   CTRL       RW      0x00000000  scan run, MPX enable, soft resets
0x0002   STATUS     RO      0x00000000  states of the units
0x0003   IRQ        W1C     0x00000000  interrupt events
0x0004   IRQ_EN     RW      0x00000000  interrupt enables, same bits as IRQ
0x0005   FRAME_ERR  RW      0x00000000  frame sync errors of each tuner
=======  =========  ======  ==========  ===================================

``FRAME_ERR`` is new in release 1.2. In release 1.1 address 0x0005 reads 0
and ignores writes.

The bits of ``CTRL`` are listed below. The bits not listed read 0.

===  =========  ====================================================================
bit  name       function
===  =========  ====================================================================
0    SCAN_RUN   1 runs the background scan
1    MPX_EN     1 enables the MPX output, 0 sends muted frames
3:2  \-         stored and read back, no function
4    SRST_TUNA  1 holds the tuner A domain in reset
5    SRST_TUNB  1 holds the tuner B domain in reset
6    SRST_MPX   1 holds the MPX domain and both sides of the output FIFO in reset
7    SRST_CORE  1 holds the core datapath, the SPI logic and the MPX domain in reset
===  =========  ====================================================================

The bits of ``STATUS`` are listed below.

===  ===========  ============================================================================================
bit  name         meaning
===  ===========  ============================================================================================
0    READY        the core datapath is out of reset and every unit has cleared its SRAM, about 513 core cycles
                  after the release
1    TUNA_ALIVE   a tuner A word arrived within the last 4,095 core cycles
2    TUNB_ALIVE   a tuner B word arrived within the last 4,095 core cycles
3    FG_SEL       foreground tuner, 0 tuner A, 1 tuner B
4    EST_BUSY     an estimate runs
5    SWITCH_BUSY  a switch runs
6    HIST_FULL    both fill counters are full
7    SCAN_ACTIVE  the background scan runs
8    RDS_SYNC     the RDS demodulator holds block sync
===  ===========  ============================================================================================

The bits of ``IRQ`` are listed below. Each bit is set in the cycle after a
one-cycle event of its unit and cleared by writing 1 to it. ``IRQ_EN`` has the
same bits.

===  ==============  ========================================
bit  name            set when
===  ==============  ========================================
0    EST_DONE        an estimate ends, valid or not
1    SWITCH_DONE     a switch ends
2    SWITCH_REFUSED  an estimate or switch request is refused
3    EST_INVALID     an estimate ends without a valid peak
4    SCAN_PASS       the scan completes a pass of the band
5    RANK_SWAP       the sorter swaps its rank lists
6    TUNA_STOPPED    TUNA_ALIVE falls
7    TUNB_STOPPED    TUNB_ALIVE falls
8    FIFO_SLIP       the output FIFO runs empty or full
9    PI_FOUND        a PI code is found
===  ==============  ========================================

``FRAME_ERR`` counts the frame sync errors of each tuner, which the doris
Specification, section 2.1, defines. Its bits are listed below.

=====  =====  ===================================  ==========================================
bits   name   read                                 write
=====  =====  ===================================  ==========================================
7:0    ERR_A  errors of tuner A, held at 255       subtracted from ``ERR_A`` when bit 16 is 1
15:8   ERR_B  errors of tuner B, held at 255       subtracted from ``ERR_B`` when bit 17 is 1
16     SUB_A  0                                    1 subtracts bits 7:0 from ``ERR_A``
17     SUB_B  0                                    1 subtracts bits 15:8 from ``ERR_B``
31:18  \-     0                                    ignored
=====  =====  ===================================  ==========================================

To clear the counts without losing an error, the host reads ``FRAME_ERR`` and
writes the value that it read back with bits 16 and 17 set. Errors counted
between the read and the write stay in the counts. A count can change by an
error and a subtracting write in the same core cycle, where a subtracting write
is a write of ``FRAME_ERR`` with that count's bit (16 or 17) at 1. A read, or a
write with that bit at 0, leaves the count as if there were no access. With n
the count before the cycle and w the written byte, the outcomes are listed
below. A read returns the count before the cycle in which it is served.

=========================  =====  ===============================================
subtracting write          error  count after the cycle
=========================  =====  ===============================================
no                         no     n
no                         yes    n + 1, or 255 when n is 255
yes                        no     n - w, or 0 when w > n
yes                        yes    (n - w, or 0 when w > n) + 1, at most 255
=========================  =====  ===============================================

The counts are reset only by ``rst_n``. A soft reset of a tuner or of the core
datapath keeps them, and an access in the first cycle after any reset ends is
served as at any other time.

8.3  Quality unit
============================================================

The registers of the quality unit are listed below. They reset with the core
datapath reset. Every access is answered in the next cycle.

=======  ===========  ======  ==========  ====================================================================
address  name         access  reset       bits
=======  ===========  ======  ==========  ====================================================================
0x0100   QUAL_CONFIG  RW      0x00000A0B  3:0 BG_WINDOW, 11:8 FG_WINDOW, window exponents W, a value below 4
                                          is stored as 4 and one above 14 as 14
0x0101   BG_RESULT    RO      0x00000000  7:0 STRENGTH, 15:8 MULTIPATH, 23:16 ADJACENT, 30 BUSY, 31 VALID
0x0102   FG_RESULT    RO      0x00000000  7:0 STRENGTH, 15:8 MULTIPATH, 31 VALID
=======  ===========  ======  ==========  ====================================================================

``BG_RESULT.BUSY`` is 1 while a background window is open or being computed.
``BG_RESULT.VALID`` is set with the results and cleared by the next start of a
measurement and by a change of the foreground select. ``FG_RESULT.VALID`` is
set when a foreground window is published and cleared by a change of the
foreground select. A new background window exponent applies from the next
measurement. A write of ``QUAL_CONFIG`` ends the running foreground window
without a result, so that a new foreground exponent applies at once and the
first result after the write comes one full window later.

A window holds N = 2^W magnitudes m of its path. The envelope average A is kept
in unsigned 16.6 format. The first magnitude after a restart sets A = 64 m
with a deviation of 0, and every later one gives the deviation
d = abs(m - floor(A / 64)) and then A = A + m - floor(A / 64). With S_mag and
S_dev the sums of m and d over the window, and S_adj the sum of I^2 + Q^2 over
the 4N raw words of the background path less 4 times that sum over its N
filter outputs, the codes are::

    log_code(S, offset, b) = 0 for S <= 0, else
                             min(max(2^b x (e - offset) + f, 0), 255)

    STRENGTH  = log_code(S_mag, W, 4)
    ADJACENT  = log_code(S_adj, W + 2, 3)
    MULTIPATH = 255 when S_dev >= S_mag, else floor(256 x S_dev / S_mag)

where e is the index of the leading 1 of S and f the b bits below it, filled
with zeros when e is small. A background window takes the first N magnitudes,
N filter outputs and 4N raw words after the start of the measurement, each on
its own count. Foreground windows follow each other without a gap, and the
envelope average carries over between them.

8.4  RDS demodulator
============================================================

The RDS registers are listed below. They reset with the core datapath reset.
A retune of the background tuner clears the counters and the demodulator state
but keeps ``LOSS_LIMIT``.

=======  ==========  ======  ==========  =====================================================================
address  name        access  reset       bits
=======  ==========  ======  ==========  =====================================================================
0x0200   RDS_STATUS  RO      0x00000000  0 SYNC, 1 PI_VALID, 4:2 BIT_PHASE, 31:16 PI
0x0201   RDS_GOOD    RO      0x00000000  15:0 good blocks, saturating at 0xFFFF
0x0202   RDS_BAD     RO      0x00000000  15:0 bad blocks while in sync, saturating
0x0203   RDS_EVENTS  RO      0x00000000  7:0 sync acquisitions, 15:8 sync losses, each saturating at 0xFF
0x0204   RDS_CONFIG  RW      0x00000008  3:0 LOSS_LIMIT, bad blocks in a row that lose sync (0 acts as 1), 8
                                         write 1 to clear the four counters, reads 0
=======  ==========  ======  ==========  =====================================================================

``PI`` is 0 until a PI code is confirmed by two equal A blocks, and it then
stays, with ``PI_VALID``, until the next retune or reset. Loss of sync does not
clear it. ``IRQ.PI_FOUND`` is set when ``PI_VALID`` rises or the confirmed PI
code changes.

``BIT_PHASE`` is the bit timing. The matched filter gives 8 decimated samples
a bit, one every 24 MPX samples, and they are counted modulo 8 from 0 at the
first decimated sample after a reset or retune. Bits are decided on the samples
whose count equals ``BIT_PHASE``. Once a bit, the count with the most energy
replaces it when that energy exceeds the energy of the current one by more
than an eighth. ``BIT_PHASE`` is 0 after a reset or retune until the first
such change.

8.5  Hop sequencer
============================================================

The registers of the hop sequencer are listed below. They reset with the core
datapath reset.

=======  =============  ======  ==========  ==================================================================
address  name           access  reset       bits
=======  =============  ======  ==========  ==================================================================
0x0300   HOP_STATUS     RO      0x00000000  0 ACTIVE, 1 HOLD, 2 HOST_PENDING, 3 HOST_STEP, 7:4 STATE, 15:8
                                            channel of the current or last step, 23:16 PASS, 24 tuner of the
                                            current or last step
0x0301   SCAN_RANGE     RW      0x0000CC00  7:0 SCAN_FIRST, 15:8 SCAN_LAST, a value above 204 is stored as
                                            204, a write restarts the pass at SCAN_FIRST
0x0302   SETTLE         RW      0x000001C0  15:0 settle time in units of 256 core cycles (2.177 us), reset
                                            value 0.975 ms
0x0303   DWELL          RW      0x0001C000  19:0 dwell time in units of 256 core cycles, reset value 249.7 ms
0x0304   HOST_TUNE      RW      0x00000000  write 7:0 channel to request a host retune, read 7:0 last accepted
                                            channel and 8 HOST_PENDING
0x0305   FLAGS          W1C     0x00000000  0 REFUSED (host retune refused), 1 QUALITY_TIMEOUT, 2 NOT_SETTLED
                                            (a status word had bit 0 at 0)
0x0306   TUNER_STATUS   RO      0x00000000  15:0 last status word read from the tuner
0x0307   SCAN_POSITION  RO      0x00000000  7:0 next scan channel, 8 restart of the pass pending
=======  =============  ======  ==========  ==================================================================

The codes of ``HOP_STATUS.STATE`` are 0 idle, 1 prepare, 2 tune, 3 settle,
4 status, 5 retune, 6 dwell, 7 quality wait, 8 record and 9 hold. A host retune
to a channel above 204, or while a switch holds the sequencer, is refused and
sets ``FLAGS.REFUSED``.

``HOST_STEP``, the channel and the tuner of ``HOP_STATUS`` describe the running
step, or the last one while the sequencer is idle. ``HOST_STEP`` is set when a
host step starts and stays set after it ends, until the next step starts.
``HOST_PENDING`` is 1 from an accepted write of ``HOST_TUNE`` until its step
starts, and again while a host step that a switch interrupted waits to run.

8.6  Sorter
============================================================

The sorter registers are listed below. Every bit resets to 0 with the core
datapath reset. The other addresses of the block read 0 and ignore writes.

=======  ============  =============  ==========  ===================
address  name          access         reset       contents
=======  ============  =============  ==========  ===================
0x0400   SORT_STATUS   RO, bit 4 W1C  0x00000000  state of the sorter
0x0401   SORT_CONTROL  RW             0x00000000  hold
0x0402   SORT_COMMAND  WO, reads 0    0x00000000  start a sort
=======  ============  =============  ==========  ===================

The bits of the sorter registers are listed below.

============  =====  ==========  =============================================================================
register      bits   name        meaning
============  =====  ==========  =============================================================================
SORT_STATUS   0      FRONT       front list, 0 u_rank0_ram, 1 u_rank1_ram
SORT_STATUS   1      BUSY        a sort or the wait for its swap runs
SORT_STATUS   2      PENDING     a sort is requested and not yet started
SORT_STATUS   3      READY       both rank lists are cleared after reset
SORT_STATUS   4      REFUSED     a window access to the rank lists or the station table was refused, sticky,
                                 write 1 to clear
SORT_STATUS   31:16  SWAP_COUNT  number of swaps since reset, wraps
SORT_CONTROL  0      HOLD        1 starts no new sort, a running sort finishes and swaps
SORT_COMMAND  0      SORT        writing 1 requests a sort
============  =====  ==========  =============================================================================

8.7  Switch control
============================================================

The registers of the switch control are listed below. They reset with the
core datapath reset, which also returns the foreground to tuner A.

=======  =================  ==================  ==========  ==================================================
address  name               access              reset       bits
=======  =================  ==================  ==========  ==================================================
0x0500   SW_COMMAND         WO, reads 0         0x00000000  0 SWITCH, estimate followed by a switch, 1
                                                            ESTIMATE, estimate only, SWITCH wins when both are
                                                            1
0x0501   SW_STATUS          RO                  0x00000000  0 EST_BUSY, 1 SWITCH_BUSY, 2 FG_SEL, 3 HIST_FULL,
                                                            4 SWITCH_FAILED, the last switch was abandoned,
                                                            cleared when the next switch is accepted
0x0502   SW_THRESHOLD       RW                  0x00008000  15:0 level threshold, unsigned 0.16 (0x8000 = 0.5)
0x0503   SW_FG_SEL          RW                  0x00000000  0 foreground tuner, a write while an estimate or
                                                            switch runs is ignored
0x0504   RESULT_FLAGS       RO                  0x00000000  0 VALID, 1 LAG_FAULT, 2 LEVEL_FAULT, 3
                                                            STAMP_FAULT, 4 DELAY_FAULT
0x0505   RESULT_LAG         RO                  0x00000000  peak lag of B against A in audio samples, signed
0x0506   RESULT_FRACTION    RO                  0x00000000  parabolic fraction in 1/1024 audio sample, signed,
                                                            -512 to +512
0x0507   RESULT_CORRECTION  RO                  0x00000000  stamp correction in 1/256 MPX sample, signed,
                                                            -2,033 to +2,033
0x0508   RESULT_DELAY       RO                  0x00000000  delay d of G against F in 1/256 MPX sample,
                                                            signed, positive when G lags
0x0509   RESULT_RATIO       RO                  0x00000000  15:0 level of F over G, unsigned 4.12, 0xFFFF when
                                                            saturated
0x050A   RESULT_PEAK        RO                  0x00000000  bits 39:8 of the peak correlation
0x050B   RESULT_ROOT_A      RO                  0x00000000  19:0 square root of the energy of window A
0x050C   RESULT_ROOT_B      RO                  0x00000000  19:0 square root of the energy of window B
0x050D   HIST_STATUS        RO, bits 31:30 W1C  0x00000000  10:0 FILL_A, 11 FROZEN, 26:16 FILL_B, 30
                                                            WINDOW_REFUSED_A, 31 WINDOW_REFUSED_B
=======  =================  ==================  ==========  ==================================================

The signed results are sign-extended to 32 bits. The results are computed as
given in the doris Specification, section 2.11. They are final from the cycle
in which ``IRQ.EST_DONE`` is set, and they show work in progress while
``SW_STATUS.EST_BUSY`` is 1. A fill counter reads 1,024 when its history is
full.

The stamp counter starts from 0 when the core datapath reset is released, and
the newest stamp of each history is 0 until its first capture after that
reset. An estimate over a history that has captured nothing since the reset
therefore takes the release as the arrival of that history's newest sample.

The timing of a request is listed below, with the write of ``SW_COMMAND``
reaching the switch control in cycle t, N the correlator cycle count of the
doris Specification, section 1.3, and s the cycle in which a switch ends.

=================  ===========================================================================================
cycle              event
=================  ===========================================================================================
t + 1              an accepted request sets FROZEN, EST_BUSY and, for a switch, SWITCH_BUSY and the hold of the
                   hop sequencer
t + 2              a refused request sets IRQ.SWITCH_REFUSED, and for an accepted one the correlator starts
t + 3 + N          FROZEN and EST_BUSY clear, both fill counters clear (0 from t + 4 + N), the switch starts or,
                   without one, SWITCH_BUSY and the hold clear
t + 4 + N          IRQ.EST_DONE, and IRQ.EST_INVALID for an invalid estimate
s                  SWITCH_BUSY and the hold clear, FG_SEL flips unless the switch was abandoned
s + 1              IRQ.SWITCH_DONE
=================  ===========================================================================================

8.8  Output stage
============================================================

The registers of the output stage are listed below. They reset with the core
datapath reset. Writes during a switch take effect from the next switch.

=======  =============  ======  ==========  ==================================================================
address  name           access  reset       bits
=======  =============  ======  ==========  ==================================================================
0x0600   OUT_CTRL       RW      0x00000189  3:0 RAMP_LOG, ramp of 2^n frames, 7:4 XFADE_LOG, crossfade of 2^n
                                            frames, 8 GAIN_EN, apply the level ratio to the new path
0x0601   MUTE_DEPTH     RW      0x00000000  15:0 level at the bottom of the ramp, unsigned 1.15 (0x8000 = 1.0,
                                            0 = full mute), a value above 0x8000 is stored as 0x8000
0x0602   OUT_STATUS     RO      0x00000000  3:0 FIFO level seen by the write side, 6:4 switch state, 7 delay
                                            line borrowed, 8 path A valid, 9 path B valid
0x0603   SLIP_COUNT     RW      0x00000000  15:0 slips, saturating, any write clears it
0x0604   APPLIED_DELAY  RO      0x00000000  delay applied by the last switch in 1/1024 MPX sample, sign-
                                            extended, written even when the switch fails its check
=======  =============  ======  ==========  ==================================================================

The codes of the switch state are 0 idle, 1 setup, 2 fill, 3 down, 4 crossfade,
5 up and 6 wait for the foreground select. A slip is counted, and
``IRQ.FIFO_SLIP`` set, when a sample finds the FIFO full, when the FIFO runs
empty at a frame boundary, or when a frame boundary is lost while another waits
in the output stage.

------------------------------------------------------------
9  Memory windows
------------------------------------------------------------

9.1  Windows
============================================================

Six memories can be read, and five written, by the host through windows. The
windows are listed below.

===================  ========================  ======  =======================================================
window               addresses                 access  layout
===================  ========================  ======  =======================================================
station table        0x1000 + 2r, 0x1001 + 2r  RW      record r bits 31:0 at the even address, bits 63:32 at
                                                       the odd address
front rank list      0x2000 + n                RO      entry n in bits 15:0
history A            0x4000 + w                RW      word w, two audio samples
history B            0x5000 + w                RW      word w, two audio samples
filter A delay line  0x6000 + 2w, 0x6001 + 2w  RW      word w bits 31:0 at the even address, bits 63:32 at the
                                                       odd address
filter B delay line  0x7000 + 2w, 0x7001 + 2w  RW      as filter A
===================  ========================  ======  =======================================================

A window access waits for a free SRAM cycle, and every access is answered
within 64 core cycles. Sections 9.2 to 9.5 give when a unit refuses an access.
A refused read is answered with done = 1 and data 0. A refused write is
answered with done = 1 and the written value, as section 6.2 defines the data
field of a write, and is discarded. Either sets the unit's refused bit, so
software checks the refused bits after a block of window accesses.

9.2  Station table
============================================================

Record r of the station table belongs to channel r, at 87.5 MHz + r x 0.1 MHz.
Records 0 to 204 cover the band, and records 205 to 255 are kept and ranked
like the others but are written only by the host. The fields of a record are
listed below.

=====  =============  ========================================================================
bits   field          meaning
=====  =============  ========================================================================
7:0    strength       field strength, unsigned, 0 without a valid quality measurement
15:8   multipath      multipath, unsigned, 0 without a valid quality measurement
23:16  adjacent       adjacent-channel energy, unsigned, 0 without a valid quality measurement
39:24  pi             PI code, 0 unless pi_valid
40     pi_valid       1 when a PI code was confirmed by the end of the dwell
41     measured       1 in every record written by the hop sequencer
42     rds_sync       block sync held at the end of the dwell
43     quality_valid  the quality measurement of this step ended in time
44     settled        bit 0 of the tuner status word read after the settle time
45     tuner          tuner measured, 0 tuner A, 1 tuner B
46     host           1 for a host retune
47     reserved       0
55:48  channel        channel index
63:56  pass           scan pass count, modulo 256, the same in every record of one pass
=====  =============  ========================================================================

A host write changes only the addressed half of the record. A host read
returns one half. Because the host reads a record in two accesses, a record
written by the hop sequencer between them is read as the low half of the old
and the high half of the new record. A consistent record is read as high, low
and high again, repeated while the two high halves differ, or with the scan
stopped. Every record is 0 after the core datapath reset. For 256 core cycles
after that reset the table clears itself, and window accesses are refused and
set ``SORT_STATUS.REFUSED``.

9.3  Rank lists
============================================================

The sorter ranks all 256 records by a score computed from each record::

    value = strength - (multipath >> 1) - (adjacent >> 1) + 64 x pi_valid

    score = measured ? min(max(value, 1), 255) : 0

Every measured channel thus scores 1 to 255, above every channel not measured.
Entry n of a rank list holds rank n, with rank 0 the best. A higher score ranks
first, and of equal scores the lower channel ranks first, so the list is fixed
by the 256 records alone. The fields of an entry are listed below.

====  =======
bits  field
====  =======
15:8  channel
7:0   score
====  =======

The front list is read through the window at 0x2000 + n, which returns
{16'h0000, entry n}. Writes to it are answered and ignored. A sort starts when a
record has been written (by the hop sequencer or the host) or when
``SORT_COMMAND.SORT`` is written, unless ``SORT_CONTROL.HOLD`` is 1. It takes
66,315 core cycles (0.564 ms) from its start to the swap, and a few cycles more
for each window read during the sort. A record written during a sort starts
another sort after the swap. When no record changes during a sort, the new front
list equals the ranking of the records.

At the swap the back list becomes the front list, ``SORT_STATUS.FRONT`` flips,
``SORT_STATUS.SWAP_COUNT`` counts up and ``IRQ.RANK_SWAP`` is set. Both lists
hold 0x0000 after the core datapath reset, and the front list is then
``u_rank0_ram``.

9.4  Histories
============================================================

History A is read and written at 0x4000 + w and history B at 0x5000 + w, for
word w from 0 to 511. Word w holds sample 2w in bits 15:0 and sample 2w + 1 in
bits 31:16, as physical indices of the circular buffer. A window write stores
the whole word and clears the fill counter of that history. A window write of
word w also sets the write index to sample 2w + 2, modulo 1,024, so after a
write of the whole history that ends with word 511, sample 0 is the oldest.

The outcome of a window access depends on the state of the history, as listed
below.

==========================  ============================================================  ============
state                       window read                                                   window write
==========================  ============================================================  ============
capturing                   served                                                        served
frozen for an estimate      served in a cycle without a correlator read                   refused
borrowed as the delay line  served before any delay-line access, returns delay-line data  refused
clearing after reset        served before the clearing write                              refused
==========================  ============================================================  ============

A refused write is answered as a write, stores nothing, keeps the fill counter
and sets ``HIST_STATUS.WINDOW_REFUSED_A`` or ``WINDOW_REFUSED_B``. A window read
is answered 4 to 7 core cycles after it reaches the history, and a write 2 to
5 cycles after.

After the core datapath reset each history writes 0 into words 0 to 511 in
that order, one word a cycle, and a window access delays the clear by one
cycle. A window read during the clear returns 0 for a word that is already
cleared and the power-up content of the SRAM for one that is not. Software
therefore waits for ``STATUS.READY`` before it reads a history.

9.5  Filter delay lines
============================================================

The delay line of filter A is read and written at 0x6000 + 2w (bits 31:0) and
0x6001 + 2w (bits 63:32) for word w from 0 to 63, and that of filter B at
0x7000 in the same way. Each word holds two consecutive samples in the format
{I, Q}, the older one in bits 31:0 and the newer one in bits 63:32. Pair k
after the filter became ready is written to word k mod 64. A window write
changes only the addressed half and alters the delay line that later passes
use, so it serves test only. A window read does not disturb the filter. A read
is answered 5 core cycles after it reaches the filter and a write 2 cycles
after, plus one cycle for each sample-pair write in between. Window accesses
are served during the clear after reset, and a write made then may be
overwritten by the clear.

------------------------------------------------------------
10  Requests that meet on one resource
------------------------------------------------------------

Wherever two requests can meet on one resource, the outcome is fixed as listed
below, or the order is free and every order gives a correct result.

+----------------------+--------------------------------------+----------------------------------------------+
| resource             | requests in the same cycle           | outcome                                      |
+======================+======================================+==============================================+
| CORDIC               | a sample of path A and a sample of   | Path A is served first and path B next, 36   |
|                      | path B                               | cycles after its input. Both results are     |
|                      |                                      | delivered, each on its own path.             |
+----------------------+--------------------------------------+----------------------------------------------+
| quality unit         | a new start of a background          | The running measurement restarts and gives   |
|                      | measurement while one runs           | no result.                                   |
+----------------------+--------------------------------------+----------------------------------------------+
| quality unit         | a change of the foreground select    | The background measurement is cancelled      |
|                      | during a window                      | without a result, and the foreground window  |
|                      |                                      | restarts on the new path.                    |
+----------------------+--------------------------------------+----------------------------------------------+
| quality engine       | a finished foreground and a finished | The foreground is computed first.            |
|                      | background window                    |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| filter SRAM          | any of a sample-pair write, a window | Fixed priority in this order. A lower        |
|                      | access, the clearing write and the   | requester waits one cycle for each higher    |
|                      | filter reads                         | access, and nothing is lost. A window read   |
|                      |                                      | in the cycle of a pair write is served next  |
|                      |                                      | and sees the new pair.                       |
+----------------------+--------------------------------------+----------------------------------------------+
| output FIFO          | a write in the core clock and a read | The order is free. The pointers are          |
|                      | in the MPX clock                     | independent and Gray coded, and a read sees  |
|                      |                                      | an entry only after its write.               |
+----------------------+--------------------------------------+----------------------------------------------+
| register bus         | a unit access in progress when the   | The access is answered with done = 0 and     |
|                      | core datapath reset is asserted      | data 0.                                      |
+----------------------+--------------------------------------+----------------------------------------------+
| station table SRAM   | any of the clear after reset, a host | Fixed priority in this order: clear, host,   |
|                      | window access, a sequencer write and | sequencer write, sorter read. The SRAM       |
|                      | a sorter read                        | performs one access a cycle in the order     |
|                      |                                      | granted, and every other request waits. A    |
|                      |                                      | host access is never delayed except by the   |
|                      |                                      | clear.                                       |
+----------------------+--------------------------------------+----------------------------------------------+
| station table record | sequencer write and sorter read of   | The write goes first, and the read returns   |
|                      | the same record                      | the new record. A read never returns a mix   |
|                      |                                      | of old and new bits.                         |
+----------------------+--------------------------------------+----------------------------------------------+
| station table record | host read and sequencer write of the | The host read goes first and returns the old |
|                      | same record                          | half.                                        |
+----------------------+--------------------------------------+----------------------------------------------+
| station table record | host write and sequencer write of    | The host half write goes first, and the      |
|                      | the same record                      | whole-record write of the sequencer then     |
|                      |                                      | replaces it.                                 |
+----------------------+--------------------------------------+----------------------------------------------+
| station table record | host read of a record whose          | The host reads the new record.               |
|                      | sequencer write was granted in an    |                                              |
|                      | earlier cycle                        |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| station table        | host access during the clear after   | Refused, as in section 9.1.                  |
|                      | reset                                |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| front rank list      | host read during the swap            | The swap waits for every window read in      |
|                      |                                      | flight and takes place in the first cycle    |
|                      |                                      | with none. A read returns the entry of the   |
|                      |                                      | list that was the front list in its request  |
|                      |                                      | cycle, never a mix of two lists. Reads of    |
|                      |                                      | several entries can straddle a swap, and     |
|                      |                                      | software compares SWAP_COUNT before and      |
|                      |                                      | after a block of reads.                      |
+----------------------+--------------------------------------+----------------------------------------------+
| rank lists           | host read during the clear after     | Refused, as in section 9.1.                  |
|                      | reset                                |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| SORT_STATUS.REFUSED  | set by a refused access and cleared  | The set wins.                                |
|                      | by the host                          |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| IRQ bit              | set by a unit event and cleared by a | The set wins, and the bit stays 1.           |
|                      | host write of 1                      |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| IRQ bits             | several events in one cycle          | Every event sets its own bit.                |
+----------------------+--------------------------------------+----------------------------------------------+
| register bus         | a second host command while one is   | The ring holds one command at a time         |
|                      | in progress                          | (section 6.3), so requests never meet on the |
|                      |                                      | register bus.                                |
+----------------------+--------------------------------------+----------------------------------------------+
| hop sequencer        | host retune write while a scan step  | Accepted. At the next break point the scan   |
|                      | runs                                 | step is dropped without a record, the host   |
|                      |                                      | step runs, and the scan resumes at the       |
|                      |                                      | dropped channel.                             |
+----------------------+--------------------------------------+----------------------------------------------+
| hop sequencer        | host retune write while a host step  | The new channel replaces the running step in |
|                      | runs                                 | the same way.                                |
+----------------------+--------------------------------------+----------------------------------------------+
| hop sequencer        | two host retune writes before the    | One step runs, on the channel written last.  |
|                      | step starts                          |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| hop sequencer        | host retune write while a record is  | The record is written first, and the host    |
|                      | being written                        | step follows.                                |
+----------------------+--------------------------------------+----------------------------------------------+
| hop sequencer        | host retune write while a switch     | Refused, ``FLAGS.REFUSED`` is set, and       |
|                      | holds the sequencer, or to a channel | ``HOST_TUNE`` keeps its value.               |
|                      | above 204                            |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| hop sequencer        | a switch is accepted during a step   | At the next break point the step is dropped  |
|                      |                                      | without a record, and no SPI command, retune |
|                      |                                      | or measurement starts until the switch ends  |
|                      |                                      | or fails. A record already being written is  |
|                      |                                      | completed.                                   |
+----------------------+--------------------------------------+----------------------------------------------+
| hop sequencer        | the switch hold ends                 | A pending host step runs first. Otherwise,   |
|                      |                                      | with ``SCAN_RUN`` at 1, the dropped scan     |
|                      |                                      | channel is measured again on the new         |
|                      |                                      | background tuner.                            |
+----------------------+--------------------------------------+----------------------------------------------+
| hop sequencer        | ``SCAN_RUN`` cleared, or             | The step completes with its record. No new   |
|                      | ``SCAN_RANGE`` written, during a     | step starts, or the next starts at the new   |
|                      | step                                 | ``SCAN_FIRST``.                              |
+----------------------+--------------------------------------+----------------------------------------------+
| hop sequencer        | ``SETTLE`` or ``DWELL`` written      | The new value applies at once.               |
|                      | during a step                        |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| FLAGS bit            | set by hardware and cleared by the   | The bit stays set.                           |
|                      | host                                 |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| RDS counter          | counted and cleared through          | The counter is 1 afterwards.                 |
|                      | ``RDS_CONFIG``                       |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| SLIP_COUNT           | a slip and a host write              | The count is 1 afterwards.                   |
+----------------------+--------------------------------------+----------------------------------------------+
| output stage         | ``OUT_CTRL`` or ``MUTE_DEPTH``       | The running switch keeps the values it       |
| settings             | written during a switch              | latched at its start, and the new values     |
|                      |                                      | apply to the next switch.                    |
+----------------------+--------------------------------------+----------------------------------------------+
| output stage         | a frame boundary and a new sample of | The sample made at that boundary does not    |
|                      | either path                          | yet use the new sample.                      |
+----------------------+--------------------------------------+----------------------------------------------+
| output stage         | a frame boundary while the previous  | One boundary can wait. A further one is lost |
|                      | one still waits                      | and counted as a slip.                       |
+----------------------+--------------------------------------+----------------------------------------------+
| output stage         | a switch start and a frame boundary  | The switch starts at the next frame          |
|                      |                                      | boundary.                                    |
+----------------------+--------------------------------------+----------------------------------------------+
| history SRAM         | any of a correlator read, a capture, | Fixed priority in this order. A capture is   |
|                      | a window access, a delay-line access | never delayed. A window access waits at most |
|                      | and the clearing write               | one cycle for a capture and three for        |
|                      |                                      | correlator reads.                            |
+----------------------+--------------------------------------+----------------------------------------------+
| history              | a window write while frozen,         | Refused, as in section 9.4.                  |
|                      | borrowed or clearing                 |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| history              | a window write and a capture         | The capture goes first. The window write     |
|                      |                                      | then clears the fill counter.                |
+----------------------+--------------------------------------+----------------------------------------------+
| fill counter         | a clear and a capture                | The counter is 0 afterwards.                 |
+----------------------+--------------------------------------+----------------------------------------------+
| history refused bits | set by a refused write and cleared   | The set wins.                                |
|                      | by the host                          |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| switch control       | a request while an estimate or       | Refused, ``IRQ.SWITCH_REFUSED`` is set.      |
|                      | switch runs                          |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| switch control       | SWITCH and ESTIMATE written together | A switch request.                            |
+----------------------+--------------------------------------+----------------------------------------------+
| switch control       | a write of ``SW_FG_SEL`` while an    | Ignored.                                     |
|                      | estimate or switch runs              |                                              |
+----------------------+--------------------------------------+----------------------------------------------+
| switch control       | a retune of a tuner and the end of   | Both clear the fill counter, which is 0      |
|                      | an estimate                          | afterwards.                                  |
+----------------------+--------------------------------------+----------------------------------------------+

------------------------------------------------------------
11  Resets at the ports
------------------------------------------------------------

No port accepts a transfer while the logic behind it is in reset. What each
port does during each reset, and when it accepts the first transfer after the
reset ends, is listed below.

+--------------+------------------+--------------------------------------+--------------------------------------+
| reset        | port             | during the reset                     | after the release                    |
+==============+==================+======================================+======================================+
| rst_n        | every port       | Inputs are ignored. ``spi_sck``,     | As for each soft reset below. The    |
|              |                  | ``spi_mosi``, ``ring_sdo``, the      | register file and the ring work from |
|              |                  | status pins, ``mpx_sck``,            | their first cycle.                   |
|              |                  | ``mpx_fs``, ``mpx_sd`` and           |                                      |
|              |                  | ``mpx_qd`` are 0. ``spi_cs_n`` and   |                                      |
|              |                  | ``mpx_mute`` are 1.                  |                                      |
+--------------+------------------+--------------------------------------+--------------------------------------+
| rst_n        | host ring        | The shift register, the held command | The ring leaves reset on the second  |
|              |                  | and both toggles are cleared.        | rising edge of ``ring_clk`` after    |
|              |                  |                                      | the release, so a frame can open     |
|              |                  |                                      | from the fourth edge. The first      |
|              |                  |                                      | frame that opens then is taken as a  |
|              |                  |                                      | command, and its response field      |
|              |                  |                                      | carries zeros. A frame that opens on |
|              |                  |                                      | the first, second or third edge is   |
|              |                  |                                      | ignored, like one already open at    |
|              |                  |                                      | the release.                         |
+--------------+------------------+--------------------------------------+--------------------------------------+
| SRST_CORE    | host ring        | Accesses to the global registers are | Register accesses are served from    |
|              |                  | served. Accesses to every other      | the first cycle. While the units     |
|              |                  | address return done = 0 and data 0.  | clear their SRAMs, the station table |
|              |                  |                                      | and the rank lists refuse window     |
|              |                  |                                      | accesses for 256 cycles and the      |
|              |                  |                                      | histories refuse window writes for   |
|              |                  |                                      | 512 cycles.                          |
+--------------+------------------+--------------------------------------+--------------------------------------+
| SRST_CORE    | control SPI      | ``spi_cs_n`` rises at once and       | The scan restarts at ``SCAN_FIRST``  |
|              |                  | ``spi_mosi`` is 0. A command in      | = 0 when ``CTRL.SCAN_RUN`` is 1,     |
|              |                  | progress is cut short, and the       | because the sequencer registers      |
|              |                  | device sees fewer than 24 clocks. A  | return to their reset values.        |
|              |                  | pulse of ``spi_sck`` that has begun  |                                      |
|              |                  | completes its high phase of 3 core   |                                      |
|              |                  | cycles, so ``spi_sck`` can fall up   |                                      |
|              |                  | to 3 core cycles after ``spi_cs_n``  |                                      |
|              |                  | rises.                               |                                      |
+--------------+------------------+--------------------------------------+--------------------------------------+
| SRST_CORE    | MPX              | As for SRST_MPX. A running estimate  | As for SRST_MPX, then muted frames   |
|              |                  | or switch is dropped.                | until the foreground path is valid   |
|              |                  |                                      | again. The foreground is tuner A,    |
|              |                  |                                      | because the switch control returns   |
|              |                  |                                      | to its reset state.                  |
+--------------+------------------+--------------------------------------+--------------------------------------+
| SRST_CORE    | tuner ports      | The receivers keep running, and      | Words are taken from the first       |
|              |                  | their words are dropped in the core. | toggle after the release.            |
+--------------+------------------+--------------------------------------+--------------------------------------+
| SRST_CORE    | status pins      | ``sts_ready``, ``sts_switch``,       | ``sts_ready`` rises when every unit  |
|              |                  | ``sts_scan`` and ``sts_sync`` are 0. | has cleared its SRAM.                |
|              |                  | ``sts_irq`` keeps its value.         |                                      |
+--------------+------------------+--------------------------------------+--------------------------------------+
| SRST_MPX     | MPX              | ``mpx_sck`` keeps running.           | The first rising edge of ``mpx_clk`` |
|              |                  | ``mpx_fs``, ``mpx_sd`` and           | opens a frame, with ``mpx_mute`` at  |
|              |                  | ``mpx_qd`` go to 0 and ``mpx_mute``  | 1. Four muted frames follow while    |
|              |                  | to 1 at once, cutting the frame in   | the FIFO refills, and no slip is     |
|              |                  | progress short. Both FIFO pointers   | counted.                             |
|              |                  | are reset. A running switch pauses   |                                      |
|              |                  | and is abandoned after 4,095 core    |                                      |
|              |                  | cycles without a tick.               |                                      |
+--------------+------------------+--------------------------------------+--------------------------------------+
| SRST_TUNA    | tuner A          | The port is ignored, and history A's | The receiver starts at the first     |
|              |                  | fill counter is held at 0.           | frame sync after the release,        |
|              |                  | ``mpx_sck`` keeps running. With      | including one in the first clock,    |
|              |                  | tuner A in the foreground, the       | and that word reaches the core. The  |
|              |                  | samples already made are sent, and   | reset does not clear the channel     |
|              |                  | the output is muted from 10 to 12    | filter's delay line, so the first 32 |
|              |                  | frames after the last word. An       | samples of path A after the words    |
|              |                  | output from tuner B continues.       | return also use words from before    |
|              |                  | ``STATUS.TUNA_ALIVE`` falls after    | the reset.                           |
|              |                  | 4,095 core cycles without a word.    |                                      |
+--------------+------------------+--------------------------------------+--------------------------------------+
| SRST_TUNB    | tuner B          | The port is ignored, and history B's | The receiver starts at the first     |
|              |                  | fill counter is held at 0. With      | frame sync after the release,        |
|              |                  | tuner B in the foreground, the       | including one in the first clock,    |
|              |                  | output is muted once the             | and that word reaches the core. Path |
|              |                  | interpolator runs out of samples. An | B is valid again 11 samples after    |
|              |                  | output from tuner A continues.       | words return, and as for tuner A its |
|              |                  |                                      | first 32 samples also use words from |
|              |                  |                                      | before the reset.                    |
+--------------+------------------+--------------------------------------+--------------------------------------+

The testbench applies each reset alone in mid-traffic and makes an access on
the affected port in the first cycle after the reset ends.

------------------------------------------------------------
12  Test port
------------------------------------------------------------

In the scan modes ``test_mode`` is 1, and the clock on pad ``clk_core`` drives
every domain. ``scan_en`` at 1 shifts the four chains, one bit per rising edge,
from ``scan_in[3:0]`` to ``scan_out[3:0]``. ``scan_en`` at 0 with ``test_mode``
at 1 gives one capture cycle. ``test_mode`` is 0 in operation and changes only
while every clock is stopped low. This includes the divided clocks ``mpx_clk``
and ``spi_clk``, so ``tuna_clk`` is stopped where ``mpx_sck`` is low. A divided
clock stopped high gets an extra edge from the test clock multiplexer when
``test_mode`` changes, and its domain is then one clock off. In the RTL
``scan_out[3:0]`` is tied to 0, and the chains are stitched after synthesis. From
release 1.2 on each scan output is the AND of its chain's last register and
``test_mode``, so it is 0 in operation. In release 1.1 it carries that register
in every mode, which has no reset, so its value is unknown after reset until
the datapath loads the register.

While ``test_mode`` is 1 every reset synchronizer is held inactive, so a pulse
on ``rst_n`` resets no domain, and none resets when ``test_mode`` returns to 0.

------------------------------------------------------------
13  Open items
------------------------------------------------------------

The items below are fixed by units whose descriptions were not complete when
this document was written.

* The register file, the clock and reset unit and the core top level have no
  unit description yet. What this document says of them is taken from their
  RTL as it stands.
* The ring detects frames of a wrong length, but no register counts them yet.
