# dsc flow: tool commands, from synthesis to global placement and its checks

FLOW_HOME ?= /opt/orfs/flow
# The level to build: the 2:1 block dsc or its 3:2 derivative dsc_3x2, each with its block files in flow/LEVEL
LEVEL ?= dsc
export BLOCK_DIR = flow/$(LEVEL)
include $(BLOCK_DIR)/config.mk

SYNTH = gatesyn
PNR = laypnr
OPENROAD = openroad
EQCHECK = eqcheck
SIGNOFF = signoff
PYTHON = python3

# laypnr's own commands and options, under the names by which flow/ calls them (router_commands.tcl)
export ROUTER_COMMANDS = $(CURDIR)/tools/router_commands.tcl

BUILD = build/$(LEVEL)
export RESULTS_DIR = $(BUILD)/results
export REPORTS_DIR = $(BUILD)/reports
LOGS = $(BUILD)/logs
SYNTH_DIR = $(BUILD)/synth

# RTL from design.json, or RTL_FILES on the command line
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL: design.json lists no files and RTL_FILES is not given)
endif

# laypnr and openroad warnings that mean a constraint matched nothing or was dropped
SDC_FAULTS = STA-0363|STA-0366|STA-0367|STA-0368|STA-0391|STA-0471|not found|does nothing
# gatesyn's warning for an SDC line that it could not run
SYNTH_SDC_FAULTS = SDC-002

.PHONY: synth floorplan place place-reports outline check-floorplan eqcheck early ci test-check-floorplan image clean-flow \
    cts global-route route finish gds final-image handoff

# Synthesis
synth: $(SYNTH_DIR)/$(DESIGN_NAME).v

$(SYNTH_DIR)/$(DESIGN_NAME).v: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl $(BLOCK_DIR)/config.mk
	@mkdir -p $(SYNTH_DIR) $(LOGS) $(REPORTS_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/files.f
	TOP=$(DESIGN_NAME) THREADS=$(NUM_CORES) SDC=$(SDC_FILE) \
	    $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/files.f > $(LOGS)/1_synth.log 2>&1 \
	    || (tail -20 $(LOGS)/1_synth.log; exit 1)
	! grep -E '$(SYNTH_SDC_FAULTS)' $(LOGS)/1_synth.log
	$(PYTHON) flow/lib/cell_counts.py $(SYNTH_DIR)/$(DESIGN_NAME).v $(SLVT_TARGET_PCT) | tee $(REPORTS_DIR)/1_synth_cells.rpt

# Floorplan: outline, SRAMs, pins, taps, grid, scan flops
floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(RESULTS_DIR)/2_floorplan.odb: $(SYNTH_DIR)/$(DESIGN_NAME).v flow/lib/setup.tcl flow/lib/scan_swap.tcl \
    flow/lib/step_floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pins.tcl $(BLOCK_DIR)/pdn.tcl \
    $(wildcard $(BLOCK_DIR)/bank_row.tcl $(BLOCK_DIR)/r15_pins.tsv) $(FLOORPLAN_SOURCES)
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOGS)
	NETLIST=$(SYNTH_DIR)/$(DESIGN_NAME).v ODB_FILE= \
	    $(PNR) -exit flow/lib/step_floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 \
	    || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	! grep -E '$(SDC_FAULTS)' $(LOGS)/2_floorplan.log

# Outline for UTILIZATION from the cells, taps and SRAMs of a routed layout
OUTLINE_ODB ?= $(RESULTS_DIR)/6_final.odb
outline:
	ODB_FILE=$(OUTLINE_ODB) $(PNR) -exit $(BLOCK_DIR)/outline.tcl > $(LOGS)/outline.log 2>&1 \
	    || (tail -20 $(LOGS)/outline.log; exit 1)
	grep -A12 '^outline' $(LOGS)/outline.log

