# Spare cell modules of the tile, placed and fixed before global placement,
# with the spare ports on gates of the west column

source derivative/flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used_before [expr {[area_of [$block getInsts]] / $core_area}]

# Free spans of each row
# Rows were cut around the macros' keep-outs, so only taps and end cells
# stand in them so far. A span is a list of free intervals in DBU.
array set row_orient {}
array set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_orient($y) [$row getOrient]
  lappend free($y) [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [array names free]]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc take {y x0 x1} {
  global free
  set kept {}
  foreach interval $free($y) {
    lassign $interval a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend kept $interval
      continue
    }
    if {$a < $x0} {
      lappend kept [list $a $x0]
    }
    if {$x1 < $b} {
      lappend kept [list $x1 $b]
    }
  }
  set free($y) $kept
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[info exists free($y)]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

# Riser columns
# Cells with shapes on M2 may not overlap the M3 risers' via stacks (the
# placement check calls it a blocked layer), and the flops and XOR2 have such
# shapes. The VDD and VSS risers alternate every 2.7 um, closer than a module
# is wide, so these cells are packed between them with a site to spare.
set risers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M3"} continue
      lappend risers [list [expr {[$wire xMin] - $site_width}] [expr {[$wire xMax] + $site_width}]]
    }
  }
}
set risers [lsort -unique -index 0 -integer $risers]

proc uses_m2 {master} {
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] in {M2 V1}} {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] in {M2 V1}} {
          return 1
        }
      }
    }
  }
  return 0
}

# Masters of each module row
set masters {}
set module_width 0
foreach cells $spare_rows {
  set width 0
  set row_masters {}
  foreach cell $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
      error "spares: no master ${cell}_ASAP7_75t_L"
    }
    lappend row_masters [list $master [uses_m2 $master]]
    incr width [$master getWidth]
  }
  lappend masters $row_masters
  set module_width [expr {max($module_width, $width)}]
}
set module_rows [llength $spare_rows]
set module_reach [expr {$module_width + round(1.5 * $dbu)}]

# Cells of one row packed from left, clear of the risers where they must be;
# returns their left edges, or nothing if the row has no room there
proc pack_row {y left row_masters} {
  global free risers site_width module_reach core
  set origin [$core xMin]
  set x $left
  set places {}
  foreach entry $row_masters {
    lassign $entry master m2
    set width [$master getWidth]
    if {$m2} {
      foreach riser $risers {
        lassign $riser r0 r1
        if {$x < $r1 && $x + $width > $r0} {
          set x [expr {$origin + (($r1 - $origin + $site_width - 1) / $site_width) * $site_width}]
        }
      }
    }
    set inside 0
    foreach interval $free($y) {
      if {$x >= [lindex $interval 0] && $x + $width <= [lindex $interval 1]} {
        set inside 1
        break
      }
    }
    if {!$inside || $x + $width - $left > $module_reach} {
      return {}
    }
    lappend places $x
    incr x $width
  }
  return $places
}

# Nearest place for a module whose centre should be at x, y (DBU)
# Row pairs are tried by vertical distance and left edges by horizontal
# distance, every five sites within 20 um, until no nearer place can remain.
proc nearest_place {x y} {
  global row_ys free masters module_width module_rows row_height site_width core dbu
  set origin [$core xMin]
  set pairs {}
  for {set index 0} {$index + $module_rows <= [llength $row_ys]} {incr index} {
    set bottom [lindex $row_ys $index]
    set top [lindex $row_ys [expr {$index + $module_rows - 1}]]
    if {$top - $bottom != ($module_rows - 1) * $row_height} continue
    lappend pairs [list [expr {abs($bottom + $module_rows * $row_height / 2 - $y)}] $bottom]
  }
  set centre [expr {$origin + (($x - $module_width / 2 - $origin) / $site_width) * $site_width}]
  set step [expr {5 * $site_width}]
  set steps [expr {round(20.0 * $dbu / $step)}]
  set best ""
  set best_cost 0
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair dy bottom
    if {$best ne "" && $dy >= $best_cost} break
    for {set k 0} {$k <= 2 * $steps} {incr k} {
      set offset [expr {($k + 1) / 2 * $step * ($k % 2 ? -1 : 1)}]
      set cost [expr {$dy + abs($offset)}]
      if {$best ne "" && $cost >= $best_cost} break
      set left [expr {$centre + $offset}]
      set layout {}
      set row_y $bottom
      foreach row_masters $masters {
        set places [pack_row $row_y $left $row_masters]
        if {$places eq ""} break
        lappend layout [list $row_y $places]
        incr row_y $row_height
      }
      if {[llength $layout] == $module_rows} {
        set best $layout
        set best_cost $cost
        break
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free place for a module near [microns $x] [microns $y]"
  }
  return [list $best $best_cost]
}

# Clock nets, as the ports drive them before the tree is built
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on port $name"
  }
  return [$bterm getNet]
}
set clock_net(core_clk) [port_net core_clk]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "spares: no scan_en net"
}

