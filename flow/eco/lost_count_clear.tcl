# LOST_COUNT clear from spare cells

# Read the routed top
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FLOW_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(FLOW_ODB)
source $::env(FLOW_SET_RC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(FLOW_OUT)
file mkdir $out

# Objects by name
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin is not connected" }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The true value of a register, from the inverter that its QN already drives
# Every flop is a scan flop with only QN, and synthesis put an inverter behind each one that the
# logic reads in true polarity.
proc true_net {flop} {
  set qn [pin_net $flop QN]
  foreach iterm [$qn getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "eco: no inverter on $flop/QN"
}

# Sources of the clear
# Both polarities of the held write address are at hand: QN is high for a zero bit.
for {set bit 2} {$bit < 12} {incr bit} {
  set flop "u_axi_regs.aw_addr_held\[$bit\]\$_DFFE_PP_"
  set held_zero($bit) [pin_net $flop QN]
  set held_one($bit) [true_net $flop]
}
set strobe_off [pin_net {u_axi_regs.w_strb_held[0]$_DFFE_PP_} QN]
set pending [true_net {u_axi_regs.b_pending$_SDFF_PP0_}]

# The 16 D cones of the count
# Synthesis merged the count's synchronous reset into its increment logic. The cones are walked back
# to registers and ports, and the reset is found where the core reset synchronizer's output enters
# them.
set count_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend count_flops [find_inst "u_core_events.count\[$bit\]\$_DFFE_PP_"]
}
set cone [dict create]
set count_d [dict create]
set queue {}
foreach flop $count_flops {
  set net [[$flop findITerm D] getNet]
  dict set count_d [[$flop findITerm D] getId] 1
  lappend queue $net
}
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} continue
  dict set cone [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
}
puts "eco: the count's D cones hold [dict size $cone] cells"

# Reset nets in the cones, by polarity
# The root is the gate in the cones that reads the synchronizer (with test mode), high in reset.
# Buffers and inverters carry it on; every other cone cell that reads one of these nets is a
# consumer, whose pin is moved to the reset or the clear.
set sync_qn [pin_net {u_core_reset_sync.second$_DFF_PN0_} QN]
set root ""
foreach iterm [$sync_qn getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [dict exists $cone [$inst getName]]} {
    if {![string match AND2* [[$inst getMaster] getName]]} { error "eco: reset root [$inst getName] is not an AND2" }
    set root [[$inst findITerm Y] getNet]
  }
}
if {$root eq ""} { error "eco: the core reset does not enter the count's cones" }
set reset_nets [list [list $root 1]]
set consumers {}
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  lassign [lindex $reset_nets $index] net polarity
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $cone [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend reset_nets [list [[$inst findITerm Y] getNet] $polarity]
    } elseif {[string match INV* $master]} {
      lappend reset_nets [list [[$inst findITerm Y] getNet] [expr {!$polarity}]]
    } else {
      lappend consumers [list $iterm $polarity]
    }
  }
}

# A consumer must serve the count alone, or the clear would reach other registers
foreach entry $consumers {
  set inst [[lindex $entry 0] getInst]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![dict exists $cone [[$iterm getInst] getName]] && ![dict exists $count_d [$iterm getId]]} {
      error "eco: [$inst getName] also feeds [[$iterm getInst] getName]"
    }
  }
}
set positive [llength [lsearch -all -index 1 $consumers 1]]
set negative [llength [lsearch -all -index 1 $consumers 0]]
puts "eco: reset enters the cones at $positive pins high in reset and $negative pins low in reset"
set reset ""
foreach entry $consumers {
  if {[lindex $entry 1]} { set reset [[lindex $entry 0] getNet] }
}
if {$reset eq ""} { error "eco: no cone pin reads the reset high" }
puts "eco: reset taken from [$reset getName]"

# Read data bit 0 and the ID decode
# Synthesis already holds a read of word 0 taken out of reset as one net; its complement is the
# inverter behind it. The ID bit joins there, ahead of the read data register's hold and reset.
set read_flop [find_inst {u_axi_regs.r_data[0]$_SDFFE_PP0P_}]
set read_next [[$read_flop findITerm D] getNet]
set id_read [find_net {u_axi_regs._0483_}]
set id_read_off [find_net {u_axi_regs._0501_}]
if {![string match AND2* [[[[driver_of $id_read] getInst] getMaster] getName]]} { error "eco: unexpected driver of [$id_read getName]" }
set inverter [[driver_of $id_read_off] getInst]
if {![string match INV* [[$inverter getMaster] getName]] || [[$inverter findITerm A] getNet] ne $id_read} {
  error "eco: [$id_read_off getName] is not the complement of [$id_read getName]"
}

