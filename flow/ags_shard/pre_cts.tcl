# Shard clock tree set-up

source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] .. .. tools repair_settings.tcl]

# Estimate clock wires on M5
# The tree routes on M4 to M7, so the platform's average clock wire would make the builder add
# levels that the wires don't need.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The builder would put the SRAMs on one tree with the tiles' clock pins, whose models carry
# about 195 ps of insertion of their own, and so clock the SRAMs far ahead of the registers
# around them. The pins go back onto the register tree after it is built.
set ::shard_sram_clocks {}
foreach name [::shard_instances_of fakeram_256x128] {
  set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
  lappend ::shard_sram_clocks [list $name [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the clock net: [llength $::shard_sram_clocks]"

# Strengthen the clock gates
# As in the tile: the RTL's ICGx1 RVT gates slow the gated branches, which the tree then balances
# every other register against.
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "ICGx1_ASAP7_75t_R" } {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
    incr gates
  }
}
puts "clock gates strengthened: $gates"
