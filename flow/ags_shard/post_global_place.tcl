# Shard steps after global placement

source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] east_units.tcl]
source [file join [file dirname [info script]] ring_edges.tcl]

# Add the spare clusters by free region, then stitch the chains with their flops
# The spare scripts run at global scope, because their procedures share their variables and the
# flow sources this hook inside a procedure.
foreach script {spare_seeds.tcl ../common/spare_cells.tcl} {
  uplevel #0 [list source [file join [file dirname [info script]] $script]]
}
source [file join [file dirname [info script]] scan_stitch.tcl]
