# doris

doris is the background-scan and alternate-frequency chip of a car radio. It
sits between a dual tuner's RF/ADC device and the audio DSP: the foreground
tuner's I/Q becomes the MPX output, while the background tuner steps over the
FM band, measures each channel, decodes its RDS PI code and ranks the
stations. On an alternate-frequency switch the chip correlates the two tuners'
audio, aligns and level-matches the new path and crossfades onto it under a
mute ramp. It is one flat chip in IHP SG13G2 at 117.6 MHz: a 56-pad ring,
seven single-port SRAMs and the standard cells, signed off as one database.

![doris routed, run R05](doc/images/doris_routed.png)

The picture is the routed layout of run R05 (`runs/r05_freeze_and_record.rst`),
made by `make picture`: cells, SRAMs, Metal4 to TopMetal2 and the pad ring.

**Status: not signed off.** The RTL is frozen, and the whole flow runs from
a clean checkout to a sealed, filled GDS. The recorded sign-off run R05
(`make signoff THREADS=8 SIGNOFF_FLAGS=--record`, commit 19595c4) passed 28
checks, timing in both modes at every corner, crossings, LVS, power and IR
drop among them, and failed only on the design rules of its Metal2 to
Metal4 fill. The fill now uses snapped rectangles: in sign-off's drc check
on R05's layout with that fill (R06b, `--only drc`), every deck that had
finished, all fill rules among them, reports no failing rule; the
front-end and latch-up decks, whose shapes passed in R05, had not
finished. No whole run has been made with the new fill yet. `clk_core` skew misses
its target by 8 ps. Each miss stands in `signoff/pending`, and
`runs/signoff.csv` holds R05's figures.

## RTL freeze

The RTL is frozen at the state that run R05 built. Later changes need a
reason from a report, a review or a failing test. The figures at freeze
are listed below.

| item | figure |
|---|---|
| synthesized cells | 59,356 (sign-off count), 56,333 without buffers and ties |
| standard-cell area | 893,073 um2 |
| SRAM area | 409,853 um2 in seven macros |
| core at 56% | 1,527.36 x 1,527.12 um, 55.9% |
| die with ring, pads, bond pads and seal ring | 2,245.32 um square |

## Targets and results

Each figure names the run that made it (records in `runs/`). R05 is the
recorded sign-off run of the frozen RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C with 5% OCV, func | 8.503 ns, setup slack >= 0 | +0.878 ns at sign-off | R05 |
| hold at the fast corner, func | >= 0 | +0.054 ns at sign-off | R05 |
| shift mode at 25 MHz | setup and hold >= 0 | setup +1.682 ns slow (at spi_cs_n), hold +0.054 ns fast | R05 |
| capture mode, both corners | setup and hold >= 0 | setup +0.023 / +5.036 ns, hold +0.145 / +0.059 ns (flow's own extraction) | R05 |
| one delay estimate at 2 lanes | <= 132,000 cycles | to be measured (`FIGURE estimate_cycles`) | bench workload run |
| size | about 33,000 cells | 59,356 synthesized cells at 4 lanes | R05 |
| starting utilization | 56% | 55.9% at the floorplan, 65% routed | R05 |
| die | square, from the core | 2,245.32 um square (pad map) | R05 |
| pads | 56 in a 56-lead QFN, 14 a side | 56 (36 signal, 6 VDD, 6 VSS, 4 IOVDD, 4 IOVSS) | R05 |
| scan | four balanced chains | 2,155 to 2,156 flops, shift test passes on the routed netlist | R05, `make check-scan` |
| static IR drop | 3% per rail | 0.33% on VDD, 0.30% on VSS at 36.6 mW | R05 |
| clock skew, clk_core | 0.150 ns | 0.158 ns (not met) | R05, `make clock-report` |
| clock skew and insertion, other clocks | 0.150 ns, 1.9 to 4.0 ns | met | R05, `make clock-report` |
| clock-domain crossings | every one listed | 8 of 8 items | R05 |
| bench runs | all pass, under 40 s together | 7 of 7 pass; 46 s in all | R05 |
| coverage | 90% of lines and branches | 95.6% of lines, 94.2% of branches | R05 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 75% | R05 |
| router DRC, antennas, LVS | clean | 0, 0, LVS 25 of 25 items | R05 |
| DRC of the sealed, filled GDS | clean | 10 rules of the Metal2-4 fill fail in R05; no fill rule fails with the rectangle fill | R05, R06b (drc only, two decks unfinished) |

## Open items

Each miss below also stands in `signoff/pending` with its figure.

- No whole sign-off run has been made with the rectangle fill, and R06b's
  drc check had not finished its front-end and latch-up decks.
- `clk_core` skew is 0.158 ns against its 0.150 ns target.
- The bench takes 46 s in all against the 40 s budget; the workload
  alone has to stream 18 ms of chip time to fill the histories.
- The cell count is 80% over the planned 33,000 (trial synthesis record,
  R01); every lane count is above it, and fewer than 4 lanes miss the
  estimate goal.
- The locked planned size of 66,000 cells is twice the 33,000 of the
  requirements, so the sign-off size check is looser than the
  specification's estimate.
- Seven mutants survive the bench (listed in the R05 record); they need
  better tests.

## Use

The test command is `make ci`, which `.ci/run` calls: the bench, coverage
and mutants through sign-off, the four-state reset check, the flow through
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
| `make timing-capture` | capture-mode timing at both corners (TIMING_STAGE selects the database) |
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
