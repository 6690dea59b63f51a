# Power grid: M1 and M2 rails, M8 and M9 mesh

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core mesh
# Thin M3 risers join the rails to the M8 straps at a wide pitch, because
# pdngen joins a layer only to the next one of the grid. M4 to M7 carry no
# supply straps, so they stay free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width $riser_width -pitch $riser_pitch -offset [expr {$riser_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M8}
# The deck wants wider cut spacing on V8 than pdngen's default array.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# Upright macros carry their M4 supply pins along M8, so M5 stripes cross
# them and reach the M8 straps through via stacks. The stripes keep clear of
# both pin edges. The halo, as wide as the row cut, keeps the M3 risers'
# stacks off the macro edges. Without it a riser met an M8 strap across a
# macro edge and its stack collided with the macro stripe's.
define_pdn_grid -name macros -macro -voltage_domains CORE -cells {fakeram.*} -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid macros -layer M5 -width $macro_stripe_width -pitch $macro_stripe_pitch -offset $macro_stripe_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8}

pdngen -failed_via_report $::env(OUT).failed_vias.rpt

write_db $::env(OUT).odb
write_def $::env(OUT).def
