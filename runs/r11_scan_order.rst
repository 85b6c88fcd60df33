.. ----------------------------------------------------------------------
.. r11_scan_order.rst  :  whole sign-off runs after the clock ECO
.. ----------------------------------------------------------------------

====================================================================
R11 to R16 Whole sign-off after the clock ECO, and later reads of it
====================================================================

1. Runs
=======

Each run below is ``make signoff THREADS=8`` on a clean clone of the named
commit, with the flow built from scratch into an empty build folder.

=====  =======  ========================  ==================================================
run    commit   flags                     verdict
=====  =======  ========================  ==================================================
R11    eb8086e  ``--record``              SIGNOFF FAIL: 29 passed, crossings failed
R12    ffcbb86  ``--record``              SIGNOFF FAIL: 28 passed, rebuilt failed
R13    67f2a91  ``--record``              SIGNOFF PASS: 30 passed
REL1   64dc30c  ``--release``             SIGNOFF PASS: 31 passed, record 16 of 16 items
=====  =======  ========================  ==================================================

R11 and R12 were run from a clone outside the project's usual place, so
sign-off found no locked limits beside it and reported the lock comparison
as not applicable; their goals and limits come from the committed
``signoff/doris.limits.toml``. R13 and REL1 ran from clones beside the
locked limits, and the lock check passed 2 of 2 items in both. Every
project check of ``make signoff`` passed in R13 and REL1, and each
``-case`` target failed on its bad input as it must.

2. R11: a chain leaving a synchronizer's first stage
====================================================

R11 passed every check but crossings, which failed on two reset
synchronizers. The chain order sorts each clock domain's registers along the
clock tree. For ``u_clk_rst.u_div_reset`` and ``u_tunb_reset`` the sort put
the second stage earlier in the chain than the first, so the first stage
(``meta``) was the last register of its domain and fed the lockup latch
that leads into the next domain (``scan_lockup_2_3`` and
``scan_lockup_3_5``). Sign-off read the lockup latch as a second reader of
the synchronizer's first stage::

    FAIL reset/rst_n: u_clk_rst.u_div_reset.meta feeds scan_lockup_2_3
    FAIL reset/u_core.u_regs.ctrl: u_tunb_reset.meta feeds scan_lockup_3_5

The fix (commit ffcbb86, ``flow/scan_stitch.tcl``) skips a second stage
wherever the sort puts it and places it right after its first stage, so a
first stage always feeds its own second stage on the chain. R11's other
figures: DRC of the sealed, filled GDS passed in every deck (5,997 s of
drc, the NW.b1 fix of R09 holding), ``clk_core`` skew 0.136 ns slow and
0.053 ns fast (``make clock-report``), func setup +0.609 ns slow and hold
+0.080 ns fast at sign-off.

3. R12: the renewed scan order
==============================

R12 passed 28 checks and failed only ``rebuilt``: the scan order moves
registers and so their clock pins, and the chip's Liberty models of R10
differed from those built, by up to 0.13 ns on the ``clk_core`` arcs (117 to
131 entries a corner). Commit 67f2a91 renews the three Liberty views from
R12's build; the LEF and SDC views were equal. Crossings passed 10 of 10
items. The figures below are sign-off's unless a project check is named.

