# ECO region picture from a DEF
# The ECO's cells are highlighted over the cells and wires of the release 1.1 top around them.

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

set picture {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  foreach layer {M1 M2 M3 M4} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true

  # Highlight the new logic and the counter's flops
  select -type Inst -name {eco_*} -highlight 0
  select -type Inst -name {u_core_events.count*} -highlight 1
  save_image -area {120 0 205 35} -width 1600 $::env(FLOW_OUT)
}
gui::show $picture false
