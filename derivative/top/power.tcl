# Power grid of the top: M1 and M2 rails, M3 risers and M6 collectors in the
# strip and the channels, M8 and M9 mesh over the whole die, landing on the
# tiles' M7 supply pins

source flow/settings.tcl
source derivative/top/settings.tcl
source derivative/flow/tile_frame.tcl
source flow/libraries.tcl
read_db $::env(IN).odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh phase from the bump rows, as in the flat block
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
# The top has no M7 supply, so the buses keep their M7 tracks over the band.
# Cells in the strip and the channels reach the mesh through the risers'
# stacks and the collectors.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The risers stand on a pitch of twelve call chain pins, each halfway
# between two pins of the tiles' call chain, because their via stacks beside
# the north and south edges' call pins broke spacing at the pins that they
# met on the flat block's 5.4 um pitch. On sixteen pins the feedthrough's
# input registers in the north channel dropped 2.0% with both levels flat;
# on eight, a scan flop no longer fits between two risers' stacks.
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set tile_left [expr {[[[$block findInst "tiles\[0\].u_tile"] getBBox] xMin] / double($dbu)}]
set top_riser_pitch [expr {12 * $tile_call_pitch}]
set first_riser [expr {$tile_left + $tile_call_first_x + $tile_call_pitch / 2.0}]
set riser_offset [expr {fmod($first_riser - $core_left + 100 * $top_riser_pitch, $top_riser_pitch)}]
add_pdn_stripe -grid core -layer M3 -width $riser_width -pitch $top_riser_pitch -offset $riser_offset
add_pdn_stripe -grid core -layer M6 -width $collector_width -pitch $mesh_pitch -offset $collector_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -pitch $top_pitch -offset $top_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6} -cut_pitch $via_pitch
add_pdn_connect -grid core -layers {M3 M8} -cut_pitch $via_pitch -max_rows $riser_rows
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch $via_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The mesh lands on each tile's M7 supply pins where an M8 strap of the same
# net crosses them: the spines beside the band and the minimum-width lines on
# the trunk tap pins' tracks in it.
define_pdn_grid -name tiles -macro -voltage_domains CORE -cells [list $tile_master]
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch $via_pitch

pdngen -failed_via_report $::env(OUT).failed_vias.rpt

# Stacks at the tiles' edges
# The channels' risers run up to a tile's edge, and where an M8 strap
# crosses that edge the riser's stack to it ends within spacing of the
# tile's obstructions (M7 spacing at tile 0's south edge with a 14-row
# channel, 40 nm from the tile's M7 blockage, where a via's 90 nm pad wants
# 72 nm, and M4 and M5 at tile 0's north edge with a 24-row channel). Such
# stacks, whose metal up to M7 comes within tile_via_clearance of a tile's
# blockage on the same layer, and the fill patches that went with them, are
# taken out; the riser keeps its vias to the collectors and other straps.
set clearance [expr {round($tile_via_clearance * $dbu)}]
set blockages {}
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set box [$inst getBBox]
  lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set rect [odb::Rect]
    $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
    $transform apply $rect
    lappend blockages [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
proc near_tile {box} {
  global blockages clearance tile_spine_layer tile_boxes
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    return 0
  }
  lassign [$box getViaXY] x y
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $tile_spine_layer] getRoutingLevel]} continue
    set name [$layer getName]
    set over 0
    foreach tile $tile_boxes {
      lassign $tile left bottom right top
      if {$x + [$shape xMax] > $left && $x + [$shape xMin] < $right && $y + [$shape yMax] > $bottom && $y + [$shape yMin] < $top} {
        set over 1
      }
    }
    if {$over} continue
    set x0 [expr {$x + [$shape xMin] - $clearance}]
    set y0 [expr {$y + [$shape yMin] - $clearance}]
    set x1 [expr {$x + [$shape xMax] + $clearance}]
    set y1 [expr {$y + [$shape yMax] + $clearance}]
    foreach blockage $blockages {
      lassign $blockage blocked left bottom right top
      if {$blocked eq $name && $x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} {
        return 1
      }
    }
  }
  return 0
}
proc below_m8 {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [expr {[[$via getBottomLayer] getRoutingLevel] < 8}]
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set stacks {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [below_m8 $box] && [near_tile $box]} {
        lappend stacks [$box getViaXY]
      }
    }
    foreach box [$swire getWires] {
      set drop 0
      if {[$box isVia]} {
        set drop [expr {[below_m8 $box] && [lsearch -exact $stacks [$box getViaXY]] >= 0}]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        foreach point $stacks {
          lassign $point x y
          if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
            set drop 1
          }
        }
      }
      if {$drop} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "power: $removed via and fill shapes taken out within $tile_via_clearance um of a tile"

write_db $::env(OUT).odb
write_def $::env(OUT).def
