# Small shard constraints for the flat timing tests, shift mode
# Times in ps, capacitances in fF

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival core_clk]

# Every port at two fifths of the period
set_input_delay {*}$outside -max 4000 [get_ports {data_in clk_div_en}]
# The minimum input delay stands for the hold buffers that this case leaves out.
set_input_delay {*}$outside -min 60 [get_ports {data_in clk_div_en}]
set_output_delay {*}$outside -max 4000 [get_ports {data_out axi_out}]
set_output_delay {*}$outside -min 0 [get_ports {data_out axi_out}]
