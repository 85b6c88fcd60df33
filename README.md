# doris

doris is the background-scan and alternate-frequency chip of a car radio. It
sits between a dual tuner's RF/ADC device and the audio DSP: the foreground
tuner's I/Q becomes the MPX output, while the background tuner steps over the
FM band, measures each channel, decodes its RDS PI code and ranks the
stations. On an alternate-frequency switch the chip correlates the two tuners'
audio, aligns and level-matches the new path and crossfades onto it under a
mute ramp. It is one flat chip in IHP SG13G2 at 117.6 MHz: a 56-pad ring,
seven single-port SRAMs and the standard cells, signed off as one database.

![doris routed, run R19](doc/images/doris_routed.png)

The picture is the routed layout of run R19 (`runs/r14_clock_skew.rst`),
made by `make picture`: cells, SRAMs, Metal4 to TopMetal2 and the pad ring.

**Status: release 1.1, signed off; one target missed in the release run.** Release 1.1 keeps the function and the
pads of release 1.0 and takes the die from 4,691,296 um2 to 4,448,893 um2
(5.2% less): each margin of the die is now derived from
the kit's rules and the design's measured needs, and synthesis no longer
keeps constant and duplicated registers. The record run R19
(`make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of
commit be94d9e) gave SIGNOFF PASS with 30 checks passed, and the release
run REL3 (`make signoff THREADS=8 SIGNOFF_FLAGS=--release` on a clean
checkout of commit 274d9d6) gave SIGNOFF PASS with 31 checks passed, the
record comparison included. Every project check of `make signoff` passed
in both, the clock report among them: the core clock's skew is 0.136 ns
at the slow corner against 0.150 ns. Every target of the specification was
met in R19; in REL3 the bench's eleven runs took 120.4 s together against
the budget of under 120 s (98 s in R19), which stands as an open item. An earlier record and release of the
same die (R18, REL2) had missed the skew target at 0.166 ns; the clock ECO's
gate copies closed it (`runs/r14_clock_skew.rst`). The release notes are
in `doc/release.rst`. Release 1.0 is rebuilt from commit 64dc30c.

## Freeze

The RTL of release 1.0 is unchanged in release 1.1; the testbench and its
stimulus are locked. The freeze of each release is listed below, with the
first freeze (R05, 4 lanes, 15 clock gates).

| item | R05 | release 1.0 (R07) | release 1.1 (F1, F2) |
|---|---|---|---|
| synthesized cells (sign-off count) | 59,356 | 45,293 | 44,937 |
| register bits in the netlist | 8,623 | 8,214 | 8,107 |
| clock gates in the netlist | 15 | 235 | 235 |
| standard-cell area | 893,073 um2 | 758,929 um2 | 751,965 um2 |
| SRAM area | 409,853 um2 in seven macros | 409,853 um2 | 409,853 um2 |
| core at 56% | 1,527.36 x 1,527.12 um, 55.9% | 1,448.16 x 1,447.74 um, 55.7% | 1,444.32 x 1,443.96 um, 55.7% |
| core ring, routing gap, seal allowance | 17, 20, 70 um | 17, 20, 70 um | 10, 10, 62 um |
| die with ring, pads, bond pads and seal ring | 2,245.32 um square | 2,165.94 um square | 2,109.24 um square |
| die area | 5,041,462 um2 | 4,691,296 um2 | 4,448,893 um2 |

## Targets and results

Each figure names the run that made it (records in `runs/`). R19 is the
record run of release 1.1 on commit be94d9e; REL3 repeated it as the
release run. F1 is the freeze of release 1.1, and F2 is F1's layout with
the clock ECO of `runs/r14_clock_skew.rst`, which R19 rebuilt exactly.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C with 5% OCV, func | 8.503 ns, setup slack >= 0 | +0.203 ns at sign-off | R19 |
| hold at the fast corner, func | >= 0 | +0.100 ns at sign-off | R19 |
| shift and capture at 25 MHz | setup and hold >= 0 | setup +1.762 ns slow, hold +0.056 ns fast | R19 |
| one delay estimate at 2 lanes | <= 132,000 cycles | 131,103 cycles (`FIGURE estimate_cycles`) | R19, bench workload run |
| size | planned size, the synthesized count at freeze | 44,937 synthesized cells (sign-off count); by unit in doc/synth_area.rst | R19 |
| die area | <= 4,691,300 um2 (release 1.0's outline); release 1.1's goal <= 4,500,000 um2 | 4,448,893 um2, 2,109.24 um square | R19 |
| die margins | derived from the kit's rules and measured needs | ring 10 um, gap 10 um, seal allowance 62 um (doc/specification.rst, section 8.1) | F1 |
| bond pad to EdgeSeal | >= 25 um (Pad.dR) | 25.6 um at least; the kit's extra rules gave no marker | R19, `make check-pad-map` |
| starting utilization | 56% | 55.7% at the floorplan, 65.8% routed; growth by kind in doc/util_growth.rst | R19 |
| GatPoly and Activ density | >= 15%, >= 35% | 16.10%, 36.48% | R19 |
| pads | 56 in a 56-lead QFN, 14 a side | 56 (36 signal, 6 VDD, 6 VSS, 4 IOVDD, 4 IOVSS) | R19 |
| scan | four balanced chains | 2,026 to 2,028 flops, 8 lockup latches, shift test passes on the routed netlist | R19, `make check-scan` |
| clock gating | throughout | 7,120 of 8,107 register bits behind 235 gates | R19, `make gating-report` |
| power on the workload | recorded | 15.7 mW (15.5 mW in release 1.0) | R19 |
| static IR drop | 3% per rail | 0.18% (2.2 mV) on the worse rail | R19 |
| clock skew, clk_core | 0.150 ns | 0.136 ns slow, 0.059 ns fast (0.166 ns slow in R18) | R19, `make clock-report` |
| clock skew and insertion, other clocks | 0.150 ns, 1.9 to 4.0 ns | met, skew 0.044 to 0.122 ns slow | R19 |
| clock-domain crossings | every one listed | 11 of 11 items, capture mode included | R19 |
| bench runs | all pass, under 120 s together | 11 of 11 pass; 98 s together in R19, 120.4 s in REL3 (not met there) | R19, REL3 |
| coverage | 90% of lines and branches | 96.7% of lines, 95.5% of branches | R19 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 90%, 3 survivors, each proved to change no output | R19; `make check-survivors` |
| router DRC, antennas, LVS | clean | 0, 0, LVS 26 of 26 items | R19 |
| extracted parasitics | every net | 3 of 3 items | R19 |
| DRC of the sealed, filled GDS | clean | 3 of 3 items, every deck | R19 |
| hand-off views | rebuilt equal to the committed ones | 7 of 7 items; read back within 0.003 ns of sign-off | R19 |

## Open items

`signoff/pending` holds one row, `bench-time`.

- The bench's eleven runs took 120.4 s together in the release run REL3,
  against the specification's budget of under 120 s. The same locked bench
  took 90 s in R18, 117 s in REL2 and 98 s in R19: the figure depends on
  what runs beside it in a whole sign-off run. The bench is locked for this
  release; the clock gate's plain model for simulation is the change made
  outside it (runs B1 to B4).

- The core clock's skew at the slow corner is 0.136 ns against 0.150 ns in
  R19, 14 ps inside the target (0.109 ns in release 1.0). The clock ECO
  reached it by giving late gates of more than eight registers a copy for
  each tree buffer below them; the late end is now a leaf of the ungated
  tree and one such gate whose clock net had no room for a copy
  (`runs/r14_clock_skew.rst`).
- Three mutants survive the draw although both rates pass: the output
  stage's setup state match, the correlator's start match held at 1 and
  rank list 1's read gate held open. No bench run can kill them, since each
  changes no output: `make check-survivors` proves the read gate's mutant
  equivalent to the design with the kit's SRAM model, and proves by
  induction from the first reset the properties on which the other two
  change nothing (the output stage's in the functional mode, scan_en low).
  The mutants themselves stay in sign-off's draw as survivors.
- The bench simulates the clock gate as a latch and an AND, which
  `make check-clock-gate` proves equal to the kit cell; every other reader
  takes the kit cell. The eleven runs took 90 s together in R18, 117 s in
  REL2, 98 s in R19 and 120.4 s in REL3, against 127 s and 130 s in
  R15 and R16 before; the figure varies with the machine's load, and the
  margin to the 120 s budget is small.

## Use

The test command is `make ci`, which `.ci/run` calls: the bench, coverage
and mutants through sign-off, the proofs on the surviving mutants and on
the bench's clock gate model, the four-state reset check, the correlator
at 3 and 6 lanes and the RDS demodulator alone, the flow through
detailed placement, the early constraint check on the placed layout, the
floorplan check, the scan shift test, each with its bad-input case, and
the equivalence of the placed netlist with the RTL.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make place` | synthesis and layout through detailed placement (build/doris/) |
| `make gds` | the routed chip with seal ring and metal fill |
| `make signoff` | the chip to GDS, the project's own checks and the whole sign-off run (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make pad-map` | the pad map for the package drawing (doc/pad_map.rst and doc/pad_map.csv; `PAD_MAP_RUN` names the run) |
| `make check-pad-map` | the pad map against the bond pads of the final GDS (`check-pad-map-case` shows it failing) |
| `make views` | the hand-off views in build/doris/views (`views-update` copies the LEF, Liberty and SDC to views/) |
| `make check-views` | each view read back, the netlist and SPEF against sign-off's slack |
| `make port-margins` | the port margin table of the integration notes (`PORT_MARGINS_RUN` names the run) |
| `make clock-report` | skew and insertion delay of each clock domain against its target |
| `make util-growth` | utilization at each stage and its growth by kind of cell, from the stage DEFs (doc/util_growth.rst; `UTIL_RUN` names the run) |
| `make synth-area` | standard cells and area of the synthesized netlist by unit and kind, against the plan's estimate (doc/synth_area.rst; `AREA_RUN` names the run) |
| `make timing-capture` | capture-mode timing at both corners on a stage before routing (TIMING_STAGE selects the database); sign-off times capture on the final layout |
| `make gating-report` | clock gates, gated and free register bits of the synthesized netlist |
| `make check-correlator`, `make check-rds` | the correlator at 3 and 6 lanes and the RDS demodulator alone, each with its `-case` target |
| `make check-rds-chip` | a PI code read through the host ring at chip level (about 200 s, run by `make signoff`) |
| `make bench` | the testbench runs through sign-off |
| `make coverage` | line and branch coverage of all runs through sign-off |
| `make check-scan` | shift through every scan chain of the placed netlist |
| `make four-state` | no unknown control output after reset |
| `make check-survivors` | proofs that the three surviving mutants change no output (`check-survivors-case` shows each proof failing on a planted fault) |
| `make check-clock-gate` | proof that the bench's clock gate model equals the kit cell (`check-clock-gate-case` shows it failing on a latch open in the wrong phase) |
| `make ring-current` | the core's supply current at the slow corner on the workload, from a sign-off run's activity (`RING_RUN` names its folder) |
| `make picture` | the layout picture above |

The sign-off configuration reads the flow's results from `build/doris`;
`-D flow_dir=FOLDER` on the `signoff run` command line judges another
folder's netlist, DEF and GDS instead.

Required tools: the `signoff` command (the project's sign-off, which judges
every check it names), Verilator, Yosys with SymbiYosys, Yices and ABC, OpenROAD, KLayout, Python 3 with
NumPy, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. The IHP SG13G2 kit is read from `$PDK_ROOT` and the
platform views from `$FLOW_HOME`. `build/` holds every result and is never
committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `doris_chip` is the top |
| `tb/` | the chip testbench and its bus-functional models |
| `model/` | the Python reference model of the datapath |
| `tests/cases/` | generated stimulus and expected values, with their generators |
| `tests/formal/` | properties bound into the RTL for the survivor proofs, and the clock gate's function for the proof tools |
| `constraints/` | SDC for the functional, shift and capture modes |
| `flow/` | one layout script per stage, driven by `flow/flow.mk` |
| `tools/` | the tool layer: command lines, synthesis script, versions |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and its locked limits |
| `views/` | the committed hand-off views: LEF, Liberty at three corners, SDC of each mode |
| `doc/` | specification, interface specification, review table, integration notes, pad map |
| `runs/` | the run table and a record of each run that decided something |
