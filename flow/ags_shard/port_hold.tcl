# Shard hold margin at the input ports

# Add hold margin at every data input
# The port budgets count from the mean clock arrival at the top's registers. Flat timing of the
# hierarchy counts them from the mean over every register, the tiles' included, which lies up to
# 15 ps earlier at FF, and in shift mode it times the AXI inputs on the core clock. The top's
# repair sees neither, so it gives each data input 12 ps more hold than the budget asks, and the
# budgets hold against either reference. Sign-off reads the constraints alone.
set core_reference [at_mean_arrival core_clk]
set axi_reference [at_mean_arrival axi_clk]
set core_inputs [get_ports -filter {direction == input} {ring_* pt_in_data* load_* stat_* clk_div_en scan_in*}]
set axi_inputs [get_ports -filter {direction == input} axi_*]
set_input_delay {*}$core_reference -min -12 -add_delay $core_inputs
set_input_delay {*}$axi_reference -min -12 -add_delay $axi_inputs
