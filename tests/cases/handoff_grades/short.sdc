# Small case constraints at a speed grade
# Test input of the hand-off constraints (mk/handoff.mk): they pass at grade 1125 and fail at
# 1250, whose entry in the table lacks the ring budget.

source /opt/signoff/sdc.tcl

# Clock period and port budgets of the speed grade (SPEED_GRADE)
if {[info exists ::env(PROJECT_DIR)]} {
  source [file join $::env(PROJECT_DIR) tests cases handoff_grades grades_short.tcl]
} else {
  source tests/cases/handoff_grades/grades_short.tcl
}

# Core clock
create_clock -name core_clk -period $grade(core_period) [get_ports clk]

set outside [at_mean_arrival core_clk]

# Ports
set_input_delay {*}$outside -max $grade(ring) [get_ports data_in]
set_input_delay {*}$outside -min 0 [get_ports data_in]
set_output_delay {*}$outside -max $grade(ring) [get_ports data_out]
set_output_delay {*}$outside -min 0 [get_ports data_out]
