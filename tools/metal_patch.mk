# Metal-only revision of the 3:2 derivative: its RTL and test patch on a copy, the copy's design file and synthesis,
# and the proof that the patch changes only the next state of two register bits

METAL_LEVEL = dsc_3x2_metal_eco
METAL_BASE_LEVEL = dsc_3x2
METAL_BUILD = build/$(METAL_LEVEL)
METAL_PATCH = eco/$(METAL_LEVEL).patch
METAL_SOURCE = $(METAL_BUILD)/source
METAL_DESIGN = $(METAL_BUILD)/design.json
METAL_PERIOD = 1111.1
# Runs of the revision's bench beside the project's
METAL_EXTRA_RUNS = +test=idle
# The project's RTL as design.json names it, whatever RTL_FILES a caller gives
METAL_RTL_FILES := $(addprefix $(METAL_SOURCE)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
# The register bits whose next state the patch changes: ID bit 0 and STATUS bit 2 of the read data
METAL_CUT = u_regs.rdata_q[0] u_regs.rdata_q[2]

.PHONY: metal-patch metal-patch-synth metal-patch-proof test-metal-patch-proof

# The copy takes the RTL, the bench, the reference model and their include files, so that the revision builds
# alone, and its design file names the copy, with the derivative's clock and the revision's runs.
metal-patch: $(METAL_DESIGN)

# Inside the revision's own make calls (BUILD is its folder) the copy and its synthesis are taken as they stand.
ifneq ($(abspath $(METAL_BUILD)),$(abspath $(BUILD)))
$(METAL_DESIGN): $(METAL_PATCH) $(RTL_FILES) $(wildcard tb/*.sv) design.json flow/lib/copy_design.py
	rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	cp -r rtl tb $(METAL_SOURCE)/
	patch -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch < $(METAL_PATCH)
	$(PYTHON) flow/lib/copy_design.py $(METAL_SOURCE) $(METAL_PERIOD) --runs $(METAL_EXTRA_RUNS) > $@.tmp
	mv $@.tmp $@
	grep -c '$(METAL_SOURCE)' $@

# Synthesis of the copy with the frozen settings: the flow's own step in the revision's build folder. Its netlist is
# the sign-off's files.synth, against which the final netlist is proved.
$(METAL_BUILD)/synth/$(DESIGN_NAME).v: $(METAL_DESIGN) $(SDC_FILE) tools/synth.tcl flow/$(METAL_BASE_LEVEL)/config.mk
	$(MAKE) --no-print-directory synth LEVEL=$(METAL_BASE_LEVEL) BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL_FILES)"
endif

metal-patch-synth: $(METAL_BUILD)/synth/$(DESIGN_NAME).v

# The patched RTL against the frozen RTL, register by register, by the mutant proof of flow.mk: the frozen RTL's
# golden is synthesized as the patched copy is (MUTANT_GOLDEN = netlist), so both sides hold the same registers under
# the same names, since the patch adds none. The two bits' D is cut to a free input on both sides, and mode strict
# compares the next state of every other register bit and every output: a pass shows that the patch changes nothing
# else, and a difference is named at the register bit or output where it lies. $(1) the patch, whose RTL hunks alone
# are applied; the verdict goes to the proof's log.
# The hunks of patch $(1) that change rtl/, into $(2), which must not be empty; the bench's hunks stay out of a
# proof of the RTL.
define rtl_hunks
$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
    files = re.split(r"(?m)^(?=diff )", text); \
    sys.stdout.write("".join(part for part in files if re.search(r"(?m)^\+\+\+ b/rtl/", part)))' $(1) > $(2)
test -s $(2)
endef

METAL_PROOF_DIR = $(METAL_BUILD)/patch
define metal_patch_proof
@mkdir -p $(METAL_PROOF_DIR)
$(call rtl_hunks,$(1),$(METAL_PROOF_DIR)/$(basename $(notdir $(1)))_rtl.patch)
$(MAKE) --no-print-directory mutant-eqcheck MUTANT_PATCH=$(METAL_PROOF_DIR)/$(basename $(notdir $(1)))_rtl.patch \
    MUTANT_MODE=strict MUTANT_GOLDEN=netlist MUTANT_CUT="$(METAL_CUT)" EQ_DIR=$(METAL_PROOF_DIR)/eqcheck \
    > $(METAL_PROOF_DIR)/$(basename $(notdir $(1))).log 2>&1; \
    status=$$?; tail -4 $(METAL_PROOF_DIR)/$(basename $(notdir $(1))).log; exit $$status
endef

metal-patch-proof:
	$(call metal_patch_proof,$(METAL_PATCH))
	grep -qx 'the mutant is equal to the RTL' $(METAL_PROOF_DIR)/$(basename $(notdir $(METAL_PATCH))).log
	@echo "the patched RTL differs from the frozen RTL only in the next state of $(METAL_CUT)"

# A copy of the patch that also sets ID bit 1 must fail the proof (exit 1).
test-metal-patch-proof:
	@mkdir -p $(METAL_PROOF_DIR)
	sed "s/32'h0D5C_0101/32'h0D5C_0103/" $(METAL_PATCH) > $(METAL_PROOF_DIR)/id_bit1.patch
	! cmp -s $(METAL_PATCH) $(METAL_PROOF_DIR)/id_bit1.patch
	$(call metal_patch_proof,$(METAL_PROOF_DIR)/id_bit1.patch)
	grep -qx 'the mutant differs from the RTL' $(METAL_PROOF_DIR)/id_bit1.log \
	    || (echo "the proof found no difference with ID bit 1 changed too"; exit 1)
	grep -qF 'Found difference for PO: u_regs.rdata_q[1]$$' $(METAL_PROOF_DIR)/eqcheck_mutant_id_bit1_rtl_$(DESIGN_NAME)/eqcheck.log \
	    || (echo "the proof found no difference at the next state of u_regs.rdata_q[1]"; exit 1)
	@echo "the proof finds the change of ID bit 1, as expected"
