# Shard repair after detailed routing

# Buffer the inputs that placement left bare
# Only the nets that a new buffer splits lose their wires and are routed again.
global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
foreach net $::port_buffer_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 20

# Extract the routed wires
# The constraints pick the reference register for the port budgets by the arrivals that they
# see, so the wires come first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PROJECT_RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
read_spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef

# Time the ports against the tree
source [file join [file dirname [info script]] .. common built_tree_sdc.tcl]
source [file join [file dirname [info script]] port_hold.tcl]
read_spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef

# Bar the platform's cells from repair
# No step of the routing stage sets the platform's list, so its hold cells would come in.
set_dont_use $::env(DONT_USE_CELLS)

# Repair on extracted wires and route the changes
source [file join [file dirname [info script]] .. .. tools routed_repair_shard.tcl]
check_placement -verbose