# Global placement and scan chains
place: $(RESULTS_DIR)/3_place.odb

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/2_floorplan.odb flow/lib/setup.tcl flow/lib/step_place.tcl $(BLOCK_DIR)/place.tcl flow/lib/scan_stitch.tcl \
    flow/lib/spares.tcl flow/lib/spares.mk $(wildcard $(BLOCK_DIR)/port_bands.tcl)
	ODB_FILE=$< $(PNR) -exit flow/lib/step_place.tcl > $(LOGS)/3_place.log 2>&1 \
	    || (tail -20 $(LOGS)/3_place.log; exit 1)
	! grep -E '$(SDC_FAULTS)' $(LOGS)/3_place.log

# The port-arc constraints of a level that holds its port arcs to a reference layout's, one file a corner
PORT_ARC_SDC_FILES = $(if $(PORT_ARC_SDC),$(foreach corner,slow fast,$(subst %s,$(corner),$(PORT_ARC_SDC))))

# A layout step on both corners in laypnr, stopping on a constraint that matches nothing: $(1) is the step's
# script in flow/lib, $(2) the name of its log
define layout_step
ODB_FILE=$< CORNERS='slow fast' $(PNR) -exit flow/lib/step_$(1).tcl > $(LOGS)/$(2).log 2>&1 \
    || (tail -20 $(LOGS)/$(2).log; exit 1)
! grep -E '$(SDC_FAULTS)' $(LOGS)/$(2).log
endef

# Clock trees, then setup and hold repair at the slow and fast corners in both modes
cts: $(RESULTS_DIR)/4_cts.odb

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/3_place.odb flow/lib/setup.tcl flow/lib/report_stage.tcl flow/lib/port_buffers.tcl \
    flow/lib/modes.tcl flow/lib/step_cts.tcl flow/lib/cts.tcl flow/lib/clock_tree.tcl $(SHIFT_SDC_FILE) \
    $(PORT_ARC_SDC_FILES)
	$(call layout_step,cts,4_cts)
	cat $(REPORTS_DIR)/4_cts.summary.rpt

# Global route and repair on its estimates; it stops on overflow
global-route: $(RESULTS_DIR)/5_1_grt.odb

$(RESULTS_DIR)/5_1_grt.odb: $(RESULTS_DIR)/4_cts.odb flow/lib/setup.tcl flow/lib/report_stage.tcl flow/lib/modes.tcl flow/lib/step_grt.tcl \
    $(PORT_ARC_SDC_FILES)
	$(call layout_step,grt,5_1_grt)
	cat $(REPORTS_DIR)/5_1_grt.summary.rpt

# Detailed route
route: $(RESULTS_DIR)/5_route.odb

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_1_grt.odb flow/lib/setup.tcl flow/lib/report_stage.tcl flow/lib/modes.tcl flow/lib/report_extracted.tcl flow/lib/step_route.tcl \
    $(PORT_ARC_SDC_FILES)
	$(call layout_step,route,5_2_route)
	cat $(REPORTS_DIR)/5_2_route.summary.rpt

# Port-arc ECO on the routed database, for a level that holds its port arcs to a reference layout's
.PHONY: arc-eco
arc-eco: $(RESULTS_DIR)/5_3_arc_eco.odb

$(RESULTS_DIR)/5_3_arc_eco.odb: $(RESULTS_DIR)/5_route.odb flow/lib/setup.tcl flow/lib/report_stage.tcl flow/lib/modes.tcl \
    flow/lib/report_extracted.tcl flow/lib/step_arc_eco.tcl $(PORT_ARC_SDC_FILES)
	$(call layout_step,arc_eco,5_3_arc_eco)
	cat $(REPORTS_DIR)/5_3_arc_eco.rounds.rpt $(REPORTS_DIR)/5_3_arc_eco.summary.rpt

# Fillers, supplies, the router's rule check and the final database
finish: $(RESULTS_DIR)/6_final.odb