# One module: its cells in rows from the bottom, the tie nets, and the flops
# on the ungated clock and scan_en. Inputs on tied-high masters take the
# TIEHI net, every other input the TIELO net. SI is left to the stitch.
proc insert_module {name layout clock} {
  global block masters row_orient spare_tied_high clock_net scan_enable
  set zero [odb::dbNet_create $block ${name}_zero]
  set one [odb::dbNet_create $block ${name}_one]
  set insts {}
  set count [dict create]
  foreach row_masters $masters row $layout {
    lassign $row row_y places
    foreach entry $row_masters left $places {
      set master [lindex $entry 0]
      set cell [regsub {_ASAP7_75t_L$} [$master getName] {}]
      set kind [string tolower [regsub {x[0-9p]+$} $cell {}]]
      set kind [string map {sdfh flop} $kind]
      dict incr count $kind
      set inst [odb::dbInst_create $block $master ${name}_${kind}_[expr {[dict get $count $kind] - 1}]]
      $inst setOrient $row_orient($row_y)
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      take $row_y $left [expr {$left + [$master getWidth]}]
      lappend insts $inst
    }
  }
  foreach inst $insts {
    set cell [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$cell eq "TIEHIx1"} {
          $iterm connect $one
        } elseif {$cell eq "TIELOx1"} {
          $iterm connect $zero
        }
        continue
      }
      if {$cell eq "SDFHx1"} {
        if {$pin eq "CLK"} {
          $iterm connect $clock_net($clock)
        } elseif {$pin eq "D"} {
          $iterm connect $zero
        } elseif {$pin eq "SE"} {
          $iterm connect $scan_enable
        }
        continue
      }
      if {[lsearch -exact $spare_tied_high $cell] >= 0} {
        $iterm connect $one
      } else {
        $iterm connect $zero
      }
    }
    if {$cell ne "SDFHx1"} {
      $inst setDoNotTouch 1
    }
  }
  $zero setDoNotTouch 1
  $one setDoNotTouch 1
  return $insts
}

# Regular pattern
# The west strip is the free band left of the leftmost macro.
set macro_left [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_left [expr {min($macro_left, [[$inst getBBox] xMin])}]
  }
}
set columns [list [expr {([$core xMin] + $macro_left) / 2}]]
set span [expr {double([$core xMax] - $macro_left) / $spare_columns}]
for {set i 0} {$i < $spare_columns} {incr i} {
  lappend columns [expr {round($macro_left + ($i + 0.5) * $span)}]
}
set pitch [expr {double([$core dy]) / $spare_grid_rows}]
set modules {}
for {set j 0} {$j < $spare_grid_rows} {incr j} {
  set y [expr {round([$core yMax] - ($j + 0.5) * $pitch)}]
  set i 0
  foreach x $columns {
    lappend modules [list [format "spare_r%02d_c%d" $j $i] $x $y core_clk]
    incr i
  }
}