================================================  =============================
figure                                            R12
================================================  =============================
setup, func, slow / typ / fast                    +0.617 / +3.620 / +3.986 ns
hold, func, slow / typ / fast                     +0.325 / +0.185 / +0.097 ns
setup, shift and capture, slow                    +1.861 ns
hold, shift and capture, fast                     +0.079 ns
``clk_core`` skew (``make clock-report``)         0.109 ns slow, 0.048 ns fast
``clk_core`` insertion, slow                      1.821 ns
other clocks' skew, slow                          0.051 to 0.098 ns
clock slew                                        73 ps
DRC, router and sealed filled GDS                 0 and 0 (drc 3 of 3 items)
LVS                                               25 of 25 items
synthesized cells                                 45,293
placed cells (fill and taps left out)             53,127
cell area                                         976,209 um2
utilization at the floorplan, routed              55.7%, 66.1%
die                                               2,165.94 um square, 4,691,296 um2
power on the workload, typical                    15.5 mW (clock 6.7 mW, pads 1.8 mW)
static IR drop                                    0.17% (2.0 mV)
one estimate                                      131,103 cycles
bench, eleven runs                                107 s together
coverage                                          96.7% lines, 95.5% branches
mutants                                           96.7% of all, 90% in control
scan chains                                       2,052, 2,054, 2,054, 2,054; 8 lockup latches
four-state reset, scan shift, floorplan, pad map  passed (project checks)
PI code at the pins (``make check-rds-chip``)     d322 after 52.3 ms of chip time
================================================  =============================

The clock ECO made four changes on R12's routed database in two passes
(three tree buffers from buf_8 to buf_16 and one gate's clock pin moved to
another leaf net), and left no rule or antenna violation. The skew fell from
R11's 0.136 ns to 0.109 ns at the slow corner with the new chain order, since
the stitching moves registers before the tree is built.

Utilization grows from 55.7% to 66.1% as in R07, whose record breaks the
growth down by kind (scan registers 5.7 points, tree 1.7, repair 1.5, gate
copies 0.8, hold cells 0.7); the breakdown was not measured again on R12.

Three mutants survive R12's draw, the same three as in R07, which change no
output from any reachable state (R07 record): the output stage's
``step == ST_WRITE`` match, the correlator's ``start`` case match held at 1,
and rank list 1's ``read_done`` held at 1.

The bench's eleven runs took 4.4 to 38.7 s each, 107.4 s together by the
simulator's own wall times, inside sign-off's bench check with other checks
running beside it. R07's bench took 235 s on an earlier machine. Since R07
the RTL is unchanged and the bench was shortened from 7.22 M to 6.87 M core
cycles (5%), so most of the gain is this machine's speed: a slower or more
loaded machine can miss the 120 s budget again.

4. R13 and the release run
==========================

R13 is the record run of commit 67f2a91, which adds R12's Liberty views to
ffcbb86. Its layout is R12's: every sign-off figure of runs/signoff.csv
came out equal to R12's, and ``make clock-report`` again gave 0.109 ns of
``clk_core`` skew slow and 0.048 ns fast. It gave SIGNOFF PASS with 30
checks passed; frozen, levels, faults and record were not applicable (a
record run writes the figures and does not compare them). Its bench took
112 s together.

