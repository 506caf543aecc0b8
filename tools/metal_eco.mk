# Metal-only revision of the 3:2 derivative: the patch cone on the base's spare cells, its nets routed on M2 to
# M5 with every other wire held as it is

ifndef METAL_ECO_INCLUDED
METAL_ECO_INCLUDED = 1

METAL_ECO_BASE_LEVEL = dsc_3x2
METAL_ECO_BASE ?= build/$(METAL_ECO_BASE_LEVEL)
METAL_ECO_BUILD ?= build/dsc_3x2_metal_eco
METAL_ECO_RESULTS = $(METAL_ECO_BUILD)/results
METAL_ECO_REPORTS = $(METAL_ECO_BUILD)/reports
METAL_ECO_LOGS = $(METAL_ECO_BUILD)/logs
METAL_ECO_DIR = $(METAL_ECO_BUILD)/eco
METAL_ECO_CONE_DIR = $(METAL_ECO_BUILD)/cone
METAL_ECO_CONFIG = signoff/dsc_3x2_metal_eco.toml
METAL_ECO_RTL_FILES = $(addprefix $(METAL_ECO_BUILD)/source/,$(RTL_FILES))
METAL_ECO_SELF = $(MAKE) --no-print-directory -f Makefile -f tools/metal_eco.mk

METAL_ECO_TARGETS = metal-eco metal-eco-cone metal-eco-plan metal-eco-route metal-eco-layers test-metal-eco-layers \
    metal-eco-wiring test-metal-eco-wiring metal-eco-timing test-metal-eco-timing metal-eco-eqcheck metal-eco-gds \
    metal-eco-handoff metal-eco-checks metal-eco-signoff-try
.PHONY: $(METAL_ECO_TARGETS)

# The revision's targets run at the derivative's level, whose settings hold the spare pool. The call names this
# file as well, since it is read once only.
ifneq ($(LEVEL),$(METAL_ECO_BASE_LEVEL))
$(METAL_ECO_TARGETS):
	$(METAL_ECO_SELF) LEVEL=$(METAL_ECO_BASE_LEVEL) $@
else

# The cone: eco/ holds its module, the registers that its ports take and its constraints. The pool's cells are
# LVT. cone_ports.py numbers the idle bus in the order of the registers' places and puts every port at its
# register in the base's die, so that synthesis joins neighbouring registers first and counts the long wires.
METAL_ECO_CONE = eco/dsc_3x2_metal_eco_cone.v
METAL_ECO_CONE_MAP = eco/dsc_3x2_metal_eco_cone.map
METAL_ECO_CONE_SDC = eco/dsc_3x2_metal_eco_cone.sdc
METAL_ECO_POOL = $(foreach index,$(shell seq 2 2 $(words $(SPARE_CELLS))),$(word $(index),$(SPARE_CELLS)))
METAL_ECO_CONE_LIBS = $(foreach lib,$(LIB_FILES),$(if $(findstring _LVT_SS_,$(notdir $(lib))),$(lib)))
METAL_ECO_CONE_LEFS = $(filter %_L_1x_220121a.lef,$(SC_LEF))
# A register farther than the reach (um) from the spare that reads it, or a gate farther than it from a load,
# drives the long wire through a tap: the pool's buffer, or a free AND2 or OR2 with both inputs on the net.
# ret_valid[2]'s output with 82 um of new wire broke the slew limit at SS (382 ps against 320, trial T5 of run
# M1); at 60 um with buffers alone the base F9 kept every output under the limits. On the base F10 the bank
# registers under the idle tree share few buffers, and u_bank1.a_error drove 57 um at 375 ps. At 45 um with the
# gates as taps every pin met the limits and the changed nets routed clean (run E9); 40 um left seven pins over,
# because earlier taps took the cells near the bank registers.
METAL_ECO_TAP_CELLS = BUFx4f_ASAP7_75t_L,AND2x2_ASAP7_75t_L,OR2x2_ASAP7_75t_L
METAL_ECO_TAP_REACH = 45
# Spares by name prefix, and the new nets' prefix
METAL_ECO_SPARE_PREFIX = spare_
METAL_ECO_NET_PREFIX = metal_eco_
# The changed nets route on M2 to M5 (METAL_ECO_MIN_LAYER, METAL_ECO_MAX_LAYER), so that the layers above keep
# the base's wires, but for the old upper wires of nets that gain a pin and had some there.
METAL_ECO_MIN_LAYER = M2
METAL_ECO_MAX_LAYER = M5
# The layers that the revision must leave as in the base. A via counts on both metal layers that it joins, so the
# new vias onto the spares' pins change M1.
METAL_ECO_KEPT_LAYERS = V6 M7 V7 M8 V8 M9

