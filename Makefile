# Descriptor cache: checks, protocol models and the layout flow

.DEFAULT_GOAL := test

include tools/flow.mk
include tools/sim.mk
include model/model.mk

SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml
SIGNOFF_JOBS ?= 8

.PHONY: test function-checks signoff doc-picture

# What CI runs on every landing
test: function-checks
	$(MAKE) reset-check test-reset-check
	$(MAKE) ci
	$(MAKE) scan-check test-scan-check

# Lock, design, bench and mutants need only the sources
function-checks:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# The layout to GDS, the hand-off views, the whole sign-off run and our own checks of the final netlist
signoff: gds handoff
	$(MAKE) scan-check test-scan-check SCAN_NETLIST=$(RESULTS_DIR)/6_final.v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

# Small picture of the layout for the README, from the flow's full-size one (ImageMagick)
LAYOUT_IMAGE ?= $(RESULTS_DIR)/3_place.png
doc-picture:
	convert $(LAYOUT_IMAGE) -resize 800x -colors 32 PNG8:doc/dsc_layout.png
