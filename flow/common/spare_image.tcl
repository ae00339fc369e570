# Spare cluster picture from a DEF

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

# Mark every spare cell
# Each cluster is a few microns wide, so its cells are highlighted over a view of cells and macros
# alone, without wires.
set spares [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] *_spare_*]]
if {!$spares} { error "spare picture: no spare cell in $::env(FLOW_DEF)" }
puts "spare picture: $spares spare cells"

set picture {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name *_spare_* -highlight 0
  save_image -width $::env(FLOW_WIDTH) $::env(FLOW_OUT)
}
gui::show $picture false
