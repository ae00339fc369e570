# Top-level repair on extracted parasitics

# Extract, repair setup and hold, route the changes and extract again
# As for the tile, but hold is repaired only at ends that miss the margin, as in the earlier
# steps of the top (repair_settings.tcl).
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -rounds 6 -more_rounds -all_gains -hold_args [list -hold_missed_only] \
  -extract_args [list -exact -ext_model_file $::env(PROJECT_RCX_RULES)]
