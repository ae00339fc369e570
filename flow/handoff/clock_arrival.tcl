# Clock arrivals behind the port budgets

# Read one corner and its parasitics
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(FLOW_ODB)
read_spef $::env(FLOW_SPEF)

# Read the constraints behind the built tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Write each clock's reference register with its early and late arrival
# The reference is the register that at_mean_arrival gives the port delays, and the timer takes
# its early or late arrival as it times each port.
set out [open $::env(FLOW_OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "arrival: $name reaches no register of a built tree" }
  set pin [lindex $words $at+1]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "arrival: no rising arrival of $name at [get_full_name $pin]"
  }
  set mean [mean_clock_arrival $name]
  puts $out [join [list $name [get_full_name $pin] $early $late [format %.4f $mean]] "\t"]
  puts "arrival: $name at [get_full_name $pin], early $early, late $late, mean of the registers $mean"
}
close $out
