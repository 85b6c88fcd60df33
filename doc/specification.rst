============================================================
doris Specification
============================================================

------------------------------------------------------------
1  Design
------------------------------------------------------------

doris is the background-scan and alternate-frequency chip of a car radio. It is
placed between the RF/ADC device of a dual tuner and the audio DSP. Both tuners
stream complex baseband samples into the chip. The foreground tuner is
demodulated into the MPX signal for the DSP. The background tuner steps across
the FM band, and every channel is measured, its RDS PI code is decoded and the
stations are ranked for the host. When the host requests an
alternate-frequency switch, the audio of the two tuners is correlated, the new
path is aligned in time and level, and it is crossfaded in under a mute ramp.

The chip is one flat layout in IHP SG13G2 at a core clock of 117.6 MHz. It
contains the pad ring, seven single-port SRAMs and the standard cells, which the
plan estimated at about 33,000. The first synthesis of the full RTL with 4
lanes gave 54,009 cells including pads and macros, and the RTL frozen with 4
lanes gave 59,383 (run R05). With 2 lanes and clock gating throughout, the
RTL frozen for sign-off gives 45,293 cells in sign-off's count (run R07,
section 8.1), which is the planned size from then on. The 33,000 of the plan was an estimate made
before any RTL, and the design is neither padded nor cut to meet it. The chip is
signed off as one database. The RTL top level ``doris_chip`` holds
the pads and the core ``doris_core``. No hardened partition is used, because a
flat layout of this size runs quickly and leaves no budgets between levels.

The number of correlator lanes ``LANES`` (default 2, legal 2 to 6) is the one
size parameter. It is a parameter of ``doris_core`` and reaches only the
correlator. It was set once, after the first synthesis, to the lane count
whose size lies nearest the planned 33,000 cells. That synthesis gave 50,185
cells with 2 lanes and 54,009 with 4 (run R01), so ``LANES`` is fixed at 2,
and one estimate takes 131,100 cycles (section 1.3). The counts for each
lane count are in the run record of the trial synthesis.

1.1  Data flow
============================================================

Samples travel from the tuner pads on the west side through demodulation and
background measurement in the centre of the core. Station results go north to
the station table and the rank lists, which the host reads. Audio for a switch
goes east to the histories and the correlator, and the MPX output leaves on the
east side. The stages of one tuner path and their output rates are listed
below.

===============  =========================  ======================================  ========
stage            module                     output                                  rate
===============  =========================  ======================================  ========
tuner receiver   tuner_rx                   32-bit word {I, Q} in the tuner clock   912 kS/s
word handoff     word_handoff               the same word in the core clock         912 kS/s
channel filter   chan_filter                complex 16-bit baseband                 228 kS/s
discriminator    cordic_disc                field strength and MPX                  228 kS/s
audio decimator  audio_decim                mono audio                              57 kS/s
history          history                    circular buffer of 1,024 audio samples  57 kS/s
output stage     output_stage, output_fifo  MPX sample                              228 kS/s
MPX transmitter  mpx_tx                     32-bit MPX frame                        228 kHz
===============  =========================  ======================================  ========

Both tuner paths are built alike up to the histories. The foreground path
feeds the output stage and the foreground quality figures. The background path
feeds the quality unit, the RDS demodulator and the hop sequencer, which write
one record per channel into the station table. The foreground select
``fg_sel`` (0 for tuner A) chooses which tuner is the foreground and is owned
by the switch control.

1.2  Rates and cycle budgets
============================================================

Every processing unit runs on ``clk_core`` at 117.6 MHz (8.503 ns). The
tuner words arrive at 29.184 MHz / 32 = 912 kS/s. The channel filter decimates
by 4 to 228 kS/s, the MPX rate, and the audio decimator by 4 again to 57 kS/s.
The core cycles available for each sample follow from these rates and are
listed below.

========================================  ================================================  ==========
quantity                                  derivation                                        value
========================================  ================================================  ==========
core cycles per tuner word                117.6 MHz / 912 kS/s                              128.9
core cycles per filter output, each path  117.6 MHz / 228 kS/s                              515.8
core cycles per CORDIC result             two paths share one CORDIC, 117.6 MHz / 456 kS/s  257.9
core cycles per audio sample              117.6 MHz / 57 kS/s                               2,063.2
MPX frame length                          32 / 7.296 MHz                                    4.386 us
RDS bit period                            48 audio samples at 57 kS/s (1,187.5 bit/s)       842.1 us
fastest accepted word rate                one word per 32 core cycles and tuner             3.675 MS/s
========================================  ================================================  ==========

The datapath accepts tuner words at up to the last rate in the table, which is
4.03 times the nominal rate. That rate serves simulation only, where
testbenches use it to fill the histories quickly. The only tuner clock
supported is 29.184 MHz, the clock at which the port budgets of section 11 are
timed. The sample-exact arithmetic does not depend on the word rate. The
arithmetic on arrival times, which are counted in core cycles, meets its
figures only at the nominal rate (section 2.13).

1.3  Delay estimate
============================================================

One estimate correlates a window of 512 samples of path A (samples 256 to 767
of its 1,024) against 512 samples of path B for every lag from -256 to +255.
That is 512 lags of 512 products each, or 262,144 products. Each lane computes
one lag of a group of ``LANES`` lags, so the correlation takes 512 x
ceil(512/LANES) cycles. The correlator adds cycles for its start, the peak
search of the last group and the final arithmetic, and takes::

    N = 512 x ceil(512 / LANES) + 2 x LANES + 24 cycles

from the edge that takes its start to the edge that sets done. A request that
reaches the switch control in cycle t sets ``IRQ.EST_DONE`` in cycle t + 4 + N
(doris Interface Specification, section 8.7). The figures for every legal lane
count are listed below.

=====  ===========  =======  ==========================
LANES  correlation  N        duration of N at 117.6 MHz
=====  ===========  =======  ==========================
2      131,072      131,100  1.115 ms
3      87,552       87,582   0.745 ms
4      65,536       65,568   0.558 ms
5      52,736       52,770   0.449 ms
6      44,032       44,068   0.375 ms
=====  ===========  =======  ==========================

The sign-off goal for one estimate at 2 lanes is 132,000 cycles. The workload
run measures the estimate at the pins, from the rise of ``sts_switch`` to the
rise of ``sts_irq`` with ``IRQ_EN.EST_DONE`` alone set, and prints it as
``FIGURE estimate_cycles``. That is the time from the setting of
``STATUS.EST_BUSY`` to that of ``IRQ.EST_DONE``, N + 3 = 131,103 cycles at 2
lanes as run R21 measured, which leaves a margin of 897 cycles. The request to
``IRQ.EST_DONE`` takes one cycle more, 131,104 cycles. With 3, 5 or 6 lanes the
last group reaches past lag +255, and those lanes are left out of the peak
search.

1.4  Buffer sizes
============================================================

The sizes of the buffers follow from the lag range and the sample rates. The
main figures are listed below.

==========================================  =============================================  ==============================
buffer                                      size                                           span
==========================================  =============================================  ==============================
history, each path                          512 words x 32 bits, two audio samples a word  1,024 samples, 17.96 ms at 57
                                                                                           kS/s
lag range                                   -256 to +255 audio samples                     4.49 ms each way
valid peak lags                             -254 to +253 audio samples                     at most 254 x 4 = 1,016 MPX
                                                                                           samples
MPX delay line (history A during a switch)  1,024 MPX samples                              4.49 ms at 228 kS/s
delay applied                               at most 1,016 MPX samples                      4.46 ms, 8 samples left for
                                                                                           interpolator taps
output FIFO                                 8 MPX samples                                  35.1 us
==========================================  =============================================  ==============================

The delay line therefore covers the largest valid lag with room for the
interpolator. A history refills in 17.96 ms after its fill counter is cleared
(4.49 ms at the fastest accepted word rate).

------------------------------------------------------------
2  Units
------------------------------------------------------------

The units are listed below in data-flow order, with the clock each one runs
on. Units on ``clk_core`` are reset by the core datapath reset unless stated.

====================  =============  =============  ==========================================================
unit                  module         clock          function
====================  =============  =============  ==========================================================
tuner receiver (x2)   tuner_rx       tuner          deserializes one 32-bit word a frame and hands it over
                                                    with a held register and a toggle
word handoff (x2)     word_handoff   core           synchronizes the toggle and takes the held word into the
                                                    core clock
channel filter (x2)   chan_filter    core           128-tap symmetric decimating FIR, 912 to 228 kS/s complex,
                                                    delay line in a 64x64 SRAM
discriminator         cordic_disc    core           one vectoring CORDIC shared by both paths, field strength
                                                    and MPX
quality unit          quality        core           field strength, multipath and adjacent-channel energy of
                                                    the background path, field strength and multipath of the
                                                    foreground path
RDS demodulator       rds_demod      core           57 kHz mixing, biphase symbol and bit timing, block sync,
                                                    PI code of the background path
hop sequencer         hop_seq        core           steps the background tuner over the band, waits for
                                                    settling, dwells and writes one station record per channel
SPI master            spi_master     core, spi_clk  sends the tuner commands on the control SPI
station table         station_table  core           256 x 64-bit records in SRAM, one per 100 kHz channel,
                                                    shared by sequencer, sorter and host
sorter                sorter         core           ranks the channels by score into the back rank list and
                                                    swaps it with the front list that the host reads
audio decimator (x2)  audio_decim    core           MPX to mono audio, lowpass and decimation by 4 to 57 kS/s
stamp counter         stamp_counter  core           free-running 32-bit count of core cycles for arrival
                                                    stamps
history (x2)          history        core           1,024 audio samples in a 512x32 SRAM with a fill counter
                                                    and a stamp of the newest sample
correlator            correlator     core           LANES lanes of 16x16 multiply and 40-bit accumulate, peak,
                                                    fraction, level ratio and validity
switch control        switch_ctrl    core           accepts estimate and switch requests, runs the estimate
                                                    and sequences the switch, owns fg_sel
output stage          output_stage   core           rate conversion of path B, integer and fractional delay,
                                                    gain match, crossfade and mute ramp
output FIFO           output_fifo    core, mpx_clk  8-entry crossing of MPX samples into the MPX clock, slip
                                                    count
MPX transmitter       mpx_tx         mpx_clk        32-bit MPX frame serializer and frame tick
host ring             host_ring      ring_clk       48-bit shift register of the daisy-chained host ring
register file         reg_file       core           global registers and decoding of host accesses to the
                                                    units
clocks and resets     clk_rst        all            dividers, test clock multiplexers and reset synchronizers
====================  =============  =============  ==========================================================

The sections below give the function of each unit. Ports, registers, frames
and the outcome of requests that meet on one resource are specified in the
doris Interface Specification.

2.1  Tuner receiver and word handoff
============================================================

The tuner receiver runs on its tuner's forwarded clock. It registers
``tun?_fs`` and ``tun?_sd`` at the port, so its frame logic lags the pins by one
clock. A frame starts at any bit whose registered frame sync is 1, and the 32
bits are I[15] to I[0] and Q[15] to Q[0]. On the edge after the 32nd bit the
word {I, Q} is loaded into a held register and a toggle flips. The word then
stays unchanged for at least 32 clocks. A frame sync at any other bit restarts
the frame, and the frame in progress is lost. Release 1.2 counts these losses
as frame sync errors, as described below. Release 1.1 keeps no count.

The word handoff on the core side passes the toggle through a two-stage
synchronizer and takes the held word when the synchronized toggle differs from
its last-seen value. The word is then valid in the core 3 to 4 core cycles
after the toggle flips. The held word has been stable for at least two core
cycles by then, and it stays stable for the rest of the frame.

A reset of the tuner domain clears the toggle, which can look like a new word.
The handoff is therefore held unarmed while the tuner domain is in reset, from
the soft-reset request in the core until the synchronized reset status shows
the domain out of reset, and for 3 cycles after that and after the core
datapath reset. Its last-seen value follows the synchronized toggle meanwhile.
A word whose toggle flips while the handoff is unarmed is dropped, so words
are lost across a reset but never invented or repeated.

A restart is a registered frame sync that arrives while a frame is in
progress. The receiver keeps a bit ``restarted``, which a restart sets and the
end of a frame clears. A restart is counted as a frame sync error only while
``restarted`` is 0, so a run of restarts with no complete frame between them is
one error. With frames back to back, as the tuner sends them, this counts one
error for each loss: a stray sync cuts frame N short, and the true sync of
frame N + 1 then cuts the stray frame short, which held no tuner word. The
cases are listed below.

====================================================  ======  ==========
frame syncs seen by the receiver                      errors  words lost
====================================================  ======  ==========
one at clock 0 of each frame, frames back to back     0       0
one at clock 0 after a gap with no frame in progress  0       0
an extra one at clock k (1 to 31) of frame N          1       1
an extra one at clocks k and k + 1 of frame N         1       1
an extra one in frame N and another in frame N + 1    1       2
an extra one in frame N and another in frame N + 2    2       2
====================================================  ======  ==========

