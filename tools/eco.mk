# Timing ECO at a raised clock, in rounds on a copy of the frozen routed database

# Each speed bin is named by its clock in MHz and has its own sign-off configuration, which gives its period,
# and its own copy of the frozen database: make eco ECO_BIN=1000 builds build/dsc_eco1000.
ECO_BIN ?= 900
ECO_NAME = $(DESIGN_NAME)_eco$(ECO_BIN)
FROZEN_BUILD ?= build/$(DESIGN_NAME)
ECO_BUILD ?= build/$(ECO_NAME)
ECO_RESULTS = $(ECO_BUILD)/results
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LOGS = $(ECO_BUILD)/logs
ECO_CONFIG = signoff/$(ECO_NAME).toml
ECO_PERIOD := $(shell $(PYTHON) -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
    print(next(mode["vars"]["PERIOD"] for mode in config["mode"] if mode["name"] == "func"))' $(ECO_CONFIG))
ifeq ($(ECO_PERIOD),)
$(error no period for speed bin $(ECO_BIN): $(ECO_CONFIG) gives its functional mode no PERIOD)
endif

# Each round's fix, flow/eco/fix_NAME.tcl, in order. Rounds are numbered from 1, each starts from the one
# before, and round 1 from the copy. The 1 GHz bin's round 6 is the logic ECO of the RTL patch and rounds 7 to
# 10 size its cells (record E4); round 11 gives the retire notice's port buffers on failing paths the SLVT
# cell of their size (record E5).
ECO_FIXES_900 = repair repair
ECO_FIXES_1000 = tag_sram register port data_sram tag_sram_logic epoch_patch epoch_size epoch_size epoch_size epoch_size \
    notice_port
ECO_FIXES = $(ECO_FIXES_$(ECO_BIN))
ECO_ROUNDS = $(shell seq 1 $(words $(ECO_FIXES)))
ECO_LAST = $(lastword $(ECO_ROUNDS))
ECO_BUDGET_PCT = 4
ECO_SLVT_CAP_PCT = 35
# A round repairs only what misses the bin's setup margin, so a database that meets it stays as it is. The
# 1 GHz bin keeps 5 ps for the new wires. A fix keeps hold through a changed cell at ECO_HOLD_GUARD or more.
ECO_SETUP_MARGIN_1000 = 5
ECO_SETUP_MARGIN ?= $(or $(ECO_SETUP_MARGIN_$(ECO_BIN)),0)
ECO_HOLD_MARGIN ?= 0
ECO_HOLD_GUARD ?= 15

.PHONY: eco eco-checks eco-eqcheck eco-signoff eco-frozen test-eco-frozen eco-diagnose

eco: $(ECO_RESULTS)/6_final.odb

# Copy of the frozen database
$(ECO_RESULTS)/eco_0.odb: $(FROZEN_BUILD)/results/6_final.odb
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/eco_* $(ECO_REPORTS)/eco_*
	cp $(FROZEN_BUILD)/results/6_final.def $(ECO_RESULTS)/eco_0.def
	cp $(FROZEN_BUILD)/results/6_final.v $(ECO_RESULTS)/eco_0.v
	cp $(FROZEN_BUILD)/results/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	cp $< $@

# Logic ECO from an RTL patch (the 1 GHz bin): the patch in eco/ applies to a copy of the RTL in the bin's build
# folder, with a design file that names the copy, and the copy is synthesized with the frozen synthesis
# settings. The round whose fix is ECO_PATCH_FIX copies the rewired registers' cones from that netlist into
# the database, by a plan from flow/eco/cone_plan.py.
ECO_PATCH_1000 = eco/dsc_epoch.patch
ECO_PATCH_TOP_1000 = dsc_epoch
ECO_PATCH_REGISTERS_1000 = ^u_epoch\.count_q\[
ECO_PATCH = $(ECO_PATCH_$(ECO_BIN))
ECO_PATCH_TOP = $(ECO_PATCH_TOP_$(ECO_BIN))
ECO_PATCH_REGISTERS = $(ECO_PATCH_REGISTERS_$(ECO_BIN))
ECO_PATCH_FIX = epoch_patch
ECO_SOURCE = $(ECO_BUILD)/source
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_PLAN = $(ECO_BUILD)/patch/plan.txt
ECO_PATCHED_FILES = $(shell sed -n 's|^+++ b/||p' $(ECO_PATCH) 2>/dev/null)
# The round of the patch and the rounds after it
ECO_PATCH_ROUND = $(firstword $(foreach round,$(ECO_ROUNDS),$(if $(filter $(ECO_PATCH_FIX),$(word $(round),$(ECO_FIXES))),$(round))))
ECO_PATCHED_ROUNDS = $(if $(ECO_PATCH_ROUND),$(shell seq $(ECO_PATCH_ROUND) $(ECO_LAST)))

# One round: $(1) its number, $(2) the number of the round before, $(3) its fix
define eco_round
$(ECO_RESULTS)/eco_$(1).odb: $(ECO_RESULTS)/eco_$(2).odb flow/eco/round.tcl flow/eco/fix_$(3).tcl flow/eco/size_paths.tcl \
    flow/eco/paths.tcl flow/lib/setup.tcl flow/lib/modes.tcl flow/lib/report_stage.tcl \
    $(if $(filter $(ECO_PATCH_FIX),$(3)),$(ECO_SYNTH_DIR)/$(DESIGN_NAME).v flow/eco/cone_plan.py)
	$(if $(filter $(ECO_PATCH_FIX),$(3)),@mkdir -p $(dir $(ECO_PLAN)))
	$(if $(filter $(ECO_PATCH_FIX),$(3)),$(PYTHON) flow/eco/cone_plan.py $(ECO_RESULTS)/eco_$(2).v \
	    $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v '$(ECO_PATCH_REGISTERS)' $(LIB_FILES) > $(ECO_PLAN) && tail -1 $(ECO_PLAN))
	ODB_FILE=$$< ECO_ROUND=$(1) ECO_FIX=$(3) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) CORNERS='slow fast' \
	    ECO_PLAN=$(ECO_PLAN) ECO_PATCH_ROUND=$(ECO_PATCH_ROUND) \
	    PERIOD=$(ECO_PERIOD) ECO_BUDGET_PCT=$(ECO_BUDGET_PCT) ECO_SLVT_CAP_PCT=$(ECO_SLVT_CAP_PCT) \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_GUARD=$(ECO_HOLD_GUARD) \
	    $(PNR) -exit flow/eco/round.tcl > $(ECO_LOGS)/eco_$(1).log 2>&1 \
	    || (tail -20 $(ECO_LOGS)/eco_$(1).log; rm -f $$@; exit 1)
	! grep -E '$(SDC_FAULTS)' $(ECO_LOGS)/eco_$(1).log
	cat $(ECO_REPORTS)/eco_$(1).budget.rpt
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(word $(round),0 $(ECO_ROUNDS)),$(word $(round),$(ECO_FIXES)))))

