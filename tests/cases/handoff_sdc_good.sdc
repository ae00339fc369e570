# Small case constraints, for hand-off
# Test input of the hand-off constraint check (mk/handoff.mk), which must pass it.

create_clock -name core_clk -period 889 [get_ports clk]
set_input_delay -clock core_clk -max 600.000 [get_ports data_in]
set_input_delay -clock core_clk -min 100.000 [get_ports data_in]
set_output_delay -clock core_clk -max 400.000 [get_ports data_out]
set_output_delay -clock core_clk -min -100.000 [get_ports data_out]
set_propagated_clock [all_clocks]
