# Chain-port timing of the tile

# Libraries, routed layout and parasitics
set corners {slow typical fast}
define_corners {*}$corners
foreach lib $::env(FLOW_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FLOW_TYPICAL_LIBS) { read_liberty -corner typical $lib }
foreach lib $::env(FLOW_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(FLOW_ODB)
foreach corner $corners { read_spef -corner $corner $::env(FLOW_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set out $::env(FLOW_OUT)
file mkdir $out

# Slack of every path end from or to a port group
# report_checks -format end prints one line per end: name, required, arrival, slack.
proc port_slacks { side ports delay corner } {
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -$side $ports -group_path_count 100000 \
      -endpoint_path_count 1 -format end -digits 2
  }
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)(\s+\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(\s+\(\w+\))?\s*$} $line -> name cell required arrival slack]} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    puts [string range $text 0 2000]
    error "chain ports: no path ends read $side the chain ports at $corner"
  }
  return $slacks
}

proc stats { values } {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [format "%8.1f %8.1f %8.1f %6d" [lindex $sorted 0] [expr {$sum / [llength $values]}] \
    [lindex $sorted end] [llength $values]]
}

# Hold cells between each chain input and its register
# Hold repair names its cells hold*. The walk follows single-output cells up to a register.
proc hold_cells_behind { port } {
  set block [ord::get_db_block]
  set count 0
  set area 0
  set net [[$block findBTerm $port] getNet]
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[string match hold* [$inst getName]]} {
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return [list $count $area]
}

# Chain ports
set inputs [get_ports {pt_in_* rc_in_* cs_in_*}]
set outputs [get_ports {pt_out_* rc_out_* cs_out_*}]
set summary [open $out/chain_ports.txt w]
puts $summary "layout $::env(FLOW_ODB)"
puts $summary [format "%-28s %8s %8s %8s %6s" "slack (ps)" worst mean best ends]
puts $summary [format "%-28s %s" "inputs, setup at SS" [stats [port_slacks from $inputs max slow]]]
puts $summary [format "%-28s %s" "inputs, hold at FF" [stats [port_slacks from $inputs min fast]]]
puts $summary [format "%-28s %s" "inputs, hold at TT" [stats [port_slacks from $inputs min typical]]]
puts $summary [format "%-28s %s" "outputs, setup at SS" [stats [port_slacks to $outputs max slow]]]
puts $summary [format "%-28s %s" "outputs, hold at FF" [stats [port_slacks to $outputs min fast]]]
puts $summary [format "%-28s %s" "outputs, hold at TT" [stats [port_slacks to $outputs min typical]]]
puts $summary [format "%-28s %s" "outputs, hold at SS" [stats [port_slacks to $outputs min slow]]]

# Hold cells behind the chain inputs
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set count 0
set area 0
foreach port [get_ports {pt_in_* rc_in_* cs_in_*}] {
  lassign [hold_cells_behind [get_full_name $port]] port_count port_area
  incr count $port_count
  set area [expr {$area + $port_area}]
}
puts $summary [format "hold cells behind chain inputs %d, %.1f um2" $count [expr {double($area) / $dbu / $dbu}]]
close $summary
puts [exec cat $out/chain_ports.txt]