METAL_ECO_ENV = METAL_ECO_DIR=$(METAL_ECO_DIR) METAL_ECO_NET_PREFIX=$(METAL_ECO_NET_PREFIX) \
    METAL_ECO_MIN_LAYER=$(METAL_ECO_MIN_LAYER) METAL_ECO_MAX_LAYER=$(METAL_ECO_MAX_LAYER)

# One laypnr session of the stage: $(1) its script in flow/metal_eco, $(2) its log, $(3) more settings
define metal_eco_session
$(METAL_ECO_ENV) $(3) $(PNR) -threads $(NUM_CORES) -exit flow/metal_eco/$(1).tcl > $(METAL_ECO_LOGS)/$(2).log 2>&1 \
    || (tail -20 $(METAL_ECO_LOGS)/$(2).log; exit 1)
endef

metal-eco: $(METAL_ECO_RESULTS)/6_final.odb
metal-eco-cone: $(METAL_ECO_CONE_DIR)/cone.v
metal-eco-plan: $(METAL_ECO_DIR)/plan.txt
metal-eco-route: $(METAL_ECO_DIR)/spliced.def

# Free spares, registers and macros of the base
$(METAL_ECO_DIR)/spares.tsv: $(METAL_ECO_BASE)/results/6_final.odb flow/metal_eco/query.tcl
	@mkdir -p $(METAL_ECO_DIR) $(METAL_ECO_LOGS)
	$(call metal_eco_session,query,metal_eco_query,ODB_FILE=$< SPARE_PREFIX=$(METAL_ECO_SPARE_PREFIX) \
	    SPARE_CELLS="$(METAL_ECO_POOL)")
	tail -1 $(METAL_ECO_LOGS)/metal_eco_query.log

# Synthesis of the cone onto the pool's cell types, with its ports numbered and placed at their registers
$(METAL_ECO_CONE_DIR)/cone.v: $(METAL_ECO_CONE) $(METAL_ECO_CONE_MAP) $(METAL_ECO_CONE_SDC) $(METAL_ECO_DIR)/spares.tsv \
    flow/metal_eco/cone_ports.py tools/metal_eco_cone.tcl $(BLOCK_DIR)/config.mk
	@mkdir -p $(METAL_ECO_CONE_DIR)
	$(PYTHON) flow/metal_eco/cone_ports.py $(METAL_ECO_CONE_MAP) $(METAL_ECO_DIR)/registers.tsv $(METAL_ECO_DIR)/spares.tsv \
	    $(METAL_ECO_DIR)/macros.tsv $(METAL_ECO_BASE)/results/6_final.def $(METAL_ECO_CONE_DIR)/ports.map \
	    > $(METAL_ECO_CONE_DIR)/floorplan.def
	CONE_LIB_FILES="$(METAL_ECO_CONE_LIBS)" CONE_LEF_FILES="$(METAL_ECO_CONE_LEFS)" CONE_CELLS="$(METAL_ECO_POOL)" \
	    THREADS=$(NUM_CORES) $(SYNTH) tools/metal_eco_cone.tcl $(METAL_ECO_CONE_DIR) $(METAL_ECO_CONE) \
	    $(METAL_ECO_CONE_DIR)/floorplan.def $(METAL_ECO_CONE_SDC) > $(METAL_ECO_LOGS)/cone_synth.log 2>&1 \
	    || (tail -20 $(METAL_ECO_LOGS)/cone_synth.log; exit 1)
	grep -E 'FLOW-068|FLOW-040' $(METAL_ECO_LOGS)/cone_synth.log
	cat $(METAL_ECO_CONE_DIR)/cells.rpt

# The base's setup slack through each source register's output, which orders the binding
$(METAL_ECO_DIR)/source_slack.tsv: $(METAL_ECO_CONE_DIR)/cone.v flow/metal_eco/source_slack.tcl
	$(call metal_eco_session,source_slack,metal_eco_source_slack,ODB_FILE=$(METAL_ECO_BASE)/results/6_final.odb \
	    CORNERS='slow fast')
	! grep -E '$(SDC_FAULTS)' $(METAL_ECO_LOGS)/metal_eco_source_slack.log

