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

.PHONY: eco1-src eco1-synth check-eco-start check-eco-start-case

eco1-src:   $(ECO_SRC)/patched
eco1-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

$(ECO_SRC)/patched: $(call content,$(FLOW_RTL) $(sort $(wildcard tb/*.sv)) $(ECO_PATCHES))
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

$(ECO_NETLIST): $(ECO_SRC)/patched $(call content,$(FLOW_SDC) tools/synth.tcl)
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
