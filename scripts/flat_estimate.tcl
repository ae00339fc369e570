# Top-level parasitics estimated from placement

# Read the libraries first, so that the wire values are taken in their units.
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_lef $::env(FLAT_TECH_LEF)
foreach lef $::env(FLAT_LEFS) { read_lef $lef }
read_def $::env(FLAT_DEF)
source $::env(FLAT_SET_RC)

estimate_parasitics -placement -spef_file $::env(FLAT_OUT)
puts "flat: ESTIMATE: placement parasitics of the top written to $::env(FLAT_OUT)"