# The last round becomes the ECO's final database. Inside the ECO's own build (below) this is the flow's
# final step, which is taken as it stands.
ifneq ($(abspath $(ECO_RESULTS)),$(abspath $(RESULTS_DIR)))
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/eco_$(ECO_LAST).odb
	cp $(ECO_RESULTS)/eco_$(ECO_LAST).def $(ECO_RESULTS)/6_final.def
	cp $(ECO_RESULTS)/eco_$(ECO_LAST).v $(ECO_RESULTS)/6_final.v
	cp $< $@
	rm -f $(ECO_RESULTS)/6_final.gds
	$(PYTHON) flow/lib/cell_counts.py $(ECO_RESULTS)/6_final.v $(ECO_SLVT_CAP_PCT) > $(ECO_REPORTS)/6_final_cells.rpt
	cat $(ECO_REPORTS)/eco_*.budget.rpt $(ECO_REPORTS)/6_final_cells.rpt
endif

# The flow's own targets on the ECO database: make eco-gds, eco-handoff, eco-flat-timing and so on. The ECO
# build holds no earlier stages, so its final database is taken as it stands (make -o), and the rule above
# removes the GDS whenever it writes a new one. A bin with an RTL patch simulates its patched copy.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) PERIOD=$(ECO_PERIOD) SIGNOFF_CONFIG=$(ECO_CONFIG) \
    $(if $(ECO_PATCH),DESIGN_FILE=$(ECO_DESIGN)) CHECK_ODB=$(ECO_RESULTS)/6_final.odb SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SIM_DIR=$(ECO_BUILD)/sim \
    -o $(ECO_RESULTS)/6_final.odb
