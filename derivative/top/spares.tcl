# Spare cell modules of the top, placed and fixed before global placement

source flow/settings.tcl
source derivative/top/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {[info exists ::env(SPARE_GROUPS)]} {
  set spare_groups [dict merge $spare_groups $::env(SPARE_GROUPS)]
}

# Module procs of the flat block
# The flat block's stage is frozen with its releases, so its procs are read
# from the script itself rather than copied: the modules keep its cells,
# names, ties and riser rule.
set script [open flow/spares.tcl]
set command ""
foreach line [split [read $script] \n] {
  append command $line \n
  if {![info complete $command]} continue
  if {[regexp {^proc (take|uses_m2|pack_row|nearest_place|insert_module|port_net) } $command]} {
    eval $command
  }
  set command ""
}
close $script
foreach name {take uses_m2 pack_row nearest_place insert_module port_net} {
  if {[info procs $name] eq ""} {
    error "spares: no proc $name in flow/spares.tcl"
  }
}

# Regions
set core [$block getCoreArea]
foreach k {0 1 2 3} {
  set tile($k) [$block findInst "tiles\[$k\].u_tile"]
  if {$tile($k) eq "NULL"} {
    error "spares: no instance tiles\[$k\].u_tile"
  }
  set tile_box($k) [$tile($k) getBBox]
}
set tile_left [$tile_box(0) xMin]
set strip_x [expr {([$core xMin] + $tile_left) / 2}]

proc region {x y} {
  global tile_box tile_left
  if {$y >= [$tile_box(0) yMax]} {
    return north
  } elseif {$y <= [$tile_box(3) yMin]} {
    return south
  } elseif {$x < $tile_left} {
    return strip
  } elseif {$y >= [$tile_box(1) yMax]} {
    return upper
  } elseif {$y >= [$tile_box(2) yMax]} {
    return hub
  }
  return lower
}

# Top registers
# Flops and latches outside the tiles. Only the bus port registers are
# placed yet, so the first global placement is run apart on this stage's
# input, as the next stage will run it, and gives every register its place.
# It cannot run here: timing-driven placement keeps the buffers of its
# repair.
set registers {}
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    error "spares: no instance [get_full_name $cell]"
  }
  if {[[$inst getMaster] getName] ne $tile_master} {
    lappend registers $inst
  }
}

set trial $::env(OUT)_trial
set trial_log [file join [file dirname $::env(OUT)] logs [file tail $trial].log]
exec env IN=$::env(IN) OUT=$trial STAGE=flow/global_place.tcl {*}$::env(LAYOUT) derivative/top/stage.tcl > $trial_log 2>@1
set places [dict create]
set file [open $trial.def]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)} $line -> name master status x y]} {
    dict set places $name [list $x $y]
  }
}
close $file

