# Shard static drop estimate at the die's feed points

# Load the routed top and time it
foreach lib $::env(FLOW_SLOW_LIBS) { read_liberty $lib }
read_db $::env(FLOW_ODB)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Give M8 and M9 their resistance
# The values are those of the kit's extraction rules, in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Set the macros' power
# Each SRAM counts at the specification's 6 mW, and each tile at its own sign-off figure.
foreach inst [get_cells -filter "ref_name == fakeram_256x128"] {
  set_pdnsim_inst_power -inst [get_name $inst] -power 6e-3
}
foreach inst [get_cells -filter "ref_name == ags_tile"] {
  set_pdnsim_inst_power -inst [get_name $inst] -power [expr { $::env(FLOW_TILE_MW) * 1e-3 }]
}

# Solve VDD from the feed points alone
set out $::env(FLOW_OUT)
file mkdir $out
set_pdnsim_net_voltage -net VDD -voltage 0.7
analyze_power_grid -net VDD -vsrc $::env(FLOW_VSRC) -voltage_file $out/VDD.voltage.csv