$(RESULTS_DIR)/6_final.odb: $(if $(PORT_ARC_SDC),$(RESULTS_DIR)/5_3_arc_eco.odb,$(RESULTS_DIR)/5_route.odb) flow/lib/setup.tcl flow/lib/report_stage.tcl flow/lib/modes.tcl flow/lib/report_extracted.tcl flow/lib/step_finish.tcl \
    $(PORT_ARC_SDC_FILES)
	$(call layout_step,finish,6_finish)
	$(PYTHON) flow/lib/cell_counts.py $(RESULTS_DIR)/6_final.v $(SLVT_TARGET_PCT) > $(REPORTS_DIR)/6_final_cells.rpt
	cat $(REPORTS_DIR)/6_final_cells.rpt $(REPORTS_DIR)/6_final.summary.rpt
	grep 'router rule check' $(LOGS)/6_finish.log

# GDS: the final DEF with the kit's cell layouts; the SRAMs have none and stay as their LEF pins
KLAYOUT = klayout
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(RESULTS_DIR)/6_final.gds

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb flow/lib/gds_merge.py
	$(KLAYOUT) -zz -r flow/lib/gds_merge.py -rd design_def=$(RESULTS_DIR)/6_final.def \
	    -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(CELL_GDS)" \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd top=$(DESIGN_NAME) -rd allow_empty='fakeram.*' \
	    -rd out=$@ > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; rm -f $@; exit 1)
	tail -3 $(LOGS)/6_gds.log

# Hold ends of the global route step against the tree step's, by end class, with the hold cells of each repair
# call: the step itself runs again on the level's clock tree database in laypnr, and writes its database and
# reports into the diagnosis folder.
HOLD_DIAGNOSIS_DIR = $(BUILD)/hold_diagnosis
HOLD_DIAGNOSIS_THREADS ?= 4
.PHONY: hold-diagnosis
hold-diagnosis: $(RESULTS_DIR)/4_cts.odb flow/lib/hold_diagnosis.tcl flow/lib/step_grt.tcl
	@mkdir -p $(HOLD_DIAGNOSIS_DIR)
	ODB_FILE=$< CORNERS='slow fast' RESULTS_DIR=$(HOLD_DIAGNOSIS_DIR) REPORTS_DIR=$(HOLD_DIAGNOSIS_DIR) \
	    NUM_CORES=$(HOLD_DIAGNOSIS_THREADS) \
	    $(PNR) -threads $(HOLD_DIAGNOSIS_THREADS) -exit flow/lib/hold_diagnosis.tcl > $(LOGS)/hold_diagnosis.log 2>&1 \
	    || (tail -20 $(LOGS)/hold_diagnosis.log; exit 1)
	! grep -E '$(SDC_FAULTS)' $(LOGS)/hold_diagnosis.log
	cat $(HOLD_DIAGNOSIS_DIR)/hold_diagnosis.rpt

# Picture of the routed layout, small enough for the README
final-image: $(RESULTS_DIR)/6_final.odb
	$(MAKE) -f tools/flow.mk image DEF_FILE=$(RESULTS_DIR)/6_final.def IMAGE_FILE=$(abspath $(RESULTS_DIR))/6_final.png \
	    IMAGE_RESOLUTION=$(FINAL_IMAGE_RESOLUTION) IMAGE_HIDDEN_LAYERS="$(FINAL_IMAGE_HIDDEN_LAYERS)"
	ls -l $(RESULTS_DIR)/6_final.png

# Hand-off views: GDS, abstract, Liberty at three corners, netlist, a SPEF for each corner and each mode's
# SDC, for the database in BUILD at the clock PERIOD
HANDOFF = $(BUILD)/handoff
HANDOFF_THREADS ?= 4

# One session for each corner and mode: corner, mode, its libraries, its SDC
define handoff_session
	ODB_FILE=$(RESULTS_DIR)/6_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) \
	    LIB_FILES="$(3)" SDC_FILE=$(4) PERIOD=$(PERIOD) NUM_CORES=$(HANDOFF_THREADS) \
	    $(PNR) -threads $(HANDOFF_THREADS) -exit flow/lib/handoff.tcl > $(LOGS)/7_handoff_$(2)_$(1).log 2>&1 \
	    || (tail -20 $(LOGS)/7_handoff_$(2)_$(1).log; exit 1)
	! grep -E '$(SDC_FAULTS)' $(LOGS)/7_handoff_$(2)_$(1).log