# Global placement leaves some registers over the tiles, where no row is, so
# the trial's places are legalized here, as the placement stage will, and
# then undone.
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} continue
  set name [$inst getName]
  if {![dict exists $places $name]} {
    error "spares: $name is not placed in $trial.def"
  }
  lappend unplaced [list $inst {*}[$inst getLocation]]
  $inst setLocation {*}[dict get $places $name]
  $inst setPlacementStatus PLACED
}
detailed_placement
array set register_at {}
foreach inst $registers {
  set box [$inst getBBox]
  set register_at([$inst getName]) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach entry $unplaced {
  lassign $entry inst x y
  $inst setLocation $x $y
  $inst setPlacementStatus NONE
}
puts "spares: [llength $registers] top registers, placed by the trial in $trial.def and legalized; [llength $unplaced] cells unplaced again"

proc registers_like {patterns} {
  global registers
  set found {}
  foreach inst $registers {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc registers_in {name} {
  global registers register_at
  lmap inst $registers {expr {[region {*}$register_at([$inst getName])] eq $name ? $inst : [continue]}}
}

# Free spans of each row
# Rows under the tiles are cut; taps, end cells, the bus port registers and
# their repeaters are placed, and the modules take only what they leave.
array set row_orient {}
array set free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_orient([$box yMin]) [$row getOrient]
  lappend free([$box yMin]) [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [array names free]]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[info exists free($y)]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

# Riser columns, as in the flat block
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
set module_cells [llength [concat {*}$spare_rows]]

# Module places
# Each module takes the free place nearest its point at once, so that the
# next one sees it taken. Its centre is the mean of its cells' centres.
set modules {}
array set centre {}
proc reserve {name x y clock} {
  global modules centre masters row_height
  lassign [nearest_place $x $y] layout moved
  set sum_x 0
  set sum_y 0
  set count 0
  foreach row_masters $masters row $layout {
    lassign $row row_y places
    foreach entry $row_masters left $places {
      set width [[lindex $entry 0] getWidth]
      take $row_y $left [expr {$left + $width}]
      incr sum_x [expr {$left + $width / 2}]
      incr sum_y [expr {$row_y + $row_height / 2}]
      incr count
    }
  }
  set centre($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  lappend modules [list $name $layout $clock $moved]
}

proc nearest {inst} {
  global centre register_at
  lassign $register_at([$inst getName]) x y
  set best ""
  foreach {name point} [array get centre] {
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  return $best
}

# A group's modules share the span of its registers along its longer side,
# each at the middle of its share and at the registers' median across it.
# The group takes the fewest modules in its range that, where they find
# room, bring every one of its registers within spare_aim.
proc share_points {insts count} {
  global register_at
  set xs [lmap inst $insts {lindex $register_at([$inst getName]) 0}]
  set ys [lmap inst $insts {lindex $register_at([$inst getName]) 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - $x0 >= [tcl::mathfunc::max {*}$ys] - $y0}]
  if {$wide} {
    set along $xs
    set across $ys
    set start $x0
  } else {
    set along $ys
    set across $xs
    set start $y0
  }
  set span [expr {[tcl::mathfunc::max {*}$along] - $start}]
  set points {}
  for {set k 0} {$k < $count} {incr k} {
    set low [expr {$start + $span * $k / double($count)}]
    set high [expr {$start + $span * ($k + 1) / double($count)}]
    set share {}
    foreach a $along b $across {
      if {$a >= $low && $a <= $high} {
        lappend share $b
      }
    }
    if {$share eq ""} {
      set share $across
    }
    set middle [lindex [lsort -integer $share] [expr {[llength $share] / 2}]]
    set point [expr {round(($low + $high) / 2)}]
    lappend points [expr {$wide ? [list $point $middle] : [list $middle $point]}]
  }
  return $points
}

proc share_out {group prefix clock insts} {
  global free modules centre register_at aim spare_groups
  lassign [dict get $spare_groups $group] least most
  if {[llength $insts] == 0} {
    if {$least > 0} {
      error "spares: no registers for the $group modules"
    }
    return
  }
  set saved [list [array get free] $modules [array get centre]]
  for {set count [expr {max($least, 1)}]} {$count <= $most} {incr count} {
    array unset free
    array set free [lindex $saved 0]
    set modules [lindex $saved 1]
    array unset centre
    array set centre [lindex $saved 2]
    set names {}
    foreach point [share_points $insts $count] {
      set name $prefix[llength $names]
      reserve $name {*}$point $clock
      lappend names $name
    }
    set far 0
    foreach inst $insts {
      lassign $register_at([$inst getName]) x y
      set near [tcl::mathfunc::min {*}[lmap name $names {
        expr {hypot($x - [lindex $centre($name) 0], $y - [lindex $centre($name) 1])}}]]
      set far [expr {max($far, $near)}]
    }
    if {$far <= $aim} break
  }
}

# Hub
# Its core registers and AHB slave stand at the channel's west end and spill
# into the strip, and the call merge at its east end.
set aim [expr {round($spare_aim * $dbu)}]
share_out hub_core spare_hub_core core_clk [registers_like {u_control_hub.u_core_registers.*}]
share_out hub_fabric spare_hub_fabric hclk [registers_like {u_control_hub.u_ahb_slave.*}]
share_out merge spare_merge core_clk [registers_like {u_call_merge.*}]

# Channels between and beyond the tiles
# Their registers are the buses' port registers and the trunk's credit
# registers, east of the strip.
foreach channel {north upper lower south} {
  set insts [lmap inst [registers_in $channel] {expr {[string match u_call_merge.* [$inst getName]] ? [continue] : $inst}}]
  share_out $channel spare_$channel core_clk $insts
}

# Strip
# The configuration bus's registers run the strip's length. A sweep from the
# south puts a module where the lowest register still beyond spare_aim is
# just within it. Where a tile's spare outputs are near enough, that tile's
# module takes the place, within spare_tile_slide of the outputs' middle;
# a tile that the sweep does not reach gets its module there.
array set anchor {}
for {set k 0} {$k < 4} {incr k} {
  set ys {}
  foreach iterm [$tile($k) getITerms] {
    if {[string match {spare_out*} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$ys eq ""} {
    error "spares: tile $k has no spare_out pins"
  }
  set anchor($k) [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
set slide [expr {round($spare_tile_slide * $dbu)}]
set strip_registers [registers_in strip]
set half_width [expr {$strip_x - [$core xMin]}]
set step [expr {round(sqrt($aim ** 2 - $half_width ** 2))}]
set added 0
set pending {0 1 2 3}
while {1} {
  set lowest ""
  foreach inst $strip_registers {
    if {[lindex [nearest $inst] 1] <= $aim} continue
    set y [lindex $register_at([$inst getName]) 1]
    if {$lowest eq "" || $y < $lowest} {
      set lowest $y
    }
  }
  if {$lowest eq ""} break
  set taken ""
  foreach k $pending {
    set y [expr {min($anchor($k) + $slide, $lowest + $step)}]
    if {$y >= max($anchor($k) - $slide, $lowest - $step)} {
      set taken $k
      break
    }
  }
  if {$taken ne ""} {
    reserve spare_tile$taken $strip_x $y core_clk
    set pending [lsearch -all -inline -not $pending $taken]
  } elseif {$added < $spare_strip_most} {
    reserve spare_strip$added $strip_x [expr {$lowest + $step}] core_clk
    incr added
  } else {
    break
  }
}
foreach k $pending {
  reserve spare_tile$k $strip_x $anchor($k) core_clk
}

# Reach
# Every register's nearest module; the stage fails where one is farther than
# spare_limit.
array set served {}
array set farthest {}
set distances {}
foreach inst $registers {
  lassign [nearest $inst] name distance
  lappend served($name) $inst
  if {![info exists farthest($name)] || $distance > $farthest($name)} {
    set farthest($name) $distance
  }
  lappend distances [list $inst $distance $name]
}
set distances [lsort -real -decreasing -index 1 $distances]
set worst [lindex $distances 0]
set over_reach [llength [lmap entry $distances {expr {[microns [lindex $entry 1]] > $spare_reach ? 1 : [continue]}}]]
set over_limit [llength [lmap entry $distances {expr {[microns [lindex $entry 1]] > $spare_limit ? 1 : [continue]}}]]
foreach entry [lrange $distances 0 [expr {min($over_reach, 10) - 1}]] {
  lassign $entry inst distance name
  lassign $register_at([$inst getName]) x y
  puts [format "spares: %s at (%.1f %.1f) in the %s is %.1f um from %s" [string map {\\ {}} [$inst getName]] \
    [microns $x] [microns $y] [region $x $y] [microns $distance] $name]
}

# Spare flops beside the core registers
set core_registers [registers_like {u_control_hub.u_core_registers.*}]
set hub_flops 0
foreach module $modules {
  lassign $module name layout clock
  if {$clock ne "core_clk"} continue
  lassign $centre($name) x y
  foreach inst $core_registers {
    lassign $register_at([$inst getName]) rx ry
    if {[microns [expr {hypot($x - $rx, $y - $ry)}]] <= $spare_reach} {
      incr hub_flops [llength [lsearch -all [concat {*}$spare_rows] SDF*]]
      break
    }
  }
}

puts "spares: module, clock, lower left corner (um), centre (um), region, cells, distance from its point (um), registers nearest to it, farthest of them (um)"
foreach module $modules {
  lassign $module name layout clock moved
  lassign [lindex $layout 0] bottom places
  lassign $centre($name) x y
  set count [expr {[info exists served($name)] ? [llength $served($name)] : 0}]
  set far [expr {[info exists farthest($name)] ? [microns $farthest($name)] : 0.0}]
  puts [format "spares: %-18s %-8s %8.3f %8.3f  %8.3f %8.3f  %-5s %2d %6.2f %5d %6.1f" $name $clock \
    [microns [lindex $places 0]] [microns $bottom] [microns $x] [microns $y] [region $x $y] $module_cells [microns $moved] $count $far]
}
puts [format "spares: %d modules, %d of them filling the strip between the tiles' and the hub's; %d core_clk spare flops within %.0f um of the core registers" \
  [llength $modules] $added $hub_flops $spare_reach]
puts [format "spares: worst register %s at %.1f um from the nearest module; %d of %d registers over %.0f um, %d over %.0f um" \
  [string map {\\ {}} [[lindex $worst 0] getName]] [microns [lindex $worst 1]] $over_reach [llength $registers] $spare_reach $over_limit $spare_limit]
if {$over_limit} {
  error [format "spares: %d registers farther than %.0f um from every module, the worst %s at %.1f um" \
    $over_limit $spare_limit [string map {\\ {}} [[lindex $worst 0] getName]] [microns [lindex $worst 1]]]
}
if {$hub_flops < $spare_hub_flops} {
  error "spares: $hub_flops core_clk spare flops beside the hub's core registers, under $spare_hub_flops"
}

# Modules
set clock_net(core_clk) [port_net core_clk]
set clock_net(hclk) [port_net hclk]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "spares: no scan_en net"
}

set spares {}
foreach module $modules {
  lassign $module name layout clock
  lappend spares {*}[insert_module $name $layout $clock]
}
global_connect
puts "spares: [llength $spares] cells inserted and fixed"

write_db $::env(OUT).odb
write_def $::env(OUT).def