set spares {}
array set module_cells {}
puts "spares: module place (x y of its lower left corner, um), distance from the point asked for, clock"
foreach module $modules {
  lassign $module name x y clock
  lassign [nearest_place $x $y] layout moved
  set module_cells($name) [insert_module $name $layout $clock]
  lappend spares {*}$module_cells($name)
  lassign [lindex $layout 0] bottom places
  puts [format "spares: %-20s %8.3f %8.3f %6.2f %s" $name [microns [lindex $places 0]] [microns $bottom] [microns $moved] $clock]
}

# Spare ports
# Each spare port goes to the nearest module of the west column: spare_in[i]
# takes the input of one of its inverters, off the tie, and a tied
# spare_out[i] is driven by one of its NAND2s, whose inputs on TIEHI give the
# low level of the RTL. The synthesized driver of a tied spare_out[i], a
# buffer behind a tie cell, goes, and so does the same buffer in front of
# each scan_out[i], which the stitch would leave without a load. A spare
# output that the RTL drives from logic keeps its driver.
proc port_driver {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}
proc tie_buffer {inst} {
  if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set source [[$inst findITerm A] getNet]
  set driver [$source getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}
proc drop_tie_buffer {bterm} {
  set inst [port_driver $bterm]
  if {![tie_buffer $inst]} {
    error "spares: [$bterm getName] is not driven by a buffer behind a tie cell"
  }
  set source [[$inst findITerm A] getNet]
  set net [$bterm getNet]
  $bterm disconnect
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  return $source
}

set dropped 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    $bterm connect [drop_tie_buffer $bterm]
    incr dropped
  }
}

set west {}
foreach name [array names module_cells] {
  if {[regexp {^spare_r\d+_c0$} $name]} {
    lappend west $name
  }
}
array set taken {}
proc free_cell {module kind} {
  global module_cells taken
  foreach inst $module_cells($module) {
    if {[regexp "^${module}_${kind}_\\d+\$" [$inst getName]] && ![info exists taken([$inst getName])]} {
      set taken([$inst getName]) 1
      return $inst
    }
  }
  error "spares: module $module has no free $kind"
}
proc nearest_module {bterm modules} {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set best ""
  foreach module $modules {
    set box [[lindex $::module_cells($module) 0] getBBox]
    set distance [expr {abs([$box yMin] - [$pin yMin]) + abs([$box xMin] - [$pin xMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $module
      set best_distance $distance
    }
  }
  return $best
}
# Spare cells and their tie nets are dont_touch, which is lifted around the
# change.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  }
  $iterm connect $net
  $inst setDoNotTouch 1
}

for {set index 0} {$index < $spare_port_count} {incr index} {
  set port_in [$block findBTerm "spare_in\[$index\]"]
  set port_out [$block findBTerm "spare_out\[$index\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    error "spares: no spare_in\[$index\] or spare_out\[$index\] port"
  }

  set module [nearest_module $port_in $west]
  set inverter [free_cell $module inv]
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "spare_in_$index"]
    $port_in connect $net
  }
  rewire [$inverter findITerm A] $net

  if {![tie_buffer [port_driver $port_out]]} {
    puts "spares: spare_in\[$index\] on [$inverter getName]/A, spare_out\[$index\] driven by the RTL"
    continue
  }
  drop_tie_buffer $port_out
  incr dropped
  set module [nearest_module $port_out $west]
  set gate [free_cell $module nand2]
  set output [$gate findITerm Y]
  set net [odb::dbNet_create $block "spare_out_$index"]
  rewire $output $net
  $port_out connect $net
  puts "spares: spare_in\[$index\] on [$inverter getName]/A, spare_out\[$index\] from [$gate getName]/Y"
}
puts "spares: $dropped buffers between a tie cell and an output port removed"

global_connect

set used_after [expr {[area_of [$block getInsts]] / $core_area}]
puts [format "spares: %d modules, %d cells, %.1f um2; starting utilization %.2f%% without them and %.2f%% with them" \
  [llength $modules] [llength $spares] [area_of $spares] [expr {100 * $used_before}] [expr {100 * $used_after}]]

write_db $::env(OUT).odb
write_def $::env(OUT).def