# Each gate of the cone bound to a free spare
$(METAL_ECO_DIR)/plan.txt: $(METAL_ECO_CONE_DIR)/cone.v $(METAL_ECO_DIR)/source_slack.tsv flow/metal_eco/plan.py
	@mkdir -p $(METAL_ECO_REPORTS)
	$(PYTHON) flow/metal_eco/plan.py $< $(METAL_ECO_CONE_DIR)/ports.map $(METAL_ECO_DIR)/spares.tsv $(METAL_ECO_DIR)/registers.tsv \
	    $(METAL_ECO_DIR)/source_slack.tsv $@ $(METAL_ECO_REPORTS)/metal_eco_spares.tsv $(METAL_ECO_TAP_CELLS) \
	    $(METAL_ECO_TAP_REACH) | tee $(METAL_ECO_REPORTS)/metal_eco_plan.rpt

# The netlist edit on the base database, and the changed nets by kind
$(METAL_ECO_DIR)/patched.def: $(METAL_ECO_DIR)/plan.txt flow/metal_eco/patch.tcl
	$(call metal_eco_session,patch,metal_eco_patch,ODB_FILE=$(METAL_ECO_BASE)/results/6_final.odb)
	grep '^metal plan' $(METAL_ECO_LOGS)/metal_eco_patch.log
	awk '{print $$2, $$3}' $(METAL_ECO_DIR)/changed_nets.txt | sort | uniq -c

# A scratch session routes the changed nets, which are spliced into the patched DEF.
$(METAL_ECO_DIR)/spliced.def: $(METAL_ECO_DIR)/patched.def flow/metal_eco/route.tcl flow/metal_eco/splice.py \
    flow/metal_eco/def_wires.py flow/metal_eco/route_report.py
	$(call metal_eco_session,route,metal_eco_route)
	cut -d' ' -f1 $(METAL_ECO_DIR)/changed_nets.txt > $(METAL_ECO_DIR)/routed.txt
	$(PYTHON) flow/metal_eco/route_report.py $(METAL_ECO_DIR)/route_drc.rpt $(METAL_ECO_DIR)/routed.txt \
	    | tee $(METAL_ECO_REPORTS)/metal_eco_route.rpt
	$(PYTHON) flow/metal_eco/splice.py $< $(METAL_ECO_DIR)/scratch.def $(METAL_ECO_DIR)/routed.txt > $@.tmp
	mv $@.tmp $@

# The revision's database, with the router's rule check and the wiring check, and the reports of its nets and
# layers. Inside the revision's own make calls (below) this is the flow's final step, which is taken as it stands.
ifneq ($(abspath $(METAL_ECO_RESULTS)),$(abspath $(RESULTS_DIR)))
$(METAL_ECO_RESULTS)/6_final.odb: $(METAL_ECO_DIR)/spliced.def flow/metal_eco/final.tcl
	@mkdir -p $(METAL_ECO_RESULTS)
	rm -f $(METAL_ECO_RESULTS)/6_final.gds
	$(call metal_eco_session,final,metal_eco_final,METAL_ECO_DEF=$< RESULTS_DIR=$(METAL_ECO_RESULTS) \
	    REPORTS_DIR=$(METAL_ECO_REPORTS))
	grep -E '^(router rule check|wiring check)' $(METAL_ECO_LOGS)/metal_eco_final.log
	cp $(METAL_ECO_BASE)/results/scan_chains.txt $(METAL_ECO_RESULTS)/
	$(PYTHON) flow/lib/cell_counts.py $(METAL_ECO_RESULTS)/6_final.v $(SLVT_TARGET_PCT) > $(METAL_ECO_REPORTS)/6_final_cells.rpt
	$(PYTHON) flow/metal_eco/nets_report.py $(METAL_ECO_DIR)/changed_nets.txt > $(METAL_ECO_REPORTS)/metal_eco_nets.rpt
	head -3 $(METAL_ECO_REPORTS)/metal_eco_nets.rpt
	$(METAL_ECO_SELF) metal-eco-layers
endif

# Wires and vias by layer against the base: the kept layers must be the base's, shape for shape.
METAL_ECO_LAYERS_DEF ?= $(METAL_ECO_RESULTS)/6_final.def
METAL_ECO_LAYERS_REPORT ?= $(METAL_ECO_REPORTS)/metal_eco_layers.rpt
metal-eco-layers:
	$(PYTHON) flow/metal_eco/layer_report.py $(METAL_ECO_BASE)/results/6_final.def $(METAL_ECO_LAYERS_DEF) $(TECH_LEF) \
	    "$(METAL_ECO_KEPT_LAYERS)" > $(METAL_ECO_LAYERS_REPORT); \
	    status=$$?; sed -n '2,/^layers unchanged/p' $(METAL_ECO_LAYERS_REPORT); tail -1 $(METAL_ECO_LAYERS_REPORT); \
	    exit $$status

