# doris

doris is the background-scan and alternate-frequency chip of a car radio. It
sits between a dual tuner's RF/ADC device and the audio DSP: the foreground
tuner's I/Q becomes the MPX output, while the background tuner steps over the
FM band, measures each channel, decodes its RDS PI code and ranks the
stations. On an alternate-frequency switch the chip correlates the two tuners'
audio, aligns and level-matches the new path and crossfades onto it under a
mute ramp. It is one flat chip in IHP SG13G2 at 117.6 MHz: a 56-pad ring,
seven single-port SRAMs and the standard cells, signed off as one database.

![doris routed, release 1.2, run R21](doc/images/doris_eco1_routed.png)

The picture is the routed layout of release 1.2 in run R21
(`runs/r16_release_1_2.rst`), made by `make eco1-picture`: cells, SRAMs, Metal4 to
TopMetal2 and the pad ring.

**Status: release 1.1 signed off again in R21; release 1.2 not signed
off (SIGNOFF OPEN in its record run R21, SIGNOFF FAIL in its release run
REL4 on the one undecided equivalence item).** The project holds
two sign-off levels.

| level | what | configuration | last whole run | verdict |
|---|---|---|---|---|
| `doris` | release 1.1, rebuilt exactly from its frozen sources (commit 274d9d6 rebuilds it alone) | `signoff/doris.toml` | R21 on 367f9d3, REL4 on 0f03605 | SIGNOFF PASS, 30 checks; every project check of the level passed |
| `doris_eco1` | release 1.2: release 1.1 with a count of the frame sync errors of each tuner (register `FRAME_ERR`) and scan outputs held at 0 in operation, made as an ECO on release 1.1's routed database | `signoff/doris_eco1.toml` | R21 on 367f9d3, REL4 on 0f03605 | SIGNOFF OPEN in R21, not signed off: 30 checks passed, the equivalence check leaves one register undecided (a `tool:` row, eqcheck proves the netlist in its place); SIGNOFF FAIL in REL4 on that item alone; every project check passed in REL4 |

Release 1.2's change is kept as patches in `eco/eco1/` that make applies to
a copy of the frozen RTL and testbench, and as seven scripted stages on
release 1.1's routed database (`flow/eco1_*.tcl`, doris Specification,
section 13). `make signoff` rebuilds release 1.1, signs it off, runs the
ECO and signs it off. The release notes are in `doc/release.rst`; release
1.1 is rebuilt alone from commit 274d9d6 and release 1.0 from 64dc30c.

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

Each figure names the run that made it (records in `runs/`). R21 is the
record run of both levels on commit 367f9d3: release 1.1 rebuilt from its
frozen sources as level `doris`, and the ECO of release 1.2 on it as level
`doris_eco1`. R19 and REL3 were release 1.1's record and release runs.

