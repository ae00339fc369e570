# Shard power grid

source [file join [file dirname [info script]] util.tcl]

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and the M5 and M6 mesh in the strip and columns, M7 to M9 over the die
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(SHARD_M5_STRAP_UM) -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(SHARD_M6_STRAP_UM) -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps repeat three times in a tile pitch, so every tile sees them at the same places
set block [ord::get_db_block]
set tile_x [lindex [[$block findInst u_tile_0] getLocation] 0]
set tile_pitch [expr { [lindex [[$block findInst u_tile_1] getLocation] 0] - $tile_x }]
set m7_pitch [expr { $tile_pitch / 3 }]
set m7_half [expr { round($m7_pitch / 2.0 / 64) * 64 }]
set m7_offset [expr { ($tile_x + [::shard_dbu 2.0] - [[$block getCoreArea] xMin]) % $m7_pitch }]
foreach offset [list $m7_offset [expr { ($m7_offset + $m7_half) % $m7_pitch }]] {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch [::shard_um $m7_pitch] \
    -offset [::shard_um $offset]
}
add_pdn_stripe -grid core -layer M8 -width $::env(SHARD_M8_STRAP_UM) -spacing 1.0 \
  -pitch $::env(SHARD_TOP_STRAP_PITCH_UM) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $::env(SHARD_M9_STRAP_UM) -spacing 1.0 \
  -pitch $::env(SHARD_TOP_STRAP_PITCH_UM) -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts 78 nm apart, because pdngen's arrays put them 34 nm apart where the design
# rules ask for 45, and the V8 cuts 114 nm apart, which sign-off's check of the straps in the GDS
# needs.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M4 supply pins to the core's M5 straps
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# Tiles: M6 supply pins to the core's M7 straps
define_pdn_grid -name tile -macro -cells ags_tile -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
