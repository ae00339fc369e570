# ECO picture from a DEF
# The used spares and the nets that the ECO routed again are highlighted over the cells and wires
# of the release 1.3 top around them.

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

# Used spares and rerouted nets, from the ECO's lists
set used {}
set list [open $::env(ECO_USED_SPARES)]
foreach line [split [read $list] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "instance,*" $line]} continue
  lappend used [lindex [split $line ,] 0]
}
close $list
set nets {}
set list [open $::env(ECO_NETS)]
foreach line [split [read $list] "\n"] {
  if {$line ne ""} { lappend nets $line }
}
close $list
if {![llength $used] || ![llength $nets]} { error "eco picture: no used spare or no rerouted net" }

# Area around the used spares, 12 um wider on each side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $used {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {12 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {max(0, $y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "eco picture: [llength $used] spares, [llength $nets] nets, area $area"

set picture {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  foreach name $nets { select -type Net -name $name -highlight 1 }
  foreach name $used { select -type Inst -name $name -highlight 0 }
  save_image -area $area -width 1600 $::env(FLOW_OUT)
}
gui::show $picture false
