# Descriptor cache: checks, protocol models and the layout flow

.DEFAULT_GOAL := test

include tools/flow.mk
include tools/sim.mk
include tools/timing.mk
include tools/eco.mk
include tools/metal_patch.mk
include tools/metal_eco.mk
include model/model.mk

SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_JOBS ?= 8
SIGNOFF_FULL_JOBS ?= 6

.PHONY: test function-checks metal-checks signoff derivative-signoff metal-eco-signoff level-signoff design-file own-checks notice-pin-caps power-sources check-power-sources test-check-power-sources \
    slvt-check test-slvt-check doc-picture derivative-picture metal-eco-picture

# What CI runs on every landing. The metal revision's checks run in a lane beside the layout (log in
# build/metal-checks.log).
test: function-checks
	$(MAKE) router-commands-check test-router-commands-check
	$(MAKE) eco-patch-proof test-eco-patch-proof ECO_BIN=1000
	$(MAKE) test-slvt-check
	@mkdir -p build
	( $(MAKE) metal-checks > build/metal-checks.log 2>&1 ) & lane=$$!; \
	status=0; \
	$(MAKE) reset-check test-reset-check || status=1; \
	$(MAKE) ci || status=1; \
	$(MAKE) scan-check test-scan-check || status=1; \
	$(MAKE) design-file LEVEL=dsc_3x2 || status=1; \
	$(MAKE) ci LEVEL=dsc_3x2 || status=1; \
	wait $$lane || { status=1; echo "FAIL metal-checks"; }; \
	cat build/metal-checks.log; \
	exit $$status

# The metal revision's patched copy, its bench runs, the patch proof with its failing twin and the early sign-off
# check on the copy's synthesized netlist
METAL_CONFIG = signoff/dsc_3x2_metal_eco.toml
metal-checks: metal-patch-synth
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench -j 4 --out build/signoff/metal_function
	$(MAKE) metal-patch-proof test-metal-patch-proof EQ_THREADS=4
	$(SIGNOFF) run $(METAL_CONFIG) --early $(METAL_BUILD)/synth/$(DESIGN_NAME).v > $(METAL_BUILD)/early.log 2>&1; \
	    status=$$?; tail -25 $(METAL_BUILD)/early.log; exit $$status

# Lock, design, bench, mutants and coverage need only the sources
function-checks:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

# The layout to GDS, the hand-off views, our own checks and the whole sign-off run, whose figures go to
# runs/signoff.csv, then the same for each ECO speed bin on its own copy of the final database, for the 3:2
# derivative and for its metal revision. Three lanes run side by side: the 1 GHz bin's rounds, checks and sign-off
# in one, whose report goes to its build folder; the derivative's layout and then its checks and sign-off beside
# the metal revision's (reports in build/signoff_dsc_3x2.log and build/signoff_dsc_3x2_metal_eco.log) in another;
# our checks of the 870 MHz database, its sign-off run (report in $(BUILD)/signoff.log) and the 900 MHz bin in the
# third. Every check runs even when an earlier one fails, and the target fails if any of them did.
signoff: gds handoff
	status=0; \
	( $(MAKE) eco-signoff ECO_BIN=1000 > $(BUILD)/signoff_eco1000.log 2>&1 ) & lane=$$!; \
	( $(MAKE) derivative-signoff > build/signoff_dsc_3x2.log 2>&1 ) & derivative=$$!; \
	$(MAKE) own-checks || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_JOBS) --record > $(BUILD)/signoff.log 2>&1 || status=1; \
	cat $(BUILD)/signoff.log; \
	$(MAKE) eco-signoff ECO_BIN=900 || status=1; \
	wait $$lane || status=1; \
	cat $(BUILD)/signoff_eco1000.log; \
	wait $$derivative || status=1; \
	cat build/signoff_dsc_3x2.log build/signoff_dsc_3x2_metal_eco.log; \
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

# The derivative's bench and workload run at its own clock, so its design file is the project's with core_clk's
# period taken from PERIOD.
design-file: $(DESIGN_FILE)

$(BUILD)/design.json: design.json $(BLOCK_DIR)/config.mk
	@mkdir -p $(BUILD)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	    clock = [entry for entry in design["clocks"] if entry["port"] == "core_clk"][0]; \
	    clock["period_ns"] = clock["target_ns"] = round(float(sys.argv[1]) / 1000, 4); \
	    json.dump(design, sys.stdout, indent=2); print()' $(PERIOD) > $@
	grep -A2 '"core_clk"' $@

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