Each error flips the error toggle ``err_toggle``. The word handoff passes it
through a synchronizer of its own, armed as for the word toggle, and sends a
one-cycle error pulse to the register file 3 to 4 core cycles after the toggle
flips. The register file adds the pulse to ``FRAME_ERR.ERR_A`` or
``FRAME_ERR.ERR_B`` (doris Interface Specification, section 8.2). Two errors
are at least 33 tuner clocks apart, because only a frame end clears
``restarted``, at least 31 clocks after the restart that set it. Every error is
therefore counted, at the tuner clock of 29.184 MHz and at the word rate of
4.03 times the nominal that simulation uses. An error whose toggle flips while
the handoff is unarmed is lost, as a word is. What each reset alone does to the
errors is listed below.

=========  ================================  ============  ===================================================
reset      ``restarted``, ``err_toggle``     counts        errors in flight
=========  ================================  ============  ===================================================
SRST_TUNx  cleared in that tuner's receiver  kept          lost if the handoff is unarmed before its pulse,
                                                           2 core cycles after the request is written, the
                                                           cleared toggle counts nothing
SRST_CORE  kept                              kept          lost from the request until 3 core cycles after
                                                           the release, none is invented
rst_n      cleared                           cleared to 0  lost
=========  ================================  ============  ===================================================

A watchdog in the register file counts core cycles since the last word of each
tuner. After 4,095 cycles (34.8 us, about 32 frames) without a word it clears
``STATUS.TUNA_ALIVE`` or ``STATUS.TUNB_ALIVE`` and sets ``IRQ.TUNA_STOPPED`` or
``IRQ.TUNB_STOPPED``.

Clock gating in these units follows one rule: a bank of 8 bits or more that
loads on one condition is clocked through its own clock gate, opened by that
condition, and every other register stays on the free clock of its domain.
The registers of one receiver and its handoff are clocked as in the table
below. The frame gate is also open while the tuner domain is in reset.

================  ====  ==================================  =============================================
clock             bits  registers                           gate enable, or reason for the free clock
================  ====  ==================================  =============================================
``u_frame_gate``  37    tuner_rx: shift, bit_count, active  registered frame sync, or a frame in progress
``u_word_gate``   32    tuner_rx: word                      end of frame
tuner clock       2     tuner_rx: fs_in, sd_in              port registers, loaded every cycle
tuner clock       2     tuner_rx: word_toggle, err_toggle   crossing toggles
tuner clock       1     tuner_rx: restarted                 below 8 bits
``u_word_gate``   32    word_handoff: word                  synchronized toggle changed, handoff armed
core clock        4     word_handoff: u_toggle_sync,        synchronizers
                        u_err_sync
core clock        4     word_handoff: toggle_seen, valid,   loaded every cycle
                        err_seen, frame_error
core clock        2     word_handoff: settle                below 8 bits
================  ====  ==================================  =============================================

In release 1.1 the receiver has no ``err_toggle`` or ``restarted`` and the
handoff has no ``u_err_sync``, ``err_seen`` or ``frame_error``.

2.2  Channel filter
============================================================

Each tuner has its own channel filter, a 128-tap symmetric lowpass FIR that
decimates by 4 (912 to 228 kS/s). The taps are a Kaiser-windowed sinc (cutoff
110 kHz, beta 7.0) rounded to 16 bits, with a sum of exactly 2^17, and are held
in logic. I and Q are filtered alike. With x counted from the first sample
after the filter is ready, output m is::

    y[m] = sat16((2^16 + sum over k = 0 to 127 of h[k] x x[4m - 124 + k]) >> 17)

The 34-bit accumulator never wraps. The response is flat within 0.003 dB to
90 kHz, -3 dB at 106.7 kHz, -11.8 dB at the output Nyquist frequency of
114 kHz, and below -77 dB from 140 kHz.

The delay line of 128 samples is kept in a 64x64 SRAM with two samples a word,
written when the second sample of a pair arrives. A filter pass starts after
every second pair and reads the 64 words from the outside in, oldest and newest
first, adding the two samples of each symmetric tap pair before the multiply.
The SRAM grants one access a cycle in this order: the sample-pair write, a
window access, the clearing write and the pass reads. An output appears 73 core
cycles after its fourth input, plus one cycle for each access that cuts into
the pass. At the fastest accepted word rate a pass, its two pair writes and the
window accesses fit in the 128 cycles of an output with more than 60 to spare.
After the core datapath reset the filter writes 0 into its 64 words, one a
cycle, and then raises its ready signal.

Each stage of the multiply-accumulate datapath is clocked through its own gate,
opened by the valid of that stage, and the older sample of a pair has a gate
of its own. These gates are also open while the core datapath reset is
asserted. The 398 gated and 97 free bits of one filter are listed in the table
below.

================  ====  ========================================  =========================================
clock             bits  registers                                 gate enable, or reason for the free clock
================  ====  ========================================  =========================================
``u_low_gate``    32    low_sample                                first sample of a pair accepted
``u_first_gate``  64    first_word                                word j of a tap pair read
``u_pre_gate``    102   pre_even_i, pre_even_q, pre_odd_i,        word 63 - j of a tap pair read
                        pre_odd_q, tap_even, tap_odd, pre_first,
                        pre_last
``u_mult_gate``   100   low_i, high_i, low_q, high_q              pre-added pair valid, even or odd tap
``u_acc_gate``    68    acc_i, acc_q                              products valid
``u_out_gate``    32    out_i, out_q                              last accumulate of a pass done
core clock        12    ram_en, ram_we, ram_addr, mask_high,      SRAM port registers, loaded every cycle
                        mask_low, write_pair, write_host
core clock        21    kind_1 to kind_3, pair_1 to pair_3        read tags, loaded every cycle
core clock        33    reg_ack, reg_rdata                        register response, loaded every cycle
core clock        7     pre_valid_even, pre_valid_odd,            valid pipeline, loaded every cycle
                        mult_valid, mult_first, mult_last,
                        acc_done, out_valid
core clock        2     sample_phase                              below 8 bits
core clock        7     write_addr, ready                         below 8 bits
core clock        12    step, base                                6 bits each, with loads of their own
core clock        3     host_pending, compute_request, computing  below 8 bits
================  ====  ========================================  =========================================

2.3  CORDIC discriminator
============================================================

One vectoring CORDIC serves both paths. A sample is loaded as x = 16 I and
y = 16 Q into 22-bit registers with 4 guard bits, rotated by pi first when I is
negative, and then rotated in 16 iterations with arctangent steps in units of
2^-20 turn. The magnitude is K x sqrt(I^2 + Q^2) with K = 1.6468, saturated to
16 bits unsigned, so a full-scale tone reads 53,960. The phase is a 16-bit
fraction of a turn. The MPX sample is the phase difference to the previous
sample of the same path, modulo 2^16, taken as a signed 16-bit value. One MPX
step is thus 2^-16 turn per sample at 228 kS/s, or 3.479 Hz of frequency
deviation, and a deviation of 75 kHz reads about 21,558.

A sample takes 17 engine cycles, and the result appears 19 cycles after its
input. When both paths present a sample in the same cycle, path A is served
first and path B next, 36 cycles after its input. Both paths together use 34 of
every 516 core cycles at the nominal rate.

The iteration registers and the results of each path are clocked through
gates of their own, which are also open while the core datapath reset is
asserted. The table below lists the 160 gated and 11 free bits.

===================  ====  ================================  =========================================
clock                bits  registers                         gate enable, or reason for the free clock
===================  ====  ================================  =========================================
``u_engine_gate``    64    x, y, z                           start of a sample, or engine busy
``u_a_result_gate``  48    a_mag, a_mpx, a_phase             last iteration of a path A sample
``u_b_result_gate``  48    b_mag, b_mpx, b_phase             last iteration of a path B sample
core clock           6     busy, path_b, step                below 8 bits
core clock           2     a_pending, b_pending              below 8 bits
core clock           3     finish, a_out_valid, b_out_valid  loaded every cycle
===================  ====  ================================  =========================================

2.4  Quality unit
============================================================

The quality unit measures over windows of 2^W CORDIC magnitudes. The window is
2,048 samples (8.98 ms) for the background path and 1,024 samples (4.49 ms)
for the foreground path after reset, and it can be set from 16 samples to
16,384 (71.9 ms). Its three figures are 8-bit codes:

* Field strength is 16 x log2 of the mean magnitude, or 0.376 dB a step.
* Multipath is 256 times the mean deviation of the envelope over the mean
  envelope, where the deviation of each magnitude is its distance from a leaky
  average (gain 1/64). It is 255 when the deviation reaches the envelope.
* Adjacent-channel energy is 8 x log2 of the mean raw power outside the filter
  passband, also 0.376 dB a step. It is the power of the 4 x 2^W raw words
  less 4 times the power of the 2^W filter outputs over the same time.

A background measurement starts on ``bg_start`` from the hop sequencer after a
retune and ends 10 to 45 cycles after its last sample with ``bg_done`` and the
three codes. The foreground path is measured in back-to-back windows with one
envelope average, and each window updates the strength and multipath sent on
``mpx_qd``. A change of the foreground select restarts the foreground windows
and cancels a background measurement. One shared engine computes the codes,
the foreground first when both wait. The exact codes are given in the doris
Interface Specification, section 8.3.

The quality unit has 19 clock gates over 500 bits, and 70 bits stay on the
core clock. A synchronous clear of a bank is part of its gate enable, and
every gate is also open while the core datapath reset is asserted. The banks
marked per role exist once for the foreground and once for the background
role, each with its own gate, and the bit counts include both.

=====================  ====  =======================================  ==============================================
clock                  bits  registers                                gate enable, or reason for the free clock
=====================  ====  =======================================  ==============================================
``u_config_gate``      8     bg_window_cfg, fg_window_cfg             write of ``QUAL_CONFIG``
``u_total_gate``       92    role_count, role_sum_mag (per role)      window cleared, or magnitude accepted
``u_average_gate``     44    role_average (per role)                  magnitude accepted, window not cleared
``u_deviation_gate``   60    role_sum_dev (per role)                  window cleared, or magnitude accepted after
                                                                      the first of a restart
``u_raw_count_gate``   18    raw_count                                ``bg_start``, or raw word accepted
``u_filt_count_gate``  16    filt_count                               ``bg_start``, or filter output accepted
``u_operand_gate``     17    operand, operand_filt                    squarer step
``u_partial_gate``     49    partial_low, partial_high, partial_filt  operand valid
``u_energy_gate``      49    sum_energy                               ``bg_start``, or partial products valid
``u_job_gate``         35    engine_role, job_window, divisor         engine start
``u_quotient_gate``    8     quotient                                 engine start, or divide step
``u_work_gate``        48    work                                     engine start, divide step, or normalising step
``u_strength_gate``    8     strength_result                          strength normalised
``u_adjacent_gate``    8     adjacent_result                          adjacent-channel energy normalised
``u_bg_result_gate``   24    bg_strength, bg_multipath, bg_adjacent   background result published
``u_fg_result_gate``   16    fg_strength, fg_multipath                foreground result published
core clock             2     fg_sel_seen, config_written              loaded every cycle
core clock             10    role_fresh, role_window (per role)       below 8 bits
core clock             5     raw_pending, filt_pending,               below 8 bits
                             square_active, square_filt,
                             square_second
core clock             3     operand_valid, partial_valid, bg_done    loaded every cycle
core clock             2     bg_measuring, bg_request                 below 8 bits
core clock             13    engine_state, divide_step, shift_count   3, 4 and 6 bits, with loads of their own
core clock             2     bg_valid, fg_valid                       below 8 bits
core clock             33    reg_ack, reg_rdata                       register response, loaded every cycle
=====================  ====  =======================================  ==============================================

2.5  RDS demodulator
============================================================

The RDS demodulator follows the background path's MPX signal at 228 kS/s. It
mixes the 57 kHz subcarrier to complex baseband, decimates by 24 with a
second-order CIC filter, and applies a biphase matched filter at 8 samples per
bit. The bit timing is the phase of the 8 with the most energy, and each bit is
decided differentially against the previous symbol, without carrier recovery.
Block sync is found with the syndrome of the last 26 bits against the offset
words A, B, C, C' and D, and is lost after ``LOSS_LIMIT`` bad blocks in a row.
There is no error correction. The PI code is the information word of block A,
confirmed by two equal A blocks. All arithmetic is integer, and the reference
model is exact to the bit.

A retune restarts the demodulator. A PI code is then confirmed 24,900 to
45,100 MPX samples later (109 to 198 ms), depending on where the stream starts
in a group. The upper figure includes one bit (192 samples) for the first bit
decided after the restart, which is compared with a cleared symbol and always
reads 0. Each window that matches an offset word falsely before sync holds the
search for one block, until that candidate is checked, so that the search
passes over at most one block end; each such match raises the upper figure by
26 bits (4,992 samples). Their number depends on the data of the stream. When
the window at that check matches the next offset word as well, the demodulator
syncs falsely and searches again after ``LOSS_LIMIT`` bad blocks in a row, and
the upper figure rises by 26 bits for the false candidate and for each of
those bad blocks. The demodulator accepts one sample every two core cycles at
most.

Each register bank of the demodulator is clocked through its own gate on
``clk``, opened by the bank's load condition, by a retune (a synchronous
clear) and during reset. The 23 gates hold 784 bits, and 56 bits run on the
free clock. The gates are listed below.

=============================  ==============================================  =======  ========================================
gate                           registers                                       bits     opened by
=============================  ==============================================  =======  ========================================
``u_input_gate``               mixer phase, decimation count, low halves of    42       ``in_valid``
                               integrator 2, carries, high-half operands
