# doris

doris is the background-scan and alternate-frequency chip of a car radio. It
sits between a dual tuner's RF/ADC device and the audio DSP: the foreground
tuner's I/Q becomes the MPX output, while the background tuner steps over the
FM band, measures each channel, decodes its RDS PI code and ranks the
stations. On an alternate-frequency switch the chip correlates the two tuners'
audio, aligns and level-matches the new path and crossfades onto it under a
mute ramp. It is one flat chip in IHP SG13G2 at 117.6 MHz: a 56-pad ring,
seven single-port SRAMs and the standard cells, signed off as one database.

![doris routed, release 1.3, run R22](doc/images/doris_rel13_routed.png)

The picture is the routed layout of release 1.3 in run R22
(`runs/r17_release_1_3.rst`), made by `make rel13-picture`: cells, SRAMs,
Metal4 to TopMetal2 and the pad ring.

**Status: release 1.1 and release 1.3 signed off: SIGNOFF PASS at both levels in the record run R22 and the release run REL5.** The project holds two sign-off levels.

| level | what | configuration | last whole run | verdict |
|---|---|---|---|---|
| `doris` | release 1.1, rebuilt exactly from its frozen sources (commit 274d9d6 rebuilds it alone) | `signoff/doris.toml` | R22 on f55ff32, REL5 on 1af25c8 | SIGNOFF PASS in R22 (30 checks) and REL5 (31 checks) |
| `doris_rel13` | release 1.3: release 1.1 with the frame sync error counts of release 1.2 (register `FRAME_ERR`) and the write index that a window write sets, laid out again from the patched sources on release 1.1's outline, scan outputs held at 0 in operation | `signoff/doris_rel13.toml` | R22 on f55ff32, REL5 on 1af25c8 | SIGNOFF PASS in R22 (31 checks) and REL5 (32 checks) |

