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

# Clock tree and repair, as on the 3:2 derivative, which closed at 900 MHz from its first run. The data SRAMs' clock
# pins stand at the north edge, where the tag row leaves few tree buffers, so the feed search reaches twice as far.
export CLOCK_SRAM_RADIUS = 80
export CLOCK_SRAM_CANDIDATES = 12
export CLOCK_LATE_PORTS = ntc_*
export HOLD_SETUP_MARGIN = 20
export GRT_HOLD_MISSED_ONLY = 1

# Spare-cell pool (flow/lib/spares.tcl), the 3:2 derivative's, and the clusters that the grid gives here
export SPARE_CELLS = inv INVx2_ASAP7_75t_L buf BUFx4f_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L \
    and2 AND2x2_ASAP7_75t_L or2 OR2x2_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L \
    xor2 XOR2x1_ASAP7_75t_L nor4 NOR4xp75_ASAP7_75t_L nand4 NAND4xp75_ASAP7_75t_L
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
export SPARE_PITCH = 20
export SPARE_CLUSTER_ROWS = 2
export SPARE_CLUSTERS = 71
