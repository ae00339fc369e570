# Shard hold margins at the input ports and the SRAMs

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

# Add hold margin at the SRAM inputs
# The SRAM has a typical view only, with a hold time of 50 ps at every corner. Its inputs are
# repaired against 15 ps of hold uncertainty in place of the clock's 8 ps, so that sign-off reads
# at least 5 ps more than the +5 ps that it must meet. The derivation is in the timing document.
set sram_clocks {}
foreach sram [get_cells -hierarchical -filter {ref_name == fakeram_256x128}] {
  lappend sram_clocks [get_pins [get_full_name $sram]/clk]
}
if { [llength $sram_clocks] != 8 } {
  error "hold margin: [llength $sram_clocks] SRAM clock pins found, 8 expected"
}
set_clock_uncertainty -hold 15 $sram_clocks
