# Layers, repeaters, stations and routed worst slack of the three long buses

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1

# Parasitics ahead of the constraints
# The port budgets refer to the register nearest the mean clock arrival,
# which the constraints choose when they are read, so the wires are
# extracted first, as in sign-off. Sign-off's timer still reads the output
# ports about 40 ps better than this one with the same parasitics and
# reference register, because it takes the reference's late clock arrival
# where this one takes the early arrival with pessimism removed
# (ft_out_data[199] on r18: +49.0 ps here, +89.9 ps in sign-off).
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/modes.tcl
set_mode func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Macro columns and lane rows
# Every macro belongs to a lane (lanes[i].u_lane.u_NAME.u_sram). The metric
# stores of even and odd lanes stand in two columns of their own.
set macro_boxes {}
array set column_left {}
array set column_right {}
array set row_low {}
array set row_high {}
set lanes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^lanes\[(\d+)\]\.u_lane\.u_(\w+)\.u_sram$} [plain [$inst getName]] -> lane role]} {
    error "report_buses: macro [plain [$inst getName]] is not part of a lane"
  }
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set bottom [microns [$box yMin]]
  set right [microns [$box xMax]]
  set top [microns [$box yMax]]
  lappend macro_boxes [list $left $bottom $right $top]
  set lanes [expr {max($lanes, $lane + 1)}]
  if {$role eq "metric"} {
    set role [expr {$lane % 2 ? "odd metric" : "even metric"}]
  } else {
    set row_low($lane) [expr {[info exists row_low($lane)] ? min($row_low($lane), $bottom) : $bottom}]
    set row_high($lane) [expr {[info exists row_high($lane)] ? max($row_high($lane), $top) : $top}]
  }
  set column_left($role) [expr {[info exists column_left($role)] ? min($column_left($role), $left) : $left}]
  set column_right($role) [expr {[info exists column_right($role)] ? max($column_right($role), $right) : $right}]
}
if {[llength $macro_boxes] != 5 * $lanes || [array size column_left] != 6} {
  error "report_buses: [llength $macro_boxes] macros in [array size column_left] columns, expected five per lane for $lanes lanes in six columns"
}
set hub_lane [expr {$lanes / 2}]
set core [$block getCoreArea]
set slab [expr {[microns [$core dy]] / $lanes}]

set columns [lsort -real -index 1 [lmap role [array names column_left] {list $role $column_left($role) $column_right($role)}]]
set channel_names {{wbuf0 wbuf1} buffer {{even metric} {odd metric}} metric {pair unary} table}
set die [$block getDieArea]
set x_bands [list [list [microns [$die xMin]] [lindex $columns 0 1] "west strip"]]
# Columns that stand back to back take the narrow space between them.
foreach column $columns next [lrange $columns 1 end] {
  lassign $column role left right
  if {$next eq ""} {
    lappend x_bands [list $left $right "$role column"]
    continue
  }
  set channel ""
  foreach {roles name} $channel_names {
    if {[list $role [lindex $next 0]] eq $roles} {
      set channel "$name channel"
    }
  }
  if {$channel eq ""} {
    lappend x_bands [list $left [lindex $next 1] "$role column"]
  } else {
    lappend x_bands [list $left $right "$role column"]
    lappend x_bands [list $right [lindex $next 1] $channel]
  }
}
lappend x_bands [list [lindex $columns end 2] [microns [$die xMax]] "east edge"]

proc across_of {x} {
  global x_bands
  foreach band $x_bands {
    lassign $band left right name
    if {$x >= $left && $x < $right} {
      return $name
    }
  }
  error "report_buses: x = $x lies outside the die"
}

# Place of a point: the row or gap it lies in, and across the rows the
# channel or strip
proc place_of {x y} {
  global lanes hub_lane row_low row_high
  set across [across_of $x]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$y > $row_high($lane)} {
      if {$lane == 0} {
        set along "north of lane 0"
      } elseif {$lane == $hub_lane} {
        set along "hub gap [expr {$lane - 1}]/$lane"
      } else {
        set along "gap [expr {$lane - 1}]/$lane"
      }
      return [expr {$across eq "west strip" ? "$along, west strip" : $along}]
    }
    if {$y >= $row_low($lane)} {
      return "row $lane, $across"
    }
  }
  set along "south of lane [expr {$lanes - 1}]"
  return [expr {$across eq "west strip" ? "$along, west strip" : $along}]
}

