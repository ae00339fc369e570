# Setup endpoints by unit and by class

# Layout at one stage: place (ideal clocks) or final (extracted parasitics, built tree)
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
define_corners slow
foreach lib $::env(FLOW_SLOW_LIBS) { read_liberty -corner slow $lib }
read_db $::env(FLOW_ODB)
source $::env(FLOW_SET_RC)
switch $stage {
  place { estimate_parasitics -placement }
  final {
    read_spef -corner slow $::env(FLOW_SPEF)
    set ::clock_tree_built 1
  }
  default { error "path classes: unknown stage $stage" }
}
read_sdc $::env(FLOW_SDC)
if {$stage eq "final"} { set_propagated_clock [all_clocks] }

# Endpoints at or under the limit, one path each (the limit in the libraries' unit, ps)
set limit_ps [expr {[info exists ::env(FLOW_NEAR_PS)] ? $::env(FLOW_NEAR_PS) : 0}]
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit_ps -sort_by_slack]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place of a pin in um, the port's or the instance's origin
proc pin_place {pin} {
  set name [get_full_name $pin]
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  return [$inst getLocation]
}

# Unit of an endpoint: the first level of its instance name, or "ports"
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[[ord::get_db_block] findBTerm $name] ne "NULL"} { return ports }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[regexp {^(top_spare|tile_spare)_} $cell]} { return spares }
  if {[string first . $cell] < 0} { return top }
  return [lindex [split $cell "."] 0]
}

proc is_port {pin} {
  return [expr {[[ord::get_db_block] findBTerm [get_full_name $pin]] ne "NULL"}]
}

# Class of one path
# The first that applies: AXI port, crossing between the clocks, within axi_clk, SRAM access,
# clock gate enable, wire (a third or more of the data delay on nets, or ends over 60 um apart),
# else logic depth.
proc path_class {path_end} {
  set points [$path_end points]
  set start [[lindex $points 0] pin]
  set end [$path_end pin]
  set start_clock [$path_end source_clk]
  set end_clock [$path_end target_clk]
  set start_name [expr {$start_clock eq "NULL" ? "none" : [get_name $start_clock]}]
  set end_name [expr {$end_clock eq "NULL" ? "none" : [get_name $end_clock]}]
  foreach pin [list $start $end] {
    if {[is_port $pin] && [string match axi_* [get_full_name $pin]]} { return axi_port }
  }
  if {$start_name ne $end_name && "axi_clk" in [list $start_name $end_name]} { return crossing }
  if {$start_name eq "axi_clk"} { return axi_clk }
  set net_delay 0.0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    if {![is_port $pin]} {
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $ref]} { return sram }
      if {$previous ne "" && [get_property $pin direction] eq "input"} {
        set net_delay [expr {$net_delay + [$point arrival] - $previous}]
      }
    }
    set previous [$point arrival]
  }
  if {![is_port $end] && [string match ICG* [get_property [get_cells -of_objects $end] ref_name]]} { return clock_gate }
  set first [[lindex $points 0] arrival]
  set data [expr {[$path_end data_arrival_time] - $first}]
  lassign [pin_place $start] x0 y0
  lassign [pin_place $end] x1 y1
  set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$::block getDbUnitsPerMicron])}]
  if {($data > 0 && $net_delay / $data >= 0.33) || $span > 60} { return wire }
  return logic
}

# Tally
set table [dict create]
set total 0
foreach path_end $ends {
  set slack [expr {[$path_end slack] * 1e12}]
  set key [list [unit_of [$path_end pin]] [path_class $path_end]]
  if {![dict exists $table $key]} { dict set table $key [list 0 $slack [get_full_name [$path_end pin]]] }
  lassign [dict get $table $key] count worst example
  incr count
  if {$slack < $worst} { set worst $slack; set example [get_full_name [$path_end pin]] }
  dict set table $key [list $count $worst $example]
  incr total
}

# Report
set out $::env(FLOW_OUT)
file mkdir [file dirname $out]
set file [open $out w]
puts $file "stage $stage, setup at SS, endpoints with slack at most $limit_ps ps: $total"
puts $file [format "%-22s %-11s %6s %9s  %s" unit class count worst example]
foreach key [lsort [dict keys $table]] {
  lassign $key unit class
  lassign [dict get $table $key] count worst example
  puts $file [format "%-22s %-11s %6d %9.1f  %s" $unit $class $count $worst $example]
}
close $file
puts "path classes: $total endpoints, written to $out"
