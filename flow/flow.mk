# ----------------------------------------------------------------------
# flow.mk  :  synthesis and layout stages of doris, through placement
# ----------------------------------------------------------------------
# Included by the top Makefile after tools/tools.mk. A stage is redone
# when the content of one of its inputs changes, not its date.

FLOW_TOP     := doris_chip
FLOW_DIR     := build/doris
FLOW_HASH    := $(FLOW_DIR)/content
FLOW_RTL     ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC     := constraints/doris_func.sdc
FLOW_SHIFT   := constraints/doris_shift.sdc
FLOW_CAPTURE := constraints/doris_capture.sdc
FLOW_SRAMS   := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

FLOW_NETLIST := $(FLOW_DIR)/synth/$(FLOW_TOP).v

# a level's own settings file, or nothing for release 1.1
LEVEL_SETTINGS ?=

FLOW_STAGES  := 1_floorplan 2_pads 3_macros 4_scan_swap 5_pdn \
                6_place 6_gate_split 7_scan_stitch 8_detail_place \
                9_cts 10_cts_repair 10_shift_repair 10_capture_repair 11_global_route 12_fill \
                13_detail_route 13_clock_eco 14_final

.PHONY: synth floorplan place cts global-route route final gds flow-clean

synth:        $(FLOW_NETLIST)
floorplan:    $(FLOW_DIR)/5_pdn.odb
place:        $(FLOW_DIR)/8_detail_place.odb
cts:          $(FLOW_DIR)/10_capture_repair.odb
global-route: $(FLOW_DIR)/11_global_route.odb
route:        $(FLOW_DIR)/13_clock_eco.odb
final:        $(FLOW_DIR)/14_final.odb
gds:          $(FLOW_DIR)/final/$(FLOW_TOP)_filled.gds

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# $(call content,FILES): one stamp for each file, rewritten only when the
# file's checksum changes, so that make sees a new date only then
content = $(foreach file,$(1),$(FLOW_HASH)/$(subst /,__,$(file)).sha256)

