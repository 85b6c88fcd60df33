# ----------------------------------------------------------------------
# eco1.mk  :  release 1.2 ECO on release 1.1's routed database
# ----------------------------------------------------------------------
# Included by the top Makefile after flow.mk. The frozen rtl/ and tb/ are
# copied under build/doris_eco1/src/ and patched there.

ECO_DIR      := build/doris_eco1
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(FLOW_RTL))
ECO_NETLIST  := $(ECO_DIR)/synth/$(FLOW_TOP).v

# release 1.1's routed database after its clock ECO, and the checksum of
# its DEF as release 1.1 recorded it
ECO_START     := $(FLOW_DIR)/13_clock_eco
ECO_START_SUM := eco/eco1/start.sha256

.PHONY: eco1-src eco1-synth eco1-import eco1-place eco1-clock eco1-scan eco1-repair eco1 eco1-gds check-eco-start check-eco-start-case \
        eco1-gating-report eco1-equiv-final

eco1-src:    $(ECO_SRC)/patched
eco1-synth:  $(ECO_NETLIST)
eco1-import: $(ECO_DIR)/1_import.odb
eco1-place:  $(ECO_DIR)/2_place.odb
eco1-clock:  $(ECO_DIR)/3_clock.odb
eco1-scan:   $(ECO_DIR)/4_scan.odb
eco1-repair: $(ECO_DIR)/5_repair.odb
eco1:        $(ECO_DIR)/7_final.odb
eco1-gds:    $(ECO_DIR)/final/$(FLOW_TOP)_filled.gds

# the settings that point the level checks of the top Makefile at the ECO
ECO_LEVEL := LEVEL_DIR=$(ECO_DIR) FINAL_STAGE=7_final VIEWS_KEPT=views/eco1 \
             SCAN_NETLIST=$(ECO_DIR)/final/$(FLOW_TOP).v SCAN_LOG=$(ECO_DIR)/4_scan.log SCAN_STAGE=eco1_scan \
             FOUR_STATE_DESIGN=$(ECO_DIR)/final/$(FLOW_TOP).v PICTURE_FILE=doc/images/doris_eco1_routed.png \
             VIEW_CONSTANT_OUTPUTS='scan_out*'

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# The ECO level keeps its stamps in a folder of its own, so that nothing
# it does writes into release 1.1's build.
ECO_HASH    := $(ECO_DIR)/content
eco_content  = $(foreach file,$(1),$(ECO_HASH)/$(subst /,__,$(file)).sha256)

