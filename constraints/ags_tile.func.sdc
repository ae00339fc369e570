# Tile constraints, functional mode
# Times in ps, capacitances in fF

source /opt/signoff/sdc.tcl

# Clock period and port budgets of the speed grade (SPEED_GRADE)
if {[info exists ::env(PROJECT_DIR)]} {
  source [file join $::env(PROJECT_DIR) constraints grades.tcl]
} else {
  source constraints/grades.tcl
}

# Core clock
create_clock -name core_clk -period $grade(core_period) [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Sign-off holds scan shift and test mode off. The flow leaves both free, so that its timer
# sees the clock gates and the scan paths and repairs them.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
  # Functional mode: no scan shift
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode off
  set_case_analysis 0 [get_ports test_mode]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival core_clk]

# Neighbour chains, west in and east out
# The outputs must hold each bit 20 ps past the mean clock at every corner, and the inputs take
# that as credit against the 25 ps neighbour skew. The inputs get 300 ps of the usable cycle
# (the period less 27 ps) at each grade, the outputs 200 ps.
set chain_in [get_ports {pt_in_* rc_in_* cs_in_*}]
set chain_out [get_ports {pt_out_* rc_out_* cs_out_*}]
set_input_delay {*}$outside -max $grade(tile_chain_in) $chain_in
set_input_delay {*}$outside -min -5 $chain_in
set_output_delay {*}$outside -max $grade(tile_chain_out) $chain_out
set_output_delay {*}$outside -min -20 $chain_out

# Local feed and row statistics, south
set south_in [get_ports {feed_valid feed_data* rs_req rs_ready}]
set south_out [get_ports {feed_take rs_valid rs_data*}]
set_input_delay {*}$outside -max $grade(tile_south) $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max $grade(tile_south) $south_out
set_output_delay {*}$outside -min 0 $south_out

# Reset and test, south
set control_in [get_ports {rst_n test_mode scan_en scan_in}]
set_input_delay {*}$outside -max $grade(tile_south) $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max $grade(tile_south) [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Tile number, south
# The top ties these pins, so only its tie cells and their wires stand before the tile.
set_input_delay {*}$outside -max $grade(tile_index) [get_ports tile_index*]
set_input_delay {*}$outside -min 0 [get_ports tile_index*]