# Places along the path
set held_place [mean_point [lmap bit {2 3 4 5 6 7 8 9 10 11} {inst_centre [find_inst "u_axi_regs.aw_addr_held\[$bit\]\$_DFFE_PP_"]}]]
set pending_place [inst_centre [find_inst {u_axi_regs.b_pending$_SDFF_PP0_}]]
set count_place [mean_point [lmap flop $count_flops {inst_centre $flop}]]
set middle_place [mean_point [list $held_place $count_place]]
set read_place [inst_centre [[driver_of $read_next] getInst]]

# Spares to use, from the inventory's nearest-unused query
# Each request asks for the nearest unused spare of a kind to the place of its logic, in order
# from the AXI registers to the count, so that the gates fill the clusters on the path.
set requests {
  flop    pending  delayed
  nand2   pending  rise
  nor2    pending  write
  nor2    held     zero_7_6
  nor2    held     zero_4_2
  nand2   held     zero_11_10_n
  nand2   held     ones_5_3_n
  nand2   middle   zero_7_6_4_2_n
  nor2    middle   zero_11_to_9
  nor2    middle   zero_8_7_6_4_2
  nand2   middle   zeros_n
  nor2    count    word
  aoi21   count    clear_n
  inv     count    clear
  buf     count    clear_n_buffered
  inv     read     read_next_n
  nand2   read     read_next_id
}
if {[info exists ::env(ECO_HOLD_BUFFER)] && $::env(ECO_HOLD_BUFFER)} {
  lappend requests buf pending pending_late
}
set query $::env(ECO_SPARE_QUERY)
foreach {kind where role} $requests {
  lassign [set ${where}_place] x y
  lappend query --nearest $kind [format %.3f $x] [format %.3f $y]
}
puts "eco: $query"
exec {*}$query > $out/spare_query.log 2>@1
set answers {}
set log [open $out/spare_query.log]
foreach line [split [read $log] "\n"] {
  if {[regexp {^nearest: (\S+) (\S+) } $line -> kind inst]} {
    lappend answers $kind $inst
  }
}
close $log
if {[llength $answers] != [llength $requests] / 3 * 2} { error "eco: the query answered [expr {[llength $answers] / 2}] requests" }
set index 0
foreach {kind where role} $requests {
  lassign [lrange $answers [expr {2 * $index}] [expr {2 * $index + 1}]] answer_kind name
  if {$answer_kind ne $kind} { error "eco: request $index asked for $kind, answer is $answer_kind" }
  set spare($role) [find_inst $name]
  incr index
}
set clusters [lsort -unique [lmap {role inst} [array get spare] {regsub {^top_spare_([0-9]+)_.*} [$inst getName] {\1}}]]
puts "eco: [array size spare] spares from clusters [join $clusters {, }]"

# Release the chosen spares and their tie nets
set tie_nets [dict create]
foreach {role inst} [array get spare] {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^top_spare_[0-9]+_(low|high)$} [$net getName]]} { dict set tie_nets [$net getName] $net }
  }
}
foreach net [dict values $tie_nets] { $net setDoNotTouch 0 }

# Start incremental global routing, so that the router follows the edits
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# Connections
# Every net whose pins change loses its wires below, and the router connects it again.
set touched [dict create]
proc touch {net} { dict set ::touched [$net getName] $net }
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  touch $net
  return $net
}
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
proc gate {role inputs} {
  set inst $::spare($role)
  set net [new_net "eco_$role"]
  foreach {pin source} $inputs { wire $inst $pin $source }
  wire $inst Y $net
  return $net
}

# Write response flag one core cycle late, on a spare flop
# The flop's clock, scan input and scan enable stay as they are, so the tree and the chain keep it.
set pending_to_flop $pending
if {[info exists spare(pending_late)]} {
  set pending_to_flop [gate pending_late [list A $pending]]
}
wire $spare(delayed) D $pending_to_flop
set delayed_off [[$spare(delayed) findITerm QN] getNet]
touch $delayed_off

