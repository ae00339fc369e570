# Tile pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edge_margin [expr {round(1.08 * $dbu)}]

proc bus_order {a b} {
  regexp {^(.*?)(\[(\d+)\])?$} $a -> base_a - index_a
  regexp {^(.*?)(\[(\d+)\])?$} $b -> base_b - index_b
  if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
  if {$index_a eq ""} { set index_a -1 }
  if {$index_b eq ""} { set index_b -1 }
  return [expr {$index_a - $index_b}]
}

# Names of the ports that match each pattern, in the order of the patterns
proc ports_by_pattern {patterns} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]
  set found {}
  foreach pattern $patterns {
    set group [lsort -command bus_order [lsearch -all -inline -glob $names $pattern]]
    if {![llength $group]} { error "pins: no port matches $pattern" }
    lappend found {*}$group
  }
  return $found
}

# Evenly spaced tracks along one edge, centred
proc spread {tracks count low high} {
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} { lappend usable $track }
  }
  set step [expr {[llength $usable] / $count}]
  if {$step < 2} { error "pins: $count pins need [expr {2 * $count}] tracks, the edge has [llength $usable]" }
  set first [expr {([llength $usable] - ($count - 1) * $step - 1) / 2}]
  set places {}
  for {set i 0} {$i < $count} {incr i} { lappend places [lindex $usable [expr {$first + $i * $step}]] }
  return $places
}

proc place {name layer x y size} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size $size -force_to_die_boundary
}

# Keep the west and east pins at their places on the shard's die
# They spread over the north 112.32 um of the edges, the tile's height up to release 1.4. A tile
# that grows south sits lower on the die by exactly its growth, so inside it the pins move up by
# the same amount.
set pin_frame [expr {round(112.32 * $dbu)}]
set south_growth [expr {[$die dy] - $pin_frame}]
if {$south_growth < 0} { error "pins: the die is lower than the [expr {double($pin_frame) / $dbu}] um pin frame" }
puts "pins: west and east pins over the north [expr {double($pin_frame) / $dbu}] um,\
  [expr {double($south_growth) / $dbu}] um above the south edge"

# West and east edges on M4
# Each output sits at exactly the height of its input, so that abutting copies line up across
# the channel. The pass-through bus takes the north part, the remote chunk the middle and the
# column chain the south part, next to the statistics unit.
set west [ports_by_pattern {pt_in_* rc_in_valid rc_in_ctl* rc_in_data* cs_in_valid cs_in_data*}]
set east {}
foreach name $west {
  set partner [string map {_in_ _out_} $name]
  if {[$block findBTerm $partner] eq "NULL"} { error "pins: $name has no partner $partner" }
  lappend east $partner
}
set m4 [$tech findLayer M4]
set heights [spread [[$block findTrackGrid $m4] getGridY] [llength $west] \
  [expr {[$die yMin] + $south_growth + $edge_margin}] [expr {[$die yMax] - $edge_margin}]]
set heights [lreverse $heights]
foreach name $west partner $east y $heights {
  place $name M4 [$die xMin] $y {0.192 0.024}
  place $partner M4 [$die xMax] $y {0.192 0.024}
}
puts "pins: [llength $west] pairs on the west and east edges"

# South edge on M5
# The row statistics lie west of the clock and the local feed east of it. The scan input and
# output sit at the two ends, where the chain, stitched in columns, starts and ends.
set south [ports_by_pattern {scan_in tile_index* rs_req rs_ready rs_valid rs_data* rst_n clk test_mode scan_en \
  feed_valid feed_data* feed_take scan_out}]
set m5 [$tech findLayer M5]
set places [spread [[$block findTrackGrid $m5] getGridX] [llength $south] \
  [expr {[$die xMin] + $edge_margin}] [expr {[$die xMax] - $edge_margin}]]
foreach name $south x $places {
  place $name M5 $x [$die yMin] {0.024 0.192}
}
puts "pins: [llength $south] on the south edge"

# Every port is placed
set placed [concat $west $east $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
    error "pins: [$bterm getName] has no side"
  }
}
