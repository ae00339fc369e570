# Tile settings for the stock flow
# mk/flow.mk passes PROJECT_DIR, the netlist, the die and core areas, the barred cells and the
# fill cells.

export DESIGN_NAME = ags_tile
export DESIGN_NICKNAME = ags_tile
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export VERILOG_FILES = $(TILE_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/ags_tile.func.sdc

# Libraries
# LVT gives the flops, clock buffers, taps and ties. Repair may use RVT and SLVT as well.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# Sign-off checks hold at TT as well, so repair sees all three corners.
export CORNERS = slow typical fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
# Die and core come from flow/ags_tile/core_size.py, which sizes the core for 58% utilization.
include $(FLOORPLAN_MK)
export DIE_AREA
export CORE_AREA
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/ags_tile/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/ags_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export SCAN_CHAIN_PORTS = scan_in scan_out
export SCAN_ENABLE_PORT = scan_en

# Spare clusters, made after global placement and stitched into the chain with the rest
# RVT is the threshold of most of the tile's logic and flops. Clusters keep 3 um off the core's
# edges, where the pins and port buffers sit, and are spaced for 24 um so that the free rows,
# sampled every 1 um by two rows, lie within 25 um of a cluster's centre.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/ags_tile/post_global_place.tcl
export SPARE_PREFIX = tile
export SPARE_THRESHOLD = R
export SPARE_BOUND_UM = 25
export SPARE_MARGIN_UM = 1
export SPARE_EDGE_UM = 3
export SPARE_CLOCK_PORT = clk

# Placement
# Chain input registers are fenced into a column at the west edge before global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/ags_tile/chain_regions.tcl
# Port buffers in LVT, not the strongest smallest buffer (SLVT), to keep the SLVT share down.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PLACE_DENSITY = 0.66
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Clock tree
# The tree's own skew is bounded, or the builder spends it on setup and the chain registers drift
# apart from the mean arrival that the port budgets count from. The larger LVT buffers keep the
# insertion under 200 ps at SS; with the stock list it was 248 ps. At 20 ps the builder balances
# every sink to within 7 ps and pays for it in insertion (222 ps at the latest sink, the first
# layout with spare cells). At 25 ps the latest sink came 17 ps earlier. The skew across the
# hierarchy is set by the top's own registers, which spread over 32 ps in release 1.2 against 11 ps
# for a tile's. The chain hop between two tiles sees the tile's own skew between its chain output
# and chain input registers, though: on the grown tile at 25 ps the hop from tile 3 to tile 4 read
# -25.8 ps at SS (run c1, limit 25 ps; the capture side early, so hold is not at risk). At 20 ps
# that skew fell under 10 ps, but the deeper tree raised the tile's clock power from 1.32 to
# 1.98 mW and its workload power to 10.54 mW, over the 10.2 mW bound (run c2). 22 and 23 ps build
# the same tree as 25 ps, so the tile keeps 25 ps and flat timing judges the hops.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 \
  -buf_list "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L"
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/ags_tile/pre_cts.tcl

# Repair after the tree
# The flow's own repair is skipped, because it would run with the port delays written before the
# tree. The hook sources the project's constraints again and repairs against them.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/ags_tile/post_cts.tcl
export PROJECT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5

# Global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/ags_tile/pre_global_route.tcl

# Repair after detailed routing, on the platform's extraction rules
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/ags_tile/post_detail_route.tcl
export PROJECT_RCX_RULES = $(RCX_RULES)
# Sign-off must read at least 5 ps at each level, and read 1 to 2 ps less than this repair.
export ROUTED_SETUP_MARGIN = 7
export ROUTED_HOLD_MARGIN = 8

# Fill
# The fill cells come on make's command line, because the platform appends the decap cells of
# every threshold to a list given here.
