# doris

doris is the background-scan and alternate-frequency chip of a car radio. It
sits between a dual tuner's RF/ADC device and the audio DSP: the foreground
tuner's I/Q becomes the MPX output, while the background tuner steps over the
FM band, measures each channel, decodes its RDS PI code and ranks the
stations. On an alternate-frequency switch the chip correlates the two tuners'
audio, aligns and level-matches the new path and crossfades onto it under a
mute ramp. It is one flat chip in IHP SG13G2 at 117.6 MHz: a 56-pad ring,
seven single-port SRAMs and the standard cells, signed off as one database.

![doris routed, run R07](doc/images/doris_routed.png)

The picture is the routed layout of run R07 (`runs/r07_gating_freeze.rst`),
made by `make picture`: cells, SRAMs, Metal4 to TopMetal2 and the pad ring.

**Status: not signed off.** The RTL was frozen again with 2 correlator
lanes and clock gating throughout, and the whole flow runs from a clean
checkout to a sealed, filled GDS. The recorded sign-off run R07
(`make signoff THREADS=8 SIGNOFF_FLAGS=--record`, commit 68d1a6c) gave
R07_VERDICT. The flow after R07 also resizes the tree and gate
buffers on global routes and repairs hold on the extraction-rule
estimates; its layout (R08, commit a307fd1) was judged by a part of
sign-off only. Each miss stands in `signoff/pending`, and
`runs/signoff.csv` holds R07's figures.

## RTL freeze

The RTL is frozen at the state that run R07 built. Later changes need a
reason from a report, a review or a failing test. The figures at freeze,
beside those of the first freeze (R05, 4 lanes, 15 clock gates), are
listed below.

| item | R05 | R07 |
|---|---|---|
| synthesized cells | 59,383 | 45,320 |
| clock gates in the netlist | 15 | 235 |
| register bits behind a gate | 4,089 of 8,623 | 7,207 of 8,214 |
| standard-cell area | 893,073 um2 | 758,929 um2 |
| SRAM area | 409,853 um2 in seven macros | 409,853 um2 |
| core at 56% | 1,527.36 x 1,527.12 um, 55.9% | 1,448.16 x 1,447.74 um, 55.7% |
| die with ring, pads, bond pads and seal ring | 2,245.32 um square | 2,165.94 um square |
| die area (goal at most 5,041,500 um2) | 5,041,462 um2 | 4,691,296 um2 |

## Targets and results

Each figure names the run that made it (records in `runs/`). R07 is the
recorded sign-off run of the frozen RTL; R08 is the same RTL with the later
flow, judged by part of sign-off.

R07_TABLE

## Open items

Each miss below also stands in `signoff/pending` with its figure.

R07_OPEN

## Use

The test command is `make ci`, which `.ci/run` calls: the bench, coverage
and mutants through sign-off, the four-state reset check, the correlator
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
| `make pad-map` | the pad map for the package drawing (doc/pad_map.rst and doc/pad_map.csv; `PAD_MAP_RUN=R05` names the run) |
| `make check-pad-map` | the pad map against the bond pads of the final GDS (`check-pad-map-case` shows it failing) |
| `make views` | the hand-off views in build/doris/views (`views-update` copies the LEF, Liberty and SDC to views/) |
| `make check-views` | each view read back, the netlist and SPEF against sign-off's slack |
| `make port-margins` | the port margin table of the integration notes (`PORT_MARGINS_RUN` names the run) |
| `make clock-report` | skew and insertion delay of each clock domain against its target |
| `make timing-capture` | capture-mode timing at both corners on a stage before routing (TIMING_STAGE selects the database); sign-off times capture on the final layout |
| `make gating-report` | clock gates, gated and free register bits of the synthesized netlist |
| `make check-correlator`, `make check-rds` | the correlator at 3 and 6 lanes and the RDS demodulator alone, each with its `-case` target |
| `make check-rds-chip` | a PI code read through the host ring at chip level (about 200 s, run by `make signoff`) |
| `make bench` | the testbench runs through sign-off |
| `make coverage` | line and branch coverage of all runs through sign-off |
| `make check-scan` | shift through every scan chain of the placed netlist |
| `make four-state` | no unknown control output after reset |
| `make picture` | the layout picture above |

The sign-off configuration reads the flow's results from `build/doris`;
`-D flow_dir=FOLDER` on the `signoff run` command line judges another
folder's netlist, DEF and GDS instead.

Required tools: the `signoff` command (the project's sign-off, which judges
every check it names), Verilator, Yosys, OpenROAD, KLayout, Python 3 with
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
| `constraints/` | SDC for the functional, shift and capture modes |
| `flow/` | one layout script per stage, driven by `flow/flow.mk` |
| `tools/` | the tool layer: command lines, synthesis script, versions |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and its locked limits |
| `views/` | the committed hand-off views: LEF, Liberty at three corners, SDC of each mode |
| `doc/` | specification, interface specification, review table, integration notes, pad map |
| `runs/` | the run table and a record of each run that decided something |
