# Tile repair after the clock tree

# Repair settings of the tile
source [file join [file dirname [info script]] .. .. tools repair_settings_tile.tcl]

# Estimate the wires
# The constraints pick the reference register for the port budgets by the arrivals that they
# see, so the wires come first.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Time the ports against the tree
source [file join [file dirname [info script]] .. common built_tree_sdc.tcl]
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper

# Legalize the new cells
detailed_placement
check_placement -verbose