proc pin_xy {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc short_master {master} {
  return [regsub {_ASAP7_\w+$} [$master getName] {}]
}

# Walk through repeaters
# From a register output or an input port, each net is followed through
# buffers and inverters to the first logic cell, register or output port.
# Branches that end only at scan inputs (SI, SE or a lockup latch) are
# dropped. Returns 1 when the net reaches a functional sink.
proc walk {bus segment net driver_xy driver_name} {
  global bus_nets hops
  set kept 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set xy [pin_xy $iterm]
    set name [plain [$inst getName]]
    if {$pin in {SI SE} || [string match DLL* [$master getName]]} continue
    if {[repeater $master]} {
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output $other
        }
      }
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      if {![walk $bus $segment [$output getNet] [pin_xy $output] $name]} continue
      note_repeater $bus $segment $inst $xy
    }
    set kept 1
    dict set hops($bus) "$driver_name $name" [list [hop $driver_xy $xy] [plain [$net getName]] $driver_name $name]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set kept 1
    dict set hops($bus) "$driver_name [$bterm getName]" [list [hop $driver_xy [pin_xy $bterm]] [plain [$net getName]] $driver_name [$bterm getName]]
  }
  if {$kept} {
    dict set bus_nets($bus) [$net getName] $net
  }
  return $kept
}

proc note_segment {bus segment} {
  global segments
  if {$segment ni $segments($bus)} {
    lappend segments($bus) $segment
  }
}

# Buffers whose name starts with hold are counted apart from the repeaters.
# The others are told apart by origin: synthesis names its cells _N_, the
# port buffers are input* and output*, and the rest come from the repair.
proc note_repeater {bus segment inst xy} {
  global repeaters hold_buffers
  set name [plain [$inst getName]]
  set master [short_master [$inst getMaster]]
  if {[string match hold* $name]} {
    dict set hold_buffers($bus) $name $master
    return
  }
  if {[regexp {^_\d+_$} $name]} {
    set origin synthesis
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    set origin port
  } else {
    set origin repair
  }
  dict set repeaters($bus) $name [list $master {*}$xy $segment $origin]
}

proc hop {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc registers {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp "^$pattern" [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    error "report_buses: no register matches $pattern"
  }
  return $found
}

proc walk_registers {bus segment pattern} {
  note_segment $bus $segment
  foreach inst [registers $pattern] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        walk $bus $segment [$iterm getNet] [pin_xy $iterm] [plain [$inst getName]]
      }
    }
  }
}

proc walk_ports {bus segment pattern} {
  global block
  note_segment $bus $segment
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]]} {
      walk $bus $segment [$bterm getNet] [pin_xy $bterm] [$bterm getName]
      incr count
    }
  }
  if {$count == 0} {
    error "report_buses: no input port matches $pattern"
  }
}

proc walk_paths {bus segment from to} {
  global block bus_nets hops repeaters
  note_segment $bus $segment
  set paths [find_timing_paths -path_delay max -from [get_cells $from] -to [get_cells $to] -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "report_buses: no timed path from $from to $to"
  }
  foreach path $paths {
    set start [plain [get_full_name [get_property $path startpoint]]]
    set end [plain [get_full_name [get_property $path endpoint]]]
    if {[string first [string trimright $from *] $start] != 0 || [string first [string trimright $to *] $end] != 0} {
      error "report_buses: path from $start to $end found for $from to $to"
    }
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set object [sta::sta_to_db_pin $pin]
      if {$object eq "NULL" || $object eq ""} {
        set object [$block findBTerm [get_full_name $pin]]
        if {$object eq "NULL"} {
          error "report_buses: pin [get_full_name $pin] is neither an instance pin nor a port"
        }
        set previous [list [pin_xy $object] [$object getName]]
        continue
      }
      set xy [pin_xy $object]
      set name [plain [[$object getInst] getName]]
      if {[get_property $pin direction] eq "input" && $previous ne ""} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set bus_nets($bus) [$net getName] $net
        set driver [lindex $previous 1]
        dict set hops($bus) "$driver $name" [list [hop [lindex $previous 0] $xy] [plain [$net getName]] $driver $name]
        set inst [$object getInst]
        if {[repeater [$inst getMaster]] && ![dict exists $repeaters($bus) [plain [$inst getName]]]} {
          note_repeater $bus $segment $inst $xy
        }
      }
      set previous [list $xy $name]
    }
  }
}

set buses {feedthrough window gather}
set bus_title(feedthrough) "feedthrough"
set bus_title(window) "window trunk and credits"
set bus_title(gather) "call gather"
foreach bus $buses {
  set count($bus) {}
  set bus_nets($bus) {}
  set repeaters($bus) {}
  set hold_buffers($bus) {}
  set hops($bus) {}
  set segments($bus) {}
}

