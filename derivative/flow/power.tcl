# Power grid of the tile: M1 and M2 rails, M3 risers, M6 collectors, M7
# spines beside the band as the tile's supply pins, M5 stripes over the macros

source derivative/flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Core grid
# Strap offsets count from the core's left edge to a strap's centre, so each
# spine group's first x in the frame is taken less the core's left edge.
# A group alternates VDD and VSS, and an odd count ends on VDD.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins [list $tile_spine_layer]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width $riser_width -pitch $riser_pitch -offset [expr {$riser_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $collector_width -pitch $collector_pitch -offset $collector_offset
foreach group $tile_spine_groups {
  lassign $group first count
  add_pdn_stripe -grid core -layer $tile_spine_layer -width $tile_spine_width -pitch [expr {2 * $tile_spine_step}] \
    -offset [expr {$first - $core_left}] -number_of_straps $count -starts_with POWER
}

# Vias, with the cut pitches of the flat grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6} -cut_pitch $via_pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list 0.34 $via_pitch]

# Macro grid
# M5 stripes cross the macros' M4 supply pins and meet the M6 collectors.
define_pdn_grid -name macros -macro -voltage_domains CORE -cells {fakeram.*} -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid macros -layer M5 -width $macro_stripe_width -pitch $macro_stripe_pitch -offset $macro_stripe_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch $via_pitch

pdngen -failed_via_report $::env(OUT).failed_vias.rpt

# Spines against the frame
# Every M7 supply shape must be one of the frame's spines, and none may reach
# into the band.
set expected {}
foreach group $tile_spine_groups {
  lassign $group first count
  for {set index 0} {$index < $count} {incr index} {
    lappend expected [format %.3f [expr {$first + $index * $tile_spine_step}]] [expr {$index % 2 ? "VSS" : "VDD"}]
  }
}
set found {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $tile_spine_layer} continue
      set x0 [expr {[$wire xMin] / double($dbu)}]
      set x1 [expr {[$wire xMax] / double($dbu)}]
      if {$x1 > $tile_band_left && $x0 < $tile_band_right} {
        error [format "power: %s spine from %.3f to %.3f um reaches into the band" $net_name $x0 $x1]
      }
      dict set found [format %.3f [expr {($x0 + $x1) / 2.0}]] $net_name
    }
  }
}
set expected_sorted [lsort -stride 2 -real -index 0 $expected]
set found_sorted [lsort -stride 2 -real -index 0 [dict get $found]]
if {$found_sorted ne $expected_sorted} {
  error "power: spines at {$found_sorted}, the frame asks {$expected_sorted}"
}
puts "power: [expr {[llength $expected] / 2}] spines on $tile_spine_layer as the frame gives them"

write_db $::env(OUT).odb
write_def $::env(OUT).def
