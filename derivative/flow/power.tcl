# Power grid of the tile: M1 and M2 rails, M3 risers, M6 collectors, M7
# spines beside the band and minimum-width M7 lines on the trunk tap pins'
# tracks in it as the tile's supply pins, M5 stripes over the macros

source derivative/flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Core grid
# Strap offsets count from the core's left edge to a strap's centre, so each
# spine group's first x in the frame is taken less the core's left edge.
# A group alternates VDD and VSS, and an odd count ends on VDD.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins [list $tile_spine_layer]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width $riser_width -pitch $riser_pitch -offset [expr {$riser_pitch / 4}]

# Risers at the macros' keep-out edges
# A row beside a macro starts at the keep-out's edge, and its first cells
# drew their supply along up to 4.6 um of M1 and M2 rail to the nearest
# riser of their net: the tile's worst VSS point was a clock buffer there.
# A VSS and a VDD riser stand just outside each edge, unless a riser of the
# regular pattern is already that close.
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set regular {}
for {set x [expr {$core_left + $riser_pitch / 4}]} {$x < $core_right} {set x [expr {$x + $riser_pitch / 2}]} {
  lappend regular $x
}
set edge_risers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach {edge outward} [list [expr {[$box xMin] / double($dbu) - $halo_x}] -1 [expr {[$box xMax] / double($dbu) + $halo_x}] 1] {
    foreach {net offset} [list VSS $edge_riser_offset VDD [expr {$edge_riser_offset + $edge_riser_step}]] {
      set x [expr {$edge + $outward * $offset}]
      if {$x - $riser_width < $core_left || $x + $riser_width > $core_right} continue
      set near 0
      foreach other [concat $regular [dict values $edge_risers]] {
        if {abs($other - $x) < $edge_riser_step - 0.01} {
          set near 1
        }
      }
      if {!$near} {
        dict set edge_risers [format %.3f_%s $x $net] $x
        add_pdn_stripe -grid core -layer M3 -width $riser_width -pitch $riser_pitch -offset [expr {$x - $core_left}] \
          -number_of_straps 1 -nets $net
      }
    }
  }
}
puts "power: [dict size $edge_risers] risers at the macros' keep-out edges"
add_pdn_stripe -grid core -layer M6 -width $collector_width -pitch $collector_pitch -offset $collector_offset
foreach group $tile_spine_groups {
  lassign $group first count
  add_pdn_stripe -grid core -layer $tile_spine_layer -width $tile_spine_width -pitch [expr {2 * $tile_spine_step}] \
    -offset [expr {$first - $core_left}] -number_of_straps [expr {($count + 1) / 2}] -nets VDD
  add_pdn_stripe -grid core -layer $tile_spine_layer -width $tile_spine_width -pitch [expr {2 * $tile_spine_step}] \
    -offset [expr {$first + $tile_spine_step - $core_left}] -number_of_straps [expr {$count / 2}] -nets VSS
}
# Band supply lines on every other trunk tap pin's track
add_pdn_stripe -grid core -layer $tile_spine_layer -width $tile_band_line_width -pitch [expr {2 * $tile_band_line_step}] \
  -offset [expr {$tile_trunk_first_x - $core_left}] -number_of_straps [expr {($tile_band_line_count + 1) / 2}] -nets VDD
add_pdn_stripe -grid core -layer $tile_spine_layer -width $tile_band_line_width -pitch [expr {2 * $tile_band_line_step}] \
  -offset [expr {$tile_trunk_first_x + $tile_band_line_step - $core_left}] -number_of_straps [expr {$tile_band_line_count / 2}] -nets VSS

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

# The floorplan's M7 blockage over the band's body keeps the tile's wires
# off the band, and would keep the band lines off it too: it is lifted while
# the grid is built and laid again after.
set lifted {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $tile_spine_layer || [$box yMin] != 0} continue
  lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
if {[llength $lifted] != 1} {
  error "power: [llength $lifted] M7 blockages over the band's body, one expected"
}
pdngen -failed_via_report $::env(OUT).failed_vias.rpt