``u_low_i_gate``               low half of integrator 1, I                     13       ``in_valid`` on an I sample
``u_low_q_gate``               low half of integrator 1, Q                     13       ``in_valid`` on a Q sample
``u_high_gate``                high halves of integrator 2                     26       ``high_pending``
``u_high_i_gate``              high half of integrator 1, I                    13       ``high_pending`` on an I sample
``u_high_q_gate``              high half of integrator 1, Q                    13       ``high_pending`` on a Q sample
``u_comb1_gate``               first comb values and delays                    72       first comb step
``u_comb2_gate``               second comb delays                              36       second comb step
``u_rotate_gate``              bit history and matched filter                  186      second comb step or a rotation
``u_abs_gate``                 ``abs_i``, ``abs_q``                            26       absolute-value steps, or an order step
                                                                                        that swaps
``u_level_gate``               ``level``                                       14       level steps
``u_level_differ_gate``        ``level_differ``                                14       differential level step
``u_energy_gate``              timing energy of the 8 phases                   120      energy step
``u_best_gate``                ``best_value``, ``best_phase``                  18       best step with a new best phase
``u_hysteresis_gate``          ``hysteresis_limit``                            16       best step at the bit phase
``u_bit_gate``                 previous symbol, bit window, syndrome           62       bit decision
``u_candidate_gate``           candidate position and word                     18       new candidate block
``u_pi_last_gate``             last A-block word and its flag                  17       good A block
``u_pi_gate``                  ``pi``, ``pi_valid``                            17       A block equal to the last one
``u_good_gate``                ``good_blocks``                                 16       count below saturation, or counter clear
``u_bad_gate``                 ``bad_blocks``                                  16       count below saturation, or counter clear
``u_acquisitions_gate``        ``acquisitions``                                8        count below saturation, or counter clear
``u_losses_gate``              ``losses``                                      8        count below saturation, or counter clear
=============================  ==============================================  =======  ========================================

The registers on the free clock are listed below with their reasons.

=====  ==================================================  ==================================================
bits   registers                                           reason for the free clock
=====  ==================================================  ==================================================
28     ``stage``, ``high_pending``, ``comb_go``,           load every cycle (step shift register and strobes)
       ``bit_strobe``, ``evt_pi``, ``reg_ack``
28     ``sync``, ``candidate``, ``position``,              each below the 8-bit gate minimum, so each keeps
       ``block_count``, ``bad_run``, ``phase``,            its own load enable
       ``bit_phase``, ``gap``, ``decide``, ``loss_limit``
=====  ==================================================  ==================================================

2.6  Hop sequencer and SPI master
============================================================

With ``CTRL.SCAN_RUN`` set, the hop sequencer steps the background tuner over
the channels from ``SCAN_FIRST`` to ``SCAN_LAST``. For each channel it clears
the background history's fill counter, sends a TUNE command, waits the settle
time, reads the tuner status, restarts the RDS demodulator, the quality unit
and the history fill, dwells, and writes one 64-bit record into the station
table. A host retune runs the same step on one channel. The settle and dwell
times count in units of 256 core cycles (2.177 us). The reset dwell of 249.7 ms
covers a PI code with up to two false syndrome matches before sync (at most
55,100 MPX samples, 242 ms, section 2.5).
The fill counter is cleared before the tuner moves, so that no switch can be
accepted on audio of the old channel.

From the acceptance of a switch until the switch ends or fails, the sequencer
is held and sends no command, and host retune requests are refused. When the
hold ends, the interrupted step is discarded and measured again on the new
background tuner.

The SPI master sends one 24-bit command for each request of the sequencer and
returns the 16 status bits read during the last 16 clocks. Its control runs in
the core clock and advances once per ``spi_clk`` period. Only three boundary
registers run on ``spi_clk``: select and data out on the falling edge and data
in on the rising edge. The core and ``spi_clk`` registers exchange data as
related synchronous clocks. ``spi_sck`` is ``spi_clk`` through a clock gate
enabled by the select register, so it pulses only during a command.

Every register bank of the hop sequencer and the SPI master with one load
enable of at least 8 bits is clocked through its own clock gate on
``clk_core``, and each configuration register has a gate opened by its write
strobe. The gates and the registers left on a free clock are listed below.

=====  ===============  ================================  ====  ================================================
unit   gate             registers                         bits  opened by, or reason for the free clock
=====  ===============  ================================  ====  ================================================
u_hop  u_range_gate     ``SCAN_FIRST``, ``SCAN_LAST``     16    write of ``RANGE``
u_hop  u_settle_gate    settle time                       16    write of ``SETTLE``
u_hop  u_dwell_gate     dwell time                        20    write of ``DWELL``
u_hop  u_host_gate      host retune channel               8     accepted write of ``HOST_TUNE``
u_hop  u_timer_gate     step timer                        20    timer clear, or prescaler at 255 below the limit
u_hop  u_step_gate      step channel, tuner and kind      10    start of a step
u_hop  u_next_gate      next scan channel                 8     start of a pass, or record written by a scan
u_hop  u_pass_gate      pass count                        8     last record of a pass
u_hop  u_status_gate    tuner status, settled flag        17    status command done
u_hop  u_quality_gate   quality figures and their flag    25    quality result, or start of the dwell
u_hop  u_held_gate      RDS sync, PI code and its flag    18    entry into the record state
u_spi  u_shift_gate     command shift register            24    command taken, or bit sent
u_spi  u_status_gate    command status                    16    status bit sampled
u_hop  free clock       prescaler                         8     counts every cycle
u_hop  free clock       state, requests, pulses, flags    16    banks under 8 bits, or loaded every cycle
                        and read acknowledge
u_spi  free clock       control and step count            11    banks under 8 bits, or loaded every cycle
u_spi  free clock       boundary registers                3     single bits on ``spi_clk``
=====  ===============  ================================  ====  ================================================

In all, 206 bits sit behind 13 gates and 38 bits run on a free clock.
``u_spi_sck_gate`` forms the forwarded SPI clock and clocks no register of
the chip.

2.7  Station table
============================================================

The station table holds one 64-bit record for each 100 kHz channel in a 256x64
SRAM, with record r for channel r. It has three requesters: the hop sequencer
writes whole records, the sorter reads them, and the host reads and writes
halves through a window. The SRAM performs one access a cycle, granted by fixed
priority to the clear after reset, the host, the sequencer and the sorter in
that order. A granted access is performed in the next cycle, so accesses take
effect in the order granted. A sequencer write is acknowledged one cycle after
its grant and a sorter read three cycles after, and every write and host write
pulses ``table_changed`` to the sorter.

After the core datapath reset the table writes zero into all 256 records, one a
cycle, and then raises its ready signal. Record formats and the outcome of
collisions are given in the doris Interface Specification, sections 9.2 and 10.

The station table's gates and its registers on the free clock are listed
below.

==============  ===========================  ====  ===============================================
gate            registers                    bits  opened by, or reason for the free clock
==============  ===========================  ====  ===============================================
u_clear_gate    clear address, ready         9     clear after reset
u_data_gate     SRAM write data              64    clear, host write or sequencer write granted
u_read_gate     host read data               32    host read data returned, or ``reg_ack``
free clock      SRAM request, mask select    12    loaded every cycle
free clock      acknowledge and read stages  13    loaded every cycle
==============  ===========================  ====  ===============================================

The host read data is zero except in the cycle after a read returns. That
cycle always raises ``reg_ack``, so the read gate also opens on ``reg_ack`` to
return the register to zero. In all, 105 bits sit behind 3 gates and 25 bits
run on the free clock.

2.8  Sorter
============================================================

The sorter keeps two rank lists of 256 x 16 bits in two SRAMs. It ranks all 256
records into the back list by insertion while the host reads the front list,
and then swaps the two lists. Pass k inserts record k among the k entries
already in the back list. It reads the entries in turn, compares each with a
carried key, and writes the carried key back wherever the carried key ranks
higher, carrying the displaced entry on. Reads and writes alternate on the
single port, so pass k takes 2k + 4 cycles. The 256 passes take 66,304 cycles,
and with the record fetches at the start a sort takes 66,315 cycles (0.564 ms)
from start to swap. The record for the next pass is fetched from the table
while the current pass runs.

The compare and write-back into a rank list is a loop of one cycle by design
and is not pipelined. It runs from the read-data register of the SRAM wrapper
through the list select and a 16-bit compare to the carry register and the SRAM
request registers.

A sort starts when the table has changed or the host asks for one, unless the
host holds the sorter. A change during a sort leads to another sort after the
swap. The swap waits for host window reads in flight. After the core datapath
reset both lists are cleared in 256 cycles. The score and the ordering are
given in the doris Interface Specification, section 9.3.

The sorter's gates and its registers on the free clock are listed below.

==============  ============================  ====  ==============================================
gate            registers                     bits  opened by, or reason for the free clock
==============  ============================  ====  ==============================================
u_fetch_gate    record fetch count            9     sort start or record returned
u_sum_gate      score sum, channel            19    record returned
u_key_gate      next key                      16    score valid
u_index_gate    pass index                    8     sort start or pass end
u_step_gate     pass step                     10    pass start or pass active
u_carry_gate    carried key                   16    pass start or write-back
u_write_gate    rank list write data          16    write-back
u_swap_gate     swap count                    16    swap
u_clear_gate    clear address, ready          9     clear after reset
u_read_gate     register read data            32    read data returned, or ``reg_ack``
free clock      rank list request registers   20    loaded every cycle
free clock      state, flags and valids       10    banks under 8 bits
free clock      read stages, ``reg_ack``      4     loaded every cycle
==============  ============================  ====  ==============================================

The write-back decision of the compare loop opens the carry and write-data
gates, so the one-cycle loop ends at those gates' enables, whose clock
branch is early. The read gate follows the rule of the station table. In
all, 151 bits sit behind 10 gates and 34 bits run on the free clock.

2.9  Audio decimator
============================================================

Each path has an audio decimator that turns the MPX signal into mono audio at
57 kS/s. It is a 48-tap symmetric lowpass FIR decimating by 4, with the taps a
Kaiser-windowed sinc (-6 dB at 16 kHz, beta 5.5) rounded to 16 bits and
summing to exactly 2^16. Each product is rounded down to 2^-8, and output m
is::

    a[m] = sat16((128 + sum over k = 0 to 47 of floor(g[k] x x[4m + 3 - k] / 256)) >> 8)

The response is within 0.36 dB to 10 kHz, -3 dB at 14.0 kHz, -13.7 dB at the
19 kHz pilot and below -60.7 dB from 28.5 kHz, the output Nyquist frequency.
The filter has a transposed polyphase form with 12 accumulators and one
multiplier, and an output appears 16 cycles after its fourth input.

Each stage of the decimator is clocked through its own gate, which is also
open while the core datapath reset is asserted. The table below lists the
396 gated and 13 free bits of one decimator.

==================  ====  ====================================  =========================================
clock               bits  registers                             gate enable, or reason for the free clock
==================  ====  ====================================  =========================================
``u_sample_gate``   16    sample                                input valid
``u_coeff_gate``    16    coeff                                 tap issued
``u_product_gate``  48    low, high                             coefficient valid
``u_ring_gate``     300   ring (12 accumulators)                products valid, or output emitted
``u_out_gate``      16    out_audio                             output emitted
core clock          3     phase, emit_round                     below 8 bits
core clock          5     issuing, slot                         below 8 bits
core clock          5     coeff_valid, coeff_emit, mult_valid,  loaded every cycle
                          mult_emit, out_valid
==================  ====  ====================================  =========================================

2.10  Stamp counter and history
============================================================

The stamp counter is a free-running 32-bit count of core cycles. It wraps
after 36.5 s, and only differences of two stamps are used.

Each history keeps the latest 1,024 audio samples of its path in a 512x32 SRAM
as a circular buffer. Sample index p lives in word p >> 1, in bits 15:0 for
even p and 31:16 for odd p. A new sample is written at the write index, which
then counts up modulo 1,024, so once the history is full the write index points
at the oldest sample. A granted window write of word w sets the write index to
sample 2w + 2, modulo 1,024, and a refused one leaves it unchanged. With each
sample the history keeps the stamp of its arrival. A sample is captured in its
own cycle and never delayed. It is dropped while the history is frozen, while
the output stage borrows it, or while it is cleared after reset.

The fill counter counts captured samples up to 1,024, where the history is
full. It is cleared by a retune of the path's tuner, a window write, the end of
any estimate, the end of a borrow (history A after a switch), and the core
datapath reset. A clear and a capture in the same cycle leave 0. At the start
of an estimate both histories are frozen in the same cycle, which keeps the
fill counter, the write index and the newest stamp unchanged.

The SRAM grants one access a cycle in this order: a correlator read (only while
frozen), a capture, a window access, a delay-line access and the clearing write.
After the core datapath reset the history writes 0 into its 512 words, one a
cycle, and then raises its ready signal.

During a switch the output stage borrows history A as the integer delay line of
the MPX signal. The output stage reads and writes single samples through its
own port. A write is acknowledged one cycle after the request and a read three
cycles after, and a window access in the same cycle goes first. History A is
never frozen while it is borrowed.

