# Grade table with an entry missing
# Test input of the hand-off constraints (mk/handoff.mk): grade 1250 lacks the ring budget.
set speed_grades {
  1125 { core_period 889 ring 445 }
  1250 { core_period 800 }
}

if {[info exists ::SPEED_GRADE]} {
  set speed_grade $::SPEED_GRADE
} else {
  set speed_grade $::env(SPEED_GRADE)
}
if {![dict exists $speed_grades $speed_grade]} {
  error "grades_short: unknown SPEED_GRADE '$speed_grade'"
}
array unset grade
array set grade [dict get $speed_grades $speed_grade]
