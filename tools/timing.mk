# Flat timing of the hand-off netlist and parasitics in laypnr, one corner and mode a session

FLAT_TIMING_DIR ?= $(BUILD)/flat_timing
FLAT_TIMING_THREADS ?= 4
CLOCK_SKEW_LIMIT_PS ?= 40
CLOCK_INSERTION_LIMIT_PS ?= 350
FLAT_TIMING_TEST_PERIOD ?= 900
FLAT_TIMING_SESSIONS = func_slow func_typical func_fast shift_slow shift_typical shift_fast

.PHONY: flat-timing test-flat-timing handoff-arcs

# One session: corner, mode, its libraries, its SDC, the period, the output folder. A session that fails,
# or leaves a constraint fault in its log, is written to the folder's failures file, and the others still run.
define flat_timing_session
	@echo "flat timing, $(2) mode at the $(1) corner: $(6)/$(2)_$(1).log"
	@NETLIST=$(HANDOFF)/$(DESIGN_NAME).v SPEF_FILE=$(HANDOFF)/$(DESIGN_NAME)_$(1).spef \
	    FLAT_CORNER=$(1) FLAT_MODE=$(2) LIB_FILES="$(3)" SDC_FILE=$(4) PERIOD=$(5) REPORT_FILE=$(6)/$(2)_$(1).rpt \
	    CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) \
	    $(PNR) -threads $(FLAT_TIMING_THREADS) -exit flow/lib/flat_timing.tcl > $(6)/$(2)_$(1).log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -qx 'result PASS' $(6)/$(2)_$(1).rpt 2>/dev/null; then \
	        echo "FAIL session $(2) $(1): exit status $$status, see $(6)/$(2)_$(1).log" >> $(6)/failures; fi
	@! grep -E '$(SDC_FAULTS)' $(6)/$(2)_$(1).log \
	    || echo "FAIL session $(2) $(1): constraint fault in $(6)/$(2)_$(1).log" >> $(6)/failures
endef

# All six sessions in the order of FLAT_TIMING_SESSIONS, the slow functional one first: the period, the folder
define flat_timing_sessions
	$(call flat_timing_session,slow,func,$(SLOW_LIB_FILES),$(SDC_FILE),$(1),$(2))
	$(call flat_timing_session,typical,func,$(TYPICAL_LIB_FILES),$(SDC_FILE),$(1),$(2))
	$(call flat_timing_session,fast,func,$(FAST_LIB_FILES),$(SDC_FILE),$(1),$(2))
	$(call flat_timing_session,slow,shift,$(SLOW_LIB_FILES),$(SHIFT_SDC_FILE),$(1),$(2))
	$(call flat_timing_session,typical,shift,$(TYPICAL_LIB_FILES),$(SHIFT_SDC_FILE),$(1),$(2))
	$(call flat_timing_session,fast,shift,$(FAST_LIB_FILES),$(SHIFT_SDC_FILE),$(1),$(2))
endef

flat-timing:
	@mkdir -p $(FLAT_TIMING_DIR)
	rm -f $(FLAT_TIMING_DIR)/failures $(foreach session,$(FLAT_TIMING_SESSIONS),$(FLAT_TIMING_DIR)/$(session).rpt)
	$(call flat_timing_sessions,$(PERIOD),$(FLAT_TIMING_DIR))
	@echo "flat timing of $(HANDOFF):"
	@for session in $(FLAT_TIMING_SESSIONS); do \
	    grep -hE '^(corner|clock|unclocked_sinks [1-9]|FAIL)' $(FLAT_TIMING_DIR)/$$session.rpt 2>/dev/null; done
	@if [ -s $(FLAT_TIMING_DIR)/failures ]; then cat $(FLAT_TIMING_DIR)/failures; exit 1; fi
	@echo "flat timing passed in every session"

# The slow functional session must fail on setup once the period is cut to 900 ps.
FLAT_TIMING_TEST_DIR = $(FLAT_TIMING_DIR)/test
test-flat-timing:
	@mkdir -p $(FLAT_TIMING_TEST_DIR)
	rm -f $(FLAT_TIMING_TEST_DIR)/failures $(FLAT_TIMING_TEST_DIR)/func_slow.rpt
	$(call flat_timing_session,slow,func,$(SLOW_LIB_FILES),$(SDC_FILE),$(FLAT_TIMING_TEST_PERIOD),$(FLAT_TIMING_TEST_DIR))
	grep -hE '^(corner|FAIL)' $(FLAT_TIMING_TEST_DIR)/func_slow.rpt $(FLAT_TIMING_TEST_DIR)/failures || true
	@grep -q 'exit status [1-9]' $(FLAT_TIMING_TEST_DIR)/failures 2>/dev/null \
	    || (echo "flat timing passed a $(FLAT_TIMING_TEST_PERIOD) ps period"; exit 1)
	@grep -q '^FAIL setup func slow' $(FLAT_TIMING_TEST_DIR)/func_slow.rpt 2>/dev/null \
	    || (echo "flat timing failed at $(FLAT_TIMING_TEST_PERIOD) ps, but not on setup"; exit 1)
	@echo "flat timing fails setup at a $(FLAT_TIMING_TEST_PERIOD) ps period, as expected"

# Port arcs of the slow timing model against flat timing of the same netlist and SPEF, as a table
HANDOFF_ARCS ?= lkp0_valid:setup lkp1_req[39]:hold fill_data[0]:setup fill_valid:hold \
    ret0_valid:clock_to_out_max miss_valid:clock_to_out_min
ARCS_NAME = $(FLAT_TIMING_DIR)/arcs_func_slow
handoff-arcs:
	@mkdir -p $(FLAT_TIMING_DIR)
	NETLIST=$(HANDOFF)/$(DESIGN_NAME).v SPEF_FILE=$(HANDOFF)/$(DESIGN_NAME)_slow.spef LIB_FILES="$(SLOW_LIB_FILES)" \
	    SDC_FILE=$(SDC_FILE) PERIOD=$(PERIOD) HANDOFF_ARCS="$(HANDOFF_ARCS)" ARCS_FILE=$(ARCS_NAME).txt \
	    $(PNR) -threads $(FLAT_TIMING_THREADS) -exit flow/lib/handoff_arcs.tcl > $(ARCS_NAME).log 2>&1 \
	    || (tail -20 $(ARCS_NAME).log; exit 1)
	! grep -E '$(SDC_FAULTS)' $(ARCS_NAME).log
	$(PYTHON) flow/lib/liberty_arcs.py --period $(PERIOD) $(HANDOFF)/$(DESIGN_NAME)_slow.lib $(HANDOFF)/$(DESIGN_NAME)_func.sdc \
	    $(ARCS_NAME).txt > $(ARCS_NAME).rpt || (cat $(ARCS_NAME).rpt; exit 1)
	@echo "slow timing model of $(HANDOFF) against flat timing at $(PERIOD) ps:"
	@cat $(ARCS_NAME).rpt