endef

# The shift session reads the slow SPEF, so it runs after the slow functional one.
handoff: $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.odb flow/lib/handoff.tcl flow/lib/handoff_sdc.tcl flow/lib/setup.tcl
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF) $(LOGS)
	cp $(RESULTS_DIR)/6_final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	$(call handoff_session,slow,func,$(SLOW_LIB_FILES),$(SDC_FILE))
	$(call handoff_session,typical,func,$(TYPICAL_LIB_FILES),$(SDC_FILE))
	$(call handoff_session,fast,func,$(FAST_LIB_FILES),$(SDC_FILE))
	$(call handoff_session,slow,shift,$(SLOW_LIB_FILES),$(SHIFT_SDC_FILE))
	grep -H 'create_clock -name core_clk' $(HANDOFF)/$(DESIGN_NAME)_func.sdc
	ls -l $(HANDOFF)

# Placed timing at both periods, congestion and a picture
place-reports: $(RESULTS_DIR)/3_place.odb
	ODB_FILE=$< PERIOD=$(PERIOD) $(PNR) -exit flow/lib/report_place.tcl > $(LOGS)/3_report_$(PERIOD).log 2>&1 \
	    || (tail -20 $(LOGS)/3_report_$(PERIOD).log; exit 1)
	! grep -E '$(SDC_FAULTS)' $(LOGS)/3_report_$(PERIOD).log
	ODB_FILE=$< PERIOD=$(ECO_PERIOD) $(PNR) -exit flow/lib/report_place.tcl > $(LOGS)/3_report_$(ECO_PERIOD).log 2>&1 \
	    || (tail -20 $(LOGS)/3_report_$(ECO_PERIOD).log; exit 1)
	! grep -E '$(SDC_FAULTS)' $(LOGS)/3_report_$(ECO_PERIOD).log
	ODB_FILE=$< $(PNR) -exit $(BLOCK_DIR)/congestion.tcl > $(LOGS)/3_congestion.log 2>&1 \
	    || (tail -20 $(LOGS)/3_congestion.log; exit 1)
	sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/3_congestion.log > $(REPORTS_DIR)/3_place_congestion.rpt
	cat $(REPORTS_DIR)/3_place_congestion_region.rpt >> $(REPORTS_DIR)/3_place_congestion.rpt
	$(PYTHON) flow/lib/cell_counts.py $(RESULTS_DIR)/3_place.v $(SLVT_TARGET_PCT) > $(REPORTS_DIR)/3_place_cells.rpt
	cat $(REPORTS_DIR)/3_place_cells.rpt $(REPORTS_DIR)/3_place_$(PERIOD).summary.rpt $(REPORTS_DIR)/3_place_$(ECO_PERIOD).summary.rpt \
	    $(REPORTS_DIR)/3_place_congestion.rpt
	$(MAKE) -f tools/flow.mk image DEF_FILE=$(RESULTS_DIR)/3_place.def IMAGE_FILE=$(abspath $(RESULTS_DIR))/3_place.png

IMAGE_RESOLUTION ?= 0.25
# Optional: a file of instance names to mark with squares of IMAGE_MARK_SIZE um
IMAGE_MARKS ?=
IMAGE_MARK_SIZE ?= 6
image:
	DEF_FILE=$(DEF_FILE) IMAGE_FILE=$(IMAGE_FILE) QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	    IMAGE_HIDDEN_LAYERS="$(IMAGE_HIDDEN_LAYERS)" IMAGE_MARKS="$(IMAGE_MARKS)" IMAGE_MARK_SIZE=$(IMAGE_MARK_SIZE) \
	    $(OPENROAD) -no_init -exit flow/lib/image.tcl > $(LOGS)/image.log 2>&1 || (tail -5 $(LOGS)/image.log; exit 1)

