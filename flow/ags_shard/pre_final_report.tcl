# Shard final report set-up

# Give M8 and M9 their resistance
# The platform's wire values end at M7, and the drop analysis stops on a strap layer without a
# resistance. The values are those of the kit's extraction rules, in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
