# Shard scan chains
# The common stitching orders the top's scan flops west to east and cuts the order into the two
# chains. The scan ports keep release 1.2's places on the south edge, which lie below the chains'
# ends of that release, and the port buffers move to them.

source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

set block [ord::get_db_block]

# Move the buffers on a port's net to the port
proc ::shard_buffer_at_port { port } {
  set block [ord::get_db_block]
  set x [[[lindex [[$block findBTerm $port] getBPins] 0] getBBox] xMin]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set cell [$iterm getInst]
    if { [string match BUF* [[$cell getMaster] getName]] } {
      $cell setLocation $x [[$block getCoreArea] yMin]
      $cell setPlacementStatus PLACED
    }
  }
}

# Follow each chain from its input port through buffers and scan inputs
foreach {in_port out_port} $::env(SCAN_CHAIN_PORTS) {
  set flops {}
  set nets [list [[$block findBTerm $in_port] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" && [lsearch -exact $flops $cell] < 0 } {
        lappend flops $cell
        lappend nets [[$cell findITerm QN] getNet]
      } elseif { $pin == "A" && [string match BUF* [[$cell getMaster] getName]] } {
        lappend nets [[$cell findITerm Y] getNet]
      }
    }
  }
  if { ![llength $flops] } {
    utl::error FLW 921 "scan chain from $in_port has no flop"
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  ::shard_buffer_at_port $in_port
  ::shard_buffer_at_port $out_port
  utl::report "scan chain from $in_port at [$first getName] to $out_port at [$last getName],\
    [llength $flops] flops"
}
