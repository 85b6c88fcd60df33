# ----------------------------------------------------------------------
# Makefile  :  doris build, checks and sign-off
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
THREADS      ?= 4
SIGNOFF_CFG  := signoff/doris.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

include tools/tools.mk
include flow/flow.mk

.DEFAULT_GOAL := all

.PHONY: all ci bench coverage mutants early equiv four-state check-scan check-scan-case gating-report picture signoff clean \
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

four-state:
	SIMULATOR_COMMAND="$(SIMULATOR_COMMAND)" python3 scripts/four_state_reset.py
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
SCAN_LOG     := $(FLOW_DIR)/7_scan_stitch.log
SCAN_DIR     := $(FLOW_DIR)/scan_shift

# $(call scan_files,NETLIST,LIST): simulator file list with the chain lengths
# that the stitching stage reported
define scan_files
	@mkdir -p $(SCAN_DIR)
	@lengths=$$(sed -n 's/^scan_stitch: .* chains of \([0-9, ]*\),.*/\1/p' $(SCAN_LOG) | tr -d ' '); \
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

# The demodulator needs 25,000 to 45,000 MPX samples for a PI code, beyond
# the time of the sign-off bench, so this run stands outside it.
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

picture: $(FLOW_DIR)/final/$(FLOW_TOP).def
	THREADS=$(THREADS) BUILD_DIR=$(FLOW_DIR) PICTURE_DEF=$< \
	PICTURE_PNG=$(FLOW_DIR)/picture.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	convert $(FLOW_DIR)/picture.png -resize 480x480 -colors 128 doc/images/doris_routed.png

# ----------------------------------------------------------------------
# Sign-off: the chip to GDS, the project's own checks, then every check
# of the sign-off command in both modes; any failure fails the target
# ----------------------------------------------------------------------

OWN_CHECKS := gating-report four-state check-scan check-scan-case check-floorplan clock-report timing-capture pad-map equiv-final

signoff: gds check-rds-chip
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target TIMING_STAGE=14_final SCAN_NETLIST=$(FLOW_DIR)/final/$(FLOW_TOP).v || failed="$$failed $$target"; \
	done; \
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/doris || failed="$$failed signoff"; \
	test -z "$$failed" || { echo "make signoff: failed:$$failed"; exit 1; }

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

ci: bench coverage mutants four-state check-correlator check-correlator-case check-rds check-rds-case place check-place-case early check-floorplan check-floorplan-case check-scan check-scan-case equiv

early: $(FLOW_DIR)/8_detail_place.def
	signoff run $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --out build/signoff/early --early $<

clean:
	rm -rf build/*
