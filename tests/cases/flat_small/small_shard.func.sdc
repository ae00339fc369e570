# Small shard constraints for the flat timing tests, functional mode
# Times in ps, capacitances in fF

source /opt/signoff/sdc.tcl

# Core clock and the AXI clock from the divider's gate
create_clock -name core_clk -period 889 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk -divide_by 2 \
  [get_pins divider_gate/GCLK]
set_clock_uncertainty -setup 27 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Ports
set_input_delay {*}$core_outside -max 400 [get_ports {data_in clk_div_en}]
# The minimum input delay stands for the hold buffers that this case leaves out.
set_input_delay {*}$core_outside -min 60 [get_ports {data_in clk_div_en}]
set_output_delay {*}$core_outside -max 400 [get_ports data_out]
set_output_delay {*}$core_outside -min 0 [get_ports data_out]
set_output_delay {*}$axi_outside -max 800 [get_ports axi_out]
set_output_delay {*}$axi_outside -min 0 [get_ports axi_out]