eco-%: eco
	$(ECO_MAKE) $*

ECO_CHECKS = slvt-check check-power-sources check-floorplan scan-check reset-check flat-timing
eco-checks: eco $(if $(ECO_PATCH),$(ECO_DESIGN))
	$(ECO_MAKE) gds handoff
	status=0; \
	for check in $(ECO_CHECKS); do $(ECO_MAKE) $$check || { status=1; echo "FAIL $$check"; }; done; \
	for check in eco-frozen test-eco-frozen $(if $(ECO_PATCH),eco-patch-proof test-eco-patch-proof); do \
	    $(MAKE) $$check || { status=1; echo "FAIL $$check"; }; done; \
	for round in $(ECO_ROUNDS); do \
	    patched=$$(case " $(ECO_PATCHED_ROUNDS) " in *" $$round "*) echo 1;; esac); \
	    $(MAKE) eco-eqcheck ECO_EQ_NETLIST=$(ECO_RESULTS)/eco_$$round.v ECO_EQ_DIR=$(ECO_BUILD)/eqcheck_$$round \
	        ECO_EQ_PATCHED=$$patched || { status=1; echo "FAIL eco-eqcheck of round $$round"; }; \
	done; \
	if [ -n "$(ECO_PATCHED_ROUNDS)" ]; then \
	    $(MAKE) eco-eqcheck ECO_EQ_NETLIST=$(ECO_RESULTS)/6_final.v ECO_EQ_DIR=$(ECO_BUILD)/eqcheck_frozen_rtl \
	        || { status=1; echo "FAIL eco-eqcheck of the final netlist against the frozen RTL"; }; \
	fi; \
	exit $$status

# The rounds' lists of touched cells against the database: every standard cell that differs from the frozen
# DEF must be listed, and every listed cell must differ. With no cell touched, the ECO database must also be the
# frozen one line for line, fillers too. The sign-off command's frozen check stops when the two are the same
# ("frozen.start is the final layout itself"), so in that case this stands in for it.
ECO_FROZEN_DEF ?= $(FROZEN_BUILD)/results/6_final.def
ECO_TOUCHED = $(foreach round,$(ECO_ROUNDS),$(ECO_REPORTS)/eco_$(round).touched.tsv)
eco-frozen: eco
	$(PYTHON) flow/eco/touched_check.py $(ECO_FROZEN_DEF) $(ECO_RESULTS)/6_final.def $(ECO_TOUCHED)
	if ! cat $(ECO_TOUCHED) | grep -qv '^#'; then \
	    cmp $(ECO_FROZEN_DEF) $(ECO_RESULTS)/6_final.def \
	        || { echo "FAIL eco-frozen: no cell listed as touched, but the database differs from the frozen one"; exit 1; }; \
	    echo "PASS eco-frozen: no cell touched, and the ECO database is the frozen one"; \
	fi

# With one logic cell moved in the frozen copy, the check must fail.
test-eco-frozen: eco
	@mkdir -p $(ECO_BUILD)/tests
	awk '!done && /\+ PLACED \(/ && !/ (FILLER|DECAP)/ {sub(/\( [0-9]+ /, "( 0 "); done = 1} {print}' \
	    $(ECO_FROZEN_DEF) > $(ECO_BUILD)/tests/moved_cell.def
	! cmp -s $(ECO_FROZEN_DEF) $(ECO_BUILD)/tests/moved_cell.def
	if $(MAKE) --no-print-directory eco-frozen ECO_FROZEN_DEF=$(ECO_BUILD)/tests/moved_cell.def; then \
	    echo "eco-frozen passed a database that differs from its frozen copy"; exit 1; fi
	@echo "eco-frozen fails on a moved cell, as expected"