The stamp counter counts every cycle, so its 32 bits run on the free clock.
The gates of each history and its registers on the free clock are listed
below.

==============  ============================  ====  ==============================================
gate            registers                     bits  opened by, or reason for the free clock
==============  ============================  ====  ==============================================
u_request_gate  SRAM write flag and address   10    any SRAM grant
u_data_gate     SRAM write data and mask      64    capture, window, delay-line or clear grant
u_clear_gate    clear address, ready          10    clear grant
u_capture_gate  newest stamp                  32    capture
u_index_gate    write index                   10    capture or granted window write
u_fill_gate     fill counter                  11    fill clear, or capture below full
free clock      SRAM enable                   1     loaded every cycle
free clock      borrow edge, response stages  13    loaded every cycle
free clock      window and delay-line busy    2     single bits
==============  ============================  ====  ==============================================

In all, each history has 137 bits behind 6 gates and 16 bits on the free
clock.

2.11  Correlator
============================================================

The correlator has ``LANES`` lanes. Lane k of group g computes lag L = -256 +
LANES x g + k. Each lane is a two-stage 16x16 multiplier followed by a 40-bit
accumulator, whose add is a loop of one cycle by design and is not pipelined.
In each cycle one sample x of the path A window is copied into the operand
register of every lane, and the y samples of path B pass along a shift register
through the lanes. The first samples of the next group are caught in a shadow
register while they pass, so the groups follow without a gap. Each history read
returns two samples, so the correlator reads a history at most every second
cycle, with at most three reads in a row at a group change.

The samples are taken in their logical order, with index 0 the oldest and
1,023 the newest. The results are computed as follows.

1. R(L) is the sum over n = 0 to 511 of A[256 + n] x B[256 + n + L], in 40
   bits two's complement. The only input that wraps is A = B = -32768 in all
   512 products.
2. The peak is the first lag with the greatest R, with its neighbours R(L - 1)
   and R(L + 1).
3. The parabolic fraction is floor(abs(slope) x 512 / curve) with the sign of the
   slope, where slope = R(L + 1) - R(L - 1) and curve = 2 R(L) - R(L - 1) -
   R(L + 1). It is 0 at lags -256 and +255. Its unit is 1/1024 audio sample,
   which is 1/256 MPX sample.
4. The energies EA and EB are the sums of the squares of samples 256 to 767 of
   each history, and root_a and root_b their integer square roots.
5. The level check passes when R(L) > 0 and R(L) x 65,536 >= threshold x
   root_a x root_b, with the threshold in unsigned 0.16 format.
6. The level ratio is floor(root_F x 4,096 / root_G) in unsigned 4.12 format,
   with F the foreground and G the background history. It saturates at 0xFFFF.
7. The stamp difference D = stamp_B - stamp_A of the two newest samples, taken
   as a signed 32-bit value, must lie within -4,096 to +4,095 core cycles. The
   correction is sign(D) x floor((abs(D) x 32,527 + 32,768) / 65,536) in 1/256 MPX
   sample, where 32,527 = round(2^16 x 256 x 228 kHz / 117.6 MHz) because one
   MPX sample lasts 515.79 core cycles.
8. The delay of path B against path A is 1,024 x L + fraction + correction in
   1/256 MPX sample. The delay d of G against F is this value when tuner A is
   the foreground and its negative otherwise.

The energy uses one extra squarer on the same pipeline. The square roots, the
products for the level check, the stamp correction and the ratio are computed
by a sequential unit while later groups run. The estimate is valid when the lag
lies within -254 to +253, the level check passes, the stamp difference is in
range and the magnitude of the delay is at most 1,016 MPX samples.

Every register bank of the correlator is clocked through a clock gate of its
own, opened by the condition on which the bank loads. Each lane's accumulator
has a gate opened by the accumulate enable (``sum_valid``), and each lane's
operand, shift, shadow, multiplier and result registers have gates of their
own. The enables are derived from registers through short logic, except that
of the peak gate, which contains the 40-bit compare of the next result with
the peak. Every enable is 0 between estimates, so no bank is clocked while
the correlator is idle. The sequencer's state, step counter and ``busy`` stay
on the free clock, because the state holds while it waits, and behind a bank
gate synthesis would give it a second gate. The gates and flip-flops at 2
lanes are listed below, counted in the elaborated RTL with unused bits
removed. In all, 45 gates clock 1,184 flip-flops and 29 stay on the free
clock. Each further lane adds 7 gates and 208 bits.

================  =====  ====  ===============================================================
banks             gates  bits  load condition or reason
================  =====  ====  ===============================================================
fetch counters    5      57    start accepted, fill, run, end of the fill, end of a group
control pipeline  1      23    fill or run, or any valid bit still in the pipeline
fetch flags       3      30    valid of the stage before (fill or run)
sample streams    3      54    a fresh x word, a fresh y word, read data in fill or run
                               (``y_entry`` with the lane-stage flags)
each lane         7      208   read data in run (operand), lane stage in fill or run (shift),
                               first LANES steps of a group (shadow), lane stage in run
                               (first multiplier stage), ``product_valid``, ``sum_valid``
                               (accumulator), group end or a search step (result)
energy            3      120   energy group in run, ``square_part_valid``, ``square_valid`` or
                               a root step
peak search       4      180   start or a search step (``walk_lag``), unmasked step
                               (``previous``), a better candidate (``peak``, ``lag``,
                               ``left_value``), right neighbour wanted (``right_value``)
sequencer         12     304   start (stamp difference and foreground), and the states in which
                               each datapath register loads
free clock        0      29    fetch state (2 bits), peak-search count and flags (7), single-bit
                               sequencer flags, ``done`` and result flags (8), each group below
                               the 8-bit gate minimum with its enable kept. Sequencer state,
                               step counter and ``busy`` (12), as given above.
================  =====  ====  ===============================================================

2.12  Switch control
============================================================

The switch control accepts estimate and switch requests from the host and
checks them (section 3.1). It freezes both histories, starts the correlator one
cycle later, clears both fill counters when any estimate ends, passes delay and
gain to the output stage, flips ``fg_sel`` when a switch ends and drives
``switch_hold`` to the hop sequencer. A retune of either tuner clears that
path's fill counter one cycle later.

The switch control's gates and its registers on the free clock are listed
below.

================  ============================  ====  ==============================================
gate              registers                     bits  opened by, or reason for the free clock
================  ============================  ====  ==============================================
u_threshold_gate  ``THRESHOLD``                 16    write of ``THRESHOLD``
u_read_gate       register read data            32    register request, or ``reg_ack``
free clock        state, flags and pulses       19    banks under 8 bits
free clock        ``reg_ack``                   1     loaded every cycle
================  ============================  ====  ==============================================

The read data is zero except in the cycle after a read request, when
``reg_ack`` is set, so the read gate also opens on ``reg_ack`` to return it to
zero. In all, 48 bits sit behind 2 gates and 20 bits run on the free clock.

2.13  Output stage, output FIFO and MPX transmitter
============================================================

The output stage is paced by the MPX frame tick, which the MPX transmitter
toggles at each frame boundary and which is synchronized into the core. It is
never paced by tuner A's words, so a reset of tuner A alone leaves an output
from tuner B running. For each tick the output stage forms one sample within
at most 102 core cycles and writes it into the output FIFO. A tick can wait for
one other, so ticks as close as 129 core cycles are served, as with the tuner
clocks at 4 times their rate.

Times in the output stage are 24-bit values in 1/256 core cycle, taken from
the stamp counter. The frame period is measured over blocks of 16 ticks. Two
first-order tracking loops with a gain of 1/32 follow the tick times and the
arrival times of path B, and a loop reseeds when its error exceeds 64 core
cycles. Path A passes a 4-entry elastic buffer. Path B is kept in a ring of 16
samples and interpolated at the tick time (section 3.4). Both live paths then
pass a delay of 4 ticks, which gives the delay line room to interpolate around
delays of less than 4 samples.

The interpolator has 8 taps. Its kernel is a sinc function under a Kaiser
window (beta 6.0) over 4 samples on each side, tabulated in 64 steps per sample
in signed 1.14 format and interpolated linearly between the steps. The fraction
has 10 bits (1/1024 sample). A fraction of 0 gives an exact copy of the sample.
In the reference model the error against an ideal fractional delay is at most
-50.8 dB up to 59.4 kHz, and -63 dB at 19 kHz. These figures hold at the
nominal word rate. Path B is converted from arrival times counted in core
cycles, and its error against an ideal fractional delay was -56 to -77 dB at
the nominal rate. At four times that rate, with the tuners 600 to 2,300 ppm
apart, it was -32 to -42 dB.

The output FIFO carries the samples into ``mpx_clk``. It has 8 entries of 33
bits (mute flag, sample, field strength and multipath) and Gray-coded pointers.
Each side is reset by the OR of the MPX reset and the core datapath reset,
synchronized into its own clock. After a reset the transmitter sends muted
frames until the FIFO holds 4 entries, and it then sends one entry a frame. A
sample written at the tick of frame n is sent in frame n + 4.

The MPX transmitter runs on ``mpx_clk``. Its four output registers run on the
falling edge, so every output changes on the falling edge of ``mpx_sck``.

The output stage is clocked through 50 gates on ``clk``. Each bank has its
own gate, opened by its load condition and also during reset where the bank
has a reset. Each entry of the path A buffer and the path B ring has a gate
for its write. The four stages of the tap and multiplier pipeline are gated
by the valid bit that they load, and their data bits have no reset. The gates hold 1,315 bits, and
172 bits run on the free clock. The gates are listed below.

=============================  ==============================================  =======  ========================================
gate                           registers                                       bits     opened by
=============================  ==============================================  =======  ========================================
``u_period_gate``              ``period``                                      18       end of a 16-tick block with a valid
                                                                                        measure
``u_pickup_gate``              tick time and lock, live path A sample and      110      tick pickup
                               stamp, foreground and ``mpx_enable`` snapshot,
                               quality word, path B snapshot
``u_b_arrival_gate``           ``b_time``, ``b_lock``, ``b_newest``            29       ``b_valid``
``u_a_entry_gate`` (x4)        path A buffer entry, sample and stamp           4 x 32   ``a_valid`` at that entry
``u_b_entry_gate`` (x16)       path B ring entry                               16 x 16  ``b_valid`` at that entry
``u_divider_gate``             divider remainder, quotient and count           38       divider load or a divider step
``u_s1_gate``                  kernel value, slope and rest, tap sample        50       tap issue
``u_m0_gate``                  multiplier operands                             34       ``s1_valid`` or an operation load
``u_m1_gate``                  partial products                                52       ``m0_valid``
``u_m2_gate``                  ``product``                                     36       ``m1_valid``
``u_acc_gate``                 ``acc``                                         36       tap product, or accumulator clear
``u_dividend_gate``            ``dividend``                                    24       path B or path A preparation step
``u_b_live_gate``              ``b_live``, ``b_live_valid``                    17       end of the path B interpolation
``u_applied_gate``             ``applied``                                     23       end of the path A division
``u_offset_gate``              ``lag``, ``whole``, ``fraction``                21       second setup step
``u_count_gate``               ramp and crossfade step ``count``               16       a step of the switch state at the FIFO
                                                                                        write
``u_write_pointer_gate``       ``write_pointer``                               10       line write, or switch setup
``u_recorded_gate``            ``recorded``                                    11       line write below saturation, or switch
                                                                                        setup
``u_read_base_gate``           ``read_base``                                   10       line write
``u_address_gate``             delay line address                              10       line write start or line read
``u_wdata_gate``               delay line write data                           16       line write start
``u_line_value_gate``          ``line_value``                                  16       end of the delay line interpolation
``u_level_gate``               ``level_q``                                     16       end of operation 0
``u_gained_gate``              ``gained``                                      16       end of operation 1
``u_mix_gate``                 ``mix``                                         16       end of operation 2
``u_out_value_gate``           ``out_value``                                   16       end of operation 3
``u_depth_gain_gate``          ``depth_gain``                                  16       end of operation 4
``u_accept_gate``              switch parameters taken at accept               63       switch accept
``u_shift_gate``               4-tick delays of both paths and their outputs   170      shift step
``u_config_gate``              ``ramp_log``, ``xfade_log``, ``gain_enable``    9        register write at offset 0x00
``u_depth_gate``               ``mute_depth``                                  16       register write at offset 0x01
``u_slip_gate``                ``slip_count``                                  16       slip below saturation, or register write
                                                                                        at offset 0x03
=============================  ==============================================  =======  ========================================

The output stage's registers on the free clock are listed below with their
reasons.

=====  ==================================================  ==================================================
bits   registers                                           reason for the free clock
=====  ==================================================  ==================================================
8      frame and underrun synchronizers, ``frame_seen``,   crossing from ``mpx_clk`` (synchronizers and
       ``frame_primed``, ``under_seen``, ``under_primed``  toggle receivers)
28     ``measure``, ``gap``                                count every cycle up to saturation
91     ``tick_pred``, ``b_pred``, pipeline valid and tap   load every cycle
       bits, ``sw_done``, ``sw_fail``, ``evt_slip``,
       ``reg_ack``, ``reg_rdata``
45     ``step``, ``sstate``, ``b_count``, path A           each below the 8-bit gate minimum, so each keeps
       pointers, count and run flag, and the other         its own load enable
       sequencer and switch control bits
