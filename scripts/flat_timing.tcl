# Flat timing across the tile copies

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set parasitics $::env(FLAT_PARASITICS)
set top $::env(FLAT_TOP)
set tiles $::env(FLAT_TILES)
set out $::env(FLAT_OUT)
file mkdir $out

# Write the figures for the check, one name and its values a line
set figures [open $out/figures.txt w]
proc figure {name args} {
  puts $::figures [string trim "$name [join $args]"]
  flush $::figures
  puts "flat: $name [join $args]"
}

# Name the tile copy that holds an object, or none
proc in_tile {name} {
  foreach tile $::tiles {
    if {[string first $tile/ $name] == 0} { return $tile }
  }
  return ""
}

figure session $corner $mode
figure parasitics $parasitics
if {$parasitics ni {extracted placement none}} { error "flat: FLAT_PARASITICS must be extracted, placement or none" }
if {$parasitics ne "extracted"} {
  puts "flat: ESTIMATE: the top's nets have [expr {$parasitics eq "none" ? "no parasitics" : "placement parasitics"}],\
    and its clock nets are ideal up to every register, SRAM and tile clock pin"
}

# Check every input before reading any
set missing {}
set inputs {FLAT_TILE_NETLIST FLAT_TOP_NETLIST FLAT_TILE_SPEF FLAT_SDC}
if {$parasitics ne "none"} { lappend inputs FLAT_TOP_SPEF }
foreach name $inputs {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    lappend missing $name
  } elseif {![file readable $::env($name)]} {
    lappend missing $::env($name)
  }
}
foreach lib $::env(FLAT_LIBS) {
  if {![file readable $lib]} { lappend missing $lib }
}
if {[llength $missing]} {
  figure missing {*}$missing
  error "flat: missing inputs: $missing"
}

# Read the corner's libraries
# The tile is timed from its own netlist, so no view of the tile is read.
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

# Link both netlists with the hierarchy kept
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $top

# Find unlinked instances
# Fillers have neither a timing view nor a pin, so they are counted apart.
set unlinked {}
set physical 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $inst]]} {
    lappend unlinked "[get_full_name $inst] [get_property $inst ref_name]"
  } else {
    incr physical
  }
}

# Check that every tile copy is linked from the netlist
set copies 0
foreach inst [get_cells *] {
  if {![get_property $inst is_hierarchical]} continue
  incr copies
  if {[get_full_name $inst] ni $tiles} { lappend unlinked "[get_full_name $inst] [get_property $inst ref_name] (no SPEF)" }
}
foreach tile $tiles {
  set inst [get_cells -quiet $tile]
  if {![llength $inst] || ![get_property $inst is_hierarchical]} { lappend unlinked "$tile (not linked as a module)" }
}
set file [open $out/unlinked.txt w]
puts $file [join $unlinked \n]
close $file
figure tile_copies $copies
figure physical_only $physical
figure unlinked [llength $unlinked]

# Read each tile copy's parasitics from the tile's extraction, then the top's
# The top's file comes last, so that the nets that cross a tile edge are joined from both sides.
foreach tile $tiles { read_spef -path $tile $::env(FLAT_TILE_SPEF) }
if {$parasitics ne "none"} { read_spef $::env(FLAT_TOP_SPEF) }

# Count unannotated drivers inside the tiles and in the top
# A driver without a load, such as an open SRAM output, has no wire to annotate. Without top
# parasitics every net that crosses a tile edge is annotated in part only.
proc drives_load {name} {
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {![llength $driver]} { return 1 }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} { return 0 }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $ports] > 0}]
}

# Leave out tie nets named in FLAT_LEAVE_NETS, only where a tie cell drives them
# The spares' tie cells drive constants, which start no timed path. They are left out by name
# only for a layout whose extraction was seen to give them no parasitics.
set leave [expr {[info exists ::env(FLAT_LEAVE_NETS)] ? $::env(FLAT_LEAVE_NETS) : ""}]
proc left_out {name} {
  if {![llength $::leave]} { return 0 }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { return 0 }
  if {![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { return 0 }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} { return 0 }
  foreach pattern $::leave {
    if {[string match $pattern [get_full_name $net]]} { return 1 }
  }
  return 0
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create tile {} top {}]
set left {}
set part ""
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ unannotated} $line]} { set part full; continue }
  if {[regexp {Found \d+ partially} $line]} { set part partial; continue }
  set pin [string trim $line]
  if {$pin eq "" || $part eq "" || ![drives_load $pin]} continue
  set level [expr {[in_tile $pin] eq "" ? "top" : "tile"}]
  if {$parasitics eq "none" && ($level eq "top" || $part eq "partial")} continue
  if {[left_out $pin]} {
    lappend left "$pin $part"
    continue
  }
  dict lappend unannotated $level "$pin $part"
}
set file [open $out/unannotated.txt w]
puts $file [join [concat [dict get $unannotated tile] [dict get $unannotated top]] \n]
close $file
set file [open $out/left_out.txt w]
puts $file [join $left \n]
close $file
figure unannotated_tile [llength [dict get $unannotated tile]]
figure unannotated_top [expr {$parasitics eq "none" ? "-" : [llength [dict get $unannotated top]]}]
figure left_out_patterns {*}$leave
figure left_out [llength $left]

