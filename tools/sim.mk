# Simulation checks of our own, run by the simulator poppy: the four-state reset check, and the same
# check without a reset, which must fail.

POPPY = poppy
SIM_DIR = build/sim
SIM_FILES = $(RTL_FILES) rtl/models/fakeram7_128x64.sv rtl/models/fakeram_256x128.sv \
    $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: reset-check test-reset-check

$(SIM_DIR)/reset_check.f: design.json
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_FILES) tb/dsc_reset_x_tb.sv > $@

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