=====  ==================================================  ==================================================

The output FIFO has one gate on the core clock for each of its 8 entries of 33
bits (``u_entry_gate``), opened by an accepted write at that entry, so 264
bits are gated. The MPX transmitter has no gate. The bits of the FIFO and the
transmitter on free clocks are listed below.

=====  ==================================================  ==================================================
bits   registers                                           reason for the free clock
=====  ==================================================  ==================================================
8      ``wr_gray``, ``rd_gray``                            crossing sources into the other clock's
                                                           synchronizers
16     pointer synchronizers                               synchronizers
8      ``wr_bin``, ``rd_bin``                              4 bits each, below the 8-bit gate minimum
2      ``frame_toggle``, ``underrun_toggle``               crossing sources into the core clock's
                                                           synchronizers
5      ``bit_count``                                       counts every ``mpx_clk`` cycle
32     ``sample_shift``, ``quality_shift``                 shift every cycle
4      ``mpx_fs``, ``mpx_sd``, ``mpx_qd``, ``mpx_mute``    port registers, load on every falling edge
3      ``started``, ``running``, ``frame_mute``            below the 8-bit gate minimum
=====  ==================================================  ==================================================

2.14  Host ring and register file
============================================================

The host ring is a 48-bit shift register on ``ring_clk``. A complete frame is
passed to the core, where the register file decodes the address and either
serves it or sends it on the internal register bus to the unit that owns the
address. The response goes back into the ring and is shifted out during the
next frame. The ring and the register file are reset only by ``rst_n``.

The host ring's gate is on ``ring_clk`` and the register file's gates are on
``clk_core``. They and the registers left on a free clock are listed below.
Registers that a clock-domain crossing starts from (the command and response
frames, their toggles and ``CTRL``) and the synchronizers stay on the free
clock, as the crossings require.

======  ===================  ================================  ====  ========================================
unit    gate                 registers                         bits  opened by, or reason for the free clock
======  ===================  ================================  ====  ========================================
u_ring  u_shift_gate         ring shift register               48    bit shifted, frame end or response
u_regs  u_command_gate       command write flag, address and   48    command taken
                             data
u_regs  u_irq_enable_gate    ``IRQ_EN``                        10    write of ``IRQ_EN``
u_regs  u_irq_gate           ``IRQ``                           10    interrupt event or write of ``IRQ``
u_regs  u_tuna_idle_gate     tuner A watchdog                  12    tuner A word, or count below the limit
u_regs  u_tunb_idle_gate     tuner B watchdog                  12    tuner B word, or count below the limit
u_regs  u_err_a_gate         ``FRAME_ERR.ERR_A``               8     tuner A error with the count below 255,
                                                                     or a write that subtracts from it
u_regs  u_err_b_gate         ``FRAME_ERR.ERR_B``               8     tuner B error with the count below 255,
                                                                     or a write that subtracts from it
u_ring  free clock           command frame and toggle          49    crossing sources
u_ring  free clock           frame state and error toggle      14    banks under 8 bits
u_ring  free clock           response synchronizer             2     synchronizer
u_regs  free clock           response frame and toggle,        57    crossing sources
                             ``CTRL``
u_regs  free clock           command synchronizer              2     synchronizer
u_regs  free clock           state and flags                   6     banks under 8 bits
u_regs  free clock           unit requests and status pins     16    loaded every cycle
======  ===================  ================================  ====  ========================================

In all, 156 bits sit behind 8 gates and 146 bits run on a free clock. Release
1.1 has no ``FRAME_ERR`` and its two gates, so 140 bits sit behind 6 gates.

2.15  Clocks and resets
============================================================

The unit ``clk_rst`` contains the MPX and SPI clock dividers, the test clock
multiplexers and one reset synchronizer for each reset signal. Sections 4 and
5 give its clocks and resets.

The unit has no clock gate. Its 28 register bits stay on free clocks for the
reasons given in the table below.

=============  ====  =======================================  =======================================
clock          bits  registers                                reason for the free clock
=============  ====  =======================================  =======================================
tuner A clock  2     mpx_count                                MPX divider, counts every cycle
core clock     4     spi_count, spi_clk_div                   SPI divider, counts every cycle
own domain     18    meta, sync of the 9 reset synchronizers  synchronizers
core clock     4     u_tuna_status, u_tunb_status             synchronizers of the tuner reset status
=============  ====  =======================================  =======================================

------------------------------------------------------------
3  Alternate-frequency switch
------------------------------------------------------------

3.1  Request acceptance
============================================================

A switch request is accepted only while no estimate and no switch is running
and both fill counters are full. An estimate-only request, which serves test
and diagnosis, needs only that no estimate and no switch is running, and it is
never followed by a switch. A request that fails its check is refused. It sets
``IRQ.SWITCH_REFUSED`` and changes nothing else.

An accepted request freezes both histories in the next cycle, together with
``STATUS.EST_BUSY``. A switch request also sets ``STATUS.SWITCH_BUSY`` and
holds the hop sequencer. The correlator starts one cycle after the freeze, once
the last sample before the freeze has been written.

3.2  Estimate and its validity
============================================================

The estimate gives the delay of G against F as the peak lag plus its parabolic
fraction, corrected by the difference of the two newest-sample stamps (section
2.11). The correction is needed because the two paths' audio samples arrive at
unrelated phases, so the same history index can differ by up to one audio
sample (17.5 us, or 4 MPX samples).

A peak is valid only when all of these hold:

* its lag lies within -254 to +253 audio samples,
* its value exceeds the programmed fraction of the geometric mean of the two
  window energies,
* the stamp difference lies within -4,096 to +4,095 core cycles,
* the delay is at most 1,016 MPX samples.

When any check fails, the estimate ends with ``IRQ.EST_INVALID`` and the fault
bits in ``RESULT_FLAGS``, and no switch follows. Every estimate end, valid or
not, sets ``IRQ.EST_DONE``, unfreezes the histories and clears both fill
counters, so a new switch request waits for fresh audio in both histories.

3.3  Switch sequence
============================================================

A switch goes from the foreground path F to the background path G. The switch
control passes the delay d of G against F (in 1/256 MPX sample, positive when
G lags), the level ratio of F over G (unsigned 4.12) and the new foreground to
the output stage, which runs the switch in the states listed below. Each state
lasts a whole number of frame ticks.

+------------+--------------------------------------+------------------------+------------------------------+
| state      | output                               | delay line             | next state                   |
+============+======================================+========================+==============================+
| setup      | F                                    |                        | fill, or idle with a failed  |
|            |                                      |                        | switch when a check fails    |
+------------+--------------------------------------+------------------------+------------------------------+
| fill       | F                                    | records the leading    | down, once the line holds    |
|            |                                      | path                   | the delay plus 8 taps        |
+------------+--------------------------------------+------------------------+------------------------------+
| down       | F, level ramps from 1.0 to the mute  | records                | crossfade                    |
|            | depth in 2^RAMP_LOG ticks            |                        |                              |
+------------+--------------------------------------+------------------------+------------------------------+
| crossfade  | F' crossfaded to G'' in 2^XFADE_LOG  | records, reads 8 taps  | up                           |
|            | ticks, at the mute depth             | a tick                 |                              |
+------------+--------------------------------------+------------------------+------------------------------+
| up         | G, level ramps from the mute depth   |                        | wait, the switch is done     |
|            | back to 1.0 in 2^RAMP_LOG ticks      |                        |                              |
+------------+--------------------------------------+------------------------+------------------------------+
| wait       | G                                    |                        | idle, once the foreground    |
|            |                                      |                        | select has flipped           |
+------------+--------------------------------------+------------------------+------------------------------+

In setup the applied delay is computed in 1/1024 MPX sample from d and from the
arrival phase of the two paths at the output stage. The switch fails there when
either path has no valid sample or the applied delay exceeds 1,016 samples. When
G lags (applied delay 0 or more), F is the leading path, F' is F taken from the
delay line and G' is G direct. When G leads, G is the leading path, F' is F
direct and G' is G taken from the delay line. G'' is G' times the level ratio
when ``OUT_CTRL.GAIN_EN`` is set. The delay therefore changes only at the bottom
of the ramp, as one step of F back when the crossfade starts or one step of G
forward when it ends. Delays never slew while the output is audible, because
any resampling on air shifts the 19 kHz pilot and the DSP would lose stereo and
RDS lock.

With the reset settings (ramps of 512 ticks, crossfade of 256 ticks) and the
largest delay, a switch lasts at most 1 + 1,025 + 512 + 256 + 512 ticks, or
10.1 ms, after the estimate. The switch is abandoned, with the output back on F,
when no tick arrives for 4,095 core cycles (34.8 us, about 8 frames), as when
``mpx_clk`` stops or the MPX domain is held in reset.

At the end of a switch ``fg_sel`` flips, the background units follow the other
tuner, history A returns to capture with its fill counter cleared, the hold on
the hop sequencer ends and ``IRQ.SWITCH_DONE`` is set. A failed switch leaves
``fg_sel`` unchanged.

3.4  Rate conversion of path B
============================================================

The MPX output is always clocked by tuner A's divided clock, so tuner A's
frames are the timebase of the output. Path A samples are locked to this
timebase. Path B samples arrive at tuner B's rate, which can differ by 100 ppm
or more. Without conversion, a difference of 100 ppm would give 22.8 slips a
second, each a jump of 4.4 us (30 degrees of the pilot). Path B therefore always
reaches the output through the fractional-delay interpolator, which places its
samples on tuner A's frames from their arrival times, so a rate difference
never drops or repeats a sample.

At each tick, with T_tick the tracked tick time, T_B the tracked arrival time
of the newest B sample and P the frame period, the position of the tick in B's
samples is::

    q = floor((T_tick - T_B + 4P) x 1024 / P),  w = q >> 10,  mu = q mod 1024

The output is the interpolation at sample newest - 10 + w + mu/1024, from the 8
ring entries newest - 13 + w to newest - 6 + w. Path B is thus placed 6 of its
periods late. The sample is valid when the B loop is locked, 0 <= T_tick - T_B
+ 4P < 8P, 1 <= w <= 6 and enough samples are in the ring. Path B is followed
while its rate lies within about 0.8% of the frame rate. A tuner B rate further
off is outside the specification.

3.5  Cases from the second review
============================================================

The five cases below were found after the first review and are part of the
design.

1. The hop sequencer is held, and host retunes are refused, from the
   acceptance of a switch until it ends or fails. The interrupted dwell is then
   restarted with a retune.
2. Every estimate end, valid or not, clears both fill counters.
3. Timing in the capture mode (``test_mode`` = 1, ``scan_en`` = 0, the scan
   clock in every domain) is analysed at the slow and the fast corner.
4. The ramp-down waits until the delay line has recorded the delay plus the
   interpolator taps.
5. The output stage is paced by the MPX frame tick, not by tuner A's words.

------------------------------------------------------------
4  Clocks
------------------------------------------------------------

The chip has six clocks in the functional mode. They are listed below with
their source and the logic they run.

========  ===============================================  =========  ========================================
clock     source                                           period     runs
========  ===============================================  =========  ========================================
clk_core  pad clk_core, 117.6 MHz                          8.503 ns   every processing unit, the SRAMs, the
                                                                      register file
tuna_clk  pad tuna_clk, 29.184 MHz from tuner A            34.265 ns  tuner A receiver, MPX divider
tunb_clk  pad tunb_clk, 29.184 MHz from tuner B            34.265 ns  tuner B receiver
mpx_clk   tuna_clk divided by 4, forwarded on pad mpx_sck  137.06 ns  MPX transmitter, read side of the output
                                                                      FIFO
spi_clk   clk_core divided by 8, forwarded on pad spi_sck  68.024 ns  SPI boundary registers
ring_clk  pad ring_clk, up to 25 MHz, free running         40 ns      host ring shift register
========  ===============================================  =========  ========================================

``clk_core``, ``tuna_clk``, ``tunb_clk`` and ``ring_clk`` are asynchronous to
each other. ``mpx_clk`` is related to ``tuna_clk`` and ``spi_clk`` to
``clk_core`` through their dividers. A port on a divided clock is launched and
captured by registers on that clock or its inverted phase, never by the master
clock with an enable. The forwarded copies on the pads are the generated clocks
``mpx_sck`` and ``spi_sck`` in the constraints.

``mpx_clk`` has a 50% duty cycle. ``spi_clk`` is high for 3 core cycles
(25.5 ns) and low for 5 (42.5 ns). The long low phase gives the SPI outputs,
launched on the falling edge, and the input, captured on the rising edge,
enough time against the 30 ns board budgets (section 11).

A stopped ``tuna_clk`` stops ``mpx_sck`` and the MPX output whichever tuner is
the foreground. The watchdog of section 2.1 reports it.

Every crossing between asynchronous domains uses one of three structures: a
two-stage synchronizer for a level, a held register with a synchronized toggle
for a word, or the Gray-coded output FIFO. Each crossing is reset as one unit
(section 5).

4.1  Clock trees
============================================================

Each tree starts at the core side of its clock pad. The divided clocks start
at their test clock multiplexers below the dividers, and in the scan modes
the test inputs of those multiplexers hang on upper buffers of the core tree,
on its highest level where no buffer is near. A tree buffer drives at most 8
loads, the kit's fanout limit.

