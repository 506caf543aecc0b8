# Derivative with 256-bit data SRAMs (dsc_w256): its RTL and test patch on a copy, the copy's design file and its
# synthesis with the released settings

W256_LEVEL = dsc_w256
W256_BUILD = build/$(W256_LEVEL)
W256_PATCH = variants/$(W256_LEVEL).patch
W256_SOURCE = $(W256_BUILD)/source
W256_DESIGN = $(W256_BUILD)/design.json
W256_PERIOD = 1111.1
W256_MACROS = fakeram7_256x256 fakeram7_128x64
# The copy's RTL in the order that design.json names the project's
W256_RTL_FILES := $(addprefix $(W256_SOURCE)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: w256-patch w256-synth

# The copy takes the RTL, its SRAM models, the bench, the reference model and their include files, so that the
# derivative builds alone, and its design file names the copy, with the derivative's clock, macros and layout.
w256-patch: $(W256_DESIGN)

$(W256_SOURCE)/copied: $(W256_PATCH) $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv) design.json
	rm -rf $(W256_SOURCE) && mkdir -p $(W256_SOURCE)
	touch $@.new
	cp -r rtl tb $(W256_SOURCE)/
	patch -d $(W256_SOURCE) -p1 --no-backup-if-mismatch < $(W256_PATCH)
	mv $@.new $@

$(W256_RTL_FILES) $(W256_SOURCE)/rtl/models/fakeram7_256x256.sv: $(W256_SOURCE)/copied ;

$(W256_DESIGN): $(W256_SOURCE)/copied flow/lib/copy_design.py
	$(PYTHON) flow/lib/copy_design.py $(W256_SOURCE) $(W256_PERIOD) --macros $(W256_MACROS) --flow flow/$(W256_LEVEL)/config.mk > $@.tmp
	mv $@.tmp $@
	grep -c '$(W256_SOURCE)' $@

# Synthesis of the copy with the released settings: the flow's own step in the derivative's build folder. Its
# netlist is the sign-off's files.synth, against which the final netlist is proved.
w256-synth: $(W256_BUILD)/synth/$(DESIGN_NAME).v
ifneq ($(LEVEL),$(W256_LEVEL))
$(W256_BUILD)/synth/$(DESIGN_NAME).v: $(W256_DESIGN)
	$(MAKE) --no-print-directory synth LEVEL=$(W256_LEVEL)
endif

# The derivative's port-arc constraints (flow/lib/arc_constraints.py), generated from the 2:1 block's hand-off views
# and flat timing arcs (make handoff for dsc first) and committed, since that layout (R16) is frozen: a file for each
# corner. Each target keeps W256_ARC_MARGIN of the arc table's 20 ps back.
W256_ARC_MARGIN = 6
.PHONY: w256-arc-sdc
w256-arc-sdc:
	$(if $(filter $(W256_LEVEL),$(LEVEL)),,$(error make w256-arc-sdc LEVEL=$(W256_LEVEL), for the level's margins))
	$(MAKE) --no-print-directory port-arcs LEVEL=dsc BUILD=build/dsc
	for corner in slow fast; do \
	    $(PYTHON) flow/lib/arc_constraints.py --reference build/dsc/handoff build/dsc/arcs --corner $$corner \
	        --name $(ARC_REFERENCE_NAME) --sdc constraints/dsc_func.sdc --period $(W256_PERIOD) --margin $(W256_ARC_MARGIN) \
	        --setup-margin $(HOLD_SETUP_MARGIN) --hold-margin $(HOLD_SLACK_MARGIN) \
	        > constraints/$(W256_LEVEL)_arcs_$$corner.sdc || exit 1; \
	    sed -n 6p constraints/$(W256_LEVEL)_arcs_$$corner.sdc; done
