# Shard settings for the clock tree, routing and the final layout
# mk/flow_shard.mk redoes these stages, and leaves placement as it is, when this file or one of
# the hooks it names changes.

# Clock tree
# The tree's own skew is bounded, so that the builder doesn't spend it on setup. LVT buffers and a
# 40 ps slew aim, as in the tile.
export CTS_ARGS = -max_skew 25 -max_slew 40 \
  -buf_list "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L"
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/ags_shard/pre_cts.tcl

# Repair after the tree
# The flow's own repair would run with the port delays written before the tree, so the hook
# sources the project's constraints again and repairs against them.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/ags_shard/post_cts.tcl
export PROJECT_SDC = $(SDC_FILE)
# Setup is repaired to 10 ps at every step after the tree. At 0 ps after the tree and 3 ps after
# routing, the routed top met 800 ps by 6.4 ps (run c2): its ring receiver takes ring_in_valid
# 57 ps before the mean register arrival that the ring's 400 ps budget counts from.
export SETUP_SLACK_MARGIN = 10

# Hold margin
# Hold is repaired only at ends that miss this margin (tools/repair_settings.tcl), so the margin
# alone keeps room between the flow's timing and sign-off's. The input ports get more
# (port_hold.tcl). At 8 ps a scan link in the strip (u_local_store_3 to u_local_store_2) read
# +8.1 ps in the flow and +4.0 ps at sign-off (run g1), under the release's 5 ps, so the top
# repairs to 11 ps.
export HOLD_SLACK_MARGIN = 11

# Global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/ags_shard/pre_global_route.tcl

# Repair after detailed routing, on the platform's extraction rules
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/ags_shard/post_detail_route.tcl
export PROJECT_RCX_RULES = $(RCX_RULES)
export ROUTED_SETUP_MARGIN = 10
export ROUTED_HOLD_MARGIN = 11

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/ags_shard/pre_final_report.tcl

# GDS: the tile's own layout goes in, and the kit has no layout of the SRAM
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