walk_ports feedthrough "pins to north register" ft_in_*
walk_registers feedthrough "north to south register" {u_feedthrough\.north_}
walk_registers feedthrough "south register to pins" {u_feedthrough\.out_}

walk_ports window "pins to south register" win_*
walk_registers window "south register to lanes" {u_window_trunk\.lane_}
walk_registers window "credits to south register" {lanes\[\d+\]\.u_lane\.u_intake\.credit\$}
walk_registers window "credit register to pins" {u_window_trunk\.win_credit}

# The credit register feeds the reset gate of the south credit register
# before its long wire, so the path from each lane is added as well.
for {set lane 0} {$lane < $lanes} {incr lane} {
  walk_paths window "credits to south register" "lanes\[$lane\].u_lane.u_intake.credit*" u_window_trunk.win_credit*
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  walk_registers gather "station to station" "lanes\\\[$lane\\\]\\.u_station\\.out_"
}
walk_registers gather "merge to pins" {u_call_merge\.call_}
walk_ports gather "pins to merge" call_ready

# Paths between stations
# A ready is formed by logic in the station nearer the hub and enables the
# farther station's registers, and a beat may pass the receiving station's
# select logic before its long wire, so neither is found by a walk through
# repeaters alone. The nets and repeaters on the timing paths between
# neighbouring stations, one path to each endpoint, are added.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set farther [expr {$lane < $hub_lane ? $lane - 1 : $lane + 1}]
  if {$farther < 0 || $farther >= $lanes} continue
  walk_paths gather "readies" "lanes\[$lane\].u_station.*" "lanes\[$farther\].u_station.*"
  walk_paths gather "station to station" "lanes\[$farther\].u_station.*" "lanes\[$lane\].u_station.*"
}
foreach lane [list [expr {$hub_lane - 1}] $hub_lane] {
  walk_paths gather "readies" u_call_merge.* "lanes\[$lane\].u_station.*"
  walk_paths gather "station to station" "lanes\[$lane\].u_station.*" u_call_merge.*
}

# Routed length by layer
# Each wire segment is counted along its centre line. The part inside a
# macro's bounding box is over the macros, the part within a lane row's
# height but beside its macros is in the channels or the strip, and the rest
# lies in the gaps between the rows. The metric stores reach into the gaps,
# so their parts there are taken out of the gaps. Vias and the router's
# patches carry no length.
proc overlap {boxes x1 y1 x2 y2} {
  set length 0.0
  foreach box $boxes {
    lassign $box left bottom right top
    if {$y1 == $y2} {
      if {$y1 < $bottom || $y1 >= $top} continue
      set length [expr {$length + max(0.0, min($x2, $right) - max($x1, $left))}]
    } else {
      if {$x1 < $left || $x1 >= $right} continue
      set length [expr {$length + max(0.0, min($y2, $top) - max($y1, $bottom))}]
    }
  }
  return $length
}

set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set row_boxes {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend row_boxes [list $core_left $row_low($lane) $core_right $row_high($lane)]
}
set macro_gap_boxes {}
foreach box $macro_boxes {
  lassign $box left bottom right top
  set cuts [list $bottom $top]
  foreach row $row_boxes {
    foreach y [lmap index {1 3} {lindex $row $index}] {
      if {$y > $bottom && $y < $top} {
        lappend cuts $y
      }
    }
  }
  set cuts [lsort -real $cuts]
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set in_row 0
    foreach row $row_boxes {
      if {$middle > [lindex $row 1] && $middle < [lindex $row 3]} {
        set in_row 1
      }
    }
    if {!$in_row} {
      lappend macro_gap_boxes [list $left $low $right $high]
    }
  }
}

set gap_height [expr {$row_low(0) - $row_high(1)}]
for {set lane 1} {$lane < $lanes - 1} {incr lane} {
  set gap_height [expr {min($gap_height, $row_low($lane) - $row_high([expr {$lane + 1}]))}]
}

