# dsc_3x2 layout settings: the 2:1 block's, with the 3:2 outline and the 900 MHz clock

include flow/dsc/config.mk

# Constraints
export PERIOD = 1111.1
export ECO_PERIOD = 1111.1
# The bench and workload run at PERIOD from a design file of the level's own (make writes it)
DESIGN_FILE = $(BUILD)/design.json

# Floorplan
# The frozen area (39,712 um2 on the 2:1 block) at an aspect of 1.51: 75 steps of 2.16 um in height.
export DIE_WIDTH = 245.160
export DIE_HEIGHT = 162.000
export BANK_CHANNEL = 22
export BRIDGE_GAP = 12
export TAG_GAP = 2.16
# Rows kept out under the hub's pins (um). With 2.16 um the global routes still crowded the first rows above
# them, at the M5 straps' via stacks between the return fences (trials F4 and F5).
export HUB_KEEPOUT = 4.32

# Placement
# Return registers fill their fence over the port's return pins to this share
export RETURN_BAND_DENSITY = 0.5

# Clock tree and repair
# The SRAMs' clock feeds hang beside free tree buffers at most this far (um) from their clock pins.
export CLOCK_SRAM_RADIUS = 40
export CLOCK_SRAM_CANDIDATES = 12
# The registers behind the notice pins are clocked no earlier than the registers' mean arrival.
export CLOCK_LATE_PORTS = ntc_*
# No clock raise follows, so hold buffers only need to leave setup repair's margin.
export HOLD_SETUP_MARGIN = 20
# Global route repairs hold at the ends under the margin only: padding every end also gave cells to ends that
# met it (1,501 hold cells on trial F1's tree against 151, hold diagnosis H1).
export GRT_HOLD_MISSED_ONLY = 1

# Spare-cell pool
include flow/lib/spares.mk
# Clusters that the grid gives on this floorplan, which the floorplan check holds
export SPARE_CLUSTERS = 63
