# Shard clock tree completion and repair

source [file join [file dirname [info script]] util.tcl]

# Tell whether a net is the clock port's, through buffers only
# A net behind a clock gate carries a gated clock, which an SRAM must not take.
proc ::shard_ungated { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "clk" } {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input == "" } {
      return 0
    }
    set net $input
  }
}

# Find the leaf nets of the register tree
# A leaf net drives the clock pins of standard-cell registers and is the clock port's through
# buffers alone. The clock gates' own pins come earlier in the tree, so their nets don't count.
proc ::shard_leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" && [llength [$net getITerms]] < 2 } {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [[$iterm getMTerm] getSigType] == "CLOCK" && [$master getType] == "CORE"
                 && ![string match ICG* [$master getName]] } {
        incr registers
      }
    }
    if { $driver != "" && $registers > 0 && [::shard_ungated $net] } {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Give each SRAM clock pin a leaf buffer of its own
# The buffer shares the input of the nearest leaf buffer of the register tree, so the SRAM sees the
# arrival of the registers around it. Hung on a leaf net directly, the SRAM's pin and wire slowed
# that leaf's edges past the clock slew limit. The buffer is a BUFx12f, whatever the leaf's size,
# because the SRAM's clock pin alone is a heavier load than most leaves; a copy of a BUFx4 leaf
# clocked an SRAM 24 ps after the latest register.
set block [ord::get_db_block]
set leaves [::shard_leaf_nets]
puts "register tree leaf nets: [llength $leaves]"
foreach entry $::shard_sram_clocks {
  lassign $entry name original
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getAvgXY] found dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  set leaf_buffer [$best getInst]
  set parent ""
  foreach pin [$leaf_buffer getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
      set parent [$pin getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if { [$pin isInputSignal] } {
      $pin connect $parent
    } elseif { [$pin isOutputSignal] } {
      $pin connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clock from a copy of leaf buffer %s on %s, %.1f um away" $name \
    [$leaf_buffer getName] [$parent getName] [::shard_um $best_distance]]
}
global_connect

# Legalize the SRAM clock buffers
detailed_placement

# Estimate the wires
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Bring the early tiles' clock pins up to the latest
# The builder balances the tile clock pins only to within its own skew, and the first layout
# with spare cells left them 10.5 ps apart here and 16 ps after routing, which the tiles' own
# spread adds to and the skew across the hierarchy cannot take. Each tile clock pin has a buffer
# of its own, so the buffer of a tile more than 4 ps early takes the size of the tree's list that
# brings the pin closest to the latest, without passing it by more than 1 ps. An added buffer
# would delay a pin by 30 ps or more.
set tile_clock_early 4.0
set tile_clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc ::shard_tile_clock_driver { tile } {
  set net [[[[ord::get_db_block] findInst $tile] findITerm clk] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || [llength [$net getITerms]] != 2 } {
    return ""
  }
  return $driver
}
set tiles [::shard_instances_of ags_tile]
set arrivals [lmap tile $tiles { get_property [get_pins $tile/clk] arrival_max_rise }]
set latest [tcl::mathfunc::max {*}$arrivals]
puts "tile clock pins before: [lmap value $arrivals { format %.1f $value }] ps"
set resized 0
foreach tile $tiles arrival $arrivals {
  if { $latest - $arrival <= $tile_clock_early } {
    continue
  }
  set driver [::shard_tile_clock_driver $tile]
  if { $driver == "" } {
    puts "tile clock: $tile/clk shares its buffer, left as it is"
    continue
  }
  set best [[$driver getMaster] getName]
  set best_gap [expr { $latest - $arrival }]
  foreach size $tile_clock_sizes {
    $driver swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set gap [expr { $latest - [get_property [get_pins $tile/clk] arrival_max_rise] }]
    if { $gap >= -1.0 && abs($gap) < abs($best_gap) } {
      set best $size
      set best_gap $gap
    }
  }
  $driver swapMaster [[ord::get_db] findMaster $best]
  puts [format "tile clock: %s driven by %s as %s, %.1f ps before the latest" $tile [$driver getName] \
    $best $best_gap]
  incr resized
}
estimate_parasitics -placement
set arrivals [lmap tile $tiles { get_property [get_pins $tile/clk] arrival_max_rise }]
puts "tile clock pins after $resized resized buffers: [lmap value $arrivals { format %.1f $value }] ps"
global_connect
detailed_placement
estimate_parasitics -placement

# Time the ports against the tree
source [file join [file dirname [info script]] .. common built_tree_sdc.tcl]
source [file join [file dirname [info script]] port_hold.tcl]
estimate_parasitics -placement

# Report the SRAM clock arrivals
foreach scene [sta::scenes] {
  foreach entry $::shard_sram_clocks {
    puts "SRAM [lindex $entry 0] clock arrival, [$scene name]:"
    report_arrival -scene [$scene name] [lindex $entry 0]/clk -digits 1
  }
}

# Repair setup and hold
repair_timing_helper

# Legalize the new cells
detailed_placement
check_placement -verbose