set kinds {total over channels gaps}
set shape [odb::dbShape]
foreach bus $buses {
  foreach kind $kinds {
    set measure($bus,$kind) {}
  }
  dict for {name net} $bus_nets($bus) {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "report_buses: bus net [plain $name] has no routed wire"
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [$shapes isPatch]} continue
      set layer [[$shape getTechLayer] getName]
      set left [microns [$shape xMin]]
      set bottom [microns [$shape yMin]]
      set right [microns [$shape xMax]]
      set top [microns [$shape yMax]]
      set width [expr {min($right - $left, $top - $bottom)}]
      if {$right - $left >= $top - $bottom} {
        set y [expr {($bottom + $top) / 2.0}]
        set line [list [expr {$left + $width / 2.0}] $y [expr {$right - $width / 2.0}] $y]
      } else {
        set x [expr {($left + $right) / 2.0}]
        set line [list $x [expr {$bottom + $width / 2.0}] $x [expr {$top - $width / 2.0}]]
      }
      lassign $line x1 y1 x2 y2
      set total [expr {$x2 - $x1 + $y2 - $y1}]
      set over [overlap $macro_boxes {*}$line]
      set in_rows [overlap $row_boxes {*}$line]
      set over_gaps [overlap $macro_gap_boxes {*}$line]
      set piece(total) $total
      set piece(over) $over
      set piece(channels) [expr {$in_rows - ($over - $over_gaps)}]
      set piece(gaps) [expr {$total - $in_rows - $over_gaps}]
      if {![info exists longest($bus,$layer)] || $total > $longest($bus,$layer)} {
        set longest($bus,$layer) $total
      }
      if {$total > $gap_height} {
        incr long_runs($bus,$layer)
      }
      if {$x1 == $x2 && $in_rows > 0.0} {
        set band [across_of $x1]
        if {![info exists beside($bus,$band,$layer)]} {
          set beside($bus,$band,$layer) 0.0
        }
        set beside($bus,$band,$layer) [expr {$beside($bus,$band,$layer) + $in_rows}]
      }
      foreach kind $kinds {
        if {![dict exists $measure($bus,$kind) $layer]} {
          dict set measure($bus,$kind) $layer 0.0
        }
        dict set measure($bus,$kind) $layer [expr {[dict get $measure($bus,$kind) $layer] + $piece($kind)}]
      }
    }
  }
  set length($bus) [::tcl::mathop::+ 0.0 {*}[dict values $measure($bus,total)]]
  if {$length($bus) == 0.0} {
    error "report_buses: bus $bus has no routed length"
  }
}

