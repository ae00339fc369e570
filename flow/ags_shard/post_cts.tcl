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

# Hang each SRAM clock pin on the nearest leaf of the register tree
# The SRAM then sees the arrival of the registers that read and write it.
set leaves [::shard_leaf_nets]
puts "register tree leaf nets: [llength $leaves]"
foreach entry $::shard_sram_clocks {
  lassign $entry name original
  set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getAvgXY] found dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "SRAM %s clock on leaf net %s, %.1f um from its driver" $name [$best getName] \
    [::shard_um $best_distance]]
}

# Estimate the wires
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Time the ports against the tree
source [file join [file dirname [info script]] .. common built_tree_sdc.tcl]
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
