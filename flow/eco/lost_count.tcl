# LOST_COUNT ECO on the routed top

# Read the routed top and its timing views
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FLOW_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(FLOW_ODB)
source $::env(FLOW_SET_RC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(FLOW_OUT)
file mkdir $out

# Connections by name
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin is not connected" }
  return [$iterm getNet]
}

proc pin_location {name pin} {
  set box [[[find_inst $name] findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take an input port after its buffer, so that the new loads sit behind the buffer as the old ones do
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "eco: no port $name" }
  set net [$bterm getNet]
  set buffered {}
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal]} { lappend buffered [$pin getNet] }
      }
    }
  }
  if {[llength $buffered] != 1} { error "eco: port $name has [llength $buffered] buffers, 1 expected" }
  return [lindex $buffered 0]
}

# New cells and nets
set ::new_insts {}
set ::new_nets {}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  lappend ::new_nets $net
  return $net
}

proc add_cell {name master location connections} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco: no cell $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} { error "eco: instance $name exists" }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    $iterm connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

proc gate {name master location inputs} {
  set net [new_net ${name}_out]
  add_cell $name $master $location [concat $inputs [list Y $net]]
  return $net
}

# Put a gate between a register's D pin and the logic that drives it
proc patch_d {flop master inputs_of_old} {
  set d [[find_inst $flop] findITerm D]
  set old [$d getNet]
  set location [pin_location $flop D]
  set name "eco_[regsub -all {[^A-Za-z0-9]+} [lindex [split $flop {$}] 0] _]d"
  set net [new_net ${name}_out]
  $d disconnect
  set connections [concat [string map [list OLD $old] $inputs_of_old] [list Y $net]]
  add_cell $name $master $location $connections
  $d connect $net
  return $old
}

# Sources of the new logic
# Each register's QN is the complement of its RTL value. The reset synchronizers' QN is high
# while the reset is asserted, and test mode holds the synchronized resets inactive.
set event_n [pin_net {u_core_events.events_seen[3]$_DFF_P_} QN]
set core_reset_sync [pin_net {u_core_reset_sync.second$_DFF_PN0_} QN]
set axi_reset_sync [pin_net {u_axi_reset_sync.second$_DFF_PN0_} QN]
set test_mode [port_net test_mode]
set arready_n [pin_net {u_axi_regs.axi_arready$_SDFF_PP0_} QN]
set awready_n [pin_net {u_axi_regs.axi_awready$_SDFF_PP0_} QN]
set wready_n [pin_net {u_axi_regs.axi_wready$_SDFF_PP0_} QN]
set aw_held_n [pin_net {u_axi_regs.aw_held$_SDFF_PP0_} QN]
set w_held_n [pin_net {u_axi_regs.w_held$_SDFF_PP0_} QN]
set arvalid [port_net axi_arvalid]
set awvalid [port_net axi_awvalid]
set wvalid [port_net axi_wvalid]
for {set bit 2} {$bit < 12} {incr bit} {
  set araddr($bit) [port_net "axi_araddr\[$bit\]"]
  set awaddr($bit) [port_net "axi_awaddr\[$bit\]"]
  set held_n($bit) [pin_net "u_axi_regs.aw_addr_held\[$bit\]\$_DFFE_PP_" QN]
}