| target | specification | release 1.1, `doris` | release 1.2, `doris_eco1` | run |
|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C with 5% OCV, func | 8.503 ns, setup slack >= 0 | +0.203 ns | +0.202 ns | R21 |
| hold at the fast corner, func | >= 0 | +0.100 ns | +0.100 ns | R21 |
| shift and capture at 25 MHz | setup and hold >= 0 | +1.762 ns, +0.056 ns | +1.763 ns, +0.012 ns | R21 |
| one delay estimate at 2 lanes | <= 132,000 cycles | 131,103 | 131,103 | R21, bench workload run |
| synthesized cells (sign-off count) | planned size | 44,937 | 44,916 (the patched copy) | R21 |
| standard-cell area, placed | recorded | 962,067 um2 | 966,469 um2 | R21 |
| die area | <= 4,448,900 um2 (release 1.1's outline) | 4,448,893 um2, 2,109.24 um square | the same outline, unchanged | R21 |
| ECO against release 1.1 (`[frozen]` goals) | cells added <= 420, removed <= 117, moved 0, nets rerouted <= 1,000 | - | 409, 112, 0, 962; ports, pins, pin order, outline and placement kept | R21 |
| bond pad to EdgeSeal | >= 25 um (Pad.dR) | 25.6 um at least | 25.6 um at least; pad map unchanged | R21, `make check-pad-map` |
| pads | 56 in a 56-lead QFN, 14 a side | 56 | 56 | R21 |
| scan | four balanced chains | 2,026 to 2,028 flops, 8 lockup latches | 2,030 to 2,039 flops, 8 lockup latches; shift test passes | R21, `make check-scan` |
| power on the workload | recorded | 15.74 mW | 15.38 mW (scan output pads quiet in operation) | R21 |
| static IR drop | 3% per rail | 0.18% | 0.19% | R21 |
| clock skew, clk_core | 0.150 ns | 0.136 ns slow, 0.059 ns fast | 0.137 ns slow, 0.061 ns fast | R21, `make clock-report` |
| clock skew, tuner clocks | 0.150 ns | 0.098 and 0.122 ns slow | 0.098 and 0.117 ns slow | R21, `make clock-report` |
| clock-domain crossings | every one listed | 11 of 11 items | 12 of 12 items, the two error toggles included | R21 |
| equivalence with the synthesized netlist | proved | 6 of 6 items | 8,142 of 8,143 registers; one multiplier bit undecided (open, `tool:`); eqcheck proves the netlist equal to the patched RTL | R21 |
| bench runs | all pass, under 120 s together | 11 of 11 pass, 95.4 s | 12 of 12 pass, 107.2 s | R21 |
| coverage | 90% of lines and branches | 96.7%, 95.5% | 96.8%, 95.5% | R21 |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 90% | 96.7%, 95% | R21 |
| four-state reset check | no unknown control output | passes on the RTL | passes on the ECO's netlist | R21 |
| router DRC, antennas, LVS | clean | 0, 0, 26 of 26 items | 0, 0, 26 of 26 items | R21 |
| DRC of the sealed, filled GDS | clean | 3 of 3 items, every deck | 3 of 3 items, every deck | R21 |
| hand-off views | rebuilt equal to the committed ones | 7 of 7 items (`views/`) | 7 of 7 items (`views/eco1/`) | R21 |

The ECO's layout differs from release 1.1's only around the register file,
the tuner receivers, the handoffs and the four scan output pads. The
picture below shows the register file's region with the 410 new cells of
R21 highlighted.

![release 1.2's new cells, run R21](doc/images/doris_eco1_region.png)

## Open items

`signoff/pending` holds one row.

- `doris_eco1:equiv:registers`: sign-off's equivalence leaves one bit of a
  multiplier of the unchanged output stage undecided, since the ECO keeps
  release 1.1's synthesis of it and the patched copy's synthesis builds it
  anew. eqcheck proves the ECO's final netlist equal to the patched RTL
  (`make eco1-equiv-final`) in its place. Until it is decided release 1.2
  cannot pass a release run.
- The core clock's skew margin is 13 ps at the slow corner. The new gates
  are held 0.03 ns inside the window because routing made a new branch up
  to 0.029 ns earlier than its estimate (`runs/r15_eco1.rst`).
- The bench's time depends on the load beside it; `make signoff` runs the
  two levels' sign-off one after the other for that reason.
- Three mutants survive the draw although both rates pass; `make
  check-survivors` proves that each changes no output.

## Use

The test command is `make ci`, which `.ci/run` calls: the bench, coverage
and mutants through sign-off, the proofs on the surviving mutants and on
the bench's clock gate model, the four-state reset check, the correlator
at 3 and 6 lanes and the RDS demodulator alone, the flow through
detailed placement, the early constraint check on the placed layout, the
floorplan check, the scan shift test, each with its bad-input case, the
equivalence of the placed netlist with the RTL, and for release 1.2 the
bench on the patched copy and the early check on its synthesized netlist.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make place` | synthesis and layout through detailed placement (build/doris/) |
| `make gds` | the routed chip with seal ring and metal fill |
| `make signoff` | release 1.1 to GDS, the ECO of release 1.2 on it, both levels' own checks and sign-off runs (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make eco1` | the ECO's seven stages on release 1.1's routed database (build/doris_eco1/), after `check-eco-start` |
| `make eco1-gds`, `make eco1-views` | the ECO's sealed, filled GDS and its hand-off views (`eco1-views-update` copies them to views/eco1/) |
| `make eco1-bench`, `make eco1-early` | the ECO level's bench on the patched copy, and its early check on the patched copy's synthesized netlist |
| `make eco1-timing` | sign-off's slack of the ECO, and its paths timed on sign-off's parasitics |
| `make eco1-picture` | the ECO's layout picture and its region's |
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
| `flow/` | one layout script per stage, driven by `flow/flow.mk`; the ECO's stages `eco1_*.tcl`, driven by `flow/eco1.mk` |
| `tools/` | the tool layer: command lines, synthesis script, versions |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and its locked limits |
| `views/` | the committed hand-off views of release 1.1: LEF, Liberty at three corners, SDC of each mode; release 1.2's in `views/eco1/` |
| `eco/eco1/` | release 1.2's RTL and testbench patches, its design file and the start DEF's recorded checksum |
| `doc/` | specification, interface specification, review table, integration notes, pad map |
| `runs/` | the run table and a record of each run that decided something |
