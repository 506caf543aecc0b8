# Descriptor cache: checks, protocol models and the layout flow

.DEFAULT_GOAL := test

include tools/flow.mk
include tools/sim.mk
include tools/timing.mk
include tools/eco.mk
include tools/metal_patch.mk
include tools/w256.mk
include tools/w256_proof.mk
include tools/metal_eco.mk
include model/model.mk

SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FULL_JOBS ?= 6

.PHONY: test turn-probes function-checks metal-checks signoff derivative-signoff metal-eco-signoff level-signoff w256-signoff pin-check \
    test-pin-check design-file own-checks notice-pin-caps power-sources check-power-sources test-check-power-sources \
    slvt-check test-slvt-check doc-picture derivative-picture metal-eco-picture w256-picture r15-pins

# What CI runs on every landing, in nine lanes side by side, each with its log in build/ci: the function checks
# of the released RTL with the router-command, SLVT and 1 GHz patch checks; the metal revision's checks; the 256-bit
# derivative's bench runs and patch proof; the flow of the 2:1 block, the 3:2 derivative and the 256-bit derivative
# to global placement with their checks; and the turn probe with its twin on the frozen RTL and on each patched copy,
# a lane each at two jobs, since one after the other they kept CI at 30 to 39 minutes. The lanes' thread counts are pinned from the processor count
# (CI_THREADS), about a fifth for the function checks and for each flow, so that together they stay within it.
CI_THREADS ?= $(shell nproc)
CI_SHARE = $(shell echo $$(( $(CI_THREADS) / 5 > 2 ? $(CI_THREADS) / 5 : 2 )))
CI_LANES = function metal w256 dsc dsc_3x2 dsc_w256 turn turn_metal turn_w256
.PHONY: $(addprefix ci-,$(CI_LANES))

test:
	@mkdir -p build/ci
	$(MAKE) metal-patch w256-patch
	for lane in $(CI_LANES); do \
	    ( $(MAKE) ci-$$lane > build/ci/$$lane.log 2>&1; echo $$? > build/ci/$$lane.status ) & \
	done; \
	wait
	status=0; \
	for lane in $(CI_LANES); do \
	    cat build/ci/$$lane.log; \
	    test "$$(cat build/ci/$$lane.status)" = 0 || { status=1; echo "FAIL lane $$lane"; }; \
	done; \
	exit $$status

ci-function:
	status=0; \
	$(MAKE) function-checks SIGNOFF_JOBS=$(CI_SHARE) || status=1; \
	$(MAKE) router-commands-check test-router-commands-check || status=1; \
	$(MAKE) eco-patch-proof test-eco-patch-proof ECO_BIN=1000 EQ_THREADS=2 || status=1; \
	$(MAKE) test-slvt-check || status=1; \
	exit $$status

ci-turn:
	$(MAKE) turn-probe test-turn-probe TURN_PROBE_JOBS=2

ci-turn_metal:
	$(MAKE) turn-probe test-turn-probe TURN_PROBE_JOBS=2 DESIGN_FILE=$(METAL_DESIGN) SIGNOFF_CONFIG=$(METAL_CONFIG) \
	    SIM_DIR=$(METAL_BUILD)/sim

ci-turn_w256:
	$(MAKE) turn-probe test-turn-probe TURN_PROBE_JOBS=2 LEVEL=$(W256_LEVEL) SIM_DIR=$(W256_BUILD)/sim

ci-metal:
	$(MAKE) metal-checks NUM_CORES=2 METAL_JOBS=2

ci-w256:
	status=0; \
	$(SIGNOFF) run $(W256_CONFIG) --only lock,design,bench -j 2 --out build/signoff/w256_function || status=1; \
	$(MAKE) w256-patch-proof test-w256-patch-proof EQ_THREADS=2 || status=1; \
	exit $$status

ci-dsc:
	status=0; \
	$(MAKE) reset-check test-reset-check || status=1; \
	$(MAKE) ci NUM_CORES=$(CI_SHARE) || status=1; \
	$(MAKE) scan-check test-scan-check || status=1; \
	exit $$status

ci-dsc_3x2:
	$(MAKE) design-file LEVEL=dsc_3x2
	$(MAKE) ci LEVEL=dsc_3x2 NUM_CORES=$(CI_SHARE)

ci-dsc_w256:
	status=0; \
	$(MAKE) ci LEVEL=$(W256_LEVEL) NUM_CORES=$(CI_SHARE) || status=1; \
	$(MAKE) reset-check test-reset-check scan-check test-scan-check LEVEL=$(W256_LEVEL) SIM_DIR=$(W256_BUILD)/sim \
	    || status=1; \
	exit $$status

