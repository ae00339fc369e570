# Shard hold margin at the input ports

# Add hold margin at every data input
# The die is balanced to the mean clock arrival of every register in the shard, tiles included.
# Flat timing counts the port budgets from that mean, which lies up to 15 ps ahead of the top's own
# registers at FF, and in shift mode it times the AXI inputs on the core clock. The top's own
# timing sees neither, so its repair gives each data input 12 ps more hold than the budget asks.
# Sign-off reads the constraints alone.
set core_reference [at_mean_arrival core_clk]
set axi_reference [at_mean_arrival axi_clk]
set core_inputs [get_ports -filter {direction == input} {ring_* pt_in_data* load_* stat_* clk_div_en scan_in*}]
set axi_inputs [get_ports -filter {direction == input} axi_*]
set_input_delay {*}$core_reference -min -12 -add_delay $core_inputs
set_input_delay {*}$axi_reference -min -12 -add_delay $axi_inputs