# M4 pads of the supply vias
# The macro grid's vias take the whole 96 nm height of an SRAM's M4 supply
# pin as their M4 pad, four times M4's minimum width, which M4.W.3 forbids.
# Over the pin the pad merges with the SRAM's metal; in a GDS whose SRAM
# cells are empty, as at a level above the tile, it stands alone. Each such
# via is redrawn with its pad shortened at the top by supply_via_m4_trim, to
# an odd multiple on the 24 nm grid that still encloses its cuts.
set m4 [$tech findLayer M4]
set m4_width [expr {round(0.024 * $dbu)}]
set trim [expr {round($supply_via_m4_trim * $dbu)}]
proc even_m4_height {height} {
  global m4_width
  return [expr {$height % $m4_width == 0 && $height / $m4_width % 2 == 0 && $height <= 20 * $m4_width}]
}
set trimmed_vias {}
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set todo {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      foreach shape [[$box getBlockVia] getBoxes] {
        if {[$shape getTechLayer] eq $m4 && [even_m4_height [expr {[$shape yMax] - [$shape yMin]}]]} {
          lappend todo $box
          break
        }
      }
    }
    foreach box $todo {
      set via [$box getBlockVia]
      set name [$via getName]
      if {$trim > 0 && ![dict exists $trimmed_vias $name]} {
        set new [odb::dbVia_create $block ${name}_m4trim]
        set pad_top {}
        set cut_top {}
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          set top [$shape yMax]
          if {$layer eq $m4} {
            set top [expr {$top - $trim}]
            set pad_top $top
          } elseif {[$layer getName] in {V3 V4}} {
            lappend cut_top $top
          }
          odb::dbBox_create $new $layer [$shape xMin] [$shape yMin] [$shape xMax] $top
        }
        foreach top $cut_top {
          if {$top + round(0.011 * $dbu) > $pad_top} {
            error "power: via $name's cut would lose its M4 enclosure with a pad shortened by $supply_via_m4_trim um"
          }
        }
        dict set trimmed_vias $name $new
      }
      if {$trim > 0} {
        lassign [$box getViaXY] x y
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire [dict get $trimmed_vias $name] $x $y $type
        incr trimmed
      }
    }
  }
}
# Check: no supply via keeps an M4 pad of an even multiple of the width.
set even {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      foreach shape [[$box getBlockVia] getBoxes] {
        set height [expr {[$shape yMax] - [$shape yMin]}]
        if {[$shape getTechLayer] eq $m4 && [even_m4_height $height]} {
          dict incr even [format "%s with a %d nm pad" [[$box getBlockVia] getName] [expr {round($height * 1000.0 / $dbu)}]]
        }
      }
    }
  }
}
if {[dict size $even]} {
  set found [join [lmap {kind count} $even {format "%d of %s" $count $kind}] ", "]
  error "power: supply vias with M4 pads of an even multiple of 24 nm in height (M4.W.3): $found"
}
puts "power: $trimmed supply vias redrawn with shortened M4 pads ([dict keys $trimmed_vias]); none keeps an M4 pad of an even multiple of 24 nm"

# The blockage goes back as the floorplan lays it beside the pins: one
# blockage a free track between two lines, as wide as a wire, and the band
# on either side of the lines, 0.1 um off them as wide metal wants.
lassign [lindex $lifted 0] body_left body_bottom body_right body_top
set m7 [$tech findLayer $tile_spine_layer]
set half [expr {round($tile_band_line_width / 2.0 * $dbu)}]
set clearance [expr {round(0.1 * $dbu)}]
set m7_pitch [expr {round(0.064 * $dbu)}]
set first [expr {round($tile_trunk_first_x * $dbu)}]
set step [expr {round($tile_band_line_step * $dbu)}]
set last [expr {$first + ($tile_band_line_count - 1) * $step}]
odb::dbObstruction_create $block $m7 $body_left $body_bottom [expr {$first - $half - $clearance}] $body_top
odb::dbObstruction_create $block $m7 [expr {$last + $half + $clearance}] $body_bottom $body_right $body_top
for {set x $first} {$x < $last} {incr x $step} {
  for {set track [expr {$x + $m7_pitch}]} {$track < $x + $step} {incr track $m7_pitch} {
    odb::dbObstruction_create $block $m7 [expr {$track - $half}] $body_bottom [expr {$track + $half}] $body_top
  }
}

# Spines and band lines against the frame
# Every M7 supply shape must be one of the frame's spines beside the band or
# one of its band lines, each spanning the core from bottom to top.
set expected {}
foreach group $tile_spine_groups {
  lassign $group first count
  for {set index 0} {$index < $count} {incr index} {
    lappend expected [format %.3f [expr {$first + $index * $tile_spine_step}]] [expr {$index % 2 ? "VSS" : "VDD"}]
  }
}
set expected [concat $expected [tile_band_lines]]
set core [$block getCoreArea]
set found {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $tile_spine_layer} continue
      set x0 [expr {[$wire xMin] / double($dbu)}]
      set x1 [expr {[$wire xMax] / double($dbu)}]
      set width [expr {$x1 - $x0}]
      set in_band [expr {$x1 > $tile_band_left && $x0 < $tile_band_right}]
      if {$in_band && abs($width - $tile_band_line_width) > 1e-6} {
        error [format "power: %s M7 shape from %.3f to %.3f um in the band is not a band line" $net_name $x0 $x1]
      }
      if {!$in_band && abs($width - $tile_spine_width) > 1e-6} {
        error [format "power: %s M7 shape from %.3f to %.3f um beside the band is not a spine" $net_name $x0 $x1]
      }
      if {[$wire yMin] > [$core yMin] || [$wire yMax] < [$core yMax]} {
        error [format "power: %s M7 shape at %.3f um does not span the core" $net_name [expr {($x0 + $x1) / 2.0}]]
      }
      set centre [format %.3f [expr {($x0 + $x1) / 2.0}]]
      if {[dict exists $found $centre]} {
        error "power: two M7 supply shapes at $centre um"
      }
      dict set found $centre $net_name
    }
  }
}
set expected_sorted [lsort -stride 2 -real -index 0 $expected]
set found_sorted [lsort -stride 2 -real -index 0 [dict get $found]]
if {$found_sorted ne $expected_sorted} {
  error "power: M7 supply at {$found_sorted}, the frame asks {$expected_sorted}"
}
puts "power: [expr {([llength $expected] - [llength [tile_band_lines]]) / 2}] spines and [expr {[llength [tile_band_lines]] / 2}] band lines on $tile_spine_layer as the frame gives them"

write_db $::env(OUT).odb
write_def $::env(OUT).def
