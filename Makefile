# ----------------------------------------------------------------------
# Makefile  :  doris build, checks and sign-off
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
# The router's results depend on its thread count, and release 1.1 was
# signed off at 8, so every level is built at 8 whatever the command line
# gives, and release 1.1 is rebuilt exactly.
override THREADS := 8
SIGNOFF_CFG  := signoff/doris.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

# The level checks judge one level's build: doris by default, release
# 1.3's through the settings of flow/rel13.mk.
LEVEL_DIR    ?= $(FLOW_DIR)
FINAL_STAGE  ?= 14_final

include tools/tools.mk
include flow/flow.mk
include flow/rel13.mk

.DEFAULT_GOAL := all

.PHONY: all ci bench coverage mutants early equiv four-state check-scan check-scan-case gating-report picture signoff clean \
        check-survivors check-survivors-case check-clock-gate check-clock-gate-case ring-current \
        check-correlator check-correlator-case check-rds check-rds-case check-rds-chip

all: place

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --out build/signoff/bench --only lock,design,bench

coverage:
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --out build/signoff/coverage --only coverage

mutants:
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --out build/signoff/mutants --only mutants

# FOUR_STATE_DESIGN, when given, holds the design's files (a netlist)
four-state:
	SIMULATOR_COMMAND="$(SIMULATOR_COMMAND)" python3 scripts/four_state_reset.py $(if $(FOUR_STATE_DESIGN),--rtl $(FOUR_STATE_DESIGN))
	SIMULATOR_COMMAND="$(SIMULATOR_COMMAND)" python3 scripts/four_state_reset.py --self-test

# ----------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------

KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS   := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(foreach macro,$(FLOW_SRAMS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
SCAN_NETLIST ?= $(FLOW_DIR)/8_detail_place.v
SCAN_LOG     ?= $(FLOW_DIR)/7_scan_stitch.log
SCAN_STAGE   ?= scan_stitch
SCAN_DIR     := $(LEVEL_DIR)/scan_shift

# $(call scan_files,NETLIST,LIST): simulator file list with the chain lengths
# that the stitching stage reported
define scan_files
	@mkdir -p $(SCAN_DIR)
	@lengths=$$(sed -n 's/^$(SCAN_STAGE): .* chains of \([0-9, ]*\),.*/\1/p' $(SCAN_LOG) | tr -d ' '); \
	test -n "$$lengths" || { echo "check-scan: no chain lengths in $(SCAN_LOG)"; exit 1; }; \
	{ echo $(SIM_NETLIST_FLAGS) | tr ' ' '\n'; \
	  for file in $(KIT_MODELS) $(1) scripts/scan_shift_tb.sv; do echo $$file; done; \
	  echo $$lengths | tr ',' '\n' | awk '{print "+chain" NR-1 "=" $$1}'; } > $(2)
endef

check-scan: $(SCAN_NETLIST)
	$(call scan_files,$(SCAN_NETLIST),$(SCAN_DIR)/files.f)
	$(call run_simulator,$(SCAN_DIR)/files.f,scan_shift_tb,1,$(SCAN_DIR)/shift.log) || \
	{ tail -5 $(SCAN_DIR)/shift.log; false; }
	@grep "^scan_shift:" $(SCAN_DIR)/shift.log

# the same test on a netlist with one scan input cut must fail
check-scan-case: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	sed '0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'"'"'b0)/' $(SCAN_NETLIST) > $(SCAN_DIR)/cut.v
	! cmp -s $(SCAN_NETLIST) $(SCAN_DIR)/cut.v
	$(call scan_files,$(SCAN_DIR)/cut.v,$(SCAN_DIR)/cut.f)
	! $(call run_simulator,$(SCAN_DIR)/cut.f,scan_shift_tb,1,$(SCAN_DIR)/cut.log)
	@grep "scan_shift: FAIL" $(SCAN_DIR)/cut.log

# ----------------------------------------------------------------------
# Clock gating of the synthesized netlist
# ----------------------------------------------------------------------

gating-report: $(FLOW_NETLIST)
	python3 scripts/gating_report.py $< \
	    --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib | tee $(FLOW_DIR)/gating.rpt

# ----------------------------------------------------------------------
# Proofs that the surviving mutants change no output
# ----------------------------------------------------------------------

SURVIVOR_DIR := build/formal/survivors

check-survivors:
	python3 scripts/survivor_proofs.py --out $(SURVIVOR_DIR)

# each proof run on a planted fault must not pass
check-survivors-case:
	python3 scripts/survivor_proofs.py --case --out $(SURVIVOR_DIR)

# ----------------------------------------------------------------------
# Clock gate simulation model against the kit cell
# ----------------------------------------------------------------------

CLOCK_GATE_DIR := build/formal/clock_gate
CLOCK_GATE_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

check-clock-gate:
	python3 scripts/clock_gate_proof.py --liberty $(CLOCK_GATE_LIB) --out $(CLOCK_GATE_DIR)

# the proof on a model whose latch is open while the clock is high must not pass
check-clock-gate-case:
	python3 scripts/clock_gate_proof.py --case --liberty $(CLOCK_GATE_LIB) --out $(CLOCK_GATE_DIR)

# ----------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------

UNIT_DIR         := build/unit

# the clock gate's kit cell, which any unit may instantiate
UNIT_CELLS       := +define+FUNCTIONAL -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CORRELATOR_LANES := 3 6

CORRELATOR_DIR   := $(UNIT_DIR)/correlator
RDS_DIR          := $(UNIT_DIR)/rds

check-correlator:
	@mkdir -p $(CORRELATOR_DIR)
	@for lanes in $(CORRELATOR_LANES); do \
	  printf '%s\n' -G LANES=$$lanes $(UNIT_CELLS) rtl/clock_gate.sv rtl/correlator.sv tb/correlator_tb.sv > $(CORRELATOR_DIR)/lanes$$lanes.f; \
	  $(call run_simulator,$(CORRELATOR_DIR)/lanes$$lanes.f,correlator_tb,1,$(CORRELATOR_DIR)/lanes$$lanes.log) || \
	  { tail -8 $(CORRELATOR_DIR)/lanes$$lanes.log; exit 1; }; \
	  grep "correlator_tb: LANES=$$lanes PASS" $(CORRELATOR_DIR)/lanes$$lanes.log; \
	done

# the same bench on a correlator without the mask above lag +255 must fail
check-correlator-case:
	@mkdir -p $(CORRELATOR_DIR)
	sed 's/assign walk_masked *= .*;/assign walk_masked = 1'"'"'b0;/' rtl/correlator.sv > $(CORRELATOR_DIR)/unmasked.sv
	! cmp -s rtl/correlator.sv $(CORRELATOR_DIR)/unmasked.sv
	@for lanes in $(CORRELATOR_LANES); do \
	  printf '%s\n' -G LANES=$$lanes $(UNIT_CELLS) rtl/clock_gate.sv $(CORRELATOR_DIR)/unmasked.sv tb/correlator_tb.sv > $(CORRELATOR_DIR)/unmasked$$lanes.f; \
	  ! $(call run_simulator,$(CORRELATOR_DIR)/unmasked$$lanes.f,correlator_tb,1,$(CORRELATOR_DIR)/unmasked$$lanes.log) || \
	  { echo "check-correlator-case: the bench passed with lanes above +255 in the peak search"; exit 1; }; \
	  grep "correlator_tb: LANES=$$lanes FAIL" $(CORRELATOR_DIR)/unmasked$$lanes.log; \
	done

check-rds:
	@mkdir -p $(RDS_DIR)
	@printf '%s\n' $(UNIT_CELLS) rtl/clock_gate.sv rtl/rds_demod.sv tb/rds_demod_tb.sv > $(RDS_DIR)/rds.f
	@$(call run_simulator,$(RDS_DIR)/rds.f,rds_demod_tb,1,$(RDS_DIR)/rds.log) || { tail -8 $(RDS_DIR)/rds.log; exit 1; }
	@grep "^rds_demod_tb:" $(RDS_DIR)/rds.log

# the bench must fail on a demodulator that loses sync one bad block early
check-rds-case:
	@mkdir -p $(RDS_DIR)
	sed "s/bad_run + 4'd1 >= loss_threshold/bad_run + 4'd2 >= loss_threshold/" rtl/rds_demod.sv > $(RDS_DIR)/early_loss.sv
	! cmp -s rtl/rds_demod.sv $(RDS_DIR)/early_loss.sv
	@printf '%s\n' $(UNIT_CELLS) rtl/clock_gate.sv $(RDS_DIR)/early_loss.sv tb/rds_demod_tb.sv > $(RDS_DIR)/early_loss.f
	@! $(call run_simulator,$(RDS_DIR)/early_loss.f,rds_demod_tb,1,$(RDS_DIR)/early_loss.log) || \
	{ echo "check-rds-case: the bench passed on a demodulator that loses sync early"; exit 1; }
	@grep "rds_demod_tb: FAIL" $(RDS_DIR)/early_loss.log

# ----------------------------------------------------------------------
# PI code through the host ring, chip level
# ----------------------------------------------------------------------

# The demodulator needs 24,900 to 45,100 MPX samples for a PI code, and more
# after a false syndrome match before sync, beyond the time of the sign-off
# bench, so this run stands outside it.
RDS_CHIP_DIR := $(UNIT_DIR)/rds_chip

check-rds-chip:
	@mkdir -p $(RDS_CHIP_DIR)
	@{ echo +define+FUNCTIONAL; for file in $(KIT_MODELS); do echo -v; echo $$file; done; \
	  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'; \
	  printf '%s\n' tb/tuner_source.sv tb/ring_master.sv tb/spi_tuner.sv tb/rds_chip_tb.sv; } > $(RDS_CHIP_DIR)/files.f
	@start=$$(date +%s); status=0; \
	$(call run_simulator,$(RDS_CHIP_DIR)/files.f,rds_chip_tb,1,$(RDS_CHIP_DIR)/sim.log) || status=$$?; \
	echo "check-rds-chip: run time $$(( $$(date +%s) - start )) s, simulator exit $$status" >> $(RDS_CHIP_DIR)/sim.log; \
	grep "rds_chip_tb" $(RDS_CHIP_DIR)/sim.log; tail -1 $(RDS_CHIP_DIR)/sim.log; \
	test $$status -eq 0 && grep -q "^rds_chip_tb: PASS" $(RDS_CHIP_DIR)/sim.log

# ----------------------------------------------------------------------
# Layout picture for the README
# ----------------------------------------------------------------------

PICTURE_FILE ?= doc/images/doris_routed.png

picture: $(LEVEL_DIR)/final/$(FLOW_TOP).def
	THREADS=$(THREADS) BUILD_DIR=$(LEVEL_DIR) PICTURE_DEF=$< \
	PICTURE_PNG=$(LEVEL_DIR)/picture.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit scripts/layout_picture.tcl > $(LEVEL_DIR)/picture.log 2>&1
	convert $(LEVEL_DIR)/picture.png -resize 480x480 -colors 128 $(PICTURE_FILE)

# ----------------------------------------------------------------------
# Pad map against the GDS
# ----------------------------------------------------------------------

export PYTHON_EXE ?= python3
PAD_MAP_GDS  := $(LEVEL_DIR)/final/$(FLOW_TOP)_filled.gds
PAD_MAP_CSV  := doc/pad_map.csv
PAD_MAP_CASE := $(LEVEL_DIR)/pad_map_case

.PHONY: check-pad-map check-pad-map-case

check-pad-map: $(PAD_MAP_GDS)
	$(PYTHON_EXE) scripts/check_pad_map.py --gds $(PAD_MAP_GDS) --map $(PAD_MAP_CSV)

# $(call pad_map_fault,GDS,MAP,ITEM): the check must fail on ITEM
define pad_map_fault
	! $(PYTHON_EXE) scripts/check_pad_map.py --gds $(1) --map $(2) > $(PAD_MAP_CASE)/$(3).log 2>&1
	@grep -m 3 "FAIL $(3) " $(PAD_MAP_CASE)/$(3).log
endef

# a moved bond pad, two swapped signals, two crossed leads, and a pad and
# its bond pad moved 10 um toward the die edge, which must fail on the
# distance to EdgeSeal alone because its map row moves with it
check-pad-map-case: $(PAD_MAP_GDS)
	@mkdir -p $(PAD_MAP_CASE)
	$(PYTHON_EXE) tests/cases/pad_map_broken.py --gds $(PAD_MAP_GDS) --map $(PAD_MAP_CSV) --out $(PAD_MAP_CASE)
	$(call pad_map_fault,$(PAD_MAP_CASE)/moved.gds,$(PAD_MAP_CSV),position)
	$(call pad_map_fault,$(PAD_MAP_CASE)/swapped.gds,$(PAD_MAP_CSV),signal)
	$(call pad_map_fault,$(PAD_MAP_GDS),$(PAD_MAP_CASE)/crossed.csv,order)
	$(PYTHON_EXE) scripts/pad_map_outward.py --gds $(PAD_MAP_GDS) --map $(PAD_MAP_CSV) --out $(PAD_MAP_CASE) \
	    --signal mpx_sd --step 10
	$(call pad_map_fault,$(PAD_MAP_CASE)/outward.gds,$(PAD_MAP_CASE)/outward.csv,edgeseal)
	@grep "EdgeSeal east " $(PAD_MAP_CASE)/edgeseal.log
	@! grep "FAIL " $(PAD_MAP_CASE)/edgeseal.log | grep -v "FAIL edgeseal \|FAIL [0-9]* faults"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

VIEWS_DIR    := $(LEVEL_DIR)/views
VIEWS_KEPT   ?= views
VIEW_CORNERS := slow typ fast

# outputs that the functional mode holds constant, with no arc in the model
VIEW_CONSTANT_OUTPUTS ?=
VIEW_MODES   := func shift capture
VIEW_FINAL   := $(LEVEL_DIR)/final/$(FLOW_TOP)

# $(call view,SETTINGS,LOG): one view in a session of its own
view = $(1) VIEW_DIR=$(VIEWS_DIR) BUILD_DIR=$(LEVEL_DIR) FINAL_STAGE=$(FINAL_STAGE) THREADS=$(THREADS) \
    $(call run_router,scripts/views.tcl,$(VIEWS_DIR)/$(2).log) || { grep -h "views:" $(VIEWS_DIR)/$(2).log; false; }

.PHONY: views views-update check-views

# The router's own extraction of the final stage puts about 1.8 pF of
# wire on each port net, where the open extractor finds about 0.01 pF,
# and the netlist read back with it missed sign-off's setup slack by
# 2 ns (spi_miso). The views' parasitics therefore come from the open
# extractor, as sign-off's do. Its rules are nominal: the slow corner's SPEF takes every
# capacitance 12% higher and the fast corner's 12% lower, through the
# file's capacitance unit, as the sign-off timing does.
views: $(LEVEL_DIR)/$(FINAL_STAGE).odb $(VIEW_FINAL)_filled.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW_FINAL)_filled.gds $(VIEWS_DIR)/$(FLOW_TOP).gds
	VIEW_DIR=$(VIEWS_DIR) BUILD_DIR=$(LEVEL_DIR) THREADS=$(THREADS) \
	openroad -no_init -exit scripts/views_spef.tcl > $(VIEWS_DIR)/spef.log 2>&1 || { tail -5 $(VIEWS_DIR)/spef.log; false; }
	grep -q '^\*C_UNIT 1 PF$$' $(VIEWS_DIR)/$(FLOW_TOP)_extracted.spef
	for entry in typ:1 slow:1.12 fast:0.88; do \
	  sed -e 's/^\*DATE .*/*DATE ""/' -e "s/^\*C_UNIT 1 PF$$/*C_UNIT $${entry#*:} PF/" \
	      $(VIEWS_DIR)/$(FLOW_TOP)_extracted.spef > $(VIEWS_DIR)/$(FLOW_TOP)_$${entry%%:*}.spef; \
	done
	rm $(VIEWS_DIR)/$(FLOW_TOP)_extracted.spef
	$(call view,VIEW=lef,lef)
	$(call view,VIEW=netlist,netlist)
	$(foreach mode,$(VIEW_MODES),$(call view,VIEW=sdc VIEW_MODE=$(mode),sdc_$(mode)) ; )
	$(foreach corner,$(VIEW_CORNERS),$(call view,VIEW=liberty VIEW_CORNER=$(corner),liberty_$(corner)) ; )
	cd $(VIEWS_DIR) && \
	for file in $(FLOW_TOP).gds $(FLOW_TOP).v $(FLOW_TOP)_physical.v $(FLOW_TOP).lef \
	            $(foreach corner,$(VIEW_CORNERS),$(FLOW_TOP)_$(corner).spef $(FLOW_TOP)_$(corner).lib) \
	            $(foreach mode,$(VIEW_MODES),$(FLOW_TOP)_$(mode).sdc); do \
	  test -s $$file || { echo "views: FAIL $$file is missing"; exit 1; }; \
	  printf '%-28s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > manifest.txt
	@cat $(VIEWS_DIR)/manifest.txt

# ----------------------------------------------------------------------
# Views read back
# ----------------------------------------------------------------------

# the sign-off run whose slack the netlist and SPEF must give, within 2%
# of the period, in every mode at every corner
SIGNOFF_REPORT ?= build/signoff/doris/report.json
VIEW_CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# $(call signoff_figure,REPORT,NAME): one figure of a sign-off report, or - if it has none
signoff_figure = $(PYTHON_EXE) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
    value = figures.get(sys.argv[2], "-"); print(value["value"] if isinstance(value, dict) else value)' \
    $(1) $(2)

# $(call check_view,SETTINGS,LOG)
check_view = VIEW_DIR=$(VIEWS_DIR) VIEW_CONSTANT_OUTPUTS="$(VIEW_CONSTANT_OUTPUTS)" $(1) BUILD_DIR=$(LEVEL_DIR) THREADS=$(THREADS) \
    $(call run_router,scripts/check_views.tcl,$(VIEWS_DIR)/$(2).log)

VIEW_DIE = $$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit}' $(VIEW_FINAL).def)

check-views:
	test -f $(SIGNOFF_REPORT)
	@status=0; \
	$(call check_view,CHECK_VIEW=lef DIE_UM="$(VIEW_DIE)",check_lef) || status=1; \
	grep -h "check_views:" $(VIEWS_DIR)/check_lef.log; \
	for corner in $(VIEW_CORNERS); do \
	  $(call check_view,CHECK_VIEW=liberty VIEW_CORNER=$$corner,check_liberty_$$corner) || status=1; \
	  grep -h "check_views:" $(VIEWS_DIR)/check_liberty_$$corner.log; \
	done; \
	for mode in $(VIEW_MODES); do \
	  for entry in $(VIEW_CORNER_NAMES); do \
	    corner=$${entry%%:*}; name=$${entry#*:}; \
	    setup=$$($(call signoff_figure,$(SIGNOFF_REPORT),setup_slack_$${mode}_$${name}_ns)); \
	    hold=$$($(call signoff_figure,$(SIGNOFF_REPORT),hold_slack_$${mode}_$${name}_ns)); \
	    $(call check_view,CHECK_VIEW=timing VIEW_MODE=$$mode VIEW_CORNER=$$corner REFERENCE_SETUP=$$setup \
	        REFERENCE_HOLD=$$hold,check_timing_$${mode}_$$corner) || status=1; \
	    grep -h "check_views:" $(VIEWS_DIR)/check_timing_$${mode}_$$corner.log; \
	  done; \
	done; \
	test $$status = 0 || { echo "check-views: FAIL"; exit 1; }

# a LEF without one pin, a Liberty model with one pin renamed and a
# sign-off report 0.5 ns off must each fail
VIEWS_CASE := $(LEVEL_DIR)/views_case

.PHONY: check-views-case

check-views-case:
	$(PYTHON_EXE) tests/cases/views_broken.py --views $(VIEWS_DIR) --report $(SIGNOFF_REPORT) --out $(VIEWS_CASE)
	! $(call check_view,VIEW_DIR=$(VIEWS_CASE) CHECK_VIEW=lef DIE_UM="$(VIEW_DIE)",case_lef)
	@grep "FAIL LEF pin spi_miso missing" $(VIEWS_DIR)/case_lef.log
	! $(call check_view,VIEW_DIR=$(VIEWS_CASE) CHECK_VIEW=liberty VIEW_CORNER=slow,case_liberty)
	@grep "FAIL .*no pin tuna_sd" $(VIEWS_DIR)/case_liberty.log
	! $(call check_view,CHECK_VIEW=liberty VIEW_CORNER=slow VIEW_CONSTANT_OUTPUTS=spi_mosi,case_constant)
	@grep "FAIL .*spi_mosi should be a constant output" $(VIEWS_DIR)/case_constant.log
	! $(call check_view,VIEW_DIR=$(VIEWS_CASE) CHECK_VIEW=timing VIEW_MODE=func VIEW_CORNER=slow \
	    REFERENCE_SETUP=$$($(call signoff_figure,$(VIEWS_CASE)/report.json,setup_slack_func_slow_1p08V_125C_ns)) \
	    REFERENCE_HOLD=$$($(call signoff_figure,$(VIEWS_CASE)/report.json,hold_slack_func_slow_1p08V_125C_ns)),case_timing)
	@grep "FAIL timing func    slow setup" $(VIEWS_DIR)/case_timing.log

# the small text views are committed under views/, release 1.3's under
# views/rel13/
views-update:
	@mkdir -p $(VIEWS_KEPT)
	cp $(VIEWS_DIR)/$(FLOW_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(FLOW_TOP)_$(corner).lib) \
	   $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(FLOW_TOP)_$(mode).sdc) $(VIEWS_KEPT)/

# ----------------------------------------------------------------------
# Utilization growth from the floorplan to routing
# ----------------------------------------------------------------------

.PHONY: util-growth

# UTIL_RUN names the run whose build is read, for the table's text
UTIL_RUN ?= $(error give UTIL_RUN, the name of the run whose build this is)

util-growth: $(FLOW_DIR)/14_final.odb
	$(PYTHON_EXE) scripts/util_growth.py --build $(FLOW_DIR) --stages "$(FLOW_STAGES)" --run "$(UTIL_RUN)" \
	    --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	    $(foreach macro,$(FLOW_SRAMS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef) --out doc/util_growth.rst

# ----------------------------------------------------------------------
# Synthesized area by unit
# ----------------------------------------------------------------------

.PHONY: synth-area

# the plan's trial estimate of the standard cells, against which the
# synthesized totals are given; AREA_RUN names the run or commit
PLAN_CELLS ?= 33000
PLAN_AREA  ?= 627000
AREA_RUN   ?= $(error give AREA_RUN, the name of the run or commit whose netlist this is)

synth-area: $(FLOW_NETLIST)
	$(PYTHON_EXE) scripts/synth_area.py --netlist $< --run "$(AREA_RUN)" \
	    --plan-cells $(PLAN_CELLS) --plan-area $(PLAN_AREA) \
	    --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
	    $(foreach macro,$(FLOW_SRAMS),--lef $(KIT)/sg13g2_sram/lef/$(macro).lef) --out doc/synth_area.rst

# ----------------------------------------------------------------------
# Port margins for the integration notes
# ----------------------------------------------------------------------

.PHONY: port-margins

# both corners, each in a session of its own, on the hand-off views
# core supply current at the slow corner on the workload, from the routed
# database, sign-off's slow parasitics and its workload activity
RING_RUN ?= build/signoff/doris

ring-current: $(FLOW_DIR)/14_final.odb
	RING_ODB=$< RING_SPEF=$(RING_RUN)/parasitics/slow_1p08V_125C.spef \
	  RING_ACTIVITY=$(RING_RUN)/activity/activity.tcl BUILD_DIR=$(FLOW_DIR) THREADS=$(THREADS) \
	  $(call run_router,scripts/ring_current.tcl,$(FLOW_DIR)/ring_current.log) || \
	  { tail -3 $(FLOW_DIR)/ring_current.log; exit 1; }
	grep "ring_current:" $(FLOW_DIR)/ring_current.log

port-margins:
	for corner in slow fast; do \
	  MARGIN_CORNER=$$corner VIEW_DIR=$(VIEWS_DIR) BUILD_DIR=$(LEVEL_DIR) THREADS=$(THREADS) \
	  $(call run_router,scripts/port_margins.tcl,$(VIEWS_DIR)/port_margins_$$corner.log) || \
	  { grep -h "port_margins:" $(VIEWS_DIR)/port_margins_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/port_margins.py --sdc $(VIEWS_DIR)/$(FLOW_TOP)_func.sdc \
	    --slow $(VIEWS_DIR)/port_margins_slow.tsv --fast $(VIEWS_DIR)/port_margins_fast.tsv \
	    --out doc/port_margins.rst

# ----------------------------------------------------------------------
# Sign-off of both levels: release 1.1's chip to GDS (level doris), its
# views, the project's own checks and every check of the sign-off command
# in every mode, the views read back against its slack; then release 1.3
# laid out from its patched copy (level doris_rel13) with the same; any
# failure fails the target
# ----------------------------------------------------------------------

# Capture timing at the final stage is sign-off's now, with its own
# extraction, so timing-capture stays for the stages before routing only.
OWN_CHECKS := gating-report four-state check-rds-chip check-scan check-scan-case check-floorplan clock-report pad-map \
              check-pad-map check-pad-map-case equiv-final

# Release 1.3's own checks, the same but for the chip-level RDS run, which
# reads the frozen RTL, whose demodulator the patches leave as they are.
# Its four-state check runs on the routed netlist, whose scan outputs the
# layout gates.
REL_CHECKS := gating-report four-state check-scan check-scan-case check-floorplan clock-report pad-map \
              check-pad-map check-pad-map-case equiv-final

# The two levels' sign-off runs go side by side, 7 jobs each. One after
# the other they kept the bench's time lower (95.4 and 107.2 s in record
# run R21 against 119.5 and 129.4 s side by side in R20), but each level's
# run takes about 90 minutes on the current host, most of it in the kit's
# extra DRC rules on one core. Their outputs are kept in
# build/signoff/NAME.log.
SIGNOFF_LEVEL_JOBS ?= 7

signoff: gds rel13-gds
	@failed=""; \
	for target in views $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target SCAN_NETLIST=$(FLOW_DIR)/final/$(FLOW_TOP).v || failed="$$failed $$target"; \
	done; \
	for target in views $(REL_CHECKS); do \
	  $(REL_MAKE) $$target SCAN_NETLIST=$(REL_DIR)/final/$(FLOW_TOP).v || \
	    failed="$$failed rel13:$$target"; \
	done; \
	mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_LEVEL_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/doris \
	  > build/signoff/doris.log 2>&1 & doris_run=$$!; \
	signoff run $(REL_SIGNOFF) -j $(SIGNOFF_LEVEL_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/doris_rel13 \
	  > build/signoff/doris_rel13.log 2>&1 & rel13_run=$$!; \
	wait $$doris_run || failed="$$failed signoff"; \
	wait $$rel13_run || failed="$$failed rel13:signoff"; \
	cat build/signoff/doris.log build/signoff/doris_rel13.log; \
	for target in check-views check-views-case; do \
	  $(MAKE) --no-print-directory $$target SIGNOFF_REPORT=build/signoff/doris/report.json || failed="$$failed $$target"; \
	  $(REL_MAKE) $$target || failed="$$failed rel13:$$target"; \
	done; \
	test -z "$$failed" || { echo "make signoff: failed:$$failed"; exit 1; }

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

ci: bench rel13-bench coverage mutants check-survivors check-survivors-case check-clock-gate check-clock-gate-case four-state check-correlator check-correlator-case check-rds check-rds-case place check-place-case early check-floorplan check-floorplan-case check-scan check-scan-case equiv rel13-early

early: $(FLOW_DIR)/8_detail_place.def
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --out build/signoff/early --early $<

clean:
	rm -rf build/*
