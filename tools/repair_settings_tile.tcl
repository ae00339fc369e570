# Tile repair settings

# Leave out the noise cures
# Sign-off times no crosstalk, and no limit asks for these cures. The setting is kept in the
# database, so every later step repairs without them.
set_signoff_parts -noise_cures 0

# Repair hold only where it misses the margin, and setup on failing paths only
# The stock repair pads ends that already meet the hold margin, and before detailed routing it
# sizes every cell for slack and area, most of them on paths that met (3,031 cells resized at
# global routing, 6,474 after the tree). The flow's own helper takes no extra options, so it is
# wrapped.
if { [info commands stock_repair_timing_helper] == "" } {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper { args } {
    stock_repair_timing_helper {*}$args -hold_missed_only -few_cells
  }
}
