# Hand-off constraints read alone

# Read the netlist on its Liberty views only
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_DESIGN)

# Read the constraints between two marks, which the make rule looks between for warnings
puts "check: reading $::env(FLOW_SDC)"
read_sdc $::env(FLOW_SDC)
puts "check: read $::env(FLOW_SDC)"
