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

# The patched RTL against the frozen RTL, register by register. Both are synthesized at the lowest effort with every
# register kept (the synthesis proves each of its steps, and the proof fails if its log does not say so), the two
# bits' D is cut to a free input on both sides, and the check pairs the registers by name and compares the next state
# of every other register bit and every output (mode strict). A pass shows that the patch changes nothing else; a
# difference is named at the register bit or output where it lies. The RTL hunks of the patch alone are applied.
# The hunks of patch $(1) that change rtl/, into $(2), which must not be empty; the bench's hunks stay out of a
# proof of the RTL.
define rtl_hunks
$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
    files = re.split(r"(?m)^(?=diff )", text); \
    sys.stdout.write("".join(part for part in files if re.search(r"(?m)^\+\+\+ b/rtl/", part)))' $(1) > $(2)
test -s $(2)
endef

METAL_PROOF_DIR = $(METAL_BUILD)/patch
METAL_PROOF_FROZEN = $(METAL_PROOF_DIR)/frozen

# Netlist of the sources in $(1)/source into $(1)/in/$(2), with the cut bits taking their D from new inputs
define metal_proof_netlist
cd $(1)/source && $(SYNTH) --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) --effort 0 \
    --registers keep --keep-power-up --threads $(EQ_THREADS) -o ../in/$(2) $(RTL_FILES) > ../synth.log 2>&1 \
    || (tail -20 ../synth.log; exit 1)
grep -q 'PROOF-001.* proved, each step' $(1)/synth.log \
    || (echo "the synthesis in $(1) did not prove its steps"; exit 1)
$(PYTHON) tools/cut_registers.py $(1)/in/$(2) $(1)/in/$(2) $(METAL_CUT)
endef

$(METAL_PROOF_FROZEN)/in/gold.v: $(RTL_FILES) tools/cut_registers.py
	rm -rf $(METAL_PROOF_FROZEN) && mkdir -p $(METAL_PROOF_FROZEN)/source $(METAL_PROOF_FROZEN)/in
	cp --parents $(RTL_FILES) $(METAL_PROOF_FROZEN)/source/
	$(call metal_proof_netlist,$(METAL_PROOF_FROZEN),gold.v)

# The proof of patch $(1) in $(METAL_PROOF_DIR)/NAME, NAME the patch's; its verdict goes to NAME.log.
define metal_patch_proof
@mkdir -p $(METAL_PROOF_DIR)
$(call rtl_hunks,$(1),$(METAL_PROOF_DIR)/$(basename $(notdir $(1)))_rtl.patch)
rm -rf $(METAL_PROOF_DIR)/$(basename $(notdir $(1))) \
    && mkdir -p $(METAL_PROOF_DIR)/$(basename $(notdir $(1)))/source $(METAL_PROOF_DIR)/$(basename $(notdir $(1)))/in
cp --parents $(RTL_FILES) $(METAL_PROOF_DIR)/$(basename $(notdir $(1)))/source/
patch -d $(METAL_PROOF_DIR)/$(basename $(notdir $(1)))/source -p1 --no-backup-if-mismatch \
    < $(METAL_PROOF_DIR)/$(basename $(notdir $(1)))_rtl.patch
$(call metal_proof_netlist,$(METAL_PROOF_DIR)/$(basename $(notdir $(1))),net.v)
cp $(METAL_PROOF_FROZEN)/in/gold.v $(METAL_PROOF_DIR)/$(basename $(notdir $(1)))/in/gold.v
$(PYTHON) tools/eqcheck_job.py --mode strict --cell-golden --golden in/gold.v --boxes= --hints= \
    --clocks "core_clk fab_clk" --constants "scan_en=0" --threads $(EQ_THREADS) --budget $(MUTANT_BUDGET) \
    > $(METAL_PROOF_DIR)/$(basename $(notdir $(1)))/job.yaml
log=$(METAL_PROOF_DIR)/$(basename $(notdir $(1))).log; \
    ($(call eq_run,$(METAL_PROOF_DIR)/$(basename $(notdir $(1))))) > $$log 2>&1; status=$$?; \
    if [ $$status -eq 0 ]; then echo "the patched RTL is equal register by register" >> $$log; \
    elif [ $$status -eq 1 ]; then echo "the patched RTL differs register by register" >> $$log; \
    else echo "no verdict on the patched RTL (eqcheck exit $$status)" >> $$log; fi; \
    cat $$log; [ $$status -le 1 ]
endef

metal-patch-proof: $(METAL_PROOF_FROZEN)/in/gold.v
	$(call metal_patch_proof,$(METAL_PATCH))
	grep -qx 'the patched RTL is equal register by register' \
	    $(METAL_PROOF_DIR)/$(basename $(notdir $(METAL_PATCH))).log
	@echo "the patched RTL differs from the frozen RTL only in the next state of $(METAL_CUT)"

# A copy of the patch that also sets ID bit 1 must fail the proof (exit 1).
test-metal-patch-proof: $(METAL_PROOF_FROZEN)/in/gold.v
	@mkdir -p $(METAL_PROOF_DIR)
	sed "s/32'h0D5C_0101/32'h0D5C_0103/" $(METAL_PATCH) > $(METAL_PROOF_DIR)/id_bit1.patch
	! cmp -s $(METAL_PATCH) $(METAL_PROOF_DIR)/id_bit1.patch
	$(call metal_patch_proof,$(METAL_PROOF_DIR)/id_bit1.patch)
	grep -qx 'the patched RTL differs register by register' $(METAL_PROOF_DIR)/id_bit1.log \
	    || (echo "the proof found no difference with ID bit 1 changed too"; exit 1)
	grep -qF 'Found difference for PO: u_regs.rdata_q[1]$$' $(METAL_PROOF_DIR)/id_bit1/eqcheck.log \
	    || (echo "the proof found no difference at the next state of u_regs.rdata_q[1]"; exit 1)
	@echo "the proof finds the change of ID bit 1, as expected"
