# ----------------------------------------------------------------------
# rel13.mk  :  release 1.3, laid out again from its patched sources
# ----------------------------------------------------------------------
# Included by the top Makefile after flow.mk. The frozen rtl/ and tb/ are
# copied under build/doris_rel13/src/ and patched there; the flow of
# flow.mk then runs on that copy in build/doris_rel13/, with the settings
# of flow/rel13_settings.tcl.

REL_DIR       := build/doris_rel13
REL_SRC       := $(REL_DIR)/src
REL_PATCHES   := eco/eco1/rtl.patch eco/eco1/tb.patch eco/rel13/rtl.patch eco/rel13/tb.patch
REL_FROZEN    := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*.sv))
REL_RTL       := $(addprefix $(REL_SRC)/,$(sort $(wildcard rtl/*.sv)))
REL_NETLIST   := $(REL_DIR)/synth/$(FLOW_TOP).v
REL_SIGNOFF   := signoff/doris_rel13.toml

# the flow and the level checks of the top Makefile, pointed at the level
REL_LEVEL := FLOW_DIR=$(REL_DIR) FLOW_RTL="$(REL_RTL)" LEVEL_SETTINGS=flow/rel13_settings.tcl \
             SIGNOFF_CFG=$(REL_SIGNOFF) VIEWS_KEPT=views/rel13 PICTURE_FILE=doc/images/doris_rel13_routed.png \
             SIGNOFF_REPORT=build/signoff/doris_rel13/report.json RING_RUN=build/signoff/doris_rel13 \
             VIEW_CONSTANT_OUTPUTS='scan_out*' FOUR_STATE_DESIGN=$(REL_DIR)/final/$(FLOW_TOP).v
REL_MAKE  := $(MAKE) --no-print-directory $(REL_LEVEL)

# the level checks of the top Makefile, run on this level
REL_LEVEL_TARGETS := rel13-views rel13-views-update rel13-picture rel13-clock-report rel13-pad-map rel13-pad-map-doc \
                     rel13-port-margins rel13-check-views rel13-equiv-final rel13-gating-report rel13-synth-area \
                     rel13-util-growth rel13-four-state rel13-check-scan

.PHONY: rel13-src rel13-synth rel13-place rel13-cts rel13-global-route rel13-route rel13-final rel13-gds \
        $(REL_LEVEL_TARGETS) rel13-bench rel13-early

rel13-src: $(REL_SRC)/patched

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# the level keeps its stamps in its own folder, where its flow keeps them
REL_HASH    := $(REL_DIR)/content
rel_content  = $(foreach file,$(1),$(REL_HASH)/$(subst /,__,$(file)).sha256)

$(REL_HASH)/%.sha256: $$(subst __,/,$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

$(REL_SRC)/patched: $(call rel_content,$(REL_FROZEN) $(REL_PATCHES))
	rm -rf $(REL_SRC)
	mkdir -p $(REL_SRC)
	cp -r rtl tb $(REL_SRC)/
	for patch in $(REL_PATCHES); do \
	  patch -d $(REL_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------
# Flow stages and views of the level
# ----------------------------------------------------------------------

rel13-synth rel13-place rel13-cts rel13-global-route rel13-route rel13-final rel13-gds: rel13-%: $(REL_SRC)/patched
	$(REL_MAKE) $*

$(REL_LEVEL_TARGETS): rel13-%: $(REL_SRC)/patched
	$(REL_MAKE) $*

# ----------------------------------------------------------------------
# Checks in CI
# ----------------------------------------------------------------------

# the level's bench on the patched copy, and its early check on the
# patched copy's synthesized netlist
rel13-bench: $(REL_SRC)/patched
	signoff run $(REL_SIGNOFF) -j $(SIGNOFF_JOBS) --out build/signoff/rel13_bench --only lock,design,bench

rel13-early: rel13-synth
	signoff run $(REL_SIGNOFF) -j $(SIGNOFF_JOBS) --out build/signoff/rel13_early --early $(REL_NETLIST)