Release 1.3's changes are kept as patches in `eco/eco1/` and `eco/rel13/`
that make applies to a copy of the frozen RTL and testbench, and the copy
is laid out by release 1.1's flow with the settings of
`flow/rel13_settings.tcl` (doris Specification, section 13). `make
signoff` rebuilds both levels and signs them off. Release 1.2, the first
change made as an ECO on release 1.1's routed database, was never signed
off (sign-off's equivalence check left one register undecided); its ECO
scripts (`flow/eco1*.tcl`, `flow/eco1.mk`), its configuration and its
views (`views/eco1/`) stay in the tree outside the build and CI and run at
commit b211e8f. The release notes are in `doc/release.rst`; release 1.0 is
rebuilt from 64dc30c.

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

Each figure names the run that made it (records in `runs/`). R22 is the
record run of both levels on commit f55ff32: release 1.1 rebuilt from its
frozen sources as level `doris`, and release 1.3 as level `doris_rel13`.
REL5, their release run on 1af25c8, gave every figure equal to R22's but
the bench's time.
R21 and REL4 were the record and release runs of release 1.1 beside
release 1.2's ECO.

| target | specification | release 1.1, `doris` | release 1.3, `doris_rel13` | run |
|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C with 5% OCV, func | 8.503 ns, setup slack >= 0 | +0.203 ns | +0.941 ns | R22 |
| hold at the fast corner, func | >= 0 | +0.100 ns | +0.087 ns | R22 |
| shift and capture at 25 MHz | setup and hold >= 0 | +1.762 ns, +0.056 ns | +1.811 ns, +0.081 ns | R22 |
| one delay estimate at 2 lanes | <= 132,000 cycles | 131,103 | 131,103 | R22, bench workload run |
| synthesized cells (sign-off count) | planned size | 44,937 | 44,789 (the patched copy) | R22 |
| standard-cell area, placed | recorded | 962,067 um2 | 964,602 um2 | R22 |
| die area | <= 4,448,900 um2 (release 1.1's outline) | 4,448,893 um2, 2,109.24 um square | the same outline (`[frozen]`: ports, pins, pin order, outline kept) | R22 |
| bond pad to EdgeSeal | >= 25 um (Pad.dR) | 25.6 um at least | 25.6 um at least; pad map unchanged | R22, `make check-pad-map` |
| pads | 56 in a 56-lead QFN, 14 a side | 56 | 56 | R22 |
| scan | four balanced chains | 2,026 to 2,028 flops, 8 lockup latches | 2,033 to 2,035 flops, 8 lockup latches; shift test passes | R22, `make check-scan` |
| power on the workload | recorded | 15.74 mW | 15.33 mW (scan output pads quiet in operation) | R22 |
| static IR drop | 3% per rail | 0.18% | 0.23% | R22 |
| clock skew, clk_core | 0.150 ns | 0.136 ns slow, 0.059 ns fast | 0.133 ns slow, 0.067 ns fast | R22, `make clock-report` |
| clock skew, tuner clocks | 0.150 ns | 0.098 and 0.122 ns slow | 0.128 and 0.091 ns slow | R22, `make clock-report` |
| clock-domain crossings | every one listed | 11 of 11 items | 12 of 12 items, the two error toggles included | R22 |
| equivalence with the synthesized netlist | proved | 6 of 6 items | 6 of 6 items | R22 |
| bench runs | all pass, under 120 s together | 11 of 11 pass, 80.4 s (103.1 s in REL5) | 12 of 12 pass, 97.8 s (116.3 s in REL5) | R22, REL5 |
| coverage | 90% of lines and branches | 96.7%, 95.5% | 96.8%, 95.5% | R22 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% | 96.7%, 90% | R22 |
| four-state reset check | no unknown control output | passes on the RTL | passes on the routed netlist | R22 |
| router DRC, antennas, LVS | clean | 0, 0, 26 of 26 items | 0, 0, 26 of 26 items | R22 |
| DRC of the sealed, filled GDS | clean | 3 of 3 items, every deck | 3 of 3 items, every deck | R22 |
| hand-off views | rebuilt equal to the committed ones | 7 of 7 items (`views/`) | 7 of 7 items (`views/rel13/`) | R22 |

## Open items

Sign-off's pending list (`signoff/pending`) has no rows. These items are
open outside it:

- The bench's time depends on the host and the load beside it. It met the
  budget of under 120 s in R22 (80.4 and 97.8 s) and in REL5
  (103.1 and 116.3 s); on an
  earlier host it took over 200 s in the trial sign-off T3 and in a
  continuous-integration run beside it (`runs/r17_release_1_3.rst`).
- Three mutants survive the draw although both rates pass; `make
  check-survivors` proves that each changes no output.

## Use

The test command is `make ci`, which `.ci/run` calls: the bench, coverage
and mutants through sign-off, the proofs on the surviving mutants and on
the bench's clock gate model, the four-state reset check, the correlator
at 3 and 6 lanes and the RDS demodulator alone, the flow through
detailed placement, the early constraint check on the placed layout, the
floorplan check, the scan shift test, each with its bad-input case, the
equivalence of the placed netlist with the RTL, and for release 1.3 the
bench on the patched copy and the early check on its synthesized netlist.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make place` | synthesis and layout through detailed placement (build/doris/) |
| `make gds` | the routed chip with seal ring and metal fill |
| `make signoff` | release 1.1 and release 1.3 to GDS, both levels' own checks and sign-off runs (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make rel13-gds`, `make rel13-views` | release 1.3's sealed, filled GDS from the patched copy (build/doris_rel13/) and its hand-off views (`rel13-views-update` copies them to views/rel13/) |
| `make rel13-bench`, `make rel13-early` | release 1.3's bench on the patched copy, and its early check on the patched copy's synthesized netlist |
| `make rel13-clock-report`, `make rel13-picture` | the level checks of the top Makefile run on release 1.3 (also `rel13-pad-map`, `rel13-port-margins`, `rel13-check-views`, `rel13-equiv-final`, `rel13-gating-report`, `rel13-four-state`, `rel13-check-scan`) |
| `make pad-map` | the pad map of a level's final layout, under build/ (`make pad-map-doc PAD_MAP_RUN=...` writes doc/pad_map.rst and doc/pad_map.csv) |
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
| `flow/` | one layout script per stage, driven by `flow/flow.mk`; release 1.3's settings and make rules (`rel13_settings.tcl`, `rel13.mk`); release 1.2's ECO stages `eco1_*.tcl` and `eco1.mk`, unbuilt since b211e8f |
| `tools/` | the tool layer: command lines, synthesis script, versions |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and its locked limits |
| `views/` | the committed hand-off views of release 1.1: LEF, Liberty at three corners, SDC of each mode; release 1.3's in `views/rel13/`, release 1.2's in `views/eco1/` |
| `eco/eco1/`, `eco/rel13/` | the RTL and testbench patches of release 1.2 and of release 1.3, applied in that order, and each level's design file; `eco/eco1/` also holds the ECO's start checksum |
| `doc/` | specification, interface specification, review table, integration notes, pad map |
| `runs/` | the run table and a record of each run that decided something |
