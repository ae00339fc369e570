# Clock period and port budgets of each speed grade
# Times in ps. This table is the only place that gives them: every constraint file of both levels
# and both modes reads its grade's entry from here.
#
# The grade is the Tcl or environment variable SPEED_GRADE: 1125 for the specification's
# 1.125 GHz, 1250 for the 1.25 GHz grade. A missing or unknown grade stops the reader.
#
# Shard ports: the hand-off sheet's budgets, the delay outside the shard, scaled with the period
# for the 1.25 GHz grade. clk_div_en and the scan ports take the ring's budget.
# Tile ports: the project's own (Timing constraints, Tile port budgets). Chain inputs and outputs
# keep 300 ps and 200 ps of the usable cycle (period less 27 ps) inside the tile at each grade;
# the south ports give half of the usable cycle to the top; tile_index takes 50 ps.
set speed_grades {
  1125 {
    core_period 889
    ring 445 passthrough 355 load_stats 400 axi 800 phase_scan 445
    tile_chain_in 562 tile_chain_out 662 tile_south 430 tile_index 50
  }
  1250 {
    core_period 800
    ring 400 passthrough 320 load_stats 360 axi 720 phase_scan 400
    tile_chain_in 473 tile_chain_out 573 tile_south 386 tile_index 50
  }
}

if {[info exists ::SPEED_GRADE]} {
  set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
} else {
  error "constraints: SPEED_GRADE is not set (one of [dict keys $speed_grades])"
}
if {![dict exists $speed_grades $speed_grade]} {
  error "constraints: unknown SPEED_GRADE '$speed_grade' (one of [dict keys $speed_grades])"
}
array unset grade
array set grade [dict get $speed_grades $speed_grade]
