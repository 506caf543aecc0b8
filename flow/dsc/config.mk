# dsc layout settings, by stage

export DESIGN_NAME = dsc
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CORES = 8

# Libraries: slow corner, three thresholds, SRAMs last
VT_LIST = R L SL
LIB_VT = RVT LVT SLVT
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export LIB_FILES = $(foreach vt,$(LIB_VT),\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# The SRAMs have one typical view, which every corner takes.
export SLOW_LIB_FILES = $(LIB_FILES)
export TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES))
export FAST_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES))

# Constraints
export SDC_FILE = constraints/dsc_func.sdc
export SHIFT_SDC_FILE = constraints/dsc_shift.sdc
export PERIOD = 1149.4
export ECO_PERIOD = 1111.1
DESIGN_FILE = design.json

# Synthesis
# SLVT is held well under the 35% cap so that the clock raise has room to swap cells.
export SLVT_TARGET_PCT = 20
export LEAK_PRICE = 0.04

# Floorplan
# Outline frozen at RTL freeze for 52% utilization of the routed layout (make outline derives it).
export DIE_WIDTH = 282.852
export DIE_HEIGHT = 140.400
export UTILIZATION = 52
export UTILIZATION_TOLERANCE = 2
# The clock tree, hold buffers and repair add about two points after placement (layout R8: 49.8% placed,
# 51.9% routed), so the floorplan check lowers its bound by that much on a design not yet routed.
export UTILIZATION_GROWTH = 2
export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export BANK_CHANNEL = 30
export MACRO_HALO = 2
export STRIP_DENSITY = 60

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export TOP_SUPPLY_LAYER = M9

# Cells that layout may not add
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* SDF* ICG*

# Placement
export PLACE_DENSITY = 0.60

# Scan
export SCAN_CHAINS = 8
export SCAN_BAND = 5
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R

# Clock tree
# The tree's estimates take M5, where its wires will run, in place of the platform's mean of all layers.
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Sign-off holds registers on port paths to within 5% of the period of the mean arrival, so the tree may not
# spend skew on data paths.
export CTS_MAX_SKEW = 40
# Tree buffers whose leaves all arrive more than the band before or after the middle of the registers'
# spread move one threshold a round, in the order from fastest to slowest.
export CLOCK_TRIM_ORDER = SL L R
export CLOCK_TRIM_BAND = 5
export CLOCK_TRIM_ROUNDS = 6
# Free tree buffers tried as each SRAM's feed
export CLOCK_SRAM_CANDIDATES = 8
# Shift mode times the two clocks together, so fab_clk is delayed until it is no earlier than
# core_clk at either corner. The chain's last buffer is trimmed with one of the faster cells.
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_DELAY_TRIM_CELLS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CLOCK_BALANCE_TOLERANCE = 0
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
# Setup repair aims 30 ps above zero so that the clock raise starts with room (layout R14: 48,375 cells
# against 49,182 at zero, with the same final slack).
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 10
# Hold buffers may not take a path's setup slack below 40 ps, the 38.3 ps that the clock raise takes from
# every path and a little more.
export HOLD_SETUP_MARGIN = 40

# Routing
# Signals use M2 to M7 and the crossbar crosses the SRAM band on M6, where the straps are sparse.
# M2 keeps a quarter of its tracks back for pin access in the rows. With the same share on M4 to M7
# the return buses overflowed along the south edge, where they turn into the hub's pin order, so the
# upper layers keep back a tenth.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.25 M3 0.15 M4-M7 0.10
# Each threshold's rows take fillers of their own implant.
export FILL_CELLS = $(foreach vt,$(VT_LIST),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
    $(cell)_ASAP7_75t_$(vt)))

# Pictures
export FINAL_IMAGE_RESOLUTION = 0.7