Clock gating adds one stage to most branches. The kit's only clock gate has
drive 1, so every gate drives a fixed load of one ``sg13g2_buf_8``, and the
tree below that buffer is built like any other branch. A gate whose registers
spread over more than 250 um is copied before placement, each copy taking the
registers of one region (4 at least), so that no branch crosses the core.
The SRAM macro clocks and read-data registers hang on their wrappers' gates.
The gates sit on the core tree. After the tree is built, and again on global
routes, each gate is moved to the tree net that brings its registers within
the span of the ungated registers at both the slow and the fast corner,
judged from each gate's own arrival rather than from the number of stages.
The tree is built on placement estimates, which on global routes leave the
ungated registers up to 0.23 ns apart, so there the core tree's buffers are
first resized to even out the ungated registers, and the gates are then
balanced in three passes, where a gate with no better net in reach
tries other sizes of its buffer. An SRAM's gated clock is kept in the early
half of that span, no later than the registers' mean, because its address
and data inputs need hold.
The global-route estimates price the top-metal tree nets 15 to 21% below
their extraction, so a few gate branches still lie outside the span after
detailed routing. A clock ECO on the routed layout therefore extracts it,
and each gate branch outside a window of 0.12 ns around the mean arrival of
all the core clock's sinks, at either corner, takes a tree net in reach, a
size of its buffer, or, if late, a stronger tree buffer above it; only the
changed nets are routed again, in up to three passes (run record R10). A
late gate of more than eight registers, whose buffer drives a tree level
of its own, takes instead a copy beside each tree buffer of that level, on
the same enables, and its buffer goes, so that its branch has one buffer
level as the others have. A change is kept only if no sink of the core
clock then lies further outside the window (run record of S3 to REL3).
The scan chains take each gate's registers in sequence (section 6).

Skew is the spread of clock arrival over all sinks of a clock (registers and
SRAM clock pins, each at its active edge) at each corner, without on-chip
variation. Insertion delay runs from the clock pad's pin, behind the board
driver, to the latest sink at the slow corner. Divided clocks count from
their master's pad. The targets are listed below.

========  ========  =========  ================  ==============================================
clock     pad       skew       insertion, slow   reason for the insertion target
========  ========  =========  ================  ==============================================
clk_core  clk_core  0.150 ns   2.5 ns            core tree budget
spi_clk   clk_core  0.150 ns   4.0 ns            core tree, divider, multiplexer and own tree
tuna_clk  tuna_clk  0.150 ns   1.9 ns            tuner input hold at the fast corner (section 11)
tunb_clk  tunb_clk  0.150 ns   1.9 ns            as tuna_clk
mpx_clk   tuna_clk  0.150 ns   4.0 ns            tuner tree, divider, multiplexer and own tree
ring_clk  ring_clk  0.150 ns   2.5 ns            host ring budgets (section 11)
========  ========  =========  ================  ==============================================

4.2  Clock gating
============================================================

Every register bank whose bits load on one enable is clocked through a clock
gate behind the ``clock_gate`` wrapper, opened by that enable, and holds no
enable multiplexer. A bank has one gate stage, with nested enables merged, and
at least 8 bits. Registers that stay on a free clock are synchronizers and the
registers of a crossing, counters that count every cycle, registers that load
every cycle, and banks of fewer than 8 bits, which keep their enable. Each
unit's section in chapter 2 lists its gates and its free registers with the
reason. The whole chip's figures, from the synthesized netlist
(``make gating-report``), are listed below.

==========================================  ===========  ===========
figure                                      R05          R07
==========================================  ===========  ===========
clock gates in the netlist                  15           235
register bits                               8,623        8,214
register bits behind a gate                 4,089        7,207
register bits on a free clock               4,534        1,007
registers that feed their own D input (1)   6,581        1,032
standard cells                              59,320       45,257
standard-cell area                          892,768 um2  758,773 um2
==========================================  ===========  ===========

(1) Registers whose D input depends on their own output within two cells:
the enable multiplexers and their and-or forms, and also counters and
accumulators, which need the feedback.

The layout adds about 210 copies of gates whose registers spread, and one
buffer after every gate (section 4.1).

------------------------------------------------------------
5  Resets
------------------------------------------------------------

Pad ``rst_n`` resets the whole chip. The host can also reset the tuner A
domain, the tuner B domain, the MPX domain and the core datapath alone through
the soft-reset bits of ``CTRL``. A soft-reset bit is a level, and its domain is
held in reset while the bit is 1. Every reset is asserted asynchronously and
released after two stages of synchronization in its own clock. The reset
signals and their sources are listed below.

=============  ========  ==========================  ====================================================
reset          clock     asserted by                 resets
=============  ========  ==========================  ====================================================
core_rst_n     clk_core  rst_n                       register file, host side of the core, status outputs
dp_rst_n       clk_core  rst_n, SRST_CORE            every processing unit of the core
tuna_rst_n     tuna_clk  rst_n, SRST_TUNA            tuner A receiver
tunb_rst_n     tunb_clk  rst_n, SRST_TUNB            tuner B receiver
div_rst_n      tuna_clk  rst_n                       MPX divider
mpx_rst_n      mpx_clk   rst_n, SRST_MPX, SRST_CORE  read side of the output FIFO, MPX transmitter
fifo_wr_rst_n  clk_core  rst_n, SRST_MPX, SRST_CORE  write side of the output FIFO
ring_rst_n     ring_clk  rst_n                       host ring
spi_rst_n      spi_clk   rst_n, SRST_CORE            SPI boundary registers
=============  ========  ==========================  ====================================================

The ring, the register file and the MPX divider are reset only by ``rst_n``.
A soft reset of tuner A therefore never stops or shortens a pulse of
``mpx_sck``. The MPX reset is released on ``mpx_clk``, and the transmitter
leaves it on a frame boundary with ``mpx_mute`` asserted.

No port accepts a transfer while the logic behind it is in reset. What each
reset alone does to the other domains is listed below.

+-------------+------------------------------------------+----------------------------------------------------+
| reset alone | effect in its own domain                 | effect on the other domains                        |
+=============+==========================================+====================================================+
| SRST_TUNA   | tuner A receiver stops, the held word    | the handoff ignores tuner A, history A's fill      |
|             | and toggle are cleared                   | counter is held at 0, mpx_sck keeps running, an    |
|             |                                          | output from tuner B keeps running, an output from  |
|             |                                          | tuner A is muted                                   |
+-------------+------------------------------------------+----------------------------------------------------+
| SRST_TUNB   | tuner B receiver stops, the held word    | the handoff ignores tuner B, history B's fill      |
|             | and toggle are cleared                   | counter is held at 0, an output from tuner B is    |
|             |                                          | muted, an output from tuner A keeps running        |
+-------------+------------------------------------------+----------------------------------------------------+
| SRST_MPX    | MPX transmitter and both FIFO pointers   | mpx_sck keeps running, muted frames are sent until |
|             | are reset                                | the FIFO is back at its start level, the core      |
|             |                                          | datapath keeps running                             |
+-------------+------------------------------------------+----------------------------------------------------+
| SRST_CORE   | every processing unit is reset and       | tuner receivers keep running, their words are      |
|             | clears its SRAM, a running estimate or   | dropped until the core is out of reset, the        |
|             | switch is dropped, the foreground        | register file and the ring keep working,           |
|             | returns to tuner A, the SPI and MPX      | STATUS.READY is 0 until every SRAM is cleared,     |
|             | logic are reset with it                  | muted frames are sent until the FIFO refills       |
+-------------+------------------------------------------+----------------------------------------------------+
| rst_n       | whole chip                               | none left running                                  |
+-------------+------------------------------------------+----------------------------------------------------+

------------------------------------------------------------
6  Modes
------------------------------------------------------------

The chip is timed in three modes, ``func``, ``shift`` and ``capture``, each
with its own constraints. They are listed below.

=======  =========  =======  =========================================================  ==============================
mode     test_mode  scan_en  clock                                                      purpose
=======  =========  =======  =========================================================  ==============================
func     0          0        the six functional clocks                                  normal operation
shift    1          1        scan_clk, 25 MHz (40 ns) on pad clk_core, in every domain  loading and unloading the four
                                                                                        scan chains
capture  1          0        scan_clk in every domain                                   one functional cycle between
                                                                                        shifts
=======  =========  =======  =========================================================  ==============================

In ``test_mode`` the test clock multiplexers give the clock of pad
``clk_core`` to every domain, the dividers included, and every reset output of
``clk_rst`` is held inactive. Capture timing is analysed at the slow and the
fast corner, because the functional paths between domains that are
asynchronous in ``func`` become synchronous under one scan clock. The sign-off
run times the capture mode at every corner with its own extraction.

Every register is a scan register. The registers are stitched after synthesis
into four chains of balanced length, from ``scan_in[3:0]`` to
``scan_out[3:0]``. A chain takes the falling-edge registers first, then the
other domains, and the core clock domain last, so every chain ends on a
rising-edge register of the core clock. A lockup latch is placed wherever a
chain passes from one clock domain to another, except after a falling-edge
register. The first stage of a synchronizer is always followed by its second
stage, and no chain ends on a first stage. Within a domain the registers of
each clock gate follow each other in the chain, so that few links pass from
one gate's branch to another's and few need hold cells in shift. Every clock
gate's scan enable opens it during shift, and in capture each gate follows its
functional enable. The chain lengths of the frozen RTL are given in
section 8.1.

------------------------------------------------------------
7  Memories
------------------------------------------------------------

Seven single-port SRAM macros of the kit are used. Each sits behind a wrapper
that ties off the built-in self-test pins, ties ``A_DLY`` to 1, drives the bit
mask and registers the read data with no logic before the register. A read
requested in cycle t returns data in cycle t + 2. A write in cycle t is seen by
a read requested in cycle t + 1. The macros are listed below.

============  ===============================  ===============  =========================================
instance      macro                            size (um)        use
============  ===============================  ===============  =========================================
u_filt_a_ram  RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36   tuner A filter delay line
u_filt_b_ram  RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36   tuner B filter delay line
u_table_ram   RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  station table
u_rank0_ram   RM_IHPSG13_1P_256x16_c2_bm_bist  236.80 x 118.78  rank list 0
u_rank1_ram   RM_IHPSG13_1P_256x16_c2_bm_bist  236.80 x 118.78  rank list 1
u_hist_a_ram  RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  history A, MPX delay line during a switch
u_hist_b_ram  RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  history B
============  ===============================  ===============  =========================================

Together the macros cover 409,853 um2. Their contents are random at power-up,
and every unit clears its own SRAM after the core datapath reset, so no result
depends on an uninitialized word. All pins lie on one long edge on Metal2, and
the macros block Metal1 to Metal4. No macro is rotated, because the Metal2
pins would then leave in the non-preferred direction and the Metal4 supply
rails would run parallel to the Metal5 straps. The address, data and mask
inputs need about 0.9 ns of hold at the slow corner, so about 630 SRAM input
pins take hold delay cells, and the channels beside the macros keep room for
them.

Each wrapper has two clock gates on ``clk_core``. ``u_macro_gate`` drives the
macro's ``A_CLK`` and is opened by the access enable, so the macro is clocked
only for a read or a write. ``u_rdata_gate`` clocks the read-data register and
is opened by a 1-bit register of the read enable (enable and not write), which
runs on the free clock. The read-data register therefore loads in the cycle
after each read, including an isolated read that the macro clock alone could
not follow. The gated bits of the wrappers are listed below.

==============  ===============  ============================  ==========
wrapper         instances        behind ``u_rdata_gate``       free clock
==============  ===============  ============================  ==========
sram_64x64      2                64 bits each                  1 bit each
sram_256x64     1                64 bits                       1 bit
sram_256x16     2                16 bits each                  1 bit each
sram_512x32     2                32 bits each                  1 bit each
==============  ===============  ============================  ==========

The free bit is the delayed read enable, which loads every cycle.

------------------------------------------------------------
8  Floorplan
------------------------------------------------------------

8.1  Die size
============================================================

The die is square and sized from the core. The core holds the standard cells
and the macros at 56% utilization, and each side of the die adds the core
power ring, a routing gap to the pads, the pad cells, the bond pads outside
them and the seal allowance::

    S_core = sqrt((N_cells x a_cell + A_macros) / 0.56)

    S_die = S_core + 2 x (w_ring + w_gap + h_pad + h_bond + w_seal)

The run snaps the core and the margin up to the row and site grid, so the
margin of each side is a whole number of 3.78 um rows. Each margin of release
1.1 is derived below from the kit's rules or from a figure of the design.

* Seal allowance, from the die edge to the outer edge of the bond pads. The
  kit's seal ring cell puts its EdgeSeal metal 32.2 to 36.4 um inside the
  die edge, and the kit recommends at least 25 um from a bond pad to
  EdgeSeal for wire bonding (SG13G2 Process Layout Rules, section 6.9, rule
  Pad.dR). That needs 36.4 + 25 = 61.4 um. The allowance is 62 um, since the
  row snap leaves the extra 0.6 um free. Release 1.0 used 70 um, the
  platform's default. The pad map check measures the distance in every
  build (25.6 um at least in F1), and the kit's own Pad.dR rule found no
  marker in trial T2.
