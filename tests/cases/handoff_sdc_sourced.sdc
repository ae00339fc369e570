# Small case constraints that take their port delays from a sourced helper
# Test input of the hand-off constraint check (mk/handoff.mk), which must fail on it.

source /opt/signoff/sdc.tcl
create_clock -name core_clk -period 889 [get_ports clk]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 600 [get_ports data_in]
set_input_delay {*}$outside -min 100 [get_ports data_in]
set_output_delay {*}$outside -max 400 [get_ports data_out]
set_output_delay {*}$outside -min -100 [get_ports data_out]