# Routed worst slack at the slow corner
set slack_rows {}
proc bus_slack {name from to} {
  global slack_rows
  set paths [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "report_buses: bus segment $name has no timed path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [plain [get_full_name [get_property $path startpoint]]]
  set end [plain [get_full_name [get_property $path endpoint]]]
  puts [format "bus %-26s worst setup slack %7.1f ps  %s -> %s" $name $slack $start $end]
  lappend slack_rows [list $name [format %.1f $slack] "``$start`` to ``$end``"]
}

bus_slack "feedthrough, pins to north register" [get_ports ft_in_*] [get_cells u_feedthrough.north_*]
bus_slack "feedthrough, north to south register" [get_cells u_feedthrough.north_*] [get_cells u_feedthrough.out_*]
bus_slack "feedthrough, south register to pins" [get_cells u_feedthrough.out_*] [get_ports ft_out_*]

bus_slack "window, pins to south register" [get_ports win_*] [get_cells u_window_trunk.lane_*]
bus_slack "window trunk, south register to lanes" [get_cells u_window_trunk.lane_*] [get_cells lanes*.u_lane.u_intake.intake_*]
bus_slack "credit return" [get_cells lanes*.u_lane.*credit*] [get_cells u_window_trunk.win_credit*]
bus_slack "credit register to pins" [get_cells u_window_trunk.win_credit*] [get_ports win_credit*]

bus_slack "call gather, lanes to stations" [get_cells lanes*.u_lane.*] [get_cells lanes*.u_station.*]
bus_slack "call gather, stations to lanes" [get_cells lanes*.u_station.*] [get_cells lanes*.u_lane.*]
bus_slack "call gather, station to station" [get_cells lanes*.u_station.*] [get_cells {lanes*.u_station.* u_call_merge.*}]
bus_slack "call gather, merge to pins" [get_cells u_call_merge.call_*] [get_ports call_*]

# Tables
# The bus plan includes each table by its start and end comments.
set tables [open $::env(TABLES) w]
puts $tables ".. Generated by make bus-report (flow/report_buses.tcl) from $::env(IN).odb, SHA-256 [string range [lindex [exec sha256sum $::env(IN).odb] 0] 0 15]; do not edit."

proc list_table {channel marker header rows} {
  puts $channel "\n.. $marker start\n\n.. list-table::\n   :header-rows: 1\n"
  foreach row [linsert $rows 0 $header] {
    set mark "*"
    foreach cell $row {
      puts $channel "   $mark - $cell"
      set mark " "
    }
  }
  puts $channel "\n.. $marker end"
}

proc thousands {value} {
  set digits [format %.0f $value]
  while {[regsub {^(-?\d+)(\d{3})} $digits {\1,\2} digits]} {}
  return $digits
}

proc share {part whole} {
  return [expr {$whole > 0 ? [format %.1f [expr {100.0 * $part / $whole}]] : "n/a"}]
}

# Layers
set rows {}
set routing_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
foreach bus $buses {
  foreach kind $kinds {
    set sum($kind) 0.0
  }
  foreach layer $routing_layers {
    if {![dict exists $measure($bus,total) $layer] && $layer ni {M2 M3 M4 M5 M6 M7}} continue
    foreach kind $kinds {
      set value($kind) [expr {[dict exists $measure($bus,$kind) $layer] ? [dict get $measure($bus,$kind) $layer] : 0.0}]
      set sum($kind) [expr {$sum($kind) + $value($kind)}]
    }
    set run [expr {[info exists longest($bus,$layer)] ? [format %.1f $longest($bus,$layer)] : "n/a"}]
    set runs [expr {[info exists long_runs($bus,$layer)] ? $long_runs($bus,$layer) : 0}]
    lappend rows [list $bus_title($bus) $layer [thousands $value(total)] [share $value(total) $length($bus)] \
      [share $value(over) $value(total)] [share $value(channels) $value(total)] [share $value(gaps) $value(total)] $run $runs]
    puts [format "bus %-12s %-3s %9.0f um: %7.0f over macros, %7.0f in channels, %7.0f in gaps" \
      $bus $layer $value(total) $value(over) $value(channels) $value(gaps)]
  }
  lappend rows [list $bus_title($bus) "all ([thousands [dict size $bus_nets($bus)]] nets)" [thousands $sum(total)] 100.0 \
    [share $sum(over) $sum(total)] [share $sum(channels) $sum(total)] [share $sum(gaps) $sum(total)] "" ""]
}
list_table $tables layers [list Bus Layer {Routed length (um)} {Share of the bus (%)} {Over macros (%)} {Beside macros in the rows (%)} \
  {In the gaps between rows (%)} {Longest segment (um)} [format "Segments longer than a gap (%.1f um)" $gap_height]] $rows

# Repeaters by segment
proc sizes {masters} {
  set listed {}
  foreach master [lsort -dictionary -unique $masters] {
    lappend listed "$master x [llength [lsearch -all -exact $masters $master]]"
  }
  return [expr {$listed eq {} ? "none" : [join $listed ", "]}]
}

set rows {}
foreach bus $buses {
  set by_segment {}
  dict for {name entry} $repeaters($bus) {
    lassign $entry master x y segment origin
    dict lappend by_segment $segment [list $master $origin]
  }
  foreach segment $segments($bus) {
    set cells [expr {[dict exists $by_segment $segment] ? [dict get $by_segment $segment] : {}}]
    set by_origin {}
    foreach origin {synthesis port repair} {
      lappend by_origin [llength [lsearch -all -exact -index 1 $cells $origin]]
    }
    lappend rows [list $bus_title($bus) $segment [llength $cells] {*}$by_origin [sizes [lmap cell $cells {lindex $cell 0}]]]
  }
  set hold_masters [dict values $hold_buffers($bus)]
  lappend rows [list $bus_title($bus) "hold buffers, every segment" [llength $hold_masters] "" "" "" [sizes $hold_masters]]
  puts "bus $bus: [dict size $repeaters($bus)] repeaters, [llength $hold_masters] hold buffers"
}
list_table $tables repeaters {Bus Segment Cells {From synthesis} {Port buffers} {From the repair} Sizes} $rows

# Repeater places, from north to south
set rows {}
set places {}
foreach bus $buses {
  dict for {name entry} $repeaters($bus) {
    lassign $entry master x y segment
    set place [place_of $x $y]
    dict incr count($bus) $place
    if {![dict exists $places $place] || [dict get $places $place] < $y} {
      dict set places $place $y
    }
  }
}
foreach {place y} [lsort -stride 2 -index 1 -real -decreasing $places] {
  set row [list $place]
  foreach bus $buses {
    lappend row [expr {[dict exists $count($bus) $place] ? [dict get $count($bus) $place] : 0}]
  }
  lappend rows $row
}
set row [list all]
foreach bus $buses {
  lappend row [thousands [dict size $repeaters($bus)]]
}
lappend rows $row
list_table $tables places [list Place {*}[lmap bus $buses {set bus_title($bus)}]] $rows

# Longest hops
# A hop runs from a driver pin to one of its load pins, measured as the
# Manhattan distance between the pin centres.
set rows {}
foreach bus $buses {
  set sorted [lsort -real -index 0 -decreasing [dict values $hops($bus)]]
  set long 0
  foreach entry $sorted {
    if {[lindex $entry 0] > $slab} {
      incr long
    }
  }
  lassign [lindex $sorted 0] distance net from to
  lappend rows [list $bus_title($bus) [thousands [llength $sorted]] [format %.1f $distance] "``$from`` to ``$to``" $long]
  puts [format "bus %-12s longest hop %.1f um on %s, %s to %s; %d of %d hops over %.1f um" $bus $distance $net $from $to $long [llength $sorted] $slab]
}
list_table $tables hops [list Bus Hops {Longest hop (um)} {Longest hop, from and to} [format "Hops over the lane pitch of %.1f um" $slab]] $rows

# Vertical bus wiring beside the macros
# The vertical length inside the lane rows of each channel, strip or column,
# divided by the rows' height, is the number of bus wires that run side by
# side there on average. Tracks are the band's width over the layer's pitch,
# before the power straps take their share.
set rows {}
set row_height 0.0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set row_height [expr {$row_height + $row_high($lane) - $row_low($lane)}]
}
foreach band $x_bands {
  lassign $band left right name
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} continue
    set layer_name [$layer getName]
    set wires {}
    set total 0.0
    foreach bus $buses {
      set side_by_side [expr {[info exists beside($bus,$name,$layer_name)] ? $beside($bus,$name,$layer_name) / $row_height : 0.0}]
      lappend wires [format %.0f $side_by_side]
      set total [expr {$total + $side_by_side}]
    }
    if {$total == 0.0} continue
    set tracks [expr {int(($right - $left) / [microns [$layer getPitch]])}]
    lappend rows [list $name [format %.1f [expr {$right - $left}]] $layer_name $tracks {*}$wires [format %.0f $total] [share $total $tracks]]
  }
}
list_table $tables beside [list Place {Width (um)} Layer Tracks {*}[lmap bus $buses {set bus_title($bus)}] All {Share of the tracks (%)}] $rows

