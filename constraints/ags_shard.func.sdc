# Shard constraints, functional mode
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

# AXI clock from the divider's clock gate
# Generated on the gate's output, an inner pin, because the divider is that gate. Its enable is
# clk_div_en registered once, so axi_clk runs at half the core clock, one gate behind it.
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk -divide_by 2 \
  [get_pins -hierarchical *u_axi_clock_gate*/GCLK]

set_clock_uncertainty -setup 27 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its own delays vary by 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Test controls
# Sign-off holds scan shift and test mode off. The flow leaves both free, so that its timer
# sees the clock gates and the scan paths and repairs them.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
  # Functional mode: no scan shift
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode off, so the divider gate follows its enable
  set_case_analysis 0 [get_ports test_mode]
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Ring in, west, and ring out, east
set_input_delay {*}$core_outside -max $grade(ring) [get_ports -filter {direction == input} ring_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter {direction == input} ring_*]
set_output_delay {*}$core_outside -max $grade(ring) [get_ports -filter {direction == output} ring_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter {direction == output} ring_*]

# Pass-through bus, west in and east out
set_input_delay {*}$core_outside -max $grade(passthrough) [get_ports pt_in_data*]
set_input_delay {*}$core_outside -min 0 [get_ports pt_in_data*]
set_output_delay {*}$core_outside -max $grade(passthrough) [get_ports pt_out_data*]
set_output_delay {*}$core_outside -min 0 [get_ports pt_out_data*]

# Load and statistics ports, south
set_input_delay {*}$core_outside -max $grade(load_stats) [get_ports -filter {direction == input} {load_* stat_*}]
set_input_delay {*}$core_outside -min 0 [get_ports -filter {direction == input} {load_* stat_*}]
set_output_delay {*}$core_outside -max $grade(load_stats) [get_ports -filter {direction == output} {load_* stat_*}]
set_output_delay {*}$core_outside -min 0 [get_ports -filter {direction == output} {load_* stat_*}]

# AXI4-Lite, south, on the AXI clock
set_input_delay {*}$axi_outside -max $grade(axi) [get_ports -filter {direction == input} axi_*]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter {direction == input} axi_*]
set_output_delay {*}$axi_outside -max $grade(axi) [get_ports -filter {direction == output} axi_*]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter {direction == output} axi_*]

# Clock phase and scan, south
set_input_delay {*}$core_outside -max $grade(phase_scan) [get_ports {clk_div_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {clk_div_en scan_in*}]
set_output_delay {*}$core_outside -max $grade(phase_scan) [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Test mode and scan enable, south
# Both are static in functional mode, where sign-off holds them at 0. Test mode stays set for a
# whole test, and scan enable switches only between shift cycles of 10 ns, which leave it over
# 6 ns. The flow times them at the core clock only to build their buffer trees to every tile and
# to repair hold on the shift paths, so they take none of the cycle outside the block.
set_input_delay {*}$core_outside -max 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {test_mode scan_en}]

# Asynchronous resets, each on the clock of its synchronizer
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]
# Both resets are asserted asynchronously and released through a two-stage synchronizer in
# their own domain, so only the wire from the pin to the synchronizers is bounded.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}] $grade(core_period)
# The same resets have no hold relation to any clock edge.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
