# Shard constraints and keep-outs for global routing

# Repair settings of the top
# The hold repair's settings are not kept in the database, so this step reads them again.
source [file join [file dirname [info script]] .. .. tools repair_settings.tcl]

# Estimate the wires, then time the ports against the tree
# Global routing replaces these estimates before repair.
estimate_parasitics -placement
source [file join [file dirname [info script]] .. common built_tree_sdc.tcl]
source [file join [file dirname [info script]] port_hold.tcl]

# Keep signal wires off the tiles
# The tiles' own obstructions end at M6, so only M7 is open over them. The top's nets, the
# pass-through bus among them, have no reason to cross a tile, and the M7 straps over the tiles
# feed the tiles' grid.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
for { set t 0 } { $t < 8 } { incr t } {
  set box [[$block findInst u_tile_$t] getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