# Clear: the write's rise and strobe, and the held word 10
set rise_n [gate rise [list A $delayed_off B $pending]]
set write [gate write [list A $rise_n B $strobe_off]]
set zero_7_6 [gate zero_7_6 [list A $held_one(7) B $held_one(6)]]
set zero_4_2 [gate zero_4_2 [list A $held_one(4) B $held_one(2)]]
set zero_11_10_n [gate zero_11_10_n [list A $held_zero(11) B $held_zero(10)]]
set ones_5_3_n [gate ones_5_3_n [list A $held_one(5) B $held_one(3)]]
set zero_7_6_4_2_n [gate zero_7_6_4_2_n [list A $zero_7_6 B $zero_4_2]]
set zero_11_to_9 [gate zero_11_to_9 [list A $zero_11_10_n B $held_one(9)]]
set zero_8_7_6_4_2 [gate zero_8_7_6_4_2 [list A $zero_7_6_4_2_n B $held_one(8)]]
set zeros_n [gate zeros_n [list A $zero_11_to_9 B $zero_8_7_6_4_2]]
set word [gate word [list A $ones_5_3_n B $zeros_n]]

# Reset or clear, in both polarities
set clear_n [gate clear_n [list A1 $write A2 $word B $reset]]
set clear [gate clear [list A $clear_n]]
set clear_n_buffered [gate clear_n_buffered [list A $clear_n]]

# Count cones: each reset pin moves to the reset or clear of its polarity
foreach entry $consumers {
  lassign $entry iterm polarity
  wire [$iterm getInst] [[$iterm getMTerm] getName] [expr {$polarity ? $clear : $clear_n_buffered}]
}

# ID bit 0: the old next value or a read of word 0
set read_next_n [gate read_next_n [list A $read_next]]
set read_next_id [gate read_next_id [list A $read_next_n B $id_read_off]]
wire $read_flop D $read_next_id

# Hold again
foreach {role inst} [array get spare] {
  if {![string match *SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [dict values $tie_nets] { $net setDoNotTouch 1 }

# Used-spare list
# The flop implements the patched RTL's register; the list is committed as eco/used_spares.csv.
array set function {
  delayed "write response flag one core cycle late"
  rise "clear: rise of the write response flag (low true)"
  write "clear: write response rising with strobe bit 0 held"
  zero_7_6 "clear: held address bits 7 and 6 zero"
  zero_4_2 "clear: held address bits 4 and 2 zero"
  zero_11_10_n "clear: held address bits 11 and 10 zero (low true)"
  ones_5_3_n "clear: held address bits 5 and 3 one (low true)"
  zero_7_6_4_2_n "clear: held address bits 7 6 4 and 2 zero (low true)"
  zero_11_to_9 "clear: held address bits 11 to 9 zero"
  zero_8_7_6_4_2 "clear: held address bits 8 7 6 4 and 2 zero"
  zeros_n "clear: held address zero outside bits 5 and 3 (low true)"
  word "clear: held word 10"
  clear_n "count reset or clear (low true)"
  clear "count reset or clear to the count's enable"
  clear_n_buffered "count reset or clear (low true) to the count's next value"
  read_next_n "ID: read data bit 0 next value (low true)"
  read_next_id "ID: read data bit 0 next value or a read of word 0"
  pending_late "hold delay of the write response flag into the spare flop"
}
set list [open $out/used_spares.csv w]
puts $list "# Used spare cells of the release 1.4 ECO. Generated by flow/eco/lost_count_clear.tcl (make eco-layout); do not edit."
puts $list "instance,cluster,master,function,register"
foreach {kind where role} $requests {
  set inst $spare($role)
  regexp {^top_spare_([0-9]+)_} [$inst getName] -> cluster
  set register [expr {$role eq "delayed" ? "u_core_events.b_pending_delayed" : ""}]
  if {[string first , $function($role)] >= 0} { error "eco: comma in the function of $role" }
  puts $list "[$inst getName],$cluster,[[$inst getMaster] getName],$function($role),$register"
}
close $list

# Route the changed nets again
# Wires are destroyed only on nets whose pins changed; every other wire is left as it was.
set report [open $out/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $report $name
}
close $report
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 20 -verbose 1

# Save the layout as the flow's filled stage
write_db $out/6_1_fill.odb
puts "eco: wrote $out/6_1_fill.odb"
