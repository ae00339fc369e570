# Port timing of a routed block

# Read one corner and its parasitics
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(FLOW_ODB)
read_spef $::env(FLOW_SPEF)

# Read the constraints behind the built tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Early and late rising arrival of a clock at a pin
proc rising_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "ports: no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# Write each clock's reference register and source pin with their early and late arrivals
# The reference is the register that at_mean_arrival gives the port delays, and the timer takes
# its early or late arrival as it times each port. A clock generated on an inner pin carries that
# pin's arrival into every port delay given on it, so that arrival is written too.
if {[info exists ::env(FLOW_ARRIVALS)]} {
  set out [open $::env(FLOW_ARRIVALS) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "ports: $name reaches no register of a built tree" }
    set pin [lindex $words $at+1]
    lassign [rising_arrival $name $pin] early late
    set source [get_property $clock sources]
    if {[llength $source] != 1} { error "ports: $name has [llength $source] sources" }
    if {[get_property $clock is_generated]} {
      lassign [rising_arrival $name $source] source_early source_late
    } else {
      lassign {0 0} source_early source_late
    }
    set mean [format %.4f [mean_clock_arrival $name]]
    puts $out [join [list $name [get_full_name $pin] $early $late $mean $source_early $source_late] "\t"]
    puts "arrival: $name at [get_full_name $pin], early $early, late $late, mean of the registers $mean,\
      source [get_full_name $source] $source_early:$source_late"
  }
  close $out
}

# Read the parasitics again for the loads that the constraints set
read_spef $::env(FLOW_SPEF)

# Write the slack at every endpoint of a path from an input or to an output
set side $::env(FLOW_SIDE)
report_checks -from [all_inputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 3 > $::env(FLOW_OUT).inputs
report_checks -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 3 > $::env(FLOW_OUT).outputs
puts "ports: $::env(FLOW_OUT).inputs, $::env(FLOW_OUT).outputs"