# Read the mode's constraints, with the mode held as sign-off holds it
# Behind a built tree the port budgets count from the mean register arrival, as at sign-off.
if {$parasitics eq "extracted"} { set ::clock_tree_built 1 }
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
figure core_period [format %.1f [get_property [get_clocks core_clk] period]]

# Time the top's clock nets as ideal while the top has no tree
# Each of its clock nets and clock cells then has no delay and no slew, up to the pins where
# the registers, the SRAMs and the tiles' own trees begin.
proc ideal_top_clock {} {
  set drivers {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend drivers $source }
  }
  set done {}
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set name [get_full_name $driver]
    if {[dict exists $done $name]} continue
    dict set done $name 1
    set_assigned_transition 0 $driver
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} {
        lappend loads {*}[get_pins -quiet -of_objects [get_nets [get_full_name $pin]] -filter "direction == input"]
      } else {
        lappend loads $pin
      }
    }
    foreach load $loads {
      set_assigned_delay -net -from $driver -to $load 0
      set_assigned_transition 0 $load
      if {[in_tile [get_full_name $load]] ne ""} continue
      set inst [get_cells -of_objects $load]
      if {![get_property $inst is_buffer] && ![get_property $inst is_inverter] && ![get_property $inst is_clock_gate]} continue
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set_assigned_delay -cell -from $load -to $output 0
        lappend drivers $output
      }
    }
  }
  return [dict size $done]
}
if {$parasitics ne "extracted"} { figure ideal_clock_drivers [ideal_top_clock] }

# Report the worst paths, setup at the slow corner and hold at the fast one
set setup [worst_slack -max]
set hold [worst_slack -min]
figure setup_wns [format %.1f $setup]
figure setup_tns [format %.1f [total_negative_slack -max]]
figure hold_wns [format %.1f $hold]
figure hold_tns [format %.1f [total_negative_slack -min]]
set side [expr {$corner eq "fast" ? "min" : "max"}]
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 1 > $out/paths.txt
report_checks -path_delay $side -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $out/ends.txt
set check [expr {$side eq "max" ? "setup" : "hold"}]
puts "flat: worst $check paths of $corner $mode (slack ps, start, end)"
with_output_to_variable text { report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -digits 1 }
foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
  regexp {^\s*(\S+)} $path -> start
  regexp {Endpoint: (\S+)} $path -> end
  regexp {(-?[\d.]+)\s+slack} $path -> slack
  figure path $check $slack $start $end
}

# Record the clock arrival at every register and SRAM clock pin, in the top and in each tile
# Each time is the rising edge's early and late arrival, derates included. Every register of the
# shard takes the rising edge, so a falling-edge one is counted for the check to refuse.
if {$mode eq "func"} {
  set file [open $out/clock_arrivals.tsv w]
  puts $file "pin\tclock\tkind\tlevel\tearly\tlate"
  set sinks 0
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set kind [expr {[get_property $inst is_memory] ? "sram" : "register"}]
    set name [get_full_name $pin]
    set level [in_tile $name]
    if {$level eq ""} { set level top }
    set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
    if {![llength $clocks]} { set clocks none }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $file [join [list $name [join $clocks ,] $kind $level $early $late] \t]
    incr sinks
  }
  close $file
  figure clock_sinks $sinks
  figure falling_edge_sinks [llength [all_registers -fall_clock [all_clocks] -clock_pins]]

  # Record the tile clock pins
  set file [open $out/tile_clock_pins.tsv w]
  puts $file "tile\tearly\tlate"
  foreach tile $tiles {
    set pin [get_pins $tile/$::env(FLAT_TILE_CLOCK_PIN)]
    puts $file [join [list $tile [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
  }
  close $file

  # Report every path from each tile to its east neighbour, for its launch and capture registers
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    report_checks -path_delay max -from [get_cells $west/*] -to [get_cells $east/*] -group_path_count 100000 \
      -endpoint_path_count 4 -unique_paths_to_endpoint -format json > $out/neighbour_$west.json
  }
}

figure complete 1
close $figures