# With one M7 segment of the final DEF moved by one track, the layer check must fail.
test-metal-eco-layers: $(METAL_ECO_RESULTS)/6_final.odb
	@mkdir -p $(METAL_ECO_BUILD)/tests
	$(PYTHON) flow/metal_eco/move_shape.py $(METAL_ECO_RESULTS)/6_final.def M7 > $(METAL_ECO_BUILD)/tests/moved_m7.def
	if $(METAL_ECO_SELF) metal-eco-layers METAL_ECO_LAYERS_DEF=$(METAL_ECO_BUILD)/tests/moved_m7.def \
	    METAL_ECO_LAYERS_REPORT=$(METAL_ECO_BUILD)/tests/moved_m7_layers.rpt; then \
	    echo "the layer check passed a database with an M7 segment moved"; exit 1; fi
	grep -q '^FAIL layer check: kept layers changed: M7$$' $(METAL_ECO_BUILD)/tests/moved_m7_layers.rpt \
	    || (echo "the layer check failed for another reason"; exit 1)
	@echo "the layer check fails on a moved M7 segment, as expected"

# The router's rule check and the wiring check again on the final DEF, and on a copy with one new net's wiring
# taken off, which must fail.
metal-eco-wiring: $(METAL_ECO_RESULTS)/6_final.odb
	@mkdir -p $(METAL_ECO_BUILD)/tests
	$(call metal_eco_session,final,metal_eco_wiring,METAL_ECO_DEF=$(METAL_ECO_RESULTS)/6_final.def \
	    RESULTS_DIR=$(METAL_ECO_BUILD)/tests REPORTS_DIR=$(METAL_ECO_BUILD)/tests)
	grep -E '^(router rule check|wiring check)' $(METAL_ECO_LOGS)/metal_eco_wiring.log

test-metal-eco-wiring: $(METAL_ECO_RESULTS)/6_final.odb
	@mkdir -p $(METAL_ECO_BUILD)/tests
	$(PYTHON) flow/metal_eco/drop_wiring.py $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO_NET_PREFIX) \
	    > $(METAL_ECO_BUILD)/tests/open_net.def
	if $(METAL_ECO_ENV) METAL_ECO_DEF=$(METAL_ECO_BUILD)/tests/open_net.def RESULTS_DIR=$(METAL_ECO_BUILD)/tests \
	    REPORTS_DIR=$(METAL_ECO_BUILD)/tests $(PNR) -threads $(NUM_CORES) -exit flow/metal_eco/final.tcl \
	    > $(METAL_ECO_LOGS)/test_metal_eco_wiring.log 2>&1; then \
	    echo "the wiring check passed a net without wiring"; exit 1; fi
	grep -E '^(router rule check|wiring check|ERROR)' $(METAL_ECO_LOGS)/test_metal_eco_wiring.log
	grep -q '^wiring check: [1-9]' $(METAL_ECO_LOGS)/test_metal_eco_wiring.log \
	    || (echo "the wiring check failed for another reason"; exit 1)
	@echo "the wiring check fails on a net without wiring, as expected"

# Extracted timing of the revision, both modes at both corners, by the flow's reports: every path and the paths
# through the new nets must meet setup and hold at every corner, and no pin may be over a slew, load or fanout
# limit. METAL_ECO_TIMING_PERIOD changes the clock for the test.
METAL_ECO_TIMING_PERIOD ?= $(PERIOD)
METAL_ECO_TIMING_REPORTS ?= $(METAL_ECO_REPORTS)
metal-eco-timing: $(METAL_ECO_RESULTS)/6_final.odb
	@mkdir -p $(METAL_ECO_TIMING_REPORTS)
	$(call metal_eco_session,timing,metal_eco_timing_$(METAL_ECO_TIMING_PERIOD),ODB_FILE=$< CORNERS='slow fast' \
	    PERIOD=$(METAL_ECO_TIMING_PERIOD) REPORTS_DIR=$(METAL_ECO_TIMING_REPORTS))
	! grep -E '$(SDC_FAULTS)' $(METAL_ECO_LOGS)/metal_eco_timing_$(METAL_ECO_TIMING_PERIOD).log
	cat $(METAL_ECO_TIMING_REPORTS)/6_final.summary.rpt $(METAL_ECO_TIMING_REPORTS)/metal_eco_timing.rpt
	! grep -q FAIL $(METAL_ECO_TIMING_REPORTS)/metal_eco_timing.rpt