# Places of the new logic
# The counter goes between the registered event and the read data registers, the decode beside
# the read data registers, and the write decode beside the write response register.
proc mean_location {locations} {
  set x 0
  set y 0
  foreach location $locations {
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  return [list [expr {$x / [llength $locations]}] [expr {$y / [llength $locations]}]]
}
set read_locations {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend read_locations [pin_location "u_axi_regs.r_data\[$bit\]\$_SDFFE_PP0P_" D]
}
set read_place [mean_location $read_locations]
set event_place [pin_location {u_core_events.events_seen[3]$_DFF_P_} QN]
set counter_place [mean_location [list $read_place $read_place $event_place]]
set write_place [pin_location {u_axi_regs.b_resp[1]$_SDFFE_PP0P_} D]
puts "eco: counter at $counter_place, read decode at $read_place, write decode at $write_place"

# Clear the fill around the new logic
# Only fill cells in these windows are taken out. Those that no new cell covers are put back
# unchanged after legalization, and the gaps are filled again at the end.
set window [expr {30 * $dbu}]
set windows {}
foreach place [list $counter_place $read_place $write_place] {
  lappend windows [list [expr {[lindex $place 0] - $window}] [expr {[lindex $place 1] - $window}] \
    [expr {[lindex $place 0] + $window}] [expr {[lindex $place 1] + $window}]]
}
set removed_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set location [$inst getLocation]
  foreach box $windows {
    lassign $box x0 y0 x1 y1
    if {[lindex $location 0] >= $x0 && [lindex $location 0] <= $x1 && [lindex $location 1] >= $y0 && [lindex $location 1] <= $y1} {
      lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] $location [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "eco: [llength $removed_fill] fill cells taken out"

# Start incremental global routing, so that the router follows the edits
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# Core clock leaves next to the counter
# The counter's flops hang on the two nearest leaf buffers of the ungated core clock, eight on each.
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  set location [$driver getLocation]
  set distance [expr {abs([lindex $location 0] - [lindex $counter_place 0]) + abs([lindex $location 1] - [lindex $counter_place 1])}]
  lappend leaves [list $distance $net]
}
set leaves [lsort -real -index 0 $leaves]
set clock_nets [list [lindex $leaves 0 1] [lindex $leaves 1 1]]
puts "eco: counter clocks [[lindex $clock_nets 0] getName] and [[lindex $clock_nets 1] getName]"

# Scan link next to the counter
# The counter's flops go into the top's chain just ahead of the nearest top-level scan flop whose
# scan input comes straight from another flop's output.
set scan_next ""
set best 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match u_tile_* [$inst getName]]} continue
  set si [[$inst findITerm SI] getNet]
  if {$si eq "NULL"} continue
  set from_flop 0
  foreach iterm [$si getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set from_flop 1 }
  }
  if {!$from_flop} continue
  set location [$inst getLocation]
  set distance [expr {abs([lindex $location 0] - [lindex $counter_place 0]) + abs([lindex $location 1] - [lindex $counter_place 1])}]
  if {$scan_next eq "" || $distance < $best} {
    set scan_next $inst
    set best $distance
  }
}
set scan_enable [[$scan_next findITerm SE] getNet]
set scan_in [[$scan_next findITerm SI] getNet]
puts "eco: counter scanned in ahead of [$scan_next getName]"

# LOST_COUNT counter flops
# Each flop keeps the RTL register's name, so that equivalence pairs them without a search. The
# brackets are escaped, as in the names of the flops that the flow placed.
for {set bit 0} {$bit < 16} {incr bit} {
  set count_n($bit) [new_net "eco_lost_count_n_$bit"]
  set flop($bit) [add_cell "u_core_events.count\\\[$bit\\\]\$_DFFE_PP_" SDFHx1_ASAP7_75t_R $counter_place \
    [list CLK [lindex $clock_nets [expr {$bit / 8}]] QN $count_n($bit) SE $scan_enable]]
}

# Chain the flops in bit order ahead of the chosen scan flop
set chain_net $scan_in
for {set bit 0} {$bit < 16} {incr bit} {
  [$flop($bit) findITerm SI] connect $chain_net
  set chain_net $count_n($bit)
}
[$scan_next findITerm SI] disconnect
[$scan_next findITerm SI] connect $count_n(15)

# Saturation: all ones
for {set group 0} {$group < 4} {incr group} {
  set base [expr {4 * $group}]
  set any_zero($group) [gate "eco_lost_group_$group" OR4x1_ASAP7_75t_R $counter_place \
    [list A $count_n($base) B $count_n([expr {$base + 1}]) C $count_n([expr {$base + 2}]) D $count_n([expr {$base + 3}])]]
}
set full_low [gate eco_lost_full_low NOR2x1_ASAP7_75t_R $counter_place [list A $any_zero(0) B $any_zero(1)]]
set full_high [gate eco_lost_full_high NOR2x1_ASAP7_75t_R $counter_place [list A $any_zero(2) B $any_zero(3)]]
set full [gate eco_lost_full AND2x2_ASAP7_75t_R $counter_place [list A $full_low B $full_high]]

# Carry chain, low when the bit toggles
# carry_n(0) is low for an event below saturation, and each bit passes it on while it is one.
set carry_n(0) [gate eco_lost_carry_0 OR2x2_ASAP7_75t_R $counter_place [list A $event_n B $full]]
for {set bit 1} {$bit < 16} {incr bit} {
  set carry_n($bit) [gate "eco_lost_carry_$bit" OR2x2_ASAP7_75t_R $counter_place \
    [list A $carry_n([expr {$bit - 1}]) B $count_n([expr {$bit - 1}])]]
}

# Next count, cleared by the core reset
set test_off [gate eco_test_off INVx1_ASAP7_75t_R $counter_place [list A $test_mode]]
set reset [gate eco_lost_reset AND2x2_ASAP7_75t_R $counter_place [list A $core_reset_sync B $test_off]]
for {set bit 0} {$bit < 16} {incr bit} {
  set same [gate "eco_lost_same_$bit" XNOR2x1_ASAP7_75t_R $counter_place [list A $count_n($bit) B $carry_n($bit)]]
  set next [gate "eco_lost_next_$bit" NOR2x1_ASAP7_75t_R $counter_place [list A $reset B $same]]
  [$flop($bit) findITerm D] connect $next
}

