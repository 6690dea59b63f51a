# Power grid: M1 and M2 rails, M3 risers, M6 and M7 straps, M8 and M9 mesh

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh phase from the bump rows
# The chip's bump rows stand bump_pitch apart, centred on the die, and the
# M8 pitch divides that pitch. Every row gets a VDD strap just below its
# centre and a VSS strap just above, so a bump's current enters M8 under the
# bump instead of running along the thin M9 straps first. The M6 straps sit
# halfway between the M8 straps, clear of the risers' stacks to M8.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set bump_rows [expr {int($die_height / $bump_pitch)}]
set bump_first [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
if {abs($bump_pitch / $mesh_pitch - round($bump_pitch / $mesh_pitch)) > 1e-6} {
  error "power: the M8 pitch $mesh_pitch does not divide the bump pitch $bump_pitch"
}
set mesh_offset [expr {fmod($bump_first - $core_bottom + $mesh_pitch / 4.0 + 100 * $mesh_pitch, $mesh_pitch)}]
set collector_offset [expr {fmod($mesh_offset + $mesh_pitch / 4.0, $mesh_pitch)}]
puts [format "power: bump rows from %.3f um, M8 offset %.3f um, M6 offset %.3f um" $bump_first $mesh_offset $collector_offset]

# Core grid
# The M7 straps stand halfway between a VDD and a VSS riser, so the risers'
# stacks to M8 never meet an M7 strap of the other net.
# M9 is at its 2 um maximum width, so more straps are the only way to lower
# its resistance. At 6 um per net the straps of the two nets stand exactly
# the 1 um apart that wide M9 needs. The offset keeps the outer VDD strap at
# 144.16 um, over the output buffers in the south-east corner.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width $riser_width -pitch $riser_pitch -offset [expr {$riser_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $collector_width -pitch $mesh_pitch -offset $collector_offset
add_pdn_stripe -grid core -layer M7 -width $spine_width -pitch $spine_pitch -offset [expr {$spine_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -offset $top_offset

# Vias
# Stacked cuts are 0.08 um apart, because the deck wants 45 nm between V6
# cuts and pdngen packs them at 34. The risers' stacks to M8 keep to five
# rows, so that their M4 pads stay under 0.48 um across M4 and their M6
# pads under 0.64 um across M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6} -cut_pitch $via_pitch
add_pdn_connect -grid core -layers {M3 M8} -cut_pitch $via_pitch -max_rows $riser_rows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list 0.34 $via_pitch]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $via_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# Upright macros carry their M4 supply pins along M8, so M5 stripes cross
# them and reach the M8 straps through via stacks. The stripes keep clear of
# both pin edges. The halo, as wide as the row cut, keeps the M3 risers'
# stacks off the macro edges. Six rows of cuts keep the stacks' M6 pads
# 0.454 um tall, because seven give a 0.512 um edge, an even multiple of the
# M6 width that the deck refuses.
define_pdn_grid -name macros -macro -voltage_domains CORE -cells {fakeram.*} -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid macros -layer M5 -width $macro_stripe_width -pitch $macro_stripe_pitch -offset $macro_stripe_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch $via_pitch
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $via_pitch -max_rows $macro_rows

pdngen -failed_via_report $::env(OUT).failed_vias.rpt

write_db $::env(OUT).odb
write_def $::env(OUT).def
