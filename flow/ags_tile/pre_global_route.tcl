# Tile constraints for global routing

# Repair settings of the tile
# The hold repair's settings are not kept in the database, so this step reads them again.
source [file join [file dirname [info script]] .. .. tools repair_settings_tile.tcl]

# Estimate the wires, then time the ports against the tree
# The constraints pick the reference register for the port budgets by the arrivals that they
# see. Global routing replaces these estimates before repair.
estimate_parasitics -placement
source [file join [file dirname [info script]] .. common built_tree_sdc.tcl]
