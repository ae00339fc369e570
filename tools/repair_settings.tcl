# Top-level repair settings

# Leave out the noise cures
# Sign-off times no crosstalk, and no limit asks for these cures. On the routed top they buffered
# about 8,000 nets that run into or over the tiles and SRAMs, with 9,145 cells at global routing.
# The setting is kept in the database, so every later step repairs without them.
set_signoff_parts -noise_cures 0

# Repair hold only where it misses the margin
# The stock repair also pads ends that already meet the margin. On the top that took over 5,000
# hold buffers at global routing after every end had met it. The margin itself is set in
# route.mk. The flow's own helper takes no extra options, so it is wrapped.
if { [info commands stock_repair_timing_helper] == "" } {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper { args } {
    stock_repair_timing_helper {*}$args -hold_missed_only
  }
}