.SECONDEXPANSION:
$(FLOW_HASH)/%.sha256: $$(subst __,/,$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

FORCE:

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

$(FLOW_NETLIST): $(call content,$(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl)
	@mkdir -p $(@D)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_OUT=$(@D) SYNTH_SDC=$(FLOW_SDC) \
	RTL_FILES="$(FLOW_RTL)" SRAM_MACROS="$(FLOW_SRAMS)" THREADS=$(THREADS) \
	$(call run_synth,$(@D)/synth.log)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------

FLOW_COMMON := flow/settings.tcl flow/checks.tcl $(FLOW_SDC) $(LEVEL_SETTINGS)

# $(call stage,NAME,SCRIPT,INPUT): NAME.odb from SCRIPT and the INPUT file
define stage
$(FLOW_DIR)/$(1).odb: $$(call content,$(3) flow/$(2).tcl $(FLOW_COMMON))
	@mkdir -p $(FLOW_DIR)
	BUILD_DIR=$(FLOW_DIR) THREADS=$(THREADS) LEVEL_SETTINGS=$(LEVEL_SETTINGS) \
	$$(call run_router,flow/$(2).tcl,$(FLOW_DIR)/$(1).log)
endef

$(eval $(call stage,1_floorplan,floorplan,$(FLOW_NETLIST)))
$(eval $(call stage,2_pads,pads,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_macros,macros,$(FLOW_DIR)/2_pads.odb))
$(eval $(call stage,4_scan_swap,scan_swap,$(FLOW_DIR)/3_macros.odb))
$(eval $(call stage,5_pdn,pdn,$(FLOW_DIR)/4_scan_swap.odb))
$(eval $(call stage,6_place,place,$(FLOW_DIR)/5_pdn.odb))
$(eval $(call stage,6_gate_split,gate_split,$(FLOW_DIR)/6_place.odb))
$(eval $(call stage,7_scan_stitch,scan_stitch,$(FLOW_DIR)/6_gate_split.odb))
$(eval $(call stage,8_detail_place,detail_place,$(FLOW_DIR)/7_scan_stitch.odb))
$(eval $(call stage,9_cts,cts,$(FLOW_DIR)/8_detail_place.odb))
$(eval $(call stage,10_cts_repair,cts_repair,$(FLOW_DIR)/9_cts.odb))
$(eval $(call stage,10_shift_repair,shift_repair,$(FLOW_DIR)/10_cts_repair.odb $(FLOW_SHIFT)))
$(eval $(call stage,10_capture_repair,capture_repair,$(FLOW_DIR)/10_shift_repair.odb $(FLOW_CAPTURE)))
$(eval $(call stage,11_global_route,global_route,$(FLOW_DIR)/10_capture_repair.odb flow/gate_branches.tcl))
$(eval $(call stage,12_fill,fill,$(FLOW_DIR)/11_global_route.odb))
$(eval $(call stage,13_detail_route,detail_route,$(FLOW_DIR)/12_fill.odb))
$(eval $(call stage,13_clock_eco,clock_eco,$(FLOW_DIR)/13_detail_route.odb flow/gate_branches.tcl))
$(eval $(call stage,14_final,final,$(FLOW_DIR)/13_clock_eco.odb))

# $(call gds_rules,FOLDER): the final DEF of FOLDER with the cells' layouts,
# merged by KLayout, the kit's seal ring round the whole die, from the
# final DEF's die area, and density fill in tiles, the hand-off GDS
KIT_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

define gds_rules
$(1)/final/$(FLOW_TOP).gds: $(1)/final/$(FLOW_TOP).def flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd layout_def=$(1)/final/$(FLOW_TOP).def \
	    -rd views=$(1)/final/merge_views.txt -rd out=$$@ -rd top=$(FLOW_TOP) \
	    > $(1)/gds_merge.log 2>&1 || { tail -5 $(1)/gds_merge.log; false; }
	@grep gds_merge: $(1)/gds_merge.log

$(1)/final/$(FLOW_TOP)_sealed.gds: $(1)/final/$(FLOW_TOP).gds
	size=$$$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$$$4} /^DIEAREA/ {print $$$$7 / unit, $$$$8 / unit}' \
	    $(1)/final/$(FLOW_TOP).def); \
	test -n "$$$$size" || { echo "no die area in $(1)/final/$(FLOW_TOP).def"; exit 1; }; \
	set -- $$$$size; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$$$1 -rd height=$$$$2 -rd input=$$< -rd output=$$@ > $(1)/seal_ring.log 2>&1
	test -s $$@

$(1)/final/$(FLOW_TOP)_filled.gds: $(1)/final/$(FLOW_TOP)_sealed.gds flow/fill_gds.py
	klayout -zz -r flow/fill_gds.py -rd gds_in=$$< -rd gds_out=$$@ -rd top=$(FLOW_TOP) \
	    > $(1)/fill_gds.log 2>&1 || { tail -5 $(1)/fill_gds.log; false; }
	@grep fill_gds: $(1)/fill_gds.log
endef

$(FLOW_DIR)/final/$(FLOW_TOP).def: $(FLOW_DIR)/14_final.odb
	@test -f $@

$(eval $(call gds_rules,$(FLOW_DIR)))

flow-clean:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-case

check-floorplan: $(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/8_detail_place.odb
	CHECK_STAGE=floorplan BUILD_DIR=$(FLOW_DIR) THREADS=$(THREADS) LEVEL_SETTINGS=$(LEVEL_SETTINGS) \
	$(call run_router,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log) || \
	{ grep check_floorplan: $(FLOW_DIR)/check_floorplan.log; false; }
	@grep check_floorplan: $(FLOW_DIR)/check_floorplan.log
	CHECK_STAGE=placed BUILD_DIR=$(FLOW_DIR) THREADS=$(THREADS) LEVEL_SETTINGS=$(LEVEL_SETTINGS) \
	$(call run_router,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_placed.log) || \
	{ grep check_floorplan: $(FLOW_DIR)/check_placed.log; false; }
	@grep check_floorplan: $(FLOW_DIR)/check_placed.log

# the known bad input must fail on each of its three faults
check-floorplan-case: $(FLOW_DIR)/8_detail_place.odb
	! CHECK_CASE=tests/cases/floorplan_broken.tcl CHECK_STAGE=placed BUILD_DIR=$(FLOW_DIR) \
	THREADS=$(THREADS) $(call run_router,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_case.log)
	@grep check_floorplan: $(FLOW_DIR)/check_case.log
	@for item in macro_orient keep_outs scan_chains; do \
	  grep -q "FAIL $$item" $(FLOW_DIR)/check_case.log || { echo "$$item was not caught"; exit 1; }; \
	done

# each known bad input must stop the placement stage on its own fault,
# before the stage writes its checkpoint
PLACE_CASES := place_unconstrained:unconstrained place_unmatched:constraints \
               place_macro_overlap:macros place_supply_open:supplies

.PHONY: check-place-case

check-place-case: $(FLOW_DIR)/5_pdn.odb
	@for entry in $(PLACE_CASES); do \
	  case=$${entry%%:*}; item=$${entry##*:}; folder=$(FLOW_DIR)/cases/$$case; \
	  rm -rf $$folder && mkdir -p $$folder && cp $(FLOW_DIR)/5_pdn.odb $$folder/; \
	  if STAGE_CASE=tests/cases/$$case.tcl BUILD_DIR=$$folder THREADS=$(THREADS) \
	    $(call run_router,flow/place.tcl,$$folder/6_place.log); then \
	    echo "$$case: the placement stage passed"; exit 1; \
	  fi; \
	  grep stage_checks: $$folder/6_place.log; \
	  grep -q "stage_checks: FAIL $$item " $$folder/6_place.log || { echo "$$case: no $$item fault"; exit 1; }; \
	  test ! -e $$folder/6_place.odb || { echo "$$case: the stage wrote its checkpoint"; exit 1; }; \
	done

# each stage writes its DEF beside its database
$(foreach stage,$(FLOW_STAGES),$(FLOW_DIR)/$(stage).def): %.def: %.odb
	@test -f $@

# ----------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------

.PHONY: equiv equiv-final

# $(call equiv_proof,NAME,NETLIST[,FOLDER,RTL]): the netlist against the
# RTL in functional mode, in the flow's build folder and against its RTL
# unless others are given; a difference or an undecided proof fails
define equiv_proof
	$(call run_equiv_job,$(abspath $(or $(3),$(FLOW_DIR)))/$(1),$(abspath $(2)),$(abspath $(or $(3),$(FLOW_DIR)))/synth/stages,$(or $(4),$(FLOW_RTL)),$(or $(3),$(FLOW_DIR))/$(1).log) || \
	{ grep -h "Verdict" $(or $(3),$(FLOW_DIR))/$(1).log; false; }
	@grep -h "Verdict: EQUIVALENT" $(or $(3),$(FLOW_DIR))/$(1).log
endef

# the last netlist of the placement flow, which CI builds
equiv: $(FLOW_DIR)/8_detail_place.odb
	$(call equiv_proof,equiv,$(FLOW_DIR)/8_detail_place.v)

# the routed netlist
equiv-final: $(FLOW_DIR)/14_final.odb
	$(call equiv_proof,equiv_final,$(FLOW_DIR)/final/$(FLOW_TOP).v)

# ----------------------------------------------------------------------
# Timing of each mode
# ----------------------------------------------------------------------

.PHONY: timing-func timing-shift timing-capture capture-timing

# slow and fast corners of one mode on a stage's checkpoint; capture is
# test_mode 1, scan_en 0 with scan_clk in every domain
TIMING_STAGE ?= 8_detail_place

timing-func timing-shift timing-capture: timing-%: $(FLOW_DIR)/$(TIMING_STAGE).odb
	TIMING_MODE=$* TIMING_STAGE=$(TIMING_STAGE) BUILD_DIR=$(FLOW_DIR) THREADS=$(THREADS) \
	$(call run_router,scripts/mode_timing.tcl,$(FLOW_DIR)/timing_$*_$(TIMING_STAGE).log) || \
	{ grep -h "timing:\|mode_timing:" $(FLOW_DIR)/timing_$*_$(TIMING_STAGE).log; false; }
	@grep -h "timing:\|mode_timing:" $(FLOW_DIR)/timing_$*_$(TIMING_STAGE).log

capture-timing: timing-capture

# ----------------------------------------------------------------------
# Pad map
# ----------------------------------------------------------------------

.PHONY: pad-map pad-map-doc

# The pad map of a level's final layout, as a table for the package drawing
# and as a page of the documents, written under the build; pad-map-doc
# writes the committed page and table, with PAD_MAP_RUN naming the run.
PAD_MAP_RST ?= $(LEVEL_DIR)/pad_map/pad_map.rst

pad-map: $(LEVEL_DIR)/$(FINAL_STAGE).odb scripts/pad_map.tcl
	@mkdir -p $(dir $(PAD_MAP_RST))
	PAD_MAP_RST=$(PAD_MAP_RST) FINAL_STAGE=$(FINAL_STAGE) BUILD_DIR=$(LEVEL_DIR) THREADS=$(THREADS) \
	$(call run_router,scripts/pad_map.tcl,$(LEVEL_DIR)/pad_map.log) || \
	{ grep pad_map: $(LEVEL_DIR)/pad_map.log; false; }
	@grep pad_map: $(LEVEL_DIR)/pad_map.log

pad-map-doc:
	test -n "$(PAD_MAP_RUN)" || { echo "pad-map-doc: give PAD_MAP_RUN, the run whose build this is"; exit 1; }
	$(MAKE) --no-print-directory pad-map PAD_MAP_RST=doc/pad_map.rst

# ----------------------------------------------------------------------
# Clock trees against their targets
# ----------------------------------------------------------------------

.PHONY: clock-report clock-report-case

# skew at both corners and insertion at the slow one, on the final stage
CLOCK_STAGE ?= $(FINAL_STAGE)

# $(call clock_report,CORNER,SCALE,LOG)
clock_report = CLOCK_STAGE=$(CLOCK_STAGE) FINAL_STAGE=$(FINAL_STAGE) CLOCK_CORNER=$(1) CLOCK_TARGET_SCALE=$(2) BUILD_DIR=$(LEVEL_DIR) \
    THREADS=$(THREADS) $(call run_router,scripts/clock_report.tcl,$(3))

clock-report: $(LEVEL_DIR)/$(CLOCK_STAGE).odb
	status=0; \
	for corner in slow fast; do \
	  $(call clock_report,$$corner,1,$(LEVEL_DIR)/clock_report_$$corner.log) || status=1; \
	  grep clock_report: $(LEVEL_DIR)/clock_report_$$corner.log; \
	done; \
	exit $$status

# targets cut to a hundredth must fail
clock-report-case: $(LEVEL_DIR)/$(CLOCK_STAGE).odb
	! $(call clock_report,slow,0.01,$(LEVEL_DIR)/clock_report_case.log)
	@grep clock_report: $(LEVEL_DIR)/clock_report_case.log
	@grep -q "clock_report: FAIL clk_core  skew" $(LEVEL_DIR)/clock_report_case.log