# The turn probe of review case S3 (make turn-probe) with its failing twin, on the frozen RTL and on the patched
# copies of the metal revision and of the 256-bit derivative, one after the other, each in its own simulation folder
turn-probes: metal-patch w256-patch
	status=0; \
	$(MAKE) turn-probe test-turn-probe || status=1; \
	$(MAKE) turn-probe test-turn-probe DESIGN_FILE=$(METAL_DESIGN) SIGNOFF_CONFIG=$(METAL_CONFIG) \
	    SIM_DIR=$(METAL_BUILD)/sim || status=1; \
	$(MAKE) turn-probe test-turn-probe LEVEL=$(W256_LEVEL) SIM_DIR=$(W256_BUILD)/sim || status=1; \
	exit $$status

# The metal revision's patched copy, its bench runs, the patch proof with its failing twin and the early sign-off
# check on the copy's synthesized netlist
METAL_CONFIG = signoff/dsc_3x2_metal_eco.toml
METAL_JOBS ?= 4
metal-checks: metal-patch-synth
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench -j $(METAL_JOBS) --out build/signoff/metal_function
	$(MAKE) metal-patch-proof test-metal-patch-proof EQ_THREADS=$(METAL_JOBS)
	$(SIGNOFF) run $(METAL_CONFIG) --early $(METAL_BUILD)/synth/$(DESIGN_NAME).v > $(METAL_BUILD)/early.log 2>&1; \
	    status=$$?; tail -25 $(METAL_BUILD)/early.log; exit $$status

# Lock, design, bench, mutants and coverage need only the sources
function-checks:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

# Every level from RTL to sign-off, in four lanes side by side: the 3:2 derivative's layout and then its checks and
# sign-off beside the metal revision's (reports in build/signoff_dsc_3x2.log and build/signoff_dsc_3x2_metal_eco.log);
# the 2:1 block's layout to GDS with its hand-off views, then our checks of the 870 MHz database, its sign-off run
# (report in $(BUILD)/signoff.log, figures to runs/signoff.csv) and the 900 MHz bin; the 1 GHz bin's rounds, checks and
# sign-off, which start from the 870 MHz database (report in its build folder); and the derivative with 256-bit data
# SRAMs from its patched copy to its sign-off (build/signoff_dsc_w256.log). The last starts once the 2:1 block is
# routed, so that three flat layouts do not route at once: with all four lanes from the start, the machine's 47 GB
# ran out and the kernel ended a sign-off router process. The pins and the port arcs of the
# 256-bit derivative are compared with R15's once both layouts stand (make pin-check, make arc-table). Every check
# runs even when an earlier one fails, and the target fails if any of them did.
signoff:
	@mkdir -p build
	status=0; \
	( $(MAKE) derivative-signoff > build/signoff_dsc_3x2.log 2>&1 ) & derivative=$$!; \
	$(MAKE) gds handoff || status=1; \
	( $(MAKE) w256-signoff > build/signoff_dsc_w256.log 2>&1 ) & w256=$$!; \
	( $(MAKE) eco-signoff ECO_BIN=1000 > $(BUILD)/signoff_eco1000.log 2>&1 ) & lane=$$!; \
	$(MAKE) own-checks || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) --record > $(BUILD)/signoff.log 2>&1 || status=1; \
	cat $(BUILD)/signoff.log; \
	$(MAKE) eco-signoff ECO_BIN=900 || status=1; \
	wait $$lane || status=1; \
	cat $(BUILD)/signoff_eco1000.log; \
	wait $$derivative || status=1; \
	cat build/signoff_dsc_3x2.log build/signoff_dsc_3x2_metal_eco.log; \
	wait $$w256 || status=1; \
	cat build/signoff_dsc_w256.log; \
	$(MAKE) pin-check LEVEL=$(W256_LEVEL) || status=1; \
	$(MAKE) test-pin-check LEVEL=$(W256_LEVEL) || status=1; \
	$(MAKE) arc-table LEVEL=$(W256_LEVEL) || status=1; \
	$(MAKE) test-arc-table LEVEL=$(W256_LEVEL) || status=1; \
	exit $$status

# The derivative's base to GDS, then its checks and sign-off beside the metal revision's, which starts from the
# base's routed database
derivative-signoff:
	$(MAKE) gds LEVEL=dsc_3x2
	status=0; \
	( $(MAKE) metal-eco-signoff > build/signoff_dsc_3x2_metal_eco.log 2>&1 ) & revision=$$!; \
	$(MAKE) level-signoff LEVEL=dsc_3x2 || status=1; \
	wait $$revision || status=1; \
	exit $$status