# Floorplan and scan targets on the placed design
CHECK_ODB ?= $(RESULTS_DIR)/3_place.odb
check-floorplan: $(CHECK_ODB)
	ODB_FILE=$(CHECK_ODB) CHECK_DEF= $(PNR) -exit flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|SKIP|check)' $(LOGS)/check_floorplan.log; exit $$status

# The check must fail on a DEF with SRAM A of bank 2 turned to R0 (on a bank-row level, its data SRAM moved 10.8 um
# west), on one with bank 1's tag SRAM lowered, and on a level with a spare pool (SPARE_CELLS) on one with a spare
# cell moved under the lowest row.
test-check-floorplan: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(BUILD)/tests
ifneq ($(SRAM_ARRANGEMENT),)
	$(PYTHON) tests/cases/move_data_sram.py $(RESULTS_DIR)/3_place.def $(BUILD)/tests/moved_data_sram.def
	ODB_FILE= CHECK_DEF=$(BUILD)/tests/moved_data_sram.def \
	    $(PNR) -exit flow/check_floorplan.tcl > $(LOGS)/test_check_floorplan_data.log 2>&1; \
	    status=$$?; grep -E '^FAIL' $(LOGS)/test_check_floorplan_data.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan passed a data SRAM off its place"; exit 1; fi; \
	    grep -q '^FAIL macro placement' $(LOGS)/test_check_floorplan_data.log \
	    || (echo "check-floorplan failed for another reason"; exit 1)
	@echo "check-floorplan fails on the data SRAM off its place, as expected"
else
	$(PYTHON) tests/cases/flip_macro.py $(RESULTS_DIR)/3_place.def $(BUILD)/tests/flipped_macro.def
	ODB_FILE= CHECK_DEF=$(BUILD)/tests/flipped_macro.def \
	    $(PNR) -exit flow/check_floorplan.tcl > $(LOGS)/test_check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^FAIL' $(LOGS)/test_check_floorplan.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan passed a flipped SRAM"; exit 1; fi; \
	    grep -q '^FAIL macro orientation' $(LOGS)/test_check_floorplan.log \
	    || (echo "check-floorplan failed for another reason"; exit 1)
	@echo "check-floorplan fails on the flipped SRAM, as expected"
endif
	$(PYTHON) tests/cases/lower_tag.py $(RESULTS_DIR)/3_place.def $(BUILD)/tests/lowered_tag.def
	ODB_FILE= CHECK_DEF=$(BUILD)/tests/lowered_tag.def \
	    $(PNR) -exit flow/check_floorplan.tcl > $(LOGS)/test_check_floorplan_tag.log 2>&1; \
	    status=$$?; grep -E '^FAIL' $(LOGS)/test_check_floorplan_tag.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan passed a lowered tag SRAM"; exit 1; fi; \
	    grep -q '^FAIL macro placement' $(LOGS)/test_check_floorplan_tag.log \
	    || (echo "check-floorplan failed for another reason"; exit 1)
	@echo "check-floorplan fails on the lowered tag SRAM, as expected"
ifneq ($(wildcard $(BLOCK_DIR)/port_bands.tcl),)
	$(PYTHON) tests/cases/move_port_band.py $(RESULTS_DIR)/3_place.def $(BUILD)/tests/moved_port_band.def
	ODB_FILE= CHECK_DEF=$(BUILD)/tests/moved_port_band.def \
	    $(PNR) -exit flow/check_floorplan.tcl > $(LOGS)/test_check_floorplan_band.log 2>&1; \
	    status=$$?; grep -E '^FAIL' $(LOGS)/test_check_floorplan_band.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan passed a port band off its pins"; exit 1; fi; \
	    grep -q '^FAIL port bands: port_band_return1 spans' $(LOGS)/test_check_floorplan_band.log \
	    || (echo "check-floorplan failed for another reason"; exit 1)
	@echo "check-floorplan fails on the port band off its pins, as expected"