# AXI reset as the registers see it
set axi_reset [gate eco_axi_reset AND2x2_ASAP7_75t_R $read_place [list A $axi_reset_sync B $test_off]]

# Read decode: a read taken out of reset, at word 10 (LOST_COUNT) or word 0 (ID)
set ready_out_of_reset [gate eco_read_ready NOR2x1_ASAP7_75t_R $read_place [list A $arready_n B $axi_reset]]
set read_take [gate eco_read_take AND2x2_ASAP7_75t_R $read_place [list A $arvalid B $ready_out_of_reset]]
set read_high [gate eco_read_high OR4x1_ASAP7_75t_R $read_place \
  [list A $araddr(6) B $araddr(7) C $araddr(8) D $araddr(9)]]
set read_rest [gate eco_read_rest OR4x1_ASAP7_75t_R $read_place \
  [list A $araddr(10) B $araddr(11) C $araddr(2) D $araddr(4)]]
set read_zero [gate eco_read_zero NOR2x1_ASAP7_75t_R $read_place [list A $read_high B $read_rest]]
set read_lost [gate eco_read_lost AND4x1_ASAP7_75t_R $read_place \
  [list A $read_take B $read_zero C $araddr(3) D $araddr(5)]]
set read_low_zero [gate eco_read_low_zero NOR2x1_ASAP7_75t_R $read_place [list A $araddr(3) B $araddr(5)]]
set read_id [gate eco_read_id AND3x1_ASAP7_75t_R $read_place [list A $read_take B $read_zero C $read_low_zero]]
set read_lost_n [gate eco_read_lost_n INVx2_ASAP7_75t_R $read_place [list A $read_lost]]
set read_id_n [gate eco_read_id_n INVx1_ASAP7_75t_R $read_place [list A $read_id]]

# Read data: LOST_COUNT in bits 15:0, and ID bits 1:0 from 01 to 10
for {set bit 0} {$bit < 16} {incr bit} {
  set count_bit($bit) [gate "eco_read_count_$bit" NOR2x1_ASAP7_75t_R $read_place [list A $count_n($bit) B $read_lost_n]]
}
patch_d {u_axi_regs.r_data[0]$_SDFFE_PP0P_} AO21x1_ASAP7_75t_R [list A1 OLD A2 $read_id_n B $count_bit(0)]
patch_d {u_axi_regs.r_data[1]$_SDFFE_PP0P_} OR3x1_ASAP7_75t_R [list A OLD B $read_id C $count_bit(1)]
for {set bit 2} {$bit < 16} {incr bit} {
  patch_d "u_axi_regs.r_data\[$bit\]\$_SDFFE_PP0P_" OR2x2_ASAP7_75t_R [list A OLD B $count_bit($bit)]
}

# Read response: OKAY at word 10
patch_d {u_axi_regs.r_resp[1]$_SDFFE_PP0P_} AND2x2_ASAP7_75t_R [list A OLD B $read_lost_n]

# Write decode: a write that completes out of reset at word 10
# The word comes from the held address while one is held, else from the port, as in the RTL.
set awready [gate eco_write_awready INVx1_ASAP7_75t_R $write_place [list A $awready_n]]
set aw_take_n [gate eco_write_aw_take_n NAND2x1_ASAP7_75t_R $write_place [list A $awvalid B $awready]]
set aw_ok [gate eco_write_aw_ok NAND2x1_ASAP7_75t_R $write_place [list A $aw_held_n B $aw_take_n]]
set wready [gate eco_write_wready INVx1_ASAP7_75t_R $write_place [list A $wready_n]]
set w_take_n [gate eco_write_w_take_n NAND2x1_ASAP7_75t_R $write_place [list A $wvalid B $wready]]
set w_ok [gate eco_write_w_ok NAND2x1_ASAP7_75t_R $write_place [list A $w_held_n B $w_take_n]]
set out_of_reset [gate eco_write_out_of_reset INVx1_ASAP7_75t_R $write_place [list A $axi_reset]]
set held_high [gate eco_write_held_high AND4x1_ASAP7_75t_R $write_place \
  [list A $held_n(6) B $held_n(7) C $held_n(8) D $held_n(9)]]
set held_rest [gate eco_write_held_rest AND4x1_ASAP7_75t_R $write_place \
  [list A $held_n(10) B $held_n(11) C $held_n(2) D $held_n(4)]]
set held_ones [gate eco_write_held_ones NOR2x1_ASAP7_75t_R $write_place [list A $held_n(3) B $held_n(5)]]
set held_word [gate eco_write_held_word AND3x1_ASAP7_75t_R $write_place [list A $held_high B $held_rest C $held_ones]]
set port_high [gate eco_write_port_high OR4x1_ASAP7_75t_R $write_place \
  [list A $awaddr(6) B $awaddr(7) C $awaddr(8) D $awaddr(9)]]