# Equivalence of a round's netlist with the RTL: the flow's own check, given that netlist and the frozen
# database's synthesis stages. eco-checks runs it on every round's netlist; the last is the final one.
# From the round of the RTL patch on, a round's netlist is proved against the patched RTL (ECO_EQ_PATCHED=1);
# eco-checks also proves the final netlist against the frozen RTL. Both take the frozen synthesis's stages as
# hints, since the database's cells, but for the copied ones, come from that synthesis: with the patched
# synthesis's stages, whose cell names mean other cells, the proof of round 7 had not ended after six minutes,
# and with the frozen ones it took under two.
ECO_EQ_NETLIST ?= $(ECO_RESULTS)/6_final.v
ECO_EQ_DIR ?= $(ECO_BUILD)/eqcheck
ECO_EQ_PATCHED ?=
eco-eqcheck: $(if $(ECO_EQ_PATCHED),$(ECO_DESIGN))
	test -f $(ECO_EQ_NETLIST)
	$(MAKE) eqcheck EQ_NETLIST=$(ECO_EQ_NETLIST) EQ_DIR=$(ECO_EQ_DIR) EQ_STAGES=$(FROZEN_BUILD)/synth/stages \
	    -o $(RESULTS_DIR)/3_place.odb $(if $(ECO_EQ_PATCHED),RTL_FILES="$(ECO_RTL_FILES)")

# Sign-off of the ECO under its own configuration, whose figures go to runs/signoff.csv. The sign-off run
# goes on when one of our checks fails, and the target then fails.
eco-signoff: eco
	status=0; \
	$(MAKE) eco-checks || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -D eco=$(ECO_BUILD) -D frozen=$(FROZEN_BUILD) -j $(SIGNOFF_FULL_JOBS) --record \
	    || status=1; \
	exit $$status

