# Shard spare cluster seeds by free region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round(($::env(SPARE_BOUND_UM) - $::env(SPARE_MARGIN_UM)) * $dbu)}]

# Tile row and the SRAMs below it
set tiles {}
set memories {}
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] eq "ags_tile"} {
    lappend tiles $entry
  } else {
    lappend memories $entry
    # Mirrored SRAMs face their pins east
    if {[$inst getOrient] eq "MY"} {
      lappend pin_edges [$box xMax] 1 [$box yMin]
    } else {
      lappend pin_edges [$box xMin] -1 [$box yMin]
    }
  }
}
set tile_west [tcl::mathfunc::min {*}[lmap box $tiles { lindex $box 0 }]]
set tile_east [tcl::mathfunc::max {*}[lmap box $tiles { lindex $box 2 }]]
set tile_south [tcl::mathfunc::min {*}[lmap box $tiles { lindex $box 1 }]]
set tile_north [tcl::mathfunc::max {*}[lmap box $tiles { lindex $box 3 }]]
set memory_north [tcl::mathfunc::max {*}[lmap box $memories { lindex $box 3 }]]

# No cluster rises above the tile row, into the margin over it
set ::spare_top_limit $tile_north

# Centres along a span, as few as cover it when each covers pitch
proc spread {low high pitch} {
  set count [expr {max(1, int(ceil(double($high - $low) / $pitch)))}]
  set step [expr {double($high - $low) / $count}]
  lmap index [lsearch -all [lrepeat $count 0] 0] { expr {$low + ($index + 0.5) * $step} }
}

set ::spare_seeds {}
proc seed {x y} { lappend ::spare_seeds [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] }

# A column in every gap between SRAMs
# Inside a gap of width g, a centre on its middle reaches reach - g/2 up and down.
set memories [lsort -integer -index 0 $memories]
for {set index 1} {$index < [llength $memories]} {incr index} {
  lassign [lindex $memories [expr {$index - 1}]] west_x0 west_y0 west_x1 west_y1
  lassign [lindex $memories $index] east_x0 east_y0 east_x1 east_y1
  set gap [expr {$east_x0 - $west_x1}]
  if {$gap <= 0 || $gap >= 2 * $reach} continue
  foreach y [spread [expr {max($west_y0, $east_y0)}] [expr {min($west_y1, $east_y1)}] [expr {2 * $reach - $gap}]] {
    seed [expr {($west_x1 + $east_x0) / 2}] $y
  }
}

# A row between the SRAMs and the tile row
set band [expr {$tile_south - $memory_north}]
foreach x [spread $tile_west $tile_east [expr {2 * $reach - $band}]] {
  seed $x [expr {($tile_south + $memory_north) / 2}]
}

# A centre at the foot of each SRAM that stands on the core's edge band, beside its pin keep-out
# The SRAM, its keep-out and the edge band box in the corner there, and a cluster added later for
# it may find no room within reach. Without this seed, the first placement under the lower tile
# row (run tf1) left that corner of the third local SRAM 25.8 um from the nearest cluster. The
# centre stands half a cluster's width (3.2 um) and a little more off the keep-out.
set edge_band [expr {round($::env(SPARE_EDGE_UM) * $dbu)}]
set beside [expr {round(($::env(SHARD_SRAM_PIN_KEEPOUT_UM) + 3.5) * $dbu)}]
foreach {edge_x side memory_y} $pin_edges {
  if {$memory_y >= [$core yMin] + $edge_band} continue
  seed [expr {$edge_x + $side * $beside}] [expr {[$core yMin] + $edge_band + round(0.54 * $dbu)}]
}

# The west and east columns beside the tile row
foreach {x0 x1} [list [$core xMin] $tile_west $tile_east [$core xMax]] {
  foreach y [spread [$core yMin] $tile_north [expr {2 * $reach - ($x1 - $x0)}]] {
    seed [expr {($x0 + $x1) / 2}] $y
  }
}
puts "spare seeds: [expr {[llength $::spare_seeds] / 2}] centres in the SRAM gaps, the band under the tiles, the SRAMs' feet and the end columns"
