# dsc_w256 layout settings: the 2:1 block's, with one 256x256 data SRAM a bank, the patched copy's RTL and the
# 900 MHz clock

include flow/dsc/config.mk

# RTL: the patched copy (make w256-patch)
RTL_FILES := $(addprefix build/dsc_w256/source/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
DESIGN_FILE = $(BUILD)/design.json

# SRAMs: the 256x256 in place of the 256x128 data SRAM, in every corner's libraries
export ADDITIONAL_LEFS := $(subst fakeram_256x128,fakeram7_256x256,$(ADDITIONAL_LEFS))
export LIB_FILES := $(subst fakeram_256x128,fakeram7_256x256,$(LIB_FILES))

# Constraints
export PERIOD = 1111.1
export ECO_PERIOD = 1111.1

# Floorplan
# The floorplan and grid are the 2:1 block's scripts, which this level's call.
FLOORPLAN_SOURCES = flow/dsc/floorplan.tcl flow/dsc/pdn.tcl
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

# Spare-cell pool
include flow/lib/spares.mk
export SPARE_CLUSTERS = 71
