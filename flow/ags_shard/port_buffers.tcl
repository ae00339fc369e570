# Shard input buffers that port buffering left out

# Buffer every data input that meets logic directly
# The second, timing-driven global placement of the east units takes out port buffers where it
# sees no need, and left ring_out_credit on its AND gate with no buffer between the pin and the
# logic. Each such input gets an LVT BUFx2 at its pin, like the others, on the routed layout, so
# that the tree and the placement stay as they are. The clock is left alone.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
set ::port_buffer_nets {}
foreach inst [$block getInsts] {
  if { [regexp {^input([0-9]+)$} [$inst getName] -> number] && $number > $index } {
    set index $number
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$bterm getName] == "clk" } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  incr index
  set buffer [odb::dbInst_create $block $buffer_master input$index]
  set inner [odb::dbNet_create $block [$bterm getName]_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  foreach pin [$buffer getITerms] {
    if { [$pin isInputSignal] } {
      $pin connect $net
    } elseif { [$pin isOutputSignal] } {
      $pin connect $inner
    }
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::port_buffer_nets $net $inner
  puts "port buffers: input$index on [$bterm getName]"
}
global_connect