endif
ifneq ($(SPARE_CELLS),)
	$(PYTHON) tests/cases/move_spare.py $(RESULTS_DIR)/3_place.def $(BUILD)/tests/moved_spare.def
	ODB_FILE= CHECK_DEF=$(BUILD)/tests/moved_spare.def \
	    $(PNR) -exit flow/check_floorplan.tcl > $(LOGS)/test_check_floorplan_spare.log 2>&1; \
	    status=$$?; grep -E '^FAIL' $(LOGS)/test_check_floorplan_spare.log; \
	    if [ $$status -eq 0 ]; then echo "check-floorplan passed a spare cell in the kept-out rows"; exit 1; fi; \
	    grep -q '^FAIL spare pool' $(LOGS)/test_check_floorplan_spare.log \
	    || (echo "check-floorplan failed for another reason"; exit 1)
	@echo "check-floorplan fails on the spare cell in the kept-out rows, as expected"
endif

# Equivalence of the placed netlist with the RTL, scan held off
EQ_DIR = $(BUILD)/eqcheck
# The netlist and its synthesis stages; the ECO's check gives its own netlist
EQ_NETLIST ?= $(RESULTS_DIR)/3_place.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_THREADS ?= $(NUM_CORES)
EQ_BUDGET ?= 1200
MUTANT_BUDGET ?= 1200
# The RTL ties the scan outputs to 0 and the chains drive them after stitching, so both sides lose them.
SCAN_OUTPUTS = scan_out

.PHONY: test-eqcheck mutant-eqcheck

# Reference of the RTL in $(1)/in: $(2) the sources, $(3) more options
define eq_reference
$(SYNTH) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) $(3) \
    -o $(1)/in/ref.v --findings $(1)/findings.txt $(2) > $(1)/ref.log 2>&1 \
    || (tail -20 $(1)/ref.log; exit 1)
endef

# eqcheck refuses a path through a symbolic link, so it runs in the real path of $(1).
define eq_run
cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
    status=$$?; tail -5 eqcheck.log; echo "eqcheck exit $$status"; exit $$status
endef

eqcheck: $(RESULTS_DIR)/3_place.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call eq_reference,$(EQ_DIR),$(RTL_FILES),$(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)))
	$(PYTHON) tools/remove_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(SCAN_OUTPUTS)
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	$(PYTHON) tools/eqcheck_job.py --threads $(EQ_THREADS) --budget $(EQ_BUDGET) > $(EQ_DIR)/job.yaml
	$(call eq_run,$(EQ_DIR))

# The job must find a difference in a copy of the netlist with one AND2 at an output turned into an OR2.
# Exit 1 is the only good end, since 2 to 5 mean no answer or a refused input.
EQ_TEST_DIR = $(EQ_DIR)_swapped
test-eqcheck: $(RESULTS_DIR)/3_place.odb
	rm -rf $(EQ_TEST_DIR) && mkdir -p $(EQ_TEST_DIR)/in
	$(call eq_reference,$(EQ_TEST_DIR),$(RTL_FILES),$(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)))
	$(PYTHON) tests/cases/swap_gate.py $(RESULTS_DIR)/3_place.v $(EQ_TEST_DIR)/swapped.v $(SCAN_OUTPUTS) \
	    > $(EQ_TEST_DIR)/swapped.txt && cat $(EQ_TEST_DIR)/swapped.txt
	$(PYTHON) tools/remove_ports.py $(EQ_TEST_DIR)/swapped.v $(EQ_TEST_DIR)/in/net.v $(SCAN_OUTPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQ_TEST_DIR)/in/stages
	$(PYTHON) tools/eqcheck_job.py --threads $(EQ_THREADS) --budget $(EQ_BUDGET) > $(EQ_TEST_DIR)/job.yaml
	($(call eq_run,$(EQ_TEST_DIR))); status=$$?; \
	    if [ $$status -ne 1 ]; then echo "eqcheck ended with $$status on the swapped gate, not 1"; exit 1; fi; \
	    port=$$(awk '{print $$NF}' $(EQ_TEST_DIR)/swapped.txt); \
	    grep -qF "Found difference for PO: $$port" $(EQ_TEST_DIR)/eqcheck.log \
	    || (echo "eqcheck found no difference at $$port"; exit 1)
	@echo "eqcheck finds the swapped gate, as expected"