# At 700 ps the new paths must fail setup.
test-metal-eco-timing: $(METAL_ECO_RESULTS)/6_final.odb
	if $(METAL_ECO_SELF) metal-eco-timing METAL_ECO_TIMING_PERIOD=700 \
	    METAL_ECO_TIMING_REPORTS=$(METAL_ECO_BUILD)/tests/timing_700; then \
	    echo "the new paths met a 700 ps clock"; exit 1; fi
	grep -q '^FAIL setup .*from' $(METAL_ECO_BUILD)/tests/timing_700/metal_eco_timing.rpt \
	    || (echo "the timing check failed for another reason"; exit 1)
	@echo "the new paths fail setup at 700 ps, as expected"

# The final netlist against the patched RTL: the flow's own check, with the patched copy's synthesis stages as
# hints. With the base's stages, from which every cell but the spares comes, the check left the next state of the
# two rewired bits undecided after 20 minutes in both modes; with the patched copy's it ended in under a minute.
metal-eco-eqcheck: $(METAL_ECO_RESULTS)/6_final.odb
	$(METAL_ECO_SELF) metal-patch-synth
	$(METAL_ECO_SELF) eqcheck EQ_NETLIST=$(METAL_ECO_RESULTS)/6_final.v EQ_DIR=$(METAL_ECO_BUILD)/eqcheck \
	    EQ_STAGES=$(METAL_ECO_BUILD)/synth/stages RTL_FILES="$(METAL_ECO_RTL_FILES)" -o $(RESULTS_DIR)/3_place.odb

# The flow's own targets on the revision's database, which is taken as it stands (make -o)
METAL_ECO_MAKE = $(METAL_ECO_SELF) LEVEL=$(METAL_ECO_BASE_LEVEL) BUILD=$(METAL_ECO_BUILD) \
    SIGNOFF_CONFIG=$(METAL_ECO_CONFIG) CHECK_ODB=$(METAL_ECO_RESULTS)/6_final.odb \
    SCAN_NETLIST=$(METAL_ECO_RESULTS)/6_final.v SIM_DIR=$(METAL_ECO_BUILD)/sim -o $(METAL_ECO_RESULTS)/6_final.odb

metal-eco-gds: $(METAL_ECO_RESULTS)/6_final.odb
	$(METAL_ECO_MAKE) gds

metal-eco-handoff: $(METAL_ECO_RESULTS)/6_final.odb
	$(METAL_ECO_MAKE) gds handoff

# Our own checks on the revision with their failing twins. The twins of the floorplan check and of the bump feed
# run on the base: the first flips an SRAM in a placed DEF, which the revision has none of, and the second calls
# the check in a make of its own, which would build the whole flow into the revision's folder. The revision keeps
# the base's placement and its M9 straps. They run only while the base's build is up to date, since they would
# build it again otherwise.
METAL_ECO_OWN_CHECKS = slvt-check test-slvt-check check-power-sources check-floorplan scan-check test-scan-check \
    reset-check test-reset-check flat-timing test-flat-timing
metal-eco-checks: $(METAL_ECO_RESULTS)/6_final.odb
	$(METAL_ECO_MAKE) gds handoff
	status=0; \
	for check in $(METAL_ECO_OWN_CHECKS); do $(METAL_ECO_MAKE) $$check || { status=1; echo "FAIL $$check"; }; done; \
	if $(METAL_ECO_SELF) -q $(RESULTS_DIR)/6_final.odb; then \
	    for check in test-check-floorplan test-check-power-sources; do \
	        $(METAL_ECO_SELF) $$check || { status=1; echo "FAIL $$check"; }; done; \
	else status=1; echo "FAIL test-check-floorplan, test-check-power-sources: the base's build is not up to date"; fi; \
	for check in test-metal-eco-layers metal-eco-wiring test-metal-eco-wiring metal-eco-timing test-metal-eco-timing \
	    metal-eco-eqcheck; do \
	    $(METAL_ECO_SELF) $$check || { status=1; echo "FAIL $$check"; }; done; \
	exit $$status

# The sign-off items that need the layout, in a folder of their own
metal-eco-signoff-try: $(METAL_ECO_RESULTS)/6_final.odb
	$(SIGNOFF) run $(METAL_ECO_CONFIG) --only frozen,equiv,rtl,slack,electrical,routing -j $(SIGNOFF_JOBS) \
	    --out build/signoff_metal_try

endif

endif