# Stations
proc station_row {title pattern} {
  set xs {}
  set ys {}
  set places {}
  foreach inst [registers $pattern] {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend xs $x
    lappend ys $y
    dict incr places [place_of $x $y]
  }
  set count [llength $xs]
  set listed {}
  foreach {place number} [lsort -stride 2 -index 1 -integer -decreasing $places] {
    lappend listed "$place: $number"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [list $title $count \
    [format "%.1f to %.1f" [lindex $xs 0] [lindex $xs end]] \
    [format "%.1f to %.1f" [lindex $ys 0] [lindex $ys end]] \
    [format "%.1f, %.1f" [expr {[::tcl::mathop::+ {*}$xs] / $count}] [expr {[::tcl::mathop::+ {*}$ys] / $count}]] \
    [join $listed ", "]]
}

set rows {}
lappend rows [station_row "feedthrough north register" {u_feedthrough\.north_}]
lappend rows [station_row "feedthrough south register" {u_feedthrough\.out_}]
lappend rows [station_row "window south register" {u_window_trunk\.lane_}]
lappend rows [station_row "credit port register" {u_window_trunk\.win_credit}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend rows [station_row "lane $lane intake and credit registers" "lanes\\\[$lane\\\]\\.u_lane\\.u_intake\\.(intake_|credit\\$)"]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend rows [station_row "lane $lane gather station" "lanes\\\[$lane\\\]\\.u_station\\."]
}
lappend rows [station_row "call merge and port registers" {u_call_merge\.}]
list_table $tables stations {Registers Count {x (um)} {y (um)} {Centre x, y (um)} {Places (count)}} $rows

# Geometry that the places refer to
set rows {}
foreach band $x_bands {
  lassign $band left right name
  lappend rows [list $name [format "x %.1f to %.1f" $left $right]]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend rows [list "row $lane" [format "y %.1f to %.1f" $row_low($lane) $row_high($lane)]]
}
list_table $tables geometry {Place {Extent (um)}} $rows

list_table $tables slack {{Bus segment} {Worst slack (ps)} {Worst path}} $slack_rows
close $tables
