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
export HOLD_SETUP_MARGIN = 20
# The 3:2 derivative clocks the registers behind its notice pins late (CLOCK_LATE_PORTS), which W6 took over: their
# hold arcs then came out 84 ps worse than R15's. Here the notice band brings those registers to their pins instead.
# Hold repair aims 15 ps above zero: with 10, the routed layout kept 0.6 ps in shift mode at FF and flat timing
# read -0.2 ps from scan_in[3] into the fab_clk head of its chain.
export HOLD_SLACK_MARGIN = 15
export GRT_HOLD_MISSED_ONLY = 1
# Hold repair pads with HB1xp67 alone: HB3xp67 and HB4xp67 fall about a third slower than they rise at SS, so
# that a chain of them opened ret1_data[161]'s rise and fall 117 ps apart, where R15's lie 30 ps apart.
export HOLD_DELAY_CELLS = */HB1xp67_ASAP7_75t_R

# Scan: R16's fab_clk flops head chain 4, while W8's mean place gave chain 3, so that scan_in[3] and [4] reached
# flops of the other clock than on R16 and their port-arc targets could not be met (-1,577.5 ps at SS).
export SCAN_FAB_CHAIN = 4

# Spare-cell pool
include flow/lib/spares.mk
export SPARE_CLUSTERS = 71

# Port bands (port_bands.tcl): the port registers of each interface fill their fence at its pins to this share
export PORT_BAND_DENSITY = 0.5
export PORT_BAND_MIN_WIDTH = 6.0

# Port arcs held to R16's (make w256-arc-sdc): the port-arc ECO on the routed database and the reports after it
# time a mode at each corner with that corner's targets, R16's arcs within the arc table's tolerance less a margin,
# beside the functional and shift modes.
export PORT_ARC_SDC ?= constraints/dsc_w256_arcs_%s.sdc
# The floorplan check's bound on how far a port band reaches in from its pins' edge
export PORT_BAND_REACH = 40
# Every output pin is driven by a kept x4 buffer or inverter (flow/lib/port_buffers.tcl)
export PORT_OUTPUT_DRIVER = x4
# Rounds of the port-arc ECO on the routed database (flow/lib/step_arc_eco.tcl), and the setup slack that its hold
# repair keeps against bounds eased by HOLD_SETUP_MARGIN (20): 14 lets an output's latest clock to output reach
# R15's plus the table's full 20 ps, so that the earliest can be padded to its target. With 20, hold repair stopped 6
# to 9 ps short on 243 return outputs (trial A9); with 14, on 146 (A12), and no more outputs came out late.
export ARC_ECO_ROUNDS = 3
export ARC_ECO_SETUP_MARGIN = 14