$(ECO_HASH)/%.sha256: $$(subst __,/,$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

$(ECO_SRC)/patched: $(call eco_content,$(FLOW_RTL) $(sort $(wildcard tb/*.sv)) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

$(ECO_NETLIST): $(ECO_SRC)/patched $(call eco_content,$(FLOW_SDC) tools/synth.tcl)
	@mkdir -p $(@D)
	SYNTH_TOP=$(FLOW_TOP) SYNTH_OUT=$(@D) SYNTH_SDC=$(FLOW_SDC) \
	RTL_FILES="$(ECO_RTL)" SRAM_MACROS="$(FLOW_SRAMS)" THREADS=$(THREADS) \
	$(call run_synth,$(@D)/synth.log)

# ----------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------

# the DEF of the start database must equal release 1.1's
check-eco-start: $(ECO_START).odb
	python3 scripts/check_start.py --def $(ECO_START).def --sum $(ECO_START_SUM)

# a start DEF with one cell moved by one site must fail
check-eco-start-case: $(ECO_START).odb
	@mkdir -p $(ECO_DIR)/start_case
	python3 tests/cases/start_moved.py --def $(ECO_START).def --out $(ECO_DIR)/start_case/moved.def
	! python3 scripts/check_start.py --def $(ECO_DIR)/start_case/moved.def --sum $(ECO_START_SUM) \
	    > $(ECO_DIR)/start_case/check.log 2>&1
	@grep "check_start: FAIL" $(ECO_DIR)/start_case/check.log

# ----------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------

# release 1.1's extraction of its routed layout, on which the clock stage
# times the routed nets, and the list of new clock cells of stage 1
ECO_START_SPEF := $(FLOW_DIR)/final/$(FLOW_TOP).spef
ECO_CLOCK_LIST := $(ECO_DIR)/1_import_clock.txt
ECO_COMMON     := flow/settings.tcl flow/checks.tcl flow/eco1_common.tcl $(FLOW_SDC) $(ECO_START).def

# $(call eco_stage,NAME,SCRIPT,INPUTS): NAME.odb of the ECO level; the
# stage's own lines are shown, and the end of the log when it fails
define eco_stage
$(ECO_DIR)/$(1).odb: $$(call eco_content,$(3) flow/$(2).tcl $(ECO_COMMON))
	@mkdir -p $(ECO_DIR)
	BUILD_DIR=$(ECO_DIR) THREADS=$(THREADS) ECO_START=$(ECO_START).odb ECO_START_DEF=$(ECO_START).def \
	ECO_START_SPEF=$(ECO_START_SPEF) ECO_CLOCK_LIST=$(ECO_CLOCK_LIST) \
	$$(call run_router,flow/$(2).tcl,$(ECO_DIR)/$(1).log) || \
	{ grep -h "^$(2):\|^eco_cones:\|^stage_checks:" $(ECO_DIR)/$(1).log; tail -3 $(ECO_DIR)/$(1).log; false; }
	@grep -h "^$(2):\|^eco_cones:" $(ECO_DIR)/$(1).log || true
endef

# stage 1 starts only from the recorded start database
$(ECO_DIR)/1_import.odb: | check-eco-start

$(eval $(call eco_stage,1_import,eco1_import,$(ECO_START).odb $(ECO_NETLIST) scripts/eco_cones.py))
$(eval $(call eco_stage,2_place,eco1_place,$(ECO_DIR)/1_import.odb))
$(eval $(call eco_stage,3_clock,eco1_clock,$(ECO_DIR)/2_place.odb $(ECO_START_SPEF) flow/gate_branches.tcl))
$(eval $(call eco_stage,4_scan,eco1_scan,$(ECO_DIR)/3_clock.odb))

$(ECO_START_SPEF): $(FLOW_DIR)/14_final.odb
	@test -s $@

$(eval $(call eco_stage,5_repair,eco1_repair,$(ECO_DIR)/4_scan.odb))

# the nets that the edits of stages 1 to 5 touched, against the start
$(ECO_DIR)/6_touched.txt: $(call eco_content,$(ECO_DIR)/5_repair.odb $(ECO_START).def scripts/eco_touched.py)
	python3 scripts/eco_touched.py --start $(ECO_START).def --now $(ECO_DIR)/5_repair.def --out $@

$(eval $(call eco_stage,6_route,eco1_route,$(ECO_DIR)/5_repair.odb $(ECO_DIR)/6_touched.txt))
$(eval $(call eco_stage,7_final,eco1_final,$(ECO_DIR)/6_route.odb))

$(ECO_DIR)/1_import.def $(ECO_DIR)/2_place.def $(ECO_DIR)/4_scan.def $(ECO_DIR)/5_repair.def: %.def: %.odb
	@test -f $@

# the stitched netlist for the scan shift test
$(ECO_DIR)/4_scan.v: $(ECO_DIR)/4_scan.odb
	@test -s $@

$(ECO_DIR)/final/$(FLOW_TOP).def: $(ECO_DIR)/7_final.odb
	@test -f $@

$(eval $(call gds_rules,$(ECO_DIR)))

# ----------------------------------------------------------------------
# Checks of the ECO's own
# ----------------------------------------------------------------------

eco1-gating-report: $(ECO_NETLIST)
	python3 scripts/gating_report.py $< \
	    --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib | tee $(ECO_DIR)/gating.rpt

# the ECO's routed netlist against the patched RTL
eco1-equiv-final: $(ECO_DIR)/7_final.odb
	$(call equiv_proof,equiv_final,$(ECO_DIR)/final/$(FLOW_TOP).v,$(ECO_DIR),$(ECO_RTL))

# The imported netlist against the patched RTL in functional mode; the
# stage itself only simulates it. The check refuses paths through a
# symbolic link, so its folders are given as real paths.
.PHONY: eco1-import-equiv check-eco1-import-case

eco1-import-equiv: $(ECO_DIR)/1_import.odb
	$(call run_equiv_job,$(realpath $(ECO_DIR))/equiv_import,$(realpath $(ECO_DIR)/1_import.v),$(realpath $(ECO_DIR))/synth/stages,$(ECO_RTL),$(ECO_DIR)/equiv_import.log) || \
	{ tail -3 $(ECO_DIR)/equiv_import.log; echo "eco1-import-equiv: FAIL, see $(ECO_DIR)/equiv_import.log"; false; }
	@echo "eco1-import-equiv: PASS, $(ECO_DIR)/1_import.v equals the patched RTL in functional mode"

# a cut net of the import moved to a wrong start net must be caught by the
# stage's own simulation, and the stage must then write no checkpoint
check-eco1-import-case: $(ECO_DIR)/1_import.odb
	@rm -rf $(ECO_DIR)/import_case && mkdir -p $(ECO_DIR)/import_case/synth
	cp $(ECO_NETLIST) $(ECO_DIR)/import_case/synth/
	! ECO_CASE=tests/cases/import_wrong_cut.tcl BUILD_DIR=$(ECO_DIR)/import_case ECO_START=$(ECO_START).odb \
	    THREADS=$(THREADS) $(call run_router,flow/eco1_import.tcl,$(ECO_DIR)/import_case/1_import.log)
	@grep -h "^import_wrong_cut:" $(ECO_DIR)/import_case/1_import.log
	@grep -h "eco_cones: FAIL check" $(ECO_DIR)/import_case/1_import.log
	@test ! -e $(ECO_DIR)/import_case/1_import.odb || { echo "the stage wrote its checkpoint"; exit 1; }

# ----------------------------------------------------------------------
# Timing of the ECO on sign-off's parasitics
# ----------------------------------------------------------------------

.PHONY: eco1-timing eco1-timing-case

# sign-off's slack run extracts the ECO's final DEF; the router then times
# each mode on those parasitics, for the paths in full
ECO_TIMING_RUN := build/signoff/eco1_slack
ECO_SPEFS      := ECO_SPEF_SLOW=$(ECO_TIMING_RUN)/parasitics/slow_1p08V_125C.spef \
                  ECO_SPEF_FAST=$(ECO_TIMING_RUN)/parasitics/fast_1p32V_m40C.spef

eco1-timing: $(ECO_DIR)/7_final.odb
	signoff run $(ECO_SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --only slack --out $(ECO_TIMING_RUN)
	status=0; \
	for mode in func shift capture; do \
	  ECO_DB=$(ECO_DIR)/7_final.odb ECO_SDC=constraints/doris_$$mode.sdc $(ECO_SPEFS) BUILD_DIR=$(ECO_DIR) \
	  THREADS=$(THREADS) $(call run_router,scripts/eco_timing.tcl,$(ECO_DIR)/timing_$$mode.log) || status=1; \
	  grep -h "eco_timing:" $(ECO_DIR)/timing_$$mode.log; \
	done; \
	exit $$status

# a missing SPEF must stop the timing
eco1-timing-case: $(ECO_DIR)/7_final.odb
	! ECO_DB=$(ECO_DIR)/7_final.odb ECO_SDC=constraints/doris_func.sdc $(ECO_SPEFS) \
	  ECO_SPEF_FAST=$(ECO_DIR)/no_such.spef BUILD_DIR=$(ECO_DIR) THREADS=$(THREADS) \
	  $(call run_router,scripts/eco_timing.tcl,$(ECO_DIR)/timing_case.log)
	@grep "eco_timing: FAIL ECO_SPEF_FAST" $(ECO_DIR)/timing_case.log

# ----------------------------------------------------------------------
# Hand-off views of release 1.2
# ----------------------------------------------------------------------

.PHONY: eco1-views eco1-views-update

eco1-views: $(ECO_DIR)/final/$(FLOW_TOP)_filled.gds
	$(MAKE) --no-print-directory views $(ECO_LEVEL)

# the small text views, committed under views/eco1/
eco1-views-update:
	$(MAKE) --no-print-directory views-update $(ECO_LEVEL)

# ----------------------------------------------------------------------
# Pictures of release 1.2
# ----------------------------------------------------------------------

.PHONY: eco1-picture

# the whole layout, and the register file's region with the new cells
# highlighted
eco1-picture: $(ECO_DIR)/final/$(FLOW_TOP).def
	$(MAKE) --no-print-directory picture $(ECO_LEVEL)
	BUILD_DIR=$(ECO_DIR) THREADS=$(THREADS) PICTURE_DEF=$< PICTURE_START=$(ECO_START).def \
	PICTURE_PNG=$(ECO_DIR)/region.png QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_init -exit scripts/eco_picture.tcl > $(ECO_DIR)/region.log 2>&1
	@grep eco_picture: $(ECO_DIR)/region.log
	convert $(ECO_DIR)/region.png -resize 480x480 -colors 128 doc/images/doris_eco1_region.png