# The metal revision: its database, our checks of it with their failing twins, the patch proof with its twin and
# its sign-off run (report in $(METAL_BUILD)/signoff.log)
metal-eco-signoff: metal-patch-synth
	status=0; \
	$(MAKE) metal-eco-checks || status=1; \
	$(MAKE) metal-patch-proof test-metal-patch-proof || status=1; \
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_FULL_JOBS) --record > $(METAL_BUILD)/signoff.log 2>&1 || status=1; \
	cat $(METAL_BUILD)/signoff.log; \
	exit $$status

# One level's layout to GDS, its hand-off views, our own checks and its sign-off run (report in $(BUILD)/signoff.log)
level-signoff: gds handoff $(DESIGN_FILE)
	status=0; \
	$(MAKE) own-checks || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) --record > $(BUILD)/signoff.log 2>&1 || status=1; \
	cat $(BUILD)/signoff.log; \
	exit $$status

W256_CONFIG = signoff/$(W256_LEVEL).toml

# The derivative with 256-bit data SRAMs: its layout, hand-off views, our checks and sign-off run (report in
# build/dsc_w256/signoff.log), then the proof of its patch with the proof's failing twin
w256-signoff:
	status=0; \
	$(MAKE) level-signoff LEVEL=$(W256_LEVEL) || status=1; \
	$(MAKE) w256-patch-proof test-w256-patch-proof || status=1; \
	exit $$status

# Every pin of the final DEF against R15's (name, layer, shape), for a level that takes R15's pin places.
# PIN_REFERENCE may name the table that the level's pin script reads, which came from R15's DEF.
PIN_REFERENCE ?= build/dsc/results/6_final.def
pin-check: $(RESULTS_DIR)/6_final.odb
	$(PYTHON) flow/lib/def_pins.py $(RESULTS_DIR)/6_final.def $(PIN_REFERENCE)

# With core_clk moved two tracks east, the check must fail on that pin alone.
test-pin-check: $(RESULTS_DIR)/6_final.odb
	$(PYTHON) flow/lib/def_pins.py $(RESULTS_DIR)/6_final.def $(PIN_REFERENCE) --move core_clk \
	    > $(BUILD)/test_pin_check.log; status=$$?; tail -3 $(BUILD)/test_pin_check.log; \
	    test $$status -eq 1 && grep -q '^differs core_clk' $(BUILD)/test_pin_check.log \
	    && grep -q ', 1 differ$$' $(BUILD)/test_pin_check.log \
	    || (echo "the pin check did not fail on core_clk alone"; exit 1)
	@echo "the pin check fails on the moved core_clk, as expected"

# The derivative's bench and workload run at its own clock, so its design file is the project's with core_clk's
# period taken from PERIOD.
design-file: $(DESIGN_FILE)

ifneq ($(LEVEL),$(W256_LEVEL))
$(BUILD)/design.json: design.json $(BLOCK_DIR)/config.mk
	@mkdir -p $(BUILD)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	    clock = [entry for entry in design["clocks"] if entry["port"] == "core_clk"][0]; \
	    clock["period_ns"] = clock["target_ns"] = round(float(sys.argv[1]) / 1000, 4); \
	    json.dump(design, sys.stdout, indent=2); print()' $(PERIOD) > $@
	grep -A2 '"core_clk"' $@
endif

OWN_CHECKS = slvt-check test-slvt-check check-power-sources test-check-power-sources check-floorplan test-check-floorplan \
    scan-check test-scan-check reset-check test-reset-check flat-timing test-flat-timing
own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check CHECK_ODB=$(RESULTS_DIR)/6_final.odb SCAN_NETLIST=$(RESULTS_DIR)/6_final.v SIM_DIR=$(BUILD)/sim \
	        || { status=1; echo "FAIL $$check"; }; \
	done; \
	exit $$status

# SLVT share of the final netlist against the 35% cap
slvt-check: $(RESULTS_DIR)/6_final.odb
	$(PYTHON) flow/lib/cell_counts.py $(RESULTS_DIR)/6_final.v $(SLVT_TARGET_PCT)

# A netlist with three of its five cells in SLVT must fail.
test-slvt-check:
	if $(PYTHON) flow/lib/cell_counts.py tests/cases/slvt_heavy.v $(SLVT_TARGET_PCT); then \
	    echo "the SLVT check passed a netlist at 60% SLVT"; exit 1; fi
	@echo "the SLVT check fails at 60% SLVT, as expected"

# Bump feed of the IR check: bumps on a 50 um pitch for each rail, each fed over its 16 um pad on the M9
# straps under it. The file is generated from the floorplan and committed.
POWER_SOURCES ?= signoff/$(LEVEL)_power.toml
power-sources: $(RESULTS_DIR)/2_floorplan.odb
	$(PYTHON) flow/lib/ir_sources.py $(RESULTS_DIR)/2_floorplan.def > signoff/$(LEVEL)_power.toml