# A mutated copy of the RTL against the RTL, for a surviving mutant: MUTANT_PATCH is a patch on the
# sources (paths as in the repository, -p1). Exit 0 proves the mutant equal and exit 1 shows a
# difference at the outputs after reset; anything else fails.
# eqcheck takes no reference as the candidate, so the mutant is synthesized at the lowest effort with
# every register kept. The synthesis proves its own steps, so a difference is the mutant's.
# MUTANT_TOP can name the mutated module alone, with its parameters as in the design (MUTANT_PARAMS).
# Its inputs are then free, so a pass also holds in the top, while a difference may be one that the top
# never drives. MUTANT_BOXES names modules that both sides keep as black boxes, with their inputs compared
# and their outputs free, so that a pass also holds with the modules in place.
MUTANT_PATCH ?=
MUTANT_TOP ?= $(DESIGN_NAME)
MUTANT_PARAMS ?=
MUTANT_CLOCKS ?= core_clk fab_clk
MUTANT_RESET ?= core_rst_n=0 fab_rst_n=0
MUTANT_CONSTANTS ?= scan_en=0
MUTANT_BOXES ?=
MUTANT_JOB_OPTIONS ?=
# Register bits (u_name.reg[bit]) whose D both sides take from a new free input, so that their next state is left
# out of the comparison
MUTANT_CUT ?=
# The proof's mode: reset (from the reset, as the testbench sees it) or replace (from any state, registers paired by
# name), which the 1 GHz bin's RTL patch takes, or strict (registers paired one to one by name, each one's next state
# and each output compared), which needs MUTANT_GOLDEN = netlist.
MUTANT_MODE ?= reset
# The golden: reference (gatesyn's word-level reference of the RTL) or netlist (the RTL synthesized as the mutant is,
# so that both sides hold the same registers under the same names; both synthesis logs must show their self-proof)
MUTANT_GOLDEN ?= reference
MUTANT_DIR = $(EQ_DIR)_mutant_$(basename $(notdir $(MUTANT_PATCH)))_$(MUTANT_TOP)
# The mutant's synthesis, and under MUTANT_GOLDEN = netlist the golden's: lowest effort, every register kept
MUTANT_SYNTH = $(SYNTH) --top $(MUTANT_TOP) $(MUTANT_PARAMS) $(foreach box,$(MUTANT_BOXES),--blackbox $(box)) \
    $(if $(MUTANT_BOXES),--boxes-by-parameters) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
    --effort 0 --registers keep --keep-power-up --threads $(EQ_THREADS)
# The line of a synthesis log that says it proved each of its steps
MUTANT_SELF_PROOF = PROOF-001.* proved, each step
mutant-eqcheck:
	test -f "$(MUTANT_PATCH)" || (echo "MUTANT_PATCH names no patch file"; exit 1)
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)/in/stages $(MUTANT_DIR)/source
	cp --parents $(RTL_FILES) $(MUTANT_DIR)/source/
	patch -d $(MUTANT_DIR)/source -p1 --no-backup-if-mismatch < $(MUTANT_PATCH)
ifeq ($(MUTANT_GOLDEN),netlist)
	mkdir -p $(MUTANT_DIR)/golden && cp --parents $(RTL_FILES) $(MUTANT_DIR)/golden/
	cd $(MUTANT_DIR)/golden && $(MUTANT_SYNTH) -o ../in/ref.v $(RTL_FILES) > ../ref.log 2>&1 || (tail -20 ../ref.log; exit 1)
	grep -q '$(MUTANT_SELF_PROOF)' $(MUTANT_DIR)/ref.log || (echo "the golden's synthesis did not prove its steps"; exit 1)
