# Small case constraints that source a file besides the grade table
# Test input of the hand-off constraints (mk/handoff.mk), which must refuse it at any grade.

source /opt/signoff/sdc.tcl

# Clock period and port budgets of the speed grade (SPEED_GRADE)
if {[info exists ::env(PROJECT_DIR)]} {
  source [file join $::env(PROJECT_DIR) tests cases handoff_grades grades_short.tcl]
} else {
  source tests/cases/handoff_grades/grades_short.tcl
}

# Core clock
create_clock -name core_clk -period $grade(core_period) [get_ports clk]

# Port budgets kept elsewhere
source tests/cases/handoff_grades/budgets.tcl
