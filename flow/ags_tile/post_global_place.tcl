# Tile steps after global placement

# Add the spare clusters, then stitch the chain with their flops
# The spare script runs at global scope, because its procedures share its variables and the flow
# sources this hook inside a procedure.
set spare_script [file join [file dirname [info script]] .. common spare_cells.tcl]
uplevel #0 [list source $spare_script]
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
