# Hand-off views of a routed block

set out $::env(FLOW_OUT)
set name $::env(FLOW_DESIGN)

switch $::env(FLOW_VIEW) {
  abstract {
    # Write the abstract and the netlist
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_CELL_LEFS) { read_lef $lef }
    read_db $::env(FLOW_ODB)
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    write_verilog -remove_cells {TAPCELL* FILLER*} $out/$name.v
    puts "views: $out/$name.lef, $out/$name.v"
  }
  timing {
    # Load one corner only
    # With several corners in one session, every model gets the slow corner's clock to output.
    set corner $::env(FLOW_CORNER)
    foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
    read_db $::env(FLOW_ODB)

    # Extract the routed wires
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
    write_spef $out/${name}_$corner.spef
    read_spef $out/${name}_$corner.spef

    # Read the constraints, then the parasitics again for the loads that they set
    # The constraints have no set_driving_cell: the model would count the clock port's driver
    # into every arc, and the top gives its own drivers.
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    read_spef $out/${name}_$corner.spef
    set_propagated_clock [all_clocks]

    # Write the model without the source latency, which the top adds itself
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
    puts "views: $out/${name}_$corner.lib, $out/${name}_$corner.spef"
  }
  parasitics {
    # Extract the routed wires of one corner
    set corner $::env(FLOW_CORNER)
    foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
    read_db $::env(FLOW_ODB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
    write_spef $out/${name}_$corner.spef
    write_verilog -remove_cells {TAPCELL* FILLER*} $out/$name.v
    puts "views: $out/${name}_$corner.spef, $out/$name.v"
  }
  default { error "views: unknown view $::env(FLOW_VIEW)" }
}
