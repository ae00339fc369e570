# Shard pins from the release 1.2 pin table

# Put every signal pin back where release 1.2 had it
# The pin placer works from a trial placement, so a new netlist or placement moves the pins. The
# die must keep release 1.2's pins, so each one takes its shape from the table after the placer
# has run, and is fixed.
set block [ord::get_db_block]
set table $::env(SHARD_PIN_TABLE)
set in [open $table]
set shapes {}
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string match "kind,*" $line] || [string match "die,*" $line]} continue
  set fields [split $line ,]
  if {[llength $fields] != 9 || [lindex $fields 0] ne "pin"} { error "pin table: cannot read $line" }
  lassign $fields kind name direction use layer left bottom right top
  if {$use in {POWER GROUND}} continue
  if {[dict exists $shapes $name]} { error "pin table: $name has more than one shape" }
  dict set shapes $name [list $layer $left $bottom $right $top]
}
close $in

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $shapes $name]} { error "pin table: port $name is not in $table" }
}

set placed 0
set dbu [$block getDbUnitsPerMicron]
dict for {name shape} $shapes {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "pin table: $name is not a port of the design" }
  lassign $shape layer left bottom right top

  # Replace the placer's shape by the table's, exactly to the database unit
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $bterm]
  set coordinates [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}$coordinates
  $pin setPlacementStatus FIRM
  incr placed
}
utl::report "pins: $placed signal pins placed and fixed from $table"