# Diagnosis of the bin's period on the frozen database's hand-off views: flat timing at every corner and mode,
# the failing setup ends in classes with their worst paths, and the hold that each delay cell on their paths
# serves. The slow functional session goes first, since it lists the cells that the others time.
ECO_DIAGNOSE_DIR = $(ECO_BUILD)/diagnose
eco-diagnose: export FLAT_TIMING_EXTRA = flow/eco/diagnose.tcl
eco-diagnose: export DIAGNOSE_DIR = $(abspath $(ECO_DIAGNOSE_DIR))
eco-diagnose:
	@test -f $(HANDOFF)/$(DESIGN_NAME)_fast.spef || { echo "no hand-off views in $(HANDOFF): make handoff first"; exit 1; }
	@mkdir -p $(ECO_DIAGNOSE_DIR) $(ECO_REPORTS)
	rm -f $(ECO_DIAGNOSE_DIR)/*
	$(call flat_timing_sessions,$(ECO_PERIOD),$(ECO_DIAGNOSE_DIR))
	$(PYTHON) flow/eco/diagnose_report.py $(ECO_DIAGNOSE_DIR) $(ECO_PERIOD) > $(ECO_REPORTS)/diagnose.rpt \
	    || { cat $(ECO_REPORTS)/diagnose.rpt; exit 1; }
	cat $(ECO_REPORTS)/diagnose.rpt

.PHONY: eco-patch eco-patch-synth eco-patch-proof test-eco-patch-proof

eco-patch: $(ECO_DESIGN)
eco-patch-synth: $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

# The patched copy: every RTL file, so that the copy builds alone, and a design file that differs from the
# project's only in the files that the patch changes.
$(ECO_DESIGN): $(ECO_PATCH) $(RTL_FILES) design.json
	test -n "$(ECO_PATCH)" || (echo "speed bin $(ECO_BIN) has no RTL patch"; exit 1)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp --parents $(RTL_FILES) $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); patched = set(sys.argv[2:]); \
	    design["files"] = [sys.argv[1] + "/" + name if name in patched else name for name in design["files"]]; \
	    json.dump(design, sys.stdout, indent=2); print()' $(ECO_SOURCE) $(ECO_PATCHED_FILES) > $@.tmp
	mv $@.tmp $@
	grep -n '$(ECO_SOURCE)' $@

ECO_RTL_FILES = $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(ECO_PATCHED_FILES)),$(ECO_SOURCE)/$(file),$(file)))

# Synthesis of the patched copy: the flow's own synthesis step, given the bin's build folder and the patched file
# list, so with the frozen script, constraints and period, and with its stages for the proofs. Inside the bin's own
# make calls (BUILD is the bin's folder) the flow's rule is that target already.
ifneq ($(abspath $(ECO_SYNTH_DIR)),$(abspath $(SYNTH_DIR)))
$(ECO_SYNTH_DIR)/$(DESIGN_NAME).v: $(ECO_DESIGN) $(SDC_FILE) tools/synth.tcl flow/dsc/config.mk
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"
endif

# The patched module against the frozen one, by the mutant proof of flow.mk in mode replace: the frozen RTL is
# the reference, the patched copy is synthesized at the lowest effort with every register kept, and both sides
# start from any state, registers paired by name. $(1) the patch; the proof's verdict goes to its log.
ECO_PATCH_PROOF_DIR = $(ECO_BUILD)/patch
define eco_patch_proof
test -n "$(ECO_PATCH)" || (echo "speed bin $(ECO_BIN) has no RTL patch"; exit 1)
@mkdir -p $(ECO_PATCH_PROOF_DIR)
$(MAKE) --no-print-directory mutant-eqcheck MUTANT_PATCH=$(1) MUTANT_TOP=$(ECO_PATCH_TOP) MUTANT_MODE=replace \
    MUTANT_CLOCKS=clk MUTANT_CONSTANTS= MUTANT_BOXES= EQ_DIR=$(ECO_PATCH_PROOF_DIR)/eqcheck \
    > $(ECO_PATCH_PROOF_DIR)/$(basename $(notdir $(1))).log 2>&1; \
    status=$$?; tail -4 $(ECO_PATCH_PROOF_DIR)/$(basename $(notdir $(1))).log; exit $$status
endef

eco-patch-proof:
	$(call eco_patch_proof,$(ECO_PATCH))
	grep -qx 'the mutant is equal to the RTL' $(ECO_PATCH_PROOF_DIR)/$(basename $(notdir $(ECO_PATCH))).log
	@echo "the patched $(ECO_PATCH_TOP) is proved equal to the frozen one"

# With the retirement's select inverted in a copy of the patch, the proof must find a difference (exit 1).
test-eco-patch-proof:
	@mkdir -p $(ECO_PATCH_PROOF_DIR)
	sed 's/{8{count_step\[d\]}}/{8{!count_step[d]}}/' $(ECO_PATCH) > $(ECO_PATCH_PROOF_DIR)/inverted.patch
	! cmp -s $(ECO_PATCH) $(ECO_PATCH_PROOF_DIR)/inverted.patch
	$(call eco_patch_proof,$(ECO_PATCH_PROOF_DIR)/inverted.patch)
	grep -qx 'the mutant differs from the RTL' $(ECO_PATCH_PROOF_DIR)/inverted.log \
	    || (echo "the proof found no difference with the inverted select"; exit 1)
	@echo "the proof finds the inverted select, as expected"

# The three worst paths from the notice ports into the epoch counters on the bin's hand-off views, slow corner,
# at the bin's period: the cause that the RTL patch addresses (CAUSE_BUILD names the build, default the bin's).
CAUSE_BUILD ?= $(ECO_BUILD)
eco-cause: HANDOFF = $(CAUSE_BUILD)/handoff
eco-cause: export FLAT_TIMING_EXTRA = flow/eco/cause_paths.tcl
eco-cause: export CAUSE_FILE = $(abspath $(CAUSE_BUILD))/reports/cause_paths.txt
eco-cause:
	@mkdir -p $(CAUSE_BUILD)/cause $(CAUSE_BUILD)/reports
	rm -f $(CAUSE_BUILD)/cause/failures
	$(call flat_timing_session,slow,func,$(SLOW_LIB_FILES),$(SDC_FILE),$(ECO_PERIOD),$(CAUSE_BUILD)/cause)
	test -s $(CAUSE_FILE)
	grep -E '^(Startpoint|Endpoint|.*slack)' $(CAUSE_FILE)
