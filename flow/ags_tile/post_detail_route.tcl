# Tile repair after detailed routing

# Extract the routed wires
# The constraints pick the reference register for the port budgets by the arrivals that they
# see, so the wires come first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PROJECT_RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
read_spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef

# Time the ports against the tree
source [file join [file dirname [info script]] .. common built_tree_sdc.tcl]
read_spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef

# Bar the platform's cells from repair
# No step of the routing stage sets the platform's list, so its hold cells would come in.
set_dont_use $::env(DONT_USE_CELLS)

# Repair on extracted wires and route the changes
# The chain inputs leave a window of a few ps between hold at FF and setup at SS, narrower than
# the change from global routes to extracted wires, so the last repair is made on the latter.
source [file join [file dirname [info script]] .. .. tools routed_repair.tcl]
check_placement -verbose
