# Shard constraints, scan shift mode
# Times in ps, capacitances in fF

source /opt/signoff/sdc.tcl

# Clock period and port budgets of the speed grade (SPEED_GRADE)
if {[info exists ::env(PROJECT_DIR)]} {
  source [file join $::env(PROJECT_DIR) constraints grades.tcl]
} else {
  source constraints/grades.tcl
}

# Shift clock on the core clock pin
# Test mode holds the divider's gate open, so the AXI registers shift on this clock too.
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its own delays vary by 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Test controls
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode on, which opens the divider's gate and holds the synchronized resets off.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival core_clk]

# Every data port at two fifths of the shift period
set data_in [get_ports -filter {direction == input} {ring_* pt_* load_* stat_* axi_* clk_div_en scan_in*}]
set data_out [get_ports -filter {direction == output} {ring_* pt_* load_* stat_* axi_* scan_out*}]
set_input_delay {*}$outside -max 4000 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 4000 $data_out
set_output_delay {*}$outside -min 0 $data_out

# Asynchronous resets
set_input_delay {*}$outside 0 [get_ports {rst_n axi_rst_n}]
# Both resets are asserted asynchronously and released through a two-stage synchronizer, so
# only the wire from the pin to the synchronizers is bounded.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] $grade(core_period)
# The same resets have no hold relation to any clock edge.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