check-power-sources: $(RESULTS_DIR)/6_final.odb
	$(PYTHON) flow/lib/ir_sources.py $(RESULTS_DIR)/6_final.def > $(BUILD)/power_sources.toml
	diff -q $(POWER_SOURCES) $(BUILD)/power_sources.toml \
	    || (echo "the committed bump feed is not the one that the final layout's M9 straps give"; exit 1)
	grep '^# V' $(POWER_SOURCES)

# With one bump fewer in the committed feed, the check must fail.
test-check-power-sources: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(BUILD)/tests
	sed '/^sources.VSS/{n;d}' $(POWER_SOURCES) > $(BUILD)/tests/power_sources_short.toml
	if $(MAKE) --no-print-directory check-power-sources POWER_SOURCES=$(BUILD)/tests/power_sources_short.toml; then \
	    echo "check-power-sources passed a feed with a point missing"; exit 1; fi
	@echo "check-power-sources fails on a feed with a point missing, as expected"

# Small picture of the routed 900 MHz layout for the README, from a full-size one drawn without the upper routing
# layers, which hide the SRAMs (ImageMagick)
doc-picture:
	$(MAKE) eco-final-image FINAL_IMAGE_RESOLUTION=0.35 FINAL_IMAGE_HIDDEN_LAYERS="M4 V4 M5 V5 M6 V6 M7"
	convert $(ECO_RESULTS)/6_final.png -resize 800x -colors 32 PNG8:doc/dsc_layout.png

# The same picture of the routed 3:2 derivative
derivative-picture:
	$(MAKE) final-image LEVEL=dsc_3x2 FINAL_IMAGE_RESOLUTION=0.35 FINAL_IMAGE_HIDDEN_LAYERS="M4 V4 M5 V5 M6 V6 M7"
	convert build/dsc_3x2/results/6_final.png -resize 800x -colors 32 PNG8:doc/dsc_3x2_layout.png

# The same picture of the 256-bit derivative
w256-picture:
	$(MAKE) final-image LEVEL=$(W256_LEVEL) FINAL_IMAGE_RESOLUTION=0.35 FINAL_IMAGE_HIDDEN_LAYERS="M4 V4 M5 V5 M6 V6 M7"
	convert $(W256_BUILD)/results/6_final.png -resize 800x -colors 32 PNG8:doc/dsc_w256_layout.png

# The pin table of the 256-bit derivative, generated from R15's final DEF (flow/lib/def_pins.py)
r15-pins:
	$(PYTHON) flow/lib/def_pins.py build/dsc/results/6_final.def > flow/dsc_w256/r15_pins.tsv

# The routed metal revision drawn with the upper routing layers hidden and each spare that it uses marked by a square
# on M9. ImageMagick turns the marks red: the three colours are the M9 shades left after the reduction to 32 colours,
# so the picture must be looked at again whenever the drawing changes.
metal-eco-picture:
	grep -v '^#' $(METAL_BUILD)/reports/metal_eco_spares.tsv | cut -f1 > $(METAL_BUILD)/used_spares.txt
	$(MAKE) -f tools/flow.mk image DEF_FILE=$(METAL_BUILD)/results/6_final.def \
	    IMAGE_FILE=$(abspath $(METAL_BUILD)/results)/6_final_marked.png IMAGE_RESOLUTION=0.35 \
	    IMAGE_HIDDEN_LAYERS="M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7" \
	    IMAGE_MARKS=$(abspath $(METAL_BUILD)/used_spares.txt) IMAGE_MARK_SIZE=6 LOGS=$(abspath $(METAL_BUILD)/logs)
	convert $(METAL_BUILD)/results/6_final_marked.png -resize 800x -colors 32 PNG8:$(METAL_BUILD)/picture.png
	convert $(METAL_BUILD)/picture.png -fuzz 3% -fill "#ff3030" -opaque "#2C340C" -opaque "#1C230A" -opaque "#3A4716" \
	    PNG8:doc/dsc_3x2_metal_eco_layout.png

# Input capacitance of the retire notice's pins in the hand-off models of the 870 MHz and 1 GHz databases, at
# each corner (make handoff and make eco-handoff ECO_BIN=1000 first)
NOTICE_PINS = ntc_done_(valid|draw\[[0-9]\])
notice-pin-caps:
	for corner in slow typical fast; do \
	    $(PYTHON) flow/lib/liberty_pin_caps.py --pins '$(NOTICE_PINS)' \
	        870MHz_$$corner=$(HANDOFF)/$(DESIGN_NAME)_$$corner.lib \
	        1GHz_$$corner=build/$(DESIGN_NAME)_eco1000/handoff/$(DESIGN_NAME)_$$corner.lib || exit 1; \
	done
