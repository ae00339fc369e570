# Tile clock tree estimates

# Estimate clock wires on M5
# The tree routes on M4 to M6, so the platform's average clock wire, at about 2.5 times M5's
# resistance, would make the builder insert more levels than the wires need.
set_wire_rc -clock -layer M5

# Strengthen the clock gates
# The RTL instantiates the smallest RVT gate, and the tree then balances every register against
# the slow gated branches. An LVT gate of three times the drive shortens them.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
    incr gates
  }
}
puts "clock gates strengthened: $gates"
