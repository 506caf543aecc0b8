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

# Arc table: every signal port's arcs of a layout against R16's (flow/lib/arc_table.py). Flat timing of each
# level's hand-off netlist and SPEF writes its port arcs at SS and FF (port-arcs), one corner a session, and the
# table sets them and the SS and FF models of both levels side by side. It fails on an arc worse than R16's by more
# than ARC_TOLERANCE_PS, on a port that one side lacks and on an arc that it can't read.
ARC_DIR = $(BUILD)/arcs
ARC_REFERENCE_LEVEL ?= dsc
ARC_REFERENCE = build/$(ARC_REFERENCE_LEVEL)
ARC_TOLERANCE_PS ?= 20
ARC_THREADS ?= 4

.PHONY: port-arcs arc-table test-arc-table

define port_arcs_session
	@echo "port arcs of $(HANDOFF) at the $(1) corner: $(ARC_DIR)/flat_$(1).txt"
	NETLIST=$(HANDOFF)/$(DESIGN_NAME).v SPEF_FILE=$(HANDOFF)/$(DESIGN_NAME)_$(1).spef LIB_FILES="$(2)" \
	    SDC_FILE=$(SDC_FILE) PERIOD=$(PERIOD) ARCS_FILE=$(ARC_DIR)/flat_$(1).txt \
	    $(PNR) -threads $(ARC_THREADS) -exit flow/lib/port_arcs.tcl > $(ARC_DIR)/flat_$(1).log 2>&1 \
	    || (tail -20 $(ARC_DIR)/flat_$(1).log; exit 1)
	! grep -E '$(SDC_FAULTS)' $(ARC_DIR)/flat_$(1).log
endef

port-arcs: $(ARC_DIR)/flat_slow.txt $(ARC_DIR)/flat_fast.txt

$(ARC_DIR)/flat_slow.txt: $(HANDOFF)/$(DESIGN_NAME)_slow.spef flow/lib/port_arcs.tcl flow/lib/handoff_sdc.tcl
	@mkdir -p $(ARC_DIR)
	$(call port_arcs_session,slow,$(SLOW_LIB_FILES))

$(ARC_DIR)/flat_fast.txt: $(HANDOFF)/$(DESIGN_NAME)_fast.spef flow/lib/port_arcs.tcl flow/lib/handoff_sdc.tcl
	@mkdir -p $(ARC_DIR)
	$(call port_arcs_session,fast,$(FAST_LIB_FILES))

# The table of this level against the reference, R16 unless ARC_REFERENCE_LEVEL names another level. Both levels'
# hand-off views must stand (make handoff for each).
ARC_REFERENCE_NAME ?= R16
ARC_LAYOUT_NAME ?= $(LEVEL)
arc-table: port-arcs
	$(MAKE) --no-print-directory port-arcs LEVEL=$(ARC_REFERENCE_LEVEL) BUILD=$(ARC_REFERENCE)
	$(PYTHON) flow/lib/arc_table.py --tolerance $(ARC_TOLERANCE_PS) --table $(ARC_DIR)/arc_table.tsv \
	    --reference $(ARC_REFERENCE_NAME) $(ARC_REFERENCE)/handoff $(ARC_REFERENCE)/arcs \
	    --layout $(ARC_LAYOUT_NAME) $(HANDOFF) $(ARC_DIR) > $(ARC_DIR)/arc_table.rpt; \
	    status=$$?; grep -v '^FAIL arc ' $(ARC_DIR)/arc_table.rpt; \
	    grep '^FAIL arc ' $(ARC_DIR)/arc_table.rpt | head -20; exit $$status

# Failing twin: the reference against itself must pass, and against a copy of its views whose SS model has
# ret0_valid's latest clock to output 25 ps later must fail on that arc alone.
ARC_TWIN_DIR = $(ARC_REFERENCE)/arcs/twin
ARC_TWIN_PORT = ret0_valid
ARC_TWIN_KIND = clock_to_out_max
test-arc-table:
	$(MAKE) --no-print-directory port-arcs LEVEL=$(ARC_REFERENCE_LEVEL) BUILD=$(ARC_REFERENCE)
	rm -rf $(ARC_TWIN_DIR) && mkdir -p $(ARC_TWIN_DIR)
	$(PYTHON) flow/lib/arc_table.py --tolerance $(ARC_TOLERANCE_PS) --table $(ARC_TWIN_DIR)/self.tsv \
	    --reference $(ARC_REFERENCE_NAME) $(ARC_REFERENCE)/handoff $(ARC_REFERENCE)/arcs \
	    --layout $(ARC_REFERENCE_NAME) $(ARC_REFERENCE)/handoff $(ARC_REFERENCE)/arcs > $(ARC_TWIN_DIR)/self.rpt \
	    || (tail -5 $(ARC_TWIN_DIR)/self.rpt; echo "the arc table failed the reference against itself"; exit 1)
	for file in $(DESIGN_NAME)_fast.lib $(DESIGN_NAME)_func.sdc; do \
	    ln -s $(abspath $(ARC_REFERENCE))/handoff/$$file $(ARC_TWIN_DIR)/$$file || exit 1; done
	$(PYTHON) flow/lib/liberty_worsen.py $(ARC_REFERENCE)/handoff/$(DESIGN_NAME)_slow.lib $(ARC_TWIN_PORT) \
	    $(ARC_TWIN_KIND) 25 $(ARC_TWIN_DIR)/$(DESIGN_NAME)_slow.lib
	$(PYTHON) flow/lib/arc_table.py --tolerance $(ARC_TOLERANCE_PS) --table $(ARC_TWIN_DIR)/twin.tsv \
	    --reference $(ARC_REFERENCE_NAME) $(ARC_REFERENCE)/handoff $(ARC_REFERENCE)/arcs \
	    --layout twin $(ARC_TWIN_DIR) $(ARC_REFERENCE)/arcs > $(ARC_TWIN_DIR)/twin.rpt; \
	    status=$$?; grep '^FAIL\|^result' $(ARC_TWIN_DIR)/twin.rpt; \
	    test $$status -eq 1 && test "$$(grep -c '^FAIL' $(ARC_TWIN_DIR)/twin.rpt)" = 1 \
	    && grep -q '^FAIL arc $(ARC_TWIN_PORT) $(ARC_TWIN_KIND) model_ss: .* 25.0 ps worse$$' $(ARC_TWIN_DIR)/twin.rpt \
	    || (echo "the arc table did not fail on $(ARC_TWIN_PORT) $(ARC_TWIN_KIND) alone"; exit 1)
	@echo "the arc table passes the reference against itself and fails on the worsened arc alone, as expected"

# Port arcs against the level's port-arc targets on a placed or globally routed database (flow/lib/arc_estimate.tcl),
# to judge a trial before detailed routing
ARC_ESTIMATE_ODB ?= $(RESULTS_DIR)/5_1_grt.odb
.PHONY: arc-estimate
arc-estimate:
	ODB_FILE=$(ARC_ESTIMATE_ODB) CORNERS='slow fast' ARC_ESTIMATE_FILE=$(REPORTS_DIR)/arc_estimate.rpt \
	    $(PNR) -exit flow/lib/arc_estimate.tcl > $(LOGS)/arc_estimate.log 2>&1 || (tail -20 $(LOGS)/arc_estimate.log; exit 1)
	cat $(REPORTS_DIR)/arc_estimate.rpt
