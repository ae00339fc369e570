# Repair on extracted parasitics

# Extract, repair setup and hold, route the changes and extract again
# laypnr's loop keeps a round only where it gains. Rounds for small gains (-all_gains) and the
# extra rounds are needed here: the first round alone ended 1 ps short of the margins.
# Every net is extracted exactly, as sign-off does; the quick reading of the others was 3 ps off.
# Hold is repaired only at ends that miss the margin, as in the earlier steps.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -rounds 6 -more_rounds -all_gains -hold_args [list -hold_missed_only] -extract_args [list -exact -ext_model_file $::env(PROJECT_RCX_RULES)]
