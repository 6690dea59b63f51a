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

# Wide risers in the north channel
# The feedthrough's north registers and input buffers toggle with every
# beat, and the channel holds one VSS strap, so their current climbs the
# risers to it. With 90 nm risers the channel's VSS cells read 8.5 mV in
# our analysis under sign-off's model, and still 7.9 mV with ideal bumps
# over the channel; at 0.234 um, one of M3's allowed widths, 7.8 mV. The
# vias under the risers stay as they are.
set north_bottom [expr {[[[$block findInst "tiles\[0\].u_tile"] getBBox] yMax]}]
set widened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set risers {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M3" || [$box yMin] < $north_bottom} continue
      lappend risers $box
    }
    foreach box $risers {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set half [expr {round($north_riser_width * $dbu / 2)}]
      lassign [list [$box getTechLayer] [$box yMin] [$box yMax] [$box getWireShapeType]] layer bottom top type
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer [expr {$centre - $half}] $bottom [expr {$centre + $half}] $top $type
      incr widened
    }
  }
}
puts "power: $widened risers in the north channel drawn $north_riser_width um wide"

# Stacks at the tiles' edges
# The channels' risers run up to a tile's edge, and where an M8 strap
# crosses that edge the riser's stack to it ends within spacing of the
# tile's obstructions (M7 spacing at tile 0's south edge with a 14-row
# channel, 40 nm from the tile's M7 blockage, where a via's 90 nm pad wants
# 72 nm, and M4 and M5 at tile 0's north edge with a 24-row channel). Such
# stacks, whose metal up to M7 comes within tile_via_clearance of a tile's
# blockage on the same layer, lose the cuts that stand too close.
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
# A stack above or below a tile keeps the cuts that stand far enough from
# the tile's edge, with its pads cut back to enclose them as before; a stack
# beside a tile, or one left without a cut on some level, is taken out.
proc edge_of {x y} {
  global tile_boxes
  foreach tile $tile_boxes {
    lassign $tile left bottom right top
    if {$x <= $left || $x >= $right} continue
    if {$y > $top && $y - $top < 2000} {
      return [list above $top]
    }
    if {$y < $bottom && $bottom - $y < 2000} {
      return [list below $bottom]
    }
  }
  return {}
}
proc trimmed_via {via x y side limit {reach {}}} {
  global block trimmed_vias
  set cuts {}
  set metals {}
  foreach shape [$via getBoxes] {
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      lappend cuts $shape
    } else {
      lappend metals $shape
    }
  }
  set cut_low [tcl::mathfunc::min {*}[lmap cut $cuts {$cut yMin}]]
  set cut_high [tcl::mathfunc::max {*}[lmap cut $cuts {$cut yMax}]]
  set margin 0
  foreach metal $metals {
    set margin [expr {max($margin, $side eq "above" ? $cut_low - [$metal yMin] : [$metal yMax] - $cut_high)}]
  }
  set kept {}
  foreach cut $cuts {
    if {($side eq "above" && $y + [$cut yMin] - $margin >= $limit) || ($side eq "below" && $y + [$cut yMax] + $margin <= $limit)} {
      lappend kept $cut
    }
  }
  if {[llength $kept] == 0} {
    return NULL
  }
  if {[llength $kept] == [llength $cuts]} {
    return $via
  }
  set key "[$via getName]/$side/[llength $kept]/$reach"
  if {[dict exists $trimmed_vias $key]} {
    return [dict get $trimmed_vias $key]
  }
  set low [tcl::mathfunc::min {*}[lmap cut $kept {$cut yMin}]]
  set high [tcl::mathfunc::max {*}[lmap cut $kept {$cut yMax}]]
  set new [odb::dbVia_create $block "[$via getName]_[string index $side 0][llength $kept]_[dict size $trimmed_vias]"]
  if {$new eq "NULL"} {
    error "power: could not create a cut-back copy of via [$via getName]"
  }
  foreach metal $metals {
    set layer [$metal getTechLayer]
    set bottom [expr {$side eq "above" ? $low - ($cut_low - [$metal yMin]) : [$metal yMin]}]
    set top [expr {$side eq "below" ? $high + ([$metal yMax] - $cut_high) : [$metal yMax]}]
    if {[dict exists $reach [$layer getName]]} {
      set edge [expr {[dict get $reach [$layer getName]] - $y}]
      if {$side eq "above"} {
        set bottom [expr {min($bottom, max($edge, [$metal yMin]))}]
      } else {
        set top [expr {max($top, min($edge, [$metal yMax]))}]
      }
    }
    odb::dbBox_create $new $layer [$metal xMin] $bottom [$metal xMax] $top
  }
  foreach cut $kept {
    odb::dbBox_create $new [$cut getTechLayer] [$cut xMin] [$cut yMin] [$cut xMax] [$cut yMax]
  }
  dict set trimmed_vias $key $new
  return $new
}
set trimmed_vias [dict create]
set removed 0
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set stacks {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [below_m8 $box] && [near_tile $box]} {
        lappend stacks [$box getViaXY]
      }
    }
    set stacks [lsort -unique $stacks]

    # New vias of each stack, or none
    set plan [dict create]
    foreach point $stacks {
      lassign $point x y
      set edge [edge_of $x $y]
      set vias {}
      foreach box [$swire getWires] {
        if {![$box isVia] || ![below_m8 $box] || [$box getViaXY] ne $point} continue
        if {$edge eq ""} {
          set vias {}
          break
        }
        lassign $edge side tile_edge
        set limit [expr {$side eq "above" ? $tile_edge + $clearance : $tile_edge - $clearance}]
        set new [trimmed_via [$box getBlockVia] $x $y $side $limit]
        if {$new eq "NULL"} {
          set vias {}
          break
        }
        lappend vias $box $new
      }
      # The pads of one layer in a stack must merge into a rectangle, so a
      # cut-back pad reaches as far as the kept pads of the via beside it.
      if {[llength $vias] > 0} {
        set reach [dict create]
        foreach {box new} $vias {
          if {$new ne [$box getBlockVia]} continue
          foreach shape [$new getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getType] eq "CUT"} continue
            set pad_edge [expr {$side eq "above" ? $y + [$shape yMin] : $y + [$shape yMax]}]
            set name [$layer getName]
            if {![dict exists $reach $name] || ($side eq "above" && $pad_edge < [dict get $reach $name]) || ($side eq "below" && $pad_edge > [dict get $reach $name])} {
              dict set reach $name $pad_edge
            }
          }
        }
        set adjusted {}
        foreach {box new} $vias {
          if {$new ne [$box getBlockVia]} {
            set new [trimmed_via [$box getBlockVia] $x $y $side $limit [lsort -stride 2 -index 0 $reach]]
          }
          lappend adjusted $box $new
        }
        set vias $adjusted
      }
      dict set plan $point [list $edge $vias]
    }

    foreach point $stacks {
      lassign [dict get $plan $point] edge vias
      lassign $point x y
      if {[llength $vias] == 0} {
        foreach box [$swire getWires] {
          if {([$box isVia] && [below_m8 $box] && [$box getViaXY] eq $point) || \
              (![$box isVia] && [$box getWireShapeType] eq "DRCFILL" && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax])} {
            odb::dbSBox_destroy $box
            incr removed
          }
        }
        continue
      }
      lassign $edge side tile_edge
      set limit [expr {$side eq "above" ? $tile_edge + $clearance : $tile_edge - $clearance}]
      foreach {box new} $vias {
        if {$new eq [$box getBlockVia]} continue
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $new $x $y $type
        incr trimmed
      }
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} continue
        if {[$box xMin] > $x || $x > [$box xMax] || [$box yMin] > $y + 2000 || [$box yMax] < $y - 2000} continue
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$side eq "above" && $y0 < $limit} {
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $layer $x0 $limit $x1 [expr {max($y1, $limit + ($y1 - $y0))}] DRCFILL
          incr trimmed
        } elseif {$side eq "below" && $y1 > $limit} {
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire $layer $x0 [expr {min($y0, $limit - ($y1 - $y0))}] $x1 $limit DRCFILL
          incr trimmed
        }
      }
    }
  }
}
puts "power: $trimmed via and fill shapes cut back from a tile's edge"
puts "power: $removed via and fill shapes taken out within $tile_via_clearance um of a tile"

write_db $::env(OUT).odb
write_def $::env(OUT).def
