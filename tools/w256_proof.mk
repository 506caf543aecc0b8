# Proof that the derivative's patch changes nothing outside the data SRAMs and the ID constant

W256_PROOF_DIR = $(W256_BUILD)/patch
W256_ID = 0D5C0200
W256_RTL_NAMES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    rtl/dsc_data_cut.sv

.PHONY: w256-patch-proof test-w256-patch-proof

# The patched RTL against the frozen RTL by the mutant proof of flow.mk in mode replace (every power-up of the
# patched side acts as one of the frozen side), with every bank's data array cut at one 256-bit black box on both
# sides: w256_cut.py turns the frozen pair and the patched SRAM into the same box, whose inputs are compared and
# whose outputs are paired by name. It also takes the frozen ID_VALUE back into the patched copy, so a pass shows
# every output and every box input equal. $(1) the patch, whose RTL hunks alone are applied; the verdict goes to
# the proof's log.
define w256_patch_proof
@mkdir -p $(W256_PROOF_DIR)
$(call rtl_hunks,$(1),$(W256_PROOF_DIR)/$(basename $(notdir $(1)))_rtl.patch)
rm -rf $(W256_PROOF_DIR)/$(basename $(notdir $(1))) && mkdir -p $(W256_PROOF_DIR)/$(basename $(notdir $(1)))/frozen \
    $(W256_PROOF_DIR)/$(basename $(notdir $(1)))/patched
cp -r rtl $(W256_PROOF_DIR)/$(basename $(notdir $(1)))/frozen/
cp -r rtl $(W256_PROOF_DIR)/$(basename $(notdir $(1)))/patched/
patch -d $(W256_PROOF_DIR)/$(basename $(notdir $(1)))/patched -p1 --no-backup-if-mismatch \
    < $(W256_PROOF_DIR)/$(basename $(notdir $(1)))_rtl.patch
$(PYTHON) tools/w256_cut.py $(W256_PROOF_DIR)/$(basename $(notdir $(1)))/frozen \
    $(W256_PROOF_DIR)/$(basename $(notdir $(1)))/patched $(W256_ID) $(W256_PROOF_DIR)/$(basename $(notdir $(1)))_cut.patch
$(MAKE) --no-print-directory mutant-eqcheck MUTANT_PATCH=$(W256_PROOF_DIR)/$(basename $(notdir $(1)))_cut.patch \
    RTL_FILES="$(addprefix $(W256_PROOF_DIR)/$(basename $(notdir $(1)))/frozen/,$(W256_RTL_NAMES))" \
    MUTANT_MODE=replace MUTANT_BOXES=dsc_data_cut EQ_THREADS=4 EQ_DIR=$(W256_PROOF_DIR)/eqcheck \
    > $(W256_PROOF_DIR)/$(basename $(notdir $(1))).log 2>&1; \
    status=$$?; tail -4 $(W256_PROOF_DIR)/$(basename $(notdir $(1))).log; exit $$status
endef

w256-patch-proof:
	$(call w256_patch_proof,$(W256_PATCH))
	grep -qx 'the mutant is equal to the RTL' $(W256_PROOF_DIR)/$(basename $(notdir $(W256_PATCH))).log
	@echo "the patched RTL equals the frozen RTL outside the data SRAMs and ID_VALUE"

# A copy of the patch that swaps fill data bits 127 and 128 on their way into the data SRAM must fail the proof
# (exit 1). The cut must then refuse a dsc_regs.sv that differs beyond ID_VALUE, and a frozen copy that it has
# already cut, where the pair is missing (exit 1 each).
test-w256-patch-proof:
	@mkdir -p $(W256_PROOF_DIR)
	sed 's/^+    \.wdata(fill_data),$$/+    .wdata({fill_data[255:129], fill_data[127], fill_data[128], fill_data[126:0]}),/' \
	    $(W256_PATCH) > $(W256_PROOF_DIR)/wdata_swap.patch
	! cmp -s $(W256_PATCH) $(W256_PROOF_DIR)/wdata_swap.patch
	$(call w256_patch_proof,$(W256_PROOF_DIR)/wdata_swap.patch)
	grep -qx 'the mutant differs from the RTL' $(W256_PROOF_DIR)/wdata_swap.log \
	    || (echo "the proof found no difference with fill data bits 127 and 128 swapped"; exit 1)
	@echo "the proof finds the swapped fill data bits, as expected"
	rm -rf $(W256_PROOF_DIR)/refused && mkdir -p $(W256_PROOF_DIR)/refused/frozen $(W256_PROOF_DIR)/refused/patched
	cp -r rtl $(W256_PROOF_DIR)/refused/frozen/
	cp -r rtl $(W256_PROOF_DIR)/refused/patched/
	patch -d $(W256_PROOF_DIR)/refused/patched -p1 --no-backup-if-mismatch < $(W256_PROOF_DIR)/wdata_swap_rtl.patch
	sed -i "s/{8'd0, 4'(NUM_BANKS)/{8'd1, 4'(NUM_BANKS)/" $(W256_PROOF_DIR)/refused/patched/rtl/dsc_regs.sv
	for case in regs pair; do \
	    $(PYTHON) tools/w256_cut.py $(W256_PROOF_DIR)/refused/frozen $(W256_PROOF_DIR)/refused/patched $(W256_ID) \
	        $(W256_PROOF_DIR)/refused_cut.patch > $(W256_PROOF_DIR)/refused_$$case.log 2>&1; status=$$?; \
	    head -1 $(W256_PROOF_DIR)/refused_$$case.log; \
	    test $$status -eq 1 || { echo "the cut gave exit $$status on the $$case case, not 1"; exit 1; }; \
	done
	grep -q 'beyond the ID_VALUE line' $(W256_PROOF_DIR)/refused_regs.log
	grep -q 'found 0 times' $(W256_PROOF_DIR)/refused_pair.log
	@echo "the cut refuses a further change of dsc_regs.sv and a missing pair, as expected"