* Core ring. The workload draws 8.46 mA from the core supply at the slow
  corner on the release 1.0 layout (``make ring-current`` on R16), and the
  largest current in any ring segment of R16's drop analysis was 0.73 mA.
  The kit allows 15 mA per um of TopMetal1 and 16 mA per um of TopMetal2
  (the technology LEF's average DC current density), so current alone would
  allow a ring under 1 um wide and the minimum widths of 1.64 and 2 um
  bind. Each ring is 3 um wide, 2 um from the other (TopMetal2's minimum
  space) and 2 um from the core, 10 um in all. The static drop that the
  thinner ring adds is measured in sign-off (section 10).
* Routing gap. Every pad lies within the span of the core side that it
  faces, so each of the up to 10 signal wires of a side runs straight from
  its pad pin to the core, and the supply pads reach the ring on TopMetal1
  and TopMetal2 straight across the gap. The gap only has to let the router
  turn a wire from the pin onto a free track: 10 tracks of 0.48 um take
  4.8 um. The gap is 10 um. No spacing rule between the I/O cells and core
  cells asks for more: the latch-up rules (section 7.2, LU.a and LU.b) bound
  the distance to a well tie inside each cell, the I/O cells carry their own
  guard rings, and the wells stand more than 20 um apart against the 1.8 um
  of NW.b1 (section 5.1).
* Pad cell and bond pad stay as the kit draws them: 180 um and 70 um.

The front-end fill lies only outside the core, in the seal band, between the
bond pads and in the ring and gap band, so the narrower margins take poly fill
away. On trial outline T1 the fill pattern of release 1.0 gave a global
GatPoly density of 14.68%, under the 15% minimum (section 5.9, GFil.g), with
Activ at 39.31%. The band of the bond pads therefore takes poly squares alone,
which gave 16.03% GatPoly and 36.22% Activ on the same outline (35% minimum,
section 5.6, AFil.g). Poly squares in the seal band as well gave 16.63% and
35.26%, too near the Activ minimum. Each density was read by the kit's
density deck.

The trial estimate of the plan uses 33,000 cells of about 19 um2 each. The
RTL was frozen with the synthesis and floorplan figures of run R05 (4 lanes,
15 clock gates), again with those of run R07 after the change to 2 lanes and
clock gating throughout (release 1.0), and for release 1.1 with the margins
above and the figures of run F1. They are listed below.

=============================  ================  =============================  ==============================  ==============================  ==============================
item                           symbol            trial estimate                 RTL freeze (R05)                release 1.0 (R07)               release 1.1 (F1)
=============================  ================  =============================  ==============================  ==============================  ==============================
standard-cell area             N_cells x a_cell  33,000 x 19 um2 = 627,000 um2  893,073 um2                     758,929 um2                     751,965 um2
macro area                     A_macros          409,853 um2                    409,853 um2                     409,853 um2                     409,853 um2
core area at 56%               S_core^2          1,851,500 um2                  2,332,462 um2                   2,096,559 um2                   2,085,540 um2
core side                      S_core            1,361 um                       1,527.36 x 1,527.12 um          1,448.16 x 1,447.74 um          1,444.32 x 1,443.96 um
core power ring                w_ring            17 um                          17 um                           17 um                           10 um
routing gap to the pads        w_gap             20 um                          20 um                           20 um                           10 um
pad cell height                h_pad             180 um                         180 um                          180 um                          180 um
bond pad outside the pad cell  h_bond            70 um                          70 um                           70 um                           70 um
seal allowance                 w_seal            70 um                          70 um                           70 um                           62 um
margin per side                                  357 um                         358.56 to 359.40 um             358.56 to 359.10 um             332.16 to 332.76 um
die side                       S_die             2,075 um                       2,245.32 um                     2,165.94 um                     2,109.24 um
die area                                         4,305,625 um2                  5,041,462 um2                   4,691,296 um2                   4,448,893 um2
utilization of the core                          56%                            55.9%                           55.7%                           55.7%
routed utilization                               -                              -                               66.1%                           65.8%
GatPoly and Activ density                        -                              -                               15.52%, 40.37%                  16.10%, 36.48%
=============================  ================  =============================  ==============================  ==============================  ==============================

The die-area limit of sign-off, at most 4,691,300 um2, is the outline of
release 1.0. Release 1.1 has a goal of its own in the sign-off configuration,
at most 4,500,000 um2, 4.1% below release 1.0. The margins alone take the
die of release 1.0's core to 2,113.02 um (4,464,854 um2, trial outline T1).
The freeze F1 takes it to 2,109.24 um (4,448,893 um2), 5.2% below release 1.0
and 51,107 um2 inside the goal, because synthesis no longer keeps constant and
duplicated registers (6,964 um2 fewer, run record of release 1.1, section 3).

The pad row between the two 180 um corner cells is S_core + 2 x (w_ring +
w_gap) long, about 1,485 um at the release 1.1 freeze. The 14 pads
of 80 um on a side need 1,120 um and are placed at one pitch.

8.2  Placement
============================================================

The placement follows the data flow. Every macro sits on a core edge or in a
mirrored pair with its pins toward the logic, and each of the two heavy loads
gets a channel of its own. These are the broadcast of history samples to every
correlator lane, and the read-modify-write from the station table through the
rank lists. The regions are listed below.

+-------------+------------------------------------------------+------------------------------------------+
| region      | macros, pins                                   | logic                                    |
+=============+================================================+==========================================+
| south-west  | filter A RAM on the south edge with pins       | SRAM interfaces of both filters in the   |
|             | north, filter B RAM above it with pins south,  | channel, filter datapaths at its east    |
|             | shared pin channel of about 130 um             | end                                      |
+-------------+------------------------------------------------+------------------------------------------+
| west,       | none                                           | tuner receivers and SPI master beside    |
| centre      |                                                | the west pads, CORDIC, audio decimators  |
+-------------+------------------------------------------------+------------------------------------------+
| north       | station table on the north edge from the west  | station-table interface below the table, |
|             | with pins south, rank list 0 east of it with   | sorter in and beside the rank-list       |
|             | pins south, rank list 1 below rank list 0 with | channel                                  |
|             | pins north, channel of about 80 um between the |                                          |
|             | rank lists                                     |                                          |
+-------------+------------------------------------------------+------------------------------------------+
| east        | history A with pins south above history B with | correlator lanes in the channel and at   |
|             | pins north, on the east edge from y = 280 um,  | its west end, x samples from above and y |
|             | shared pin channel of 180 um                   | samples from below                       |
+-------------+------------------------------------------------+------------------------------------------+
| south-east  | none                                           | output stage and output FIFO, below the  |
|             |                                                | history pair and next to the MPX pads    |
+-------------+------------------------------------------------+------------------------------------------+
| centre      | none                                           | quality unit, RDS demodulator, hop       |
|             |                                                | sequencer, register file                 |
+-------------+------------------------------------------------+------------------------------------------+

The macro positions at the release 1.1 freeze F1 are listed below, as lower-left corners in die coordinates. R0 has the pins on
the south edge and MX on the north edge. The query-based floorplan keeps each
macro's region, orientation and channel on the smaller core.

============  ===========  ================  =========================================
instance      orientation  lower left (um)   pin channel
============  ===========  ================  =========================================
u_filt_a_ram  MX           372.00, 332.64    130 um with u_filt_b_ram
u_filt_b_ram  R0           372.00, 525.42    130 um with u_filt_a_ram
u_table_ram   R0           372.00, 1657.82   below, toward the station-table interface
u_rank0_ram   R0           1196.64, 1657.82  80 um with u_rank1_ram
u_rank1_ram   MX           1196.64, 1459.08  80 um with u_rank0_ram
u_hist_b_ram  MX           1359.84, 612.36   180 um with u_hist_a_ram
u_hist_a_ram  R0           1359.84, 982.80   180 um with u_hist_b_ram
============  ===========  ================  =========================================

The history pair is 2 x 191.34 + 180 = 563 um tall and reaches y = 843 um in
the core. Its width of 416.64 um bounds the broadcast of x samples to about 420 um. The
north row needs 784.48 + 236.80 = 1,021 um of the 1,444 um core side. Macros
keep a halo of at least 20 um on their pinless sides and 40 um at the
core-edge ends of the channels. The channels carry no standard cells other
than those named above.

------------------------------------------------------------
9  Pads
------------------------------------------------------------

The chip has 56 pads for a 56-lead QFN, 14 on each side. They are 36 signal
pads, 6 VDD, 6 VSS, 4 IOVDD and 4 IOVSS. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut30mA``. Each pad cell is 80 x 180 um and carries a
70 um bond pad. The tuner ports face the RF device on the west, the MPX port
faces the DSP on the east, the host ring and status are on the north and the
test port on the south. The pads of each side are listed below in order, from
the south-west corner for the west and east sides and from the north-west
corner for the north and south sides.

=====  =======================================================================================================
side   pads in order
=====  =======================================================================================================
west   tuna_sd, tuna_fs, tuna_clk, VDD, IOVDD, spi_sck, spi_mosi, spi_cs_n, spi_miso, IOVSS, VSS, tunb_clk,
       tunb_fs, tunb_sd
north  ring_clk, ring_cs_n, ring_sdi, ring_sdo, IOVDD, VDD, rst_n, VSS, IOVSS, sts_irq, sts_scan, sts_switch,
       sts_sync, sts_ready
east   VDD, VSS, mpx_sck, mpx_fs, IOVDD, mpx_sd, mpx_qd, IOVSS, mpx_mute, VDD, VSS, clk_core, VDD, VSS
south  test_mode, scan_en, scan_in[0], scan_in[1], scan_in[2], scan_in[3], VDD, IOVDD, IOVSS, VSS,
       scan_out[0], scan_out[1], scan_out[2], scan_out[3]
=====  =======================================================================================================

The east side carries three of the six core supply pairs, because the
correlator and the output stage, the busiest logic, lie there. The bond-pad
coordinates for the package drawing come from the floorplan run.

No output pad has a Liberty capacitance limit that reaches the 10 pF board
load. The 30 mA pad is the strongest, and its delay tables reach 30 pF, but its
limit at the slow corner is 2.63 pF. The outside pin of each output pad is
therefore held to the range of its tables, and this reason is written with the
pin in the sign-off configuration.

------------------------------------------------------------
10  Power
------------------------------------------------------------

The core runs from VDD at 1.2 V (1.08 V at the slow corner) and the pad ring
from IOVDD. The core ring is a VDD and a VSS ring of 3 um on TopMetal1 and
TopMetal2, 2 um apart and 2 um from the core, which gives the 10 um of section
8.1 (release 1.0 had rings of 5 um, 5 um from the core, 17 um in all). The grid has straps of 2.2 um at a pitch of 75.6 um, vertical on TopMetal1
and horizontal on TopMetal2, and followpins on Metal1. The SRAM supply pins
``VDD!``, ``VDDARRAY!`` and ``VSS!`` are upright Metal4 shapes that the TopMetal1
straps cannot reach. Over each SRAM, Metal5 straps of 2.2 um at a pitch of 10 um
cross them and are joined to TopMetal1. Signals route on Metal2 to TopMetal2.

The static IR drop limit is 3% of the supply on each rail, which is 36 mV at
1.2 V. The chip is signed off as one flat level, so the whole limit belongs to
this level and none is set aside for a parent or a child. The drop is computed
from the activity of the workload run, and the worst point is expected in the
centre of the core, furthest from the supply pads. In run R07 the workload
draws 15.4 mW at the typical corner (36.6 mW in R05, before clock gating
throughout), and the static drop is 0.17% on VDD and 0.14% on VSS.

------------------------------------------------------------
11  Board timing budgets
------------------------------------------------------------

Every port drives or sees a 10 pF board load. The budgets and edges of the
synchronous interfaces are listed below.

+---------------+------------------------+----------------------------+--------------------------------+
| interface     | ports                  | budget                     | edges                          |
+===============+========================+============================+================================+
| tuner A and B | tun?_fs, tun?_sd in    | input 15 ns max, 2 ns min  | launched on the rising edge,   |
|               |                        | to tun?_clk                | captured on the next rising    |
|               |                        |                            | edge                           |
+---------------+------------------------+----------------------------+--------------------------------+
| host ring     | ring_sdi, ring_cs_n    | input 18 ns, output 20 ns, | launch and capture on the      |
|               | in, ring_sdo out       | 0 ns min                   | rising edge of ring_clk        |
+---------------+------------------------+----------------------------+--------------------------------+
| control SPI   | spi_mosi, spi_cs_n     | 30 ns each way to spi_sck, | launch on the falling edge,    |
|               | out, spi_miso in       | 0 ns min                   | capture on the rising edge     |
+---------------+------------------------+----------------------------+--------------------------------+
| MPX           | mpx_fs, mpx_sd,        | output 60 ns to mpx_sck, 0 | launch on the falling edge,    |
|               | mpx_qd, mpx_mute out   | ns min                     | captured by the DSP on the     |
|               |                        |                            | rising edge                    |
+---------------+------------------------+----------------------------+--------------------------------+

The ports outside these interfaces get the budgets below, which are set by
this specification.

+------------------------+-----------+----------+--------------------------------+----------------------------+
| ports                  | mode      | clock    | budget                         | reason                     |
+========================+===========+==========+================================+============================+
| sts_irq, sts_scan,     | func      | clk_core | output 0 ns max and min        | registered levels, read by |
| sts_switch, sts_sync,  |           |          |                                | the host at any time,      |
| sts_ready              |           |          |                                | valid within one core      |
|                        |           |          |                                | period                     |
+------------------------+-----------+----------+--------------------------------+----------------------------+
| rst_n                  | all       | none     | at most 8.0 ns from the pin to | asynchronous, its release  |
|                        |           |          | every reset synchronizer, low  | is timed by the            |
|                        |           |          | for at least 1 us              | synchronizers              |
+------------------------+-----------+----------+--------------------------------+----------------------------+
| test_mode              | all       | none     | static                         | 0 in func, 1 in the scan   |
|                        |           |          |                                | modes                      |
+------------------------+-----------+----------+--------------------------------+----------------------------+
| scan_en                | all       | none     | static                         | 0 in func and capture, 1   |
|                        |           |          |                                | in shift                   |
+------------------------+-----------+----------+--------------------------------+----------------------------+
| scan_in[3:0]           | func      | clk_core | input 0 ns                     | unused in operation        |
+------------------------+-----------+----------+--------------------------------+----------------------------+
| scan_out[3:0]          | func      | clk_core | output 0 ns max and min        | each chain ends on a core  |
|                        |           |          |                                | register; 0 from release   |
|                        |           |          |                                | 1.2 on (section 13.1)      |
+------------------------+-----------+----------+--------------------------------+----------------------------+
| scan_in[3:0] and every | shift,    | scan_clk | input 10 ns max, 0 ns min      | tester timing              |
| functional input       | capture   |          |                                |                            |
+------------------------+-----------+----------+--------------------------------+----------------------------+
| scan_out[3:0] and      | shift,    | scan_clk | output 10 ns max, 0 ns min     | tester timing              |
| every functional       | capture   |          |                                |                            |
| output                 |           |          |                                |                            |
+------------------------+-----------+----------+--------------------------------+----------------------------+

The margins follow from the window between the launch and the capture edge,
less the board budget and the setup uncertainty of 3% of the period. What is
left must cover the path on the chip. The estimate of the on-chip path uses a
30 mA output pad at 10 pF (about 4.1 ns at the slow corner), an input pad
(under 1 ns), about 1 ns of clock insertion and 0.5 ns from clock to output.
For a forwarded clock the output pad delay appears on both the clock and the
data path and cancels. The derivation is listed below. The margins are
estimates until the sign-off timing run replaces them.

+--------------------+-----------+--------+-------------+---------+------------------------------+-------------+
| port               | window    | budget | uncertainty | left    | on-chip path                 | margin      |
+====================+===========+========+=============+=========+==============================+=============+
| tun?_fs, tun?_sd   | 34.265 ns | 15 ns  | 1.03 ns     | 18.2 ns | input pad and wire, about 1  | about 17 ns |
| setup              |           |        |             |         | ns                           |             |
+--------------------+-----------+--------+-------------+---------+------------------------------+-------------+
| ring_sdi,          | 40 ns     | 18 ns  | 1.2 ns      | 20.8 ns | input pad and wire, about 1  | about 20 ns |
| ring_cs_n setup    |           |        |             |         | ns                           |             |
+--------------------+-----------+--------+-------------+---------+------------------------------+-------------+
| ring_sdo           | 40 ns     | 20 ns  | 1.2 ns      | 18.8 ns | clock pad and insertion,     | about 12 ns |
|                    |           |        |             |         | clock to output, output pad, |             |
|                    |           |        |             |         | about 6.5 ns                 |             |
+--------------------+-----------+--------+-------------+---------+------------------------------+-------------+
| spi_mosi, spi_cs_n | 42.5 ns   | 30 ns  | 2.04 ns     | 10.5 ns | spi_clk insertion and clock  | about 9 ns  |
|                    |           |        |             |         | to output not shared with    |             |
|                    |           |        |             |         | spi_sck, about 1.5 ns        |             |
+--------------------+-----------+--------+-------------+---------+------------------------------+-------------+
| spi_miso           | 42.5 ns   | 30 ns  | 2.04 ns     | 10.5 ns | spi_sck output pad and input | about 5 ns  |
|                    |           |        |             |         | pad, less the capture        |             |
|                    |           |        |             |         | insertion, about 5 ns        |             |
+--------------------+-----------+--------+-------------+---------+------------------------------+-------------+
| mpx_fs, mpx_sd,    | 68.53 ns  | 60 ns  | 4.11 ns     | 4.4 ns  | mpx_clk insertion and clock  | about 3 ns  |
| mpx_qd, mpx_mute   |           |        |             |         | to output not shared with    |             |
|                    |           |        |             |         | mpx_sck, about 1.5 ns        |             |
+--------------------+-----------+--------+-------------+---------+------------------------------+-------------+
| sts_*              | 8.503 ns  | 0 ns   | 0.26 ns     | 8.2 ns  | clock pad and insertion,     | about 1.7   |
|                    |           |        |             |         | clock to output, output pad, | ns          |
|                    |           |        |             |         | about 6.5 ns                 |             |
+--------------------+-----------+--------+-------------+---------+------------------------------+-------------+
| scan_out[3:0]      | 40 ns     | 10 ns  | 1.2 ns      | 28.8 ns | clock pad and insertion,     | about 21 ns |
|                    |           |        |             |         | clock to output, output pad, |             |
|                    |           |        |             |         | about 7 ns                   |             |
+--------------------+-----------+--------+-------------+---------+------------------------------+-------------+

The margin of the MPX outputs rests on the clock path to ``mpx_sck`` passing
an output pad like the data. With ideal clocks, as in the placement run, the
first full run shows -0.45 ns on these four outputs, which the propagated clock
tree must recover.

Hold needs attention at three places. The tuner inputs hold at the fast corner
while the insertion of the tuner clock stays under about 1.9 ns, because the
2 ns minimum input delay must cover it. The ring inputs and ``scan_in[3:0]``
have a minimum delay of 0 ns and need hold delay cells. The SRAM inputs need
them too (section 7).

------------------------------------------------------------
12  Sign-off targets
------------------------------------------------------------

The chip is signed off flat in the modes ``func``, ``shift`` and ``capture``.
The targets are listed below.

===========================  =================================================================================
target                       value
===========================  =================================================================================
slow corner                  1.08 V, 125 C, 5% on-chip variation, setup and hold
fast corner                  1.32 V, -40 C, hold
setup uncertainty            3% of each period (0.255 ns on clk_core, 1.028 ns on the tuner clocks, 4.112 ns
                             on mpx_clk, 2.041 ns on spi_clk, 1.2 ns on ring_clk and scan_clk)
hold uncertainty             50 ps
board load                   10 pF on every port
board budgets                section 11
static IR drop               3% on each rail
routing layers               Metal1 to TopMetal2
DRC and LVS                  clean, no waiver
utilization                  56% of the core at RTL freeze
die area                     at most 4,448,900 um2, the outline of release 1.1, at both levels; release
                             1.1's own goal was at most 4,500,000 um2
synthesized size             at most 1.5 times the 66,000 cells of the sign-off limits
bench runs                   all pass, under 120 s together
estimate cycles at 2 lanes   at most 132,000 (workload run, FIGURE estimate_cycles)
coverage from RTL freeze     90% of lines, 90% of branches, 85% of toggles
mutants                      85% caught of 30 over all modules, 70% of 20 more in control logic
clock slew at register pins  150 ps at the typical corner
activity for power           95% of pins annotated from the workload run
===========================  =================================================================================

The budgets of section 11 that the sign-off limits do not name are checked
by the project's own timing scripts. Capture timing (section 6) is part of
the sign-off run.

------------------------------------------------------------
13  Release 1.3
------------------------------------------------------------

Release 1.3 is release 1.1 with two changes: the frame sync error counts of
section 2.1 and register ``FRAME_ERR``, first made in release 1.2, and the
write index that a window write sets (section 2.10). Release 1.1's RTL,
testbench, constraints and sign-off configuration are unchanged, so that make
rebuilds its layout exactly, and the flow runs at a fixed 8 threads for that
reason. Each change is kept as two patches, one to the RTL and one to the
testbench, which make applies in turn to a copy of the sources under the
build. The patched copy is synthesized and laid out by the flow of release
1.1, with the settings of section 13.1, and signed off as level
``doris_rel13`` with the same limits as level ``doris``.

13.1  Layout settings
============================================================

The layout differs from release 1.1's flow only in the settings listed below.

==========================  ==================================================================
setting                     value and reason
==========================  ==================================================================
core rows                   382, release 1.1's core of 1,444.32 x 1,443.96 um in a die of
                            2,109.24 um, so that pads, bond pads and pad map stay as they are
scan output gates           an ``sg13g2_and2_1`` with ``test_mode`` between each chain's end
                            and its output pad, added by the stitching stage, so that
                            ``scan_out[3:0]`` is 0 whenever ``test_mode`` is 0; each chain
                            ends on a datapath register without reset
clock ECO clocks            ``clk_core``, ``tuna_clk`` and ``tunb_clk``, each balanced in its
                            own window around the mean of its sinks
clock ECO tree levels       3 tree buffers above a late branch may take the next stronger cell
clock ECO bypass levels     2 tree buffers above a late branch may hang a level higher
clock ECO acceptance        a change is also kept where it lowers the clock's worst
                            excursion from its window by 5 ps, though other pins move out
==========================  ==================================================================

In the first layout of the patched copy the core clock's latest branches, 16
gates of the output FIFO's entries, hung two buffer levels below the others,
and tuner A's word gate drove a tree level of its own. The skew was 0.172 ns
on ``clk_core`` and 0.166 ns on ``tuna_clk``, which the clock ECO of section
4.1 did not reduce with release 1.1's settings (run record of L1 to REL5).

13.2  Frozen items and goals
============================================================

Sign-off compares the final layout with release 1.1's: the ports, the pin
shapes, the pin order and the outline are kept. Every cell is placed anew.
The level's goal is the die area of release 1.1, at most 4,448,900 um2.

13.3  Release 1.2
============================================================

Release 1.2 made the first change as a functional ECO on release 1.1's
routed database (level ``doris_eco1``). It was not signed off, because the
equivalence check of sign-off left one register undecided, a multiplier bit
that the ECO kept as release 1.1 synthesized it while the patched copy's
synthesis built it anew. Its ECO scripts (``flow/eco1*.tcl``,
``flow/eco1.mk``), its sign-off configuration and its views
(``views/eco1/``) stay in the tree outside the build and CI; they run at
commit b211e8f (run records of S4 to R20 and of P6 to REL4).

------------------------------------------------------------
14  Open items
------------------------------------------------------------

The items below are open. The first concerns the layout, and the others
the testbench.

* The margins of section 11 are estimates. Each port's margin on the R19
  layout is given in the doris Integration Notes.
* The chip is built with 2 lanes, where no lane lies past lag +255. The lanes
  left out of the peak search are covered by a correlator-level run at 3 and
  6 lanes (``make check-correlator``), not at the chip level.
* A PI code at the pins is confirmed by a chip-level run outside the bench
  (``make check-rds-chip``, about 52 ms of chip time), because the
  demodulator needs 24,900 to 45,100 MPX samples, and more after a false
  syndrome match before sync (section 2.5). That run's testbench is
  release 1.1's and expects the PI code within 44,932 samples and 52.2 ms,
  below the upper figure of section 2.5, so a stream that starts at the
  worst place in a group would fail it. It passes for its own stream.
* The interpolator's error at four times the word rate (section 2.13) is
  a figure measured on the design outside the project's runs; no run of
  the project repeats it.
* The run ``window_order`` does not compare ``RESULT_DELAY``,
  ``RESULT_CORRECTION`` and the valid, stamp and delay fault flags of its
  estimate, which depend on when the samples were captured, and its check
  of a capture into word 0 would miss a sample equal to the written one
  (the stimulus makes them differ).
* Three mutants of the sign-off runs R12 and R18 survive, although both rates pass
  (R07 left a fourth, the RDS demodulator's match position of offset word B,
  which the later ``sync_record`` run kills). The three change no
  output from any reachable state: the output stage's setup state match
  moves a clear of two registers that nothing reads in those cycles, the
  correlator's busy flag is already set wherever a start is then taken, and
  rank list 1's read gate held open reloads a register with the word it
  holds (run record R07). ``make check-survivors`` proves each: the read
  gate's mutant is sequentially equivalent to the wrapper with the kit's
  SRAM model, and the properties that the other two rely on hold from the
  first reset on, by induction (the output stage's with scan_en low).
* The bench's time depends on what runs beside it in a whole sign-off run.
  Its eleven runs took 120.4 s together in the release run REL3, over the
  budget of under 120 s of section 12, and 119.5 s in R20 with both levels
  side by side. With the levels signed off one after the other they took
  95.4 and 107.0 s in R21 and REL4, and the runs of level ``doris_eco1``
  107.2 and 102.5 s. On the current host, with both levels side by side
  again, they took 80.4 and 103.1 s in R22 and REL5, and the twelve runs
  of level ``doris_rel13`` 97.8 and 116.3 s; on an earlier host they took
  over 200 s in the trial sign-off T3 with a continuous-integration run
  beside it (run record of L1 to REL5).
