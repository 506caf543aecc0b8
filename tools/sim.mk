# Simulation checks of our own, run by the simulator poppy: the four-state reset check, and the same
# check without a reset, which must fail.

POPPY = poppy
SIM_DIR = build/sim

# Every check simulates the level's design file (DESIGN_FILE) with the SRAM models that its sign-off
# configuration gives, and takes its bench from the design's bench folder, so a patched copy runs on its own
# RTL and models. The lists are written again on every call. The design file is kept out of the prerequisites
# and must exist: in the metal revision's calls the only rule for it is the derivative's, which would name the
# frozen RTL.
SIM_FILE_LIST = $(PYTHON) tools/sim_files.py $(DESIGN_FILE) $(SIGNOFF_CONFIG)
SIM_CELL_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: reset-check test-reset-check

$(SIM_DIR)/reset_check.f: FORCE
	@mkdir -p $(SIM_DIR)
	$(SIM_FILE_LIST) --rtl --models --tb dsc_reset_x_tb.sv > $@.tmp
	echo $(SIM_CELL_MODEL) >> $@.tmp
	mv $@.tmp $@
	grep -v '^+' $@

reset-check: $(SIM_DIR)/reset_check.f
	$(POPPY) sim -f $< --top dsc_reset_x_tb --seed 1 > $(SIM_DIR)/reset_check.log 2>&1; \
	    status=$$?; grep -E 'unknown|RESET CHECK' $(SIM_DIR)/reset_check.log; \
	    [ $$status -eq 0 ] && grep -q '^RESET CHECK PASS' $(SIM_DIR)/reset_check.log

test-reset-check: $(SIM_DIR)/reset_check.f
	$(POPPY) sim -f $< --top dsc_reset_x_tb --seed 1 +no_reset > $(SIM_DIR)/reset_check_bad.log 2>&1; \
	    grep -E 'unknown|RESET CHECK' $(SIM_DIR)/reset_check_bad.log; \
	    grep -q '^RESET CHECK FAIL' $(SIM_DIR)/reset_check_bad.log \
	    || (echo "the reset check passed a design that was never reset"; exit 1)
	@echo "the reset check fails without a reset, as expected"

FORCE:

# Scan shift through every chain of the stitched netlist. The kit gives cell models for its RVT cells only,
# so copies renamed for the LVT and SLVT cells are made under build/ at run time, and taps, fillers and
# decaps of the final netlist become empty modules.
SCAN_NETLIST ?= $(RESULTS_DIR)/3_place.v
SCAN_CHAINS_FILE ?= $(RESULTS_DIR)/scan_chains.txt
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: scan-check test-scan-check

$(SIM_DIR)/cells/done: $(CELL_MODELS)
	@mkdir -p $(SIM_DIR)/cells
	for model in $(CELL_MODELS); do \
	    base=$$(basename $$model .v); \
	    cp $$model $(SIM_DIR)/cells/$$base.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(SIM_DIR)/cells/$${base}_L.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(SIM_DIR)/cells/$${base}_SL.v; \
	done
	printf 'module %s;\nendmodule\n' $(foreach vt,R L SL,$(foreach cell,TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
	    $(cell)_ASAP7_75t_$(vt))) > $(SIM_DIR)/cells/taps.v
	touch $@

