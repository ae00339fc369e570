# Shard floorplan: tile row, SRAMs and keep-outs

source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc ::shard_place { name x y orientation } {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::report "placed $name at ([::shard_um $x], [::shard_um $y]) $orientation"
}

# Tile origins sit on a 0.192 um grid, the common multiple of the M4 to M7 track pitches, so
# that every tile pin lies on a top-level track. die_area.py uses the same rounding.
set track_grid [::shard_dbu 0.192]
set channel [::shard_dbu $::env(SHARD_CHANNEL_UM)]
set column [::shard_snap [::shard_dbu $::env(SHARD_COLUMN_UM)] $track_grid down]
set strip [::shard_snap [::shard_dbu $::env(SHARD_STRIP_UM)] $track_grid up]

# Find the tiles
set tiles [::shard_instances_of ags_tile]
if { [llength $tiles] != 8 } {
  utl::error FLW 901 "expected 8 ags_tile instances, found [llength $tiles]: $tiles"
}
for { set t 0 } { $t < 8 } { incr t } {
  if { [lindex $tiles $t] != "u_tile_$t" } {
    utl::error FLW 902 "tile $t is [lindex $tiles $t], expected u_tile_$t"
  }
}
set tile_master [[$block findInst u_tile_0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set tile_pitch [::shard_snap [expr { $tile_width + $channel }] $track_grid down]

# Check the die against the tile row
set row_width [expr { 2 * $column + 7 * $tile_pitch + $tile_width }]
if { $row_width != [$die dx] } {
  utl::error FLW 903 "die width [::shard_um [$die dx]] does not match the tile row ([::shard_um $row_width])"
}
if { $strip + $tile_height > [$core yMax] } {
  utl::error FLW 904 "tile row top [::shard_um [expr { $strip + $tile_height }]] is above the core"
}

# Check the die against the outline of release 1.2's pin table
# A strip height that does not give back exactly what the tile grew would move the die's edges.
set table [open $::env(SHARD_PIN_TABLE)]
set table_die {}
while { [gets $table line] >= 0 } {
  if { [string match "die,*" $line] } {
    set table_die [lmap value [lrange [split $line ,] 5 8] { format %.3f $value }]
  }
}
close $table
set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { format %.3f [::shard_um $value] }]
if { $die_um ne $table_die } {
  utl::error FLW 906 "die $die_um differs from $table_die in $::env(SHARD_PIN_TABLE)"
}

# Place the tiles west to east along the north
for { set t 0 } { $t < 8 } { incr t } {
  ::shard_place u_tile_$t [expr { $column + $t * $tile_pitch }] $strip R0
}

# Keep cells out of the channels and the margin above the row
set row_west $column
set row_east [expr { $column + 7 * $tile_pitch + $tile_width }]
odb::dbBlockage_create $block $row_west $strip $row_east [$die yMax]
utl::report "placement blockage over the tile row: [::shard_um $row_west] [::shard_um $strip]\
  [::shard_um $row_east] [::shard_um [$die yMax]]"

# Keep cells off a thin strip under the row as well, where the routes to the tiles' south pins
# arrive and the last routing cells below the tiles have the least room. The blockage is soft,
# because the rows' end cells, fixed before placement, stand in it.
set pin_keepout [::shard_dbu $::env(SHARD_TILE_PIN_KEEPOUT_UM)]
set blockage [odb::dbBlockage_create $block $row_west [expr { $strip - $pin_keepout }] $row_east $strip]
$blockage setSoft

# Cut the rows beside the tiles down to the west and east columns. Tap insertion cuts rows only
# at macros, so it would put taps into the channels.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $strip } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set site_width [$site getWidth]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  incr cut
  set west_sites [expr { ($row_west - [$box xMin]) / $site_width }]
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL \
      $west_sites $site_width
  }
  set east_x [expr { [$box xMin] + int(ceil(double($row_east - [$box xMin]) / $site_width)) \
    * $site_width }]
  set east_sites [expr { ([$box xMax] - $east_x) / $site_width }]
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL \
      $east_sites $site_width
  }
}
utl::report "cut $cut rows beside the tile row down to the columns"

# Find the SRAMs
set srams [::shard_instances_of fakeram_256x128]
set remote [lsort -dictionary [lsearch -all -inline $srams *remote*]]
set local [lsort -dictionary [lsearch -all -inline $srams *local*]]
if { [llength $remote] != 4 || [llength $local] != 4 } {
  utl::error FLW 905 "expected 4 remote and 4 local fakeram_256x128, found: $srams"
}
set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [$sram_master getWidth]

# SRAM pins are on M4 at 0.288 um steps from 0.060 um: a y on the 0.048 um M4 grid puts them on
# tracks. Every SRAM is mirrored (MY), so its pins face east.
set m4_grid [::shard_dbu 0.048]
set sram_y [::shard_snap [$core yMin] $m4_grid up]
set sram_gap [::shard_dbu $::env(SHARD_SRAM_GAP_UM)]

# Place the remote SRAMs at the west end of the strip, from tile 0's west edge. They stand a
# little above the core's edge, so that a channel with every routing layer runs under them: their
# read data leaves at their lowest pins and crosses the neighbouring SRAMs, over which only M6
# runs east to west.
set remote_y [::shard_snap [expr { [$core yMin] + [::shard_dbu $::env(SHARD_SRAM_LIFT_UM)] }] $m4_grid up]
set x $column
foreach name $remote {
  ::shard_place $name $x $remote_y MY
  set x [::shard_snap [expr { $x + $sram_width + $sram_gap }] $m4_grid up]
}

# Keep cells off a thin strip along each SRAM's pin edge, where the routes to its pins arrive and
# the edge's routing cells have the least room
proc ::shard_pin_keepout { name } {
  set block [ord::get_db_block]
  set box [[$block findInst $name] getBBox]
  set depth [::shard_dbu $::env(SHARD_SRAM_PIN_KEEPOUT_UM)]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr { [$box xMax] + $depth }] [$box yMax]
}

foreach name $remote {
  ::shard_pin_keepout $name
}

# Place local SRAM k with its pins at the channel between tiles 2k and 2k+1, or east of the
# previous SRAM where that place is taken, but never in the east end, which the transmitter and
# the STATS merge need
set east_limit [::shard_snap [expr { [$core xMax] - [::shard_dbu $::env(SHARD_EAST_UM)] - $sram_width }] \
  $m4_grid down]
set k 0
foreach name $local {
  set channel_centre [expr { $column + 2 * $k * $tile_pitch + $tile_width \
    + ($tile_pitch - $tile_width) / 2 }]
  set under_channel [::shard_snap [expr { $channel_centre - $sram_width }] $m4_grid down]
  set x [expr { min(max($x, $under_channel), $east_limit) }]
  ::shard_place $name $x $sram_y MY
  ::shard_pin_keepout $name
  set x [::shard_snap [expr { $x + $sram_width + $sram_gap }] $m4_grid up]
  incr k
}

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pin_table.tcl]
