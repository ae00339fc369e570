# Shard settings for the stock flow
# mk/flow_shard.mk passes PROJECT_DIR, the netlist, the constraints, the tile's views and the
# barred cells.

export DESIGN_NAME = ags_shard
export DESIGN_NICKNAME = ags_shard
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(SHARD_NETLIST)
export VERILOG_FILES = $(SHARD_NETLIST)
export SDC_FILE = $(SHARD_SDC)

# Libraries
# The tile is a hardened block with its own LEF and timing views. The SRAM has a typical view
# only, which serves both corners.
export ASAP7_USE_VT = LVT RVT SLVT
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(SRAM_LIB)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(SRAM_LIB)

# Floorplan
# The die follows from the tile's size: eight tiles, seven channels and a column at each end,
# over the strip that holds the top's logic and SRAMs. The die must keep release 1.2's outline, so
# the strip gives up what the tile grows south. It was 108.096 um up to release 1.4.
export SHARD_CHANNEL_UM = 10
export SHARD_COLUMN_UM = 15
export SHARD_STRIP_UM = 106.176
export SHARD_NORTH_UM = 5
# SRAM gaps, the lift of the remote SRAMs over the core's edge, and the keep-outs at the SRAMs' pin
# edges and under the tiles' south pins, which the global route estimate needs
export SHARD_SRAM_GAP_UM = 17
export SHARD_SRAM_LIFT_UM = 5
export SHARD_SRAM_PIN_KEEPOUT_UM = 1.0
export SHARD_TILE_PIN_KEEPOUT_UM = 3
# East end of the strip, free of SRAMs, which holds the transmitter and the STATS merge, with room
# beside the last local SRAM's pins and at the core's edge for port buffers
export SHARD_EAST_UM = 140
export SHARD_SRAM_PORT_UM = 10
export SHARD_EDGE_UM = 3
SHARD_DIE_ARGS = --tile-lef $(TILE_LEF) --channel $(SHARD_CHANNEL_UM) --column $(SHARD_COLUMN_UM) \
  --strip $(SHARD_STRIP_UM) --north $(SHARD_NORTH_UM) --core-margin 1.08
export DIE_AREA := $(shell python3 $(PROJECT_DIR)/flow/ags_shard/die_area.py $(SHARD_DIE_ARGS) --output die)
export CORE_AREA := $(shell python3 $(PROJECT_DIR)/flow/ags_shard/die_area.py $(SHARD_DIE_ARGS) --output core)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/ags_shard/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/ags_shard/pdn.tcl
# Straps of the core grid
# The strip's M5 and M6 and the M8 and M9 over the die are as wide as the top's static drop needs
# (2.0% at most), at the widths that the kit allows. With 0.12, 0.288 and 1.6 um straps and M8
# and M9 every 21.6 um, sign-off read 2.41%, worst at the remote SRAMs.
export SHARD_M5_STRAP_UM ?= 0.216
export SHARD_M6_STRAP_UM ?= 0.544
export SHARD_M8_STRAP_UM ?= 2.0
export SHARD_M9_STRAP_UM ?= 2.0
export SHARD_TOP_STRAP_PITCH_UM ?= 10.8
export POST_PDN_TCL = $(PROJECT_DIR)/flow/ags_shard/pdn_channels.tcl

# Pins: the stock flow places the ring and south pins again after global placement, within the
# regions that the floorplan set, on the same layers
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
# Every signal pin is then put back where release 1.2 had it, from its pin table
export SHARD_PIN_TABLE = $(PROJECT_DIR)/signoff/pins/ags_shard.pins.csv

# Routing layers: signals on M2 to M7, supplies up to M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan: the top's own flops form two chains. After global placement the transmitter and the STATS
# merge move into the east end with the rest placed again around them, the ring edges' reset
# synchronizers move to their edges, and then the chains are stitched.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/ags_shard/post_global_place.tcl
export SCAN_CHAIN_PORTS = scan_in[8] scan_out[8] scan_in[9] scan_out[9]
export SCAN_ENABLE_PORT = scan_en

# Spare clusters, as in the tile, first in the SRAM gaps, the band under the tiles and the end
# columns, then wherever the free rows are still out of reach
export SPARE_PREFIX = top
export SPARE_THRESHOLD = R
export SPARE_BOUND_UM = 25
export SPARE_MARGIN_UM = 1
export SPARE_EDGE_UM = 3
export SPARE_CLOCK_PORT = clk

# Placement
# Port buffers in LVT, as in the tile, to keep the SLVT share down.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PLACE_DENSITY = 0.35
# Swell cells where routes crowd until demand is 90% of the capacity, not 100%, so that the global
# route keeps a margin at the SRAMs' pin edges and under the tiles' south pins
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and final layout
include $(PROJECT_DIR)/flow/ags_shard/route.mk