$(SIM_DIR)/scan_check.f: $(SIM_DIR)/cells/done $(SCAN_NETLIST) FORCE
	echo $(SCAN_NETLIST) > $@.tmp
	$(SIM_FILE_LIST) --models >> $@.tmp
	printf '%s\n' $(SIM_DIR)/cells/*.v >> $@.tmp
	$(SIM_FILE_LIST) --tb dsc_scan_tb.sv >> $@.tmp
	mv $@.tmp $@
	grep -v '/cells/' $@

scan-check: $(SIM_DIR)/scan_check.f
	$(POPPY) sim -f $< --top dsc_scan_tb -nospecify --seed 1 \
	    $$(awk 'NR > 1 {printf "+length%d=%d ", $$1, $$2}' $(SCAN_CHAINS_FILE)) > $(SIM_DIR)/scan_check.log 2>&1; \
	    status=$$?; grep -E '^chain|SCAN CHECK' $(SIM_DIR)/scan_check.log; \
	    [ $$status -eq 0 ] && grep -q '^SCAN CHECK PASS' $(SIM_DIR)/scan_check.log

# With chain 0 said to be one flop longer than it is, the check must fail.
test-scan-check: $(SIM_DIR)/scan_check.f
	$(POPPY) sim -f $< --top dsc_scan_tb -nospecify --seed 1 \
	    $$(awk 'NR > 1 {printf "+length%d=%d ", $$1, $$2 + ($$1 == 0)}' $(SCAN_CHAINS_FILE)) \
	    > $(SIM_DIR)/scan_check_bad.log 2>&1; \
	    grep -E '^chain 0|SCAN CHECK' $(SIM_DIR)/scan_check_bad.log; \
	    grep -q '^SCAN CHECK FAIL' $(SIM_DIR)/scan_check_bad.log \
	    || (echo "the scan check passed a wrong chain length"; exit 1)
	@echo "the scan check fails on a wrong chain length, as expected"

# Turn probe: every bench run of the level's design file with the probe bound into the design. It reaches inside
# the design, which the sign-off bench may not, so it runs here. Both targets share one Verilator build, which is
# made again when the checksum of a file that it reads changes.
TURN_PROBE_DIR = $(SIM_DIR)/turn_probe
TURN_PROBE_JOBS ?= 4
TURN_PROBE_BIN = $(TURN_PROBE_DIR)/verilator/Vdsc_tb
TURN_PROBE_BENCH = BENCH_BUILD=$(TURN_PROBE_DIR) BENCH_JOBS=$(TURN_PROBE_JOBS) BENCH_DESIGN=$(DESIGN_FILE) \
    BENCH_CONFIG=$(SIGNOFF_CONFIG) BENCH_TB_FILES=dsc_turn_probe_bind.sv tools/run_bench.sh verilator

.PHONY: turn-probe test-turn-probe

$(TURN_PROBE_DIR)/sources.sha: FORCE
	@mkdir -p $(TURN_PROBE_DIR)
	$(SIM_FILE_LIST) --sources --rtl --models --bench --tb dsc_turn_probe_bind.sv > $(TURN_PROBE_DIR)/sources.txt
	sha256sum $$(cat $(TURN_PROBE_DIR)/sources.txt) tools/run_bench.sh tools/sim_files.py > $@.tmp
	if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

$(TURN_PROBE_BIN): $(TURN_PROBE_DIR)/sources.sha
	BENCH_STEP=build $(TURN_PROBE_BENCH)
	touch $@

turn-probe: $(TURN_PROBE_BIN)
	rm -f $(TURN_PROBE_DIR)/verilator_*.log
	BENCH_STEP=run $(TURN_PROBE_BENCH); status=$$?; \
	    grep -H 'turn probe: longest wait' $(TURN_PROBE_DIR)/verilator_*.log | sed 's|.*/verilator_||; s|\.log:turn probe:|:|'; \
	    if grep -H 'Error.*turn probe' $(TURN_PROBE_DIR)/verilator_*.log; then status=1; fi; \
	    exit $$status

# With the bound tightened to 2, directed_c must end in a probe error.
test-turn-probe: $(TURN_PROBE_BIN)
	rm -f $(TURN_PROBE_DIR)/verilator_*.log
	BENCH_STEP=run BENCH_PLUSARGS=+turn_bound=2 $(TURN_PROBE_BENCH) directed_c || true
	grep -H 'turn probe: longest wait' $(TURN_PROBE_DIR)/verilator_*.log | sed 's|.*/verilator_||; s|\.log:turn probe:|:|'
	grep 'Error.*turn probe' $(TURN_PROBE_DIR)/verilator_test_directed_c.log \
	    || (echo "the turn probe passed directed_c at a bound of 2"; exit 1)
	@echo "the turn probe fails directed_c at a bound of 2, as expected"