REL1 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone
of commit 64dc30c, with ``signoff/pending`` empty and runs/signoff.csv
holding R12's figures. It gave SIGNOFF PASS with 31 checks passed, the record
check comparing 16 of 16 items within its tolerance, and a bench time of
114 s. Sign-off noted that the kit's extra DRC rules were not run, since the
release has over 10,000 cells, and that 806 markers where a bond pad meets
its I/O cell (Pad.fR rules, inside the kit's black boxes) were not counted.

5. R14: utilization growth of the signed-off layout
===================================================

R14 is ``make gds THREADS=8`` on commit d08a4a6, whose flow inputs equal
those of R13 (only documents, the pad map and runs/signoff.csv changed
since 67f2a91), built from scratch into an empty build folder in a later session,
followed by ``make util-growth UTIL_RUN=R14``.
It gave 53,127 placed cells and 976,209 um2 of cell area, the figures of
R12 and R13 at sign-off, and the flow's last report read +0.596 ns of setup
at the slow corner and +0.107 ns of hold at the fast corner in the
functional mode. No sign-off run judged R14's database.

``scripts/util_growth.py`` sums the cells of every stage's DEF by the kit's
LEF sizes and sorts the cells that the final stage holds beyond the
floorplan's by kind: a cell in both is a scan swap or a resize, and an added
cell is known by the name its stage gives it. Hold cells are split by what
their chain drives, read from the final DEF's nets. The script stops with
an error unless the kinds add up to the growth it measured between the two
stages. Its table, generated and committed as ``doc/util_growth.rst``:

.. include:: ../doc/util_growth.rst

Of the 10.4 points, 5.7 come from the scan swap at the floorplan, before
placement; the tree adds 1.7 points and timing and design repair 2.6,
less 1.4 points of synthesized buffers and logic that placement and repair
took out. Hold cells add 0.65 points, three quarters of them (706 cells) at
the SRAMs' inputs and none at the ports. The gates' copies and the buffers
that give each gate a fixed load add 0.9 points, and the tie cells that
hold the SRAMs' test and delay pins 0.25. R07's breakdown (its record,
section 4) counted 1,032 hold cells against R14's 931; the tree sizing, the
clock ECO and the scan order changed between the two layouts, and the
difference was not traced further.

6. Proofs on the three surviving mutants
========================================

The draw of R12 and R13 leaves three survivors, and a draw repeated in the
session of R14 (``make mutants`` on commit d08a4a6) left the same three::

    survivor 4 (all): rtl/output_stage.sv:931: u_core.u_output.step[0] inverted in 'step == ST_WRITE', in the logic of u_core.u_output.setup_accept
    survivor 97 (control): rtl/correlator.sv:1015: the case match for 'if (start) begin' stuck at 1, in the logic of u_core.u_corr.busy
    survivor 99 (control): rtl/sram_256x16.sv:53: u_core.u_rank1_ram.read_done stuck at 1

Since each was read as changing no output (R07 record), no bench run can
kill it, and ``make check-survivors`` (``scripts/survivor_proofs.py``)
replaces the reading by a proof on the RTL, with Yosys, SymbiYosys, Yices
and ABC. The kit's clock gate enters the proofs as its function, a latch
open while the clock is low and an AND (``tests/formal/icg_model.sv``), and
every clock is kept as it is.

==================  ================================================  =========================================  ======
survivor            proof                                             result                                     time
==================  ================================================  =========================================  ======
rank list read      the wrapper with the read gate's enable held at   networks are equivalent (ABC dsec)         45 s
gate, 99            1 against the wrapper as it stands, each with
                    the kit's behavioural SRAM model, inputs free
correlator start    busy set in every sequencer state but idle,       proved by k-induction (SymbiYosys,         1 s
match, 97           from the first reset on, inputs free              smtbmc with Yices)
output stage step   an ST_OPS cycle with the setup pending is         proved by k-induction (SymbiYosys,         1 s
match, 4            followed by ST_OPS or ST_WRITE with it still      smtbmc with Yices)
                    pending, ST_WRITE with it pending follows such
                    a cycle, and such a cycle writes no delay-line
                    word, starts no record and loads no count;
                    from the first reset on, scan_en low
==================  ================================================  =========================================  ======

The equivalence starts both designs from the same all-zero state and lets
every input, reset and scan enable included, take any value in every
cycle; the bench starts the register that the gate loads at an unknown
value in both, which the proof does not model. The two properties are
enough for equivalence by the following steps, which are read and not
machine-checked:

* Correlator: in the mutated netlist busy's next value is 0 in CALC_CHECK
  and ``busy | start`` in every other state, where the design gives
  ``busy | start`` in CALC_IDLE, 0 in CALC_CHECK and ``busy`` elsewhere.
  They differ only outside CALC_IDLE with busy clear, which the property
  rules out, so the mutant follows the design's states cycle by cycle.
* Output stage: ``setup_accept`` only clears the write pointer and the
  recorded count. The mutant clears them in the ST_OPS cycles of a setup,
  the design in the ST_WRITE cycle that follows them at once. In those
  ST_OPS cycles neither register is read (the readers are the delay-line
  write, the record start, the count load and the fill state's compare,
  all idle there) or advanced, and after the ST_WRITE cycle both hold zero
  in both designs. With scan_en high the gates open in every cycle and the
  two designs do differ, so the proof holds in the functional mode only,
  which is the mode of every bench run.

``make check-survivors-case`` runs each proof on a copy of the RTL with a
planted fault, and each must fail: the read register loading only on a
read that writes gives "networks are NOT EQUIVALENT after simulation", a
start that leaves busy clear fails the correlator's property at step 3 of
the base case, and an ST_OPS that returns to idle in place of ST_WRITE
fails the output stage's induction step, which leaves the proof unknown
(not a counterexample from reset: a bounded run of 40 clock cycles did not
reach a setup's ST_OPS step). Both targets run in ``make ci``.

7. R15: the release run on the later head
=========================================

R15 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone
of commit f5a6714, which adds the growth table and the survivor proofs to
the released design; no flow input changed. It gave SIGNOFF PASS with 31
checks passed, the record check comparing 16 of 16 items with
runs/signoff.csv, and every project check of ``make signoff`` passed, the
``-case`` targets failing on their bad inputs as they must. Its figures
equal R12's: func setup +0.617 ns slow, hold +0.097 ns fast, ``clk_core``
skew 0.109 ns slow and 0.048 ns fast, 53,127 placed cells, 66.1% routed,
15.5 mW and 0.17% of static drop. The chip-level PI-code run read d322
after 52.3 ms of chip time in 177 s.

The bench's eleven runs took 127 s together inside sign-off's bench check::

    PASS  bench        17 of 17 items passed, 432 s
            note: the runs took 127 s in all; over 40 s makes gatesim and mutants slow

That is over the specification's 120 s budget, which R12 (107 s), R13
(112 s) and REL1 (114 s) met on the machine of the earlier session. A
trial of the continuous-integration target on this session's machine, with
the bench check running alone, summed 140 s. The per-run wall times
(workload 40.9 s, sync_record 30.3 s, switch_lag 21.2 s, the other eight
2.4 to 7.6 s) run at 340 to 750 us of chip time a second. The bench and
the RTL are those of R12, whose workload run took 38.7 s, so the budget is
met or missed by the machine's speed and load.

The simulator's time was profiled on the switch_lag and workload runs, with
a copy of sign-off's compile command that tags each generated function
with its source module. The shares of the samples were:

=========================================================  ==========  ==========
part                                                       switch_lag  workload
=========================================================  ==========  ==========
the kit clock gate's model (173 gates in the design)       41.7%       39.3%
the simulator's scheduling of the design's regions         26.2%       27.6%
trigger evaluation (257 of 267 triggers are gated clocks)  10.4%       9.9%
the design's own RTL and the SRAM models                   13.0%       17.4%
delays and coroutines, mostly the bench's clocks           4.6%        4.5%
the testbench's own code                                   1.3%        0.9%
=========================================================  ==========  ==========

The one saving on the testbench's side was its MPX receiver's check for a
stopped ``mpx_sck``, which polled every half period, a time step of its
own each time. Commit 5d88d6b keeps the poll grid and skips only the polls
that cannot fail. Every chip pin's changes with their times hashed equal
before and after in all eleven runs, and every log was equal apart from
its wall times. The eleven runs took 108.5 s before and 103.2 s after
with the bench check alone at 4 jobs, and 149 s and 140 s in a pair
measured under other load; the same build varied by up to 40% from run to
run. Coverage, mutants and gate simulation had not been run with it in the
profile's measurements.

A trial of ``make ci`` on a clean clone of commit 55d889f, which holds the
change, passed in about 19 minutes: the bench's runs took 116 s in all,
coverage gave 96.7% of lines and 95.5% of branches and mutants 96.7% and
90% with the same three survivors, as before the change.

R16 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone
of commit 55d889f. It gave SIGNOFF PASS with 31 checks passed and the
record check 16 of 16, every project check of ``make signoff`` passed
(the chip-level PI-code run took 190 s), and its figures again equal
R12's. Its bench took 130 s in all, against 127 s in R15 without the
change, so inside a whole sign-off run, where the other checks load the
machine, the budget stays missed on this machine. The bench-time row
stands again in ``signoff/pending``.
