# Registers that an asynchronous reset reaches

set netlist $::env(REACH_NETLIST)
set sdc $::env(REACH_SDC)
set out $::env(REACH_OUT)
set top $::env(REACH_TOP)

# Check every input before reading any
set missing {}
foreach file [concat $::env(REACH_LIBS) [list $netlist $sdc]] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} { error "reset reach: missing inputs: $missing" }

foreach lib $::env(REACH_LIBS) { read_liberty $lib }
read_verilog $netlist
link_design $top
read_sdc $sdc

# List what each reset's asynchronously cleared registers reach, by the clock of the register
# A reset port and its own clock: registers of that clock take the assertion through their
# synchronous reset by design; a register of any other clock samples it between its edges.
# Generated clocks come first, because their master's network reaches the same registers.
set clocks {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} { set clocks [linsert $clocks 0 $clock] } else { lappend clocks $clock }
}

set report [open $out w]
set others 0
foreach {port own} $::env(REACH_RESETS) {
  set cleared {}
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      lappend cleared $output
    }
  }
  if {![llength $cleared]} { error "reset reach: $port clears no register" }
  set reached [dict create]
  foreach pin [get_fanout -from $cleared -endpoints_only -flat] {
    dict set reached [get_full_name $pin] 1
  }
  puts "reset reach: $port clears [llength $cleared] register outputs, which reach [dict size $reached] endpoints"
  puts $report "reset $port own $own endpoints [dict size $reached]"
  set classified [dict create]
  foreach clock $clocks {
    set name [get_name $clock]
    set hits {}
    foreach pin [all_registers -clock $clock -data_pins] {
      set pin_name [get_full_name $pin]
      if {[dict exists $reached $pin_name] && ![dict exists $classified $pin_name]} {
        lappend hits $pin_name
        dict set classified $pin_name 1
      }
    }
    puts $report "clock $name registers [llength $hits]"
    puts "reset reach: $port, $name: [llength $hits] register inputs"
    if {$name ne $own} {
      foreach pin [lsort $hits] {
        puts $report "other $port $name $pin"
        incr others
      }
    }
  }
  set rest [lsort [lmap pin [dict keys $reached] { expr {[dict exists $classified $pin] ? [continue] : $pin} }]]
  puts $report "unclocked [llength $rest]"
  foreach pin $rest {
    puts $report "loose $port $pin"
    puts "reset reach: $port reaches $pin, which no clock's register holds"
  }
}
puts $report "end others $others"
close $report
puts "reset reach: $others register inputs of another clock, listed in $out"