set port_rest [gate eco_write_port_rest OR4x1_ASAP7_75t_R $write_place \
  [list A $awaddr(10) B $awaddr(11) C $awaddr(2) D $awaddr(4)]]
set port_zero [gate eco_write_port_zero NOR2x1_ASAP7_75t_R $write_place [list A $port_high B $port_rest]]
set port_word [gate eco_write_port_word AND3x1_ASAP7_75t_R $write_place [list A $port_zero B $awaddr(3) C $awaddr(5)]]
set aw_held [gate eco_write_aw_held INVx1_ASAP7_75t_R $write_place [list A $aw_held_n]]
set word [gate eco_write_word AO22x1_ASAP7_75t_R $write_place \
  [list A1 $aw_held A2 $held_word B1 $aw_held_n B2 $port_word]]
set write_lost [gate eco_write_lost AND4x1_ASAP7_75t_R $write_place [list A $aw_ok B $w_ok C $out_of_reset D $word]]
set write_lost_n [gate eco_write_lost_n INVx1_ASAP7_75t_R $write_place [list A $write_lost]]

# Write response: OKAY at word 10
patch_d {u_axi_regs.b_resp[1]$_SDFFE_PP0P_} AND2x2_ASAP7_75t_R [list A OLD B $write_lost_n]

# Supplies of the new cells
global_connect
puts "eco: [llength $::new_insts] cells and [llength $::new_nets] nets added"

# Legalize the new cells with every other cell locked
proc lock_base {status} {
  set new [dict create]
  foreach inst $::new_insts { dict set new [$inst getName] 1 }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new [$inst getName]]} continue
    if {$status eq "LOCKED" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
  if {$status eq "PLACED"} {
    foreach inst $::locked { $inst setPlacementStatus PLACED }
    set ::locked {}
  }
}
set ::locked {}
lock_base LOCKED
detailed_placement
lock_base PLACED

# Timing of the new paths
# Every cell and net of the release 1.1 top is held, so that repair touches only the new logic.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. ags_shard port_hold.tcl]
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
report_checks -path_delay max -corner slow -through [get_nets {eco_*}] -digits 1 > $out/eco_setup_before.txt

set new_names [dict create]
foreach inst $::new_insts { dict set new_names [$inst getName] 1 }
set new_net_names [dict create]
foreach net $::new_nets { dict set new_net_names [$net getName] 1 }
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {![dict exists $new_net_names [$net getName]]} { $net setDoNotTouch 1 }
}

# Repair the new paths
# The margins are those of the top's routed repair.
set_dont_use $::env(FLOW_DONT_USE)
set_dont_use {*_ASAP7_75t_SL}
repair_design
repair_timing -setup -setup_margin 7 -skip_last_gasp
repair_timing -hold -hold_margin 8

# Take in the repair's cells
# Every cell that is not held is new, and repair may have removed some of the first ones.
set ::new_insts {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} { lappend ::new_insts $inst }
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
lock_base LOCKED
detailed_placement
lock_base PLACED
check_placement -verbose
puts "eco: [llength $::new_insts] cells after repair"

# Put the fill back where no new cell lies
set covered {}
foreach inst $::new_insts {
  set box [$inst getBBox]
  lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped {}
foreach fill $removed_fill {
  lassign $fill name master location orient
  set cell [$db findMaster $master]
  set x0 [lindex $location 0]
  set y0 [lindex $location 1]
  set x1 [expr {$x0 + [$cell getWidth]}]
  set y1 [expr {$y0 + [$cell getHeight]}]
  set free 1
  foreach box $covered {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      set free 0
      break
    }
  }
  if {!$free} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
filler_placement -prefix ECO_FILLER_ $::env(FLOW_FILL_CELLS)
global_connect
puts "eco: $restored fill cells put back, [llength $dropped] under new cells"
set report [open $out/eco_fill_removed.txt w]
puts $report [join $dropped "\n"]
close $report

# Route the changed nets
# Every net with a new or moved pin loses its wires, and the router connects it again.
set touched [dict create]
foreach inst $::new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict set touched [$scan_in getName] $scan_in
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
set report [open $out/eco_nets.txt w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 20 -verbose 1

# Timing of the new logic on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $out/eco.spef
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef
set new_logic [get_nets {eco_*}]
report_checks -path_delay max -corner slow -through $new_logic -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $out/eco_setup.txt
report_checks -path_delay min -corner fast -through $new_logic -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 > $out/eco_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Save the layout as the flow's filled stage
write_db $out/6_1_fill.odb
puts "eco: wrote $out/6_1_fill.odb"
