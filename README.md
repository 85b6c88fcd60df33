# doris

doris is the background-scan and alternate-frequency chip of a car radio. It
sits between a dual tuner's RF/ADC device and the audio DSP: the foreground
tuner's I/Q becomes the MPX output, while the background tuner steps over the
FM band, measures each channel, decodes its RDS PI code and ranks the
stations. On an alternate-frequency switch the chip correlates the two tuners'
audio, aligns and level-matches the new path and crossfades onto it under a
mute ramp. It is one flat chip in IHP SG13G2 at 117.6 MHz: a 56-pad ring,
seven single-port SRAMs and the standard cells, signed off as one database.

![doris routed, run R12](doc/images/doris_routed.png)

The picture is the routed layout of run R12 (`runs/r11_scan_order.rst`),
made by `make picture`: cells, SRAMs, Metal4 to TopMetal2 and the pad ring.

**Status: release 1.0, signed off.** The record run R13
(`make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of
commit 67f2a91) gave SIGNOFF PASS with 30 checks passed, and every project
check of `make signoff` passed. The release run REL1
(`make signoff THREADS=8 SIGNOFF_FLAGS=--release` on a clean checkout of
commit 64dc30c, with `signoff/pending` empty) gave SIGNOFF PASS with 31
checks passed, the record comparison included. `runs/signoff.csv` holds
R12's figures, which R13 and REL1 repeat. The release notes are in
`doc/release.rst`. Later release runs of the same design, R15 on commit
f5a6714 and R16 on commit 55d889f, again gave SIGNOFF PASS with 31 checks,
but their benches took 127 s and 130 s against the 120 s budget, which is
pending again (see open items).

## RTL freeze

The RTL is frozen at the state that run R07 built. Later changes need a
reason from a report, a review or a failing test. The figures at freeze,
beside those of the first freeze (R05, 4 lanes, 15 clock gates), are
listed below.

| item | R05 | R07 |
|---|---|---|
| synthesized cells (sign-off count) | 59,356 | 45,293 |
| clock gates in the netlist | 15 | 235 |
| register bits behind a gate | 4,089 of 8,623 | 7,207 of 8,214 |
| standard-cell area | 893,073 um2 | 758,929 um2 |
| SRAM area | 409,853 um2 in seven macros | 409,853 um2 |
| core at 56% | 1,527.36 x 1,527.12 um, 55.9% | 1,448.16 x 1,447.74 um, 55.7% |
| die with ring, pads, bond pads and seal ring | 2,245.32 um square | 2,165.94 um square |
| die area (goal at most 5,041,500 um2) | 5,041,462 um2 | 4,691,296 um2 |

## Targets and results

Each figure names the run that made it (records in `runs/`). R12 is the
whole sign-off run of the frozen RTL with the final flow (commit ffcbb86);
the records give each run's commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C with 5% OCV, func | 8.503 ns, setup slack >= 0 | +0.617 ns at sign-off | R12 |
| hold at the fast corner, func | >= 0 | +0.097 ns at sign-off | R12 |
| shift and capture at 25 MHz | setup and hold >= 0 | setup +1.861 ns slow, hold +0.079 ns fast | R12 |
| one delay estimate at 2 lanes | <= 132,000 cycles | 131,103 cycles (`FIGURE estimate_cycles`) | R12, bench workload run |
| size | planned size, the synthesized count at freeze | 45,293 synthesized cells (sign-off count) | R12 |
| die area | <= 5,041,500 um2 | 4,691,296 um2, 2,165.94 um square | R12 |
| starting utilization | 56% | 55.7% at the floorplan, 66.1% routed; growth by kind in doc/util_growth.rst | R12; R14 for the growth |
| pads | 56 in a 56-lead QFN, 14 a side | 56 (36 signal, 6 VDD, 6 VSS, 4 IOVDD, 4 IOVSS) | R12 |
| scan | four balanced chains | 2,052 to 2,054 flops, 8 lockup latches, shift test passes on the routed netlist | R12, `make check-scan` |
| clock gating | throughout | 7,207 of 8,214 register bits behind 235 gates | R07, `make gating-report` |
| power on the workload | recorded | 15.5 mW (36.6 mW in R05) | R12 |
| static IR drop | 3% per rail | 0.17% (2.0 mV) on the worse rail | R12 |
| clock skew, clk_core | 0.150 ns | 0.109 ns slow, 0.048 ns fast | R12, `make clock-report` |
| clock skew and insertion, other clocks | 0.150 ns, 1.9 to 4.0 ns | met, skew 0.051 to 0.098 ns slow | R12 |
| clock-domain crossings | every one listed | 10 of 10 items, capture mode included | R12 |
| bench runs | all pass, under 120 s together | 11 of 11 pass; 107 s together in R12, 130 s in R16 on a later machine (not met) | R12, R16 |
| coverage | 90% of lines and branches | 96.7% of lines, 95.5% of branches | R12 |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 90%, 3 survivors, each proved to change no output | R12; `make check-survivors` |
| router DRC, antennas, LVS | clean | 0, 0, LVS 25 of 25 items | R12 |
| extracted parasitics | every net | 3 of 3 items | R12 |
| DRC of the sealed, filled GDS | clean | 3 of 3 items, every deck | R12 |
| hand-off views | rebuilt equal to the committed ones | failed in R12 on R10's Liberty views, renewed from R12; read back within 0.002 ns of sign-off | R12 |

## Open items

`signoff/pending` holds one row, `bench-time`.

- Three mutants survive R12's draw although both rates pass: the output
  stage's setup state match, the correlator's start match held at 1 and
  rank list 1's read gate held open. No bench run can kill them, since each
  changes no output: `make check-survivors` proves the read gate's mutant
  equivalent to the design with the kit's SRAM model, and proves by
  induction from the first reset the properties on which the other two
  change nothing (the output stage's in the functional mode, scan_en low).
  The mutants themselves stay in sign-off's draw as survivors.
- Bench time: the eleven runs took 107 to 114 s together in R12, R13 and
  REL1, but 127 s in R15 and 130 s in R16 on a later, slower machine,
  against the 120 s budget; 116 s in a trial of `make ci` and 103 to 108 s
  alone at 4 jobs there. About 40% of the simulator's time goes to the kit clock
  gate's model and about 37% to its handling of the gated clocks, and the
  testbench takes about 1%, so only fewer gates or a faster machine would
  gain much; the gates stay (run record of R11 to R16, section 7). The
  bench now simulates the clock gate as a latch and an AND, which
  `make check-clock-gate` proves equal to the kit cell. That saves about
  13%, 94 and 106 s against 116 and 108 s with the bench check alone at 4
  jobs (run record of B1 to B4), and was not yet measured inside a whole
  sign-off run.

## Use

The test command is `make ci`, which `.ci/run` calls: the bench, coverage
and mutants through sign-off, the proofs on the surviving mutants, the
four-state reset check, the correlator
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
