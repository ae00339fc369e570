# Tile repair after the clock tree

# Repair settings of the tile
source [file join [file dirname [info script]] .. .. tools repair_settings_tile.tcl]

# Estimate the wires
# The constraints pick the reference register for the port budgets by the arrivals that they
# see, so the wires come first.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Delay the column statistics input registers
# The registers behind cs_out_data sit on a gated branch, which the builder balances coarsely: in
# release 1.5 they took the clock up to 20.8 ps after the registers behind cs_in_data, so the hop
# between two tiles used nearly all of the 25 ps neighbour skew before the tile clock pins' own
# spread. The input registers of each leaf net move to a buffer of their own after the leaf
# buffer, sized to bring their mean arrival closest to 6 ps before that of the output registers.
# The added stage delays them by about 20 ps even at its fastest, so they end up a few ps after
# the output registers, well within the 25 ps either way. A buffer beside the leaf buffer, fed
# from its input, left them earlier than before or at most 3 ps later.
set cs_early_target 6.0
set cs_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}
proc ::tile_clock_pin { pin } {
  return [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
}
proc ::tile_driver_iterm { pin } {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  error "post_cts: no driver on [$net getName]"
}
proc ::tile_mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins { set sum [expr { $sum + [get_property $pin arrival_max_rise] }] }
  return [expr { $sum / [llength $pins] }]
}
set cs_out_pins {}
foreach pin [get_fanin -to [get_ports cs_out_data*] -startpoints_only -flat] {
  set clock_pin [::tile_clock_pin $pin]
  if { $clock_pin ne "" } { lappend cs_out_pins $clock_pin }
}
set cs_leaves [dict create]
foreach pin [get_fanout -from [get_ports cs_in_data*] -endpoints_only -flat] {
  set clock_pin [::tile_clock_pin $pin]
  if { $clock_pin ne "" } { dict lappend cs_leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin }
}
if { [llength $cs_out_pins] != 64 || [llength [concat {*}[dict values $cs_leaves]]] != 64 } {
  error "post_cts: expected 64 column statistics registers at each side, found [llength $cs_out_pins] and\
    [llength [concat {*}[dict values $cs_leaves]]]"
}
set cs_target [expr { [::tile_mean_arrival $cs_out_pins] - $cs_early_target }]
puts [format "cs registers: outputs at %.1f ps, inputs at %.1f ps on %d leaf nets" \
  [::tile_mean_arrival $cs_out_pins] [::tile_mean_arrival [concat {*}[dict values $cs_leaves]]] [dict size $cs_leaves]]
set cs_index 0
dict for {net pins} $cs_leaves {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr { $x / [llength $pins] / $dbu }] [expr { $y / [llength $pins] / $dbu }]]
  set before [::tile_mean_arrival $pins]
  insert_buffer -buffer_cell [lindex $cs_sizes 0] -load_pins $pins -location $location \
    -buffer_name cs_clock_$cs_index -net_name cs_clock_$cs_index
  set buffer [[::tile_driver_iterm [lindex $pins 0]] getInst]
  set best ""
  set best_gap ""
  foreach size $cs_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set gap [expr { [::tile_mean_arrival $pins] - $cs_target }]
    if { $best eq "" || abs($gap) < abs($best_gap) } {
      set best $size
      set best_gap $gap
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  puts [format "cs registers: %d on %s from %.1f to %.1f ps through %s as %s" [llength $pins] $net $before \
    [::tile_mean_arrival $pins] [$buffer getName] $best]
  incr cs_index
}

# Time the ports against the tree
source [file join [file dirname [info script]] .. common built_tree_sdc.tcl]
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper

# Legalize the new cells
detailed_placement
check_placement -verbose
