# Tile constraints, scan shift mode
# Times in ps, capacitances in fF

source /opt/signoff/sdc.tcl

# Shift clock on the core clock pin
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode on, as the top holds it during scan.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival core_clk]

# Neighbour chains, west in and east out
set chain_in [get_ports {pt_in_* rc_in_* cs_in_*}]
set chain_out [get_ports {pt_out_* rc_out_* cs_out_*}]
set_input_delay {*}$outside -max 4000 $chain_in
set_input_delay {*}$outside -min -5 $chain_in
set_output_delay {*}$outside -max 4000 $chain_out
set_output_delay {*}$outside -min -20 $chain_out

# Local feed and row statistics, south
set south_in [get_ports {feed_valid feed_data* rs_req rs_ready}]
set south_out [get_ports {feed_take rs_valid rs_data*}]
set_input_delay {*}$outside -max 4000 $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max 4000 $south_out
set_output_delay {*}$outside -min 0 $south_out

# Scan chain, reset and identity, south
set control_in [get_ports {rst_n scan_in tile_index*}]
set_input_delay {*}$outside -max 4000 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 4000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