else
	$(SYNTH) ref --top $(MUTANT_TOP) $(MUTANT_PARAMS) $(foreach box,$(MUTANT_BOXES),--blackbox $(box)) $(if $(MUTANT_BOXES),--boxes-by-parameters) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	    -o $(MUTANT_DIR)/in/ref.v --findings $(MUTANT_DIR)/findings.txt $(RTL_FILES) > $(MUTANT_DIR)/ref.log 2>&1 \
	    || (tail -20 $(MUTANT_DIR)/ref.log; exit 1)
endif
	cd $(MUTANT_DIR)/source && $(MUTANT_SYNTH) --stages ../in/stages \
	    -o ../in/net.v $(RTL_FILES) > ../synth.log 2>&1 || (tail -20 ../synth.log; exit 1)
ifeq ($(MUTANT_GOLDEN),netlist)
	grep -q '$(MUTANT_SELF_PROOF)' $(MUTANT_DIR)/synth.log || (echo "the mutant's synthesis did not prove its steps"; exit 1)
endif
	$(if $(MUTANT_CUT),$(PYTHON) tools/cut_registers.py $(MUTANT_DIR)/in/ref.v $(MUTANT_DIR)/in/ref.v $(MUTANT_CUT))
	$(if $(MUTANT_CUT),$(PYTHON) tools/cut_registers.py $(MUTANT_DIR)/in/net.v $(MUTANT_DIR)/in/net.v $(MUTANT_CUT))
	boxes=$$(test -e $(MUTANT_DIR)/in/ref.v.boxes || echo '--boxes='); \
	$(PYTHON) tools/eqcheck_job.py --mode $(MUTANT_MODE) --top $(MUTANT_TOP) --clocks "$(MUTANT_CLOCKS)" $$boxes \
	    $(if $(filter netlist,$(MUTANT_GOLDEN)),--cell-golden) \
	    --reset "$(MUTANT_RESET)" --constants "$(MUTANT_CONSTANTS)" --threads $(EQ_THREADS) \
	    --budget $(MUTANT_BUDGET) $(MUTANT_JOB_OPTIONS) > $(MUTANT_DIR)/job.yaml
	($(call eq_run,$(MUTANT_DIR))); status=$$?; \
	    if [ $$status -eq 0 ]; then echo "the mutant is equal to the RTL"; \
	    elif [ $$status -eq 1 ]; then echo "the mutant differs from the RTL"; \
	    else echo "no verdict on the mutant (eqcheck exit $$status)"; exit 1; fi

# Constraints and taps of the placed DEF against the sign-off limits
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
early: $(RESULTS_DIR)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_place.def > $(LOGS)/early.log 2>&1; \
	    status=$$?; tail -25 $(LOGS)/early.log; exit $$status

# Synthesis to global placement, then the checks that CI holds
ci: place-reports
	$(MAKE) -f tools/flow.mk check-floorplan
	$(MAKE) -f tools/flow.mk test-check-floorplan
	$(MAKE) -f tools/flow.mk eqcheck
	$(MAKE) -f tools/flow.mk test-eqcheck
	$(MAKE) -f tools/flow.mk early

# The layout scripts and constraints call OpenROAD's commands and options only; laypnr's own stand in
# router_commands.tcl. The case file calls two of them directly, so the check must fail on it (exit 1).
LAYOUT_SCRIPTS = $(wildcard flow/*.tcl flow/*/*.tcl constraints/*.sdc)
.PHONY: router-commands-check test-router-commands-check
router-commands-check:
	$(PYTHON) tools/router_commands_check.py $(LAYOUT_SCRIPTS)

test-router-commands-check:
	$(PYTHON) tools/router_commands_check.py tests/cases/router_own_commands.tcl; status=$$?; \
	test $$status -eq 1 || { echo "the check gave exit $$status on a script with the router's own commands"; exit 1; }
	@echo "the check finds the router's own commands, as expected"

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/eqcheck* $(BUILD)/tests \
	    $(BUILD)/handoff
