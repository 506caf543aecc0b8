# dsc_w256 layout settings: the 2:1 block's, with one 256x256 data SRAM a bank, the patched copy's RTL and the
# 900 MHz clock

include flow/dsc/config.mk

# RTL: the patched copy (make w256-patch)
RTL_FILES := $(addprefix build/dsc_w256/source/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
DESIGN_FILE = $(BUILD)/design.json

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export LIB_FILES = $(foreach vt,$(LIB_VT),\
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export SLOW_LIB_FILES = $(LIB_FILES)
export TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES))
export FAST_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES))

# Constraints
export PERIOD = 1111.1
export ECO_PERIOD = 1111.1

# Floorplan
# single: a channel for each bank in R15's bank span; shared: one wide channel for each mirrored pair of banks
export SRAM_ARRANGEMENT ?= single
# The hub's edge keeps its rows, as on R15.
export HUB_KEEPOUT = 0

# Placement
# Each bank's output register fills its fence along the SRAM's read data pins to this share
export BANK_BAND_DENSITY = 0.5

# Clock tree and repair, as on the 3:2 derivative, which closed at 900 MHz from its first run. The outer data SRAMs'
# clock pins stand in the north corners, far from tree buffers of the registers' arrival: within 80 um the feeds
# of banks 0 and 3 came 30 ps late and 36 ps early, and flat timing read 41.9 ps of skew at SS.
export CLOCK_SRAM_RADIUS = 120
export CLOCK_SRAM_CANDIDATES = 24
export CLOCK_LATE_PORTS = ntc_*
export HOLD_SETUP_MARGIN = 20
# Hold repair aims 15 ps above zero: with 10, the routed layout kept 0.6 ps in shift mode at FF and flat timing
# read -0.2 ps from scan_in[3] into the fab_clk head of its chain.
export HOLD_SLACK_MARGIN = 15
export GRT_HOLD_MISSED_ONLY = 1

# Spare-cell pool (flow/lib/spares.tcl), the 3:2 derivative's, and the clusters that the grid gives here
export SPARE_CELLS = inv INVx2_ASAP7_75t_L buf BUFx4f_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
    and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L \
    xor2 XOR2x1_ASAP7_75t_L nor4 NOR4xp75_ASAP7_75t_L nand4 NAND4xp75_ASAP7_75t_L
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
export SPARE_PITCH = 20
export SPARE_CLUSTER_ROWS = 2
export SPARE_CLUSTERS = 71
