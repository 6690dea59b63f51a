# Floorplan and scan rules held against a placed design

source flow/settings.tcl
read_db $::env(IN).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "check %-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline and utilization
# The floorplan is sized at the scan netlist, and placement repair and the
# scan_en tree may add up to eight points on top.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used [expr {($cell_area + $macro_area) / $core_area}]
set ratio [expr {double([$die dy]) / [$die dx]}]
verdict outline [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
  [format "die %.2f x %.2f um, height over width %.3f" [microns [$die dx]] [microns [$die dy]] $ratio]
set spare_area 0.0
foreach cell $cells {
  if {[string match spare_* [$cell getName]]} {
    set master [$cell getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
verdict utilization [expr {$used >= $utilization - 0.01 && $used <= $utilization + 0.08}] \
  [format "%.1f%% of %.0f um2 (cells and taps %.0f, macros %.0f), %.1f%% without the spare cells" \
    [expr {100 * $used}] $core_area $cell_area $macro_area [expr {100 * ($used - $spare_area / $core_area)}]]

# Spare cells
# Every module is complete and fixed, its flops hang on an ungated clock
# port, the hub has its core_clk and hclk modules, and every register of the
# design has a module centre within reach.
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : $spare_reach}]
set module_cells [llength [concat {*}$spare_rows]]
array set members {}
array set centre_x {}
array set centre_y {}
set problems {}
foreach cell $cells {
  set name [$cell getName]
  if {![regexp {^(spare_.+)_[a-z0-9]+_\d+$} $name -> module]} continue
  lappend members($module) $cell
  set box [$cell getBBox]
  lappend centre_x($module) [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend centre_y($module) [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$cell getPlacementStatus] ne "FIRM"} {
    lappend problems "$name is [$cell getPlacementStatus]"
  }
  if {[string match SDF* [[$cell getMaster] getName]]} {
    set net [[$cell findITerm CLK] getNet]
    set ports [expr {$net eq "NULL" ? {} : [lmap bterm [$net getBTerms] {$bterm getName}]}]
    if {[lsearch -exact {core_clk hclk} [lindex $ports 0]] < 0} {
      lappend problems "$name is not clocked from a clock port"
    } elseif {[string match spare_hub_fabric* $name] != ([lindex $ports 0] eq "hclk")} {
      lappend problems "$name is on [lindex $ports 0]"
    }
  }
}
set modules [array names members]
set hub_core [llength [lsearch -all $modules spare_hub_core*]]
set hub_fabric [llength [lsearch -all $modules spare_hub_fabric*]]
foreach module $modules {
  if {[llength $members($module)] != $module_cells} {
    lappend problems "$module has [llength $members($module)] cells"
  }
  set centre_x($module) [expr {[tcl::mathop::+ {*}$centre_x($module)] / [llength $centre_x($module)]}]
  set centre_y($module) [expr {[tcl::mathop::+ {*}$centre_y($module)] / [llength $centre_y($module)]}]
}
if {$hub_core < 4 || $hub_fabric < 2} {
  lappend problems "the hub has $hub_core core_clk and $hub_fabric hclk modules"
}
set farthest 0.0
set farthest_name ""
foreach cell $cells {
  set name [$cell getName]
  if {[string match spare_* $name] || ![string match SDF* [[$cell getMaster] getName]]} continue
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach module $modules {
    set distance [expr {hypot($x - $centre_x($module), $y - $centre_y($module))}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne "" && $nearest > $farthest} {
    set farthest $nearest
    set farthest_name $name
  }
}
if {[llength $modules] == 0} {
  lappend problems "no spare modules"
} elseif {[microns $farthest] > $reach} {
  lappend problems [format "%s is %.1f um from the nearest module" $farthest_name [microns $farthest]]
}
verdict spares [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : [format "%d modules of %d cells (%d core_clk and %d hclk at the hub), %.1f um2, every register within %.1f um of one" \
    [llength $modules] $module_cells $hub_core $hub_fabric $spare_area [microns $farthest]]}]

# Keep-outs: no cell in a macro's halo
set intruders 0
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {[$box xMin] - $halo_dx}]
  set right [expr {[$box xMax] + $halo_dx}]
  set bottom [expr {[$box yMin] - $halo_dy}]
  set top [expr {[$box yMax] + $halo_dy}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $left && [$cell_box xMin] < $right && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
      incr intruders
    }
  }
}
set unplaced [llength [lmap cell $cells {expr {[$cell isPlaced] ? [continue] : $cell}}]]
verdict keep-outs [expr {$intruders == 0 && $unplaced == 0}] "$intruders cells inside macro halos, $unplaced cells unplaced"

# Macro columns and orientation
# Every macro stands upright, R0 with its pins on the west edge or MY with
# them on the east edge, and its pin edge faces a channel at least
# channel_least wide. A lane's window buffers, pair and unary tables share one
# row, lane 0 is topmost, each metric store reaches into its lane's row, the
# hub channel holds no macro and the west strip is at least strip_least wide.
set wrong {}
array set row_bottom {}
array set row_top {}
array set row_depth {}
array set metric_span {}
set lanes 0
set macro_left [$core xMax]
foreach macro $macros {
  set name [string map {\\ {}} [$macro getName]]
  if {![regexp {^lanes\[(\d+)\]\.u_lane\.(u_\w+)\.u_sram$} $name -> lane role]} {
    lappend wrong "$name is no lane macro"
    continue
  }
  set lanes [expr {max($lanes, $lane + 1)}]
  set box [$macro getBBox]
  set macro_left [expr {min($macro_left, [$box xMin])}]
  set pin_left ""
  set pin_right ""
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set pin_left [expr {$pin_left eq "" ? [$pin xMin] : min($pin_left, [$pin xMin])}]
    set pin_right [expr {$pin_right eq "" ? [$pin xMax] : max($pin_right, [$pin xMax])}]
  }
  set orient [$macro getOrient]
  if {$orient eq "R0" && $pin_right - [$box xMin] <= 0.1 * $dbu} {
    set reach_from [$box xMin]
    set reach_to [$core xMin]
  } elseif {$orient eq "MY" && [$box xMax] - $pin_left <= 0.1 * $dbu} {
    set reach_from [$box xMax]
    set reach_to [$core xMax]
  } else {
    lappend wrong "$name is $orient and its pins are not on one side edge"
    continue
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {$orient eq "R0" && [$other_box xMax] <= [$box xMin]} {
      set reach_to [expr {max($reach_to, [$other_box xMax])}]
    } elseif {$orient eq "MY" && [$other_box xMin] >= [$box xMax]} {
      set reach_to [expr {min($reach_to, [$other_box xMin])}]
    }
  }
  if {abs($reach_to - $reach_from) < ($channel_least - 0.01) * $dbu} {
    lappend wrong [format "%s faces %.2f um of channel" $name [microns [expr {abs($reach_to - $reach_from)}]]]
  }
  if {$role eq "u_metric"} {
    set metric_span($lane) [list [$box yMin] [$box yMax]]
    continue
  }
  set row_bottom($lane) [expr {[info exists row_bottom($lane)] ? min($row_bottom($lane), [$box yMin]) : [$box yMin]}]
  set row_top($lane) [expr {[info exists row_top($lane)] ? max($row_top($lane), [$box yMax]) : [$box yMax]}]
  set row_depth($lane) [expr {[info exists row_depth($lane)] ? max($row_depth($lane), [$box dy]) : [$box dy]}]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![info exists row_top($lane)] || ![info exists metric_span($lane)]} {
    lappend wrong "lane $lane lacks a macro"
    continue
  }
  if {$row_top($lane) - $row_bottom($lane) > $row_depth($lane) + 0.1 * $dbu} {
    lappend wrong "the macros of lane $lane are not in one row"
  }
  if {$lane > 0 && [info exists row_top([expr {$lane - 1}])] && $row_top($lane) >= $row_bottom([expr {$lane - 1}])} {
    lappend wrong "lane $lane is not below lane [expr {$lane - 1}]"
  }
  lassign $metric_span($lane) bottom top
  if {$top <= $row_bottom($lane) || $bottom >= $row_top($lane)} {
    lappend wrong "the metric store of lane $lane is off its lane's row"
  }
}
set hub [expr {$lanes / 2 - 1}]
if {$hub >= 0 && [info exists row_bottom($hub)] && [info exists row_top([expr {$hub + 1}])]} {
  set hub_top $row_bottom($hub)
  set hub_bottom $row_top([expr {$hub + 1}])
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMax] > $hub_bottom && [$box yMin] < $hub_top} {
      lappend wrong "[$macro getName] lies in the hub channel"
    }
  }
}
set strip [expr {[microns [expr {$macro_left - [$core xMin]}]] - $halo_x}]
if {$strip < $strip_least} {
  lappend wrong [format "the west strip is %.2f um" $strip]
}
verdict macros [expr {[llength $wrong] == 0 && [llength $macros] == 5 * $lanes && $lanes > 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 3] "; "] : [format "%d macros in %d lanes, west strip %.2f um" [llength $macros] $lanes $strip]}]

# Pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side none
  }
  switch -glob $name {
    ft_in_* { set wanted north }
    ft_out_* - win_* { set wanted south }
    call_* { set wanted east }
    default { set wanted west }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name on $side"
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] "; "] : "[llength [$block getBTerms]] ports on their edges"}]

# Routing layers
# Signals stay on M1 to M7, the layer that the locked limits name.
set limits [read [open signoff/antshrike_bc.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
set top_signal [lindex [split $signal_layers -] end]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]} {
      lappend high [$net getName]
      break
    }
  }
}
verdict layers [expr {$top_signal eq $limit_layer && [llength $high] == 0}] \
  "flow signal layers $signal_layers, limit $limit_layer, [llength $high] signals above it"

# Scan chains
# Each chain is followed from scan_in through SI to scan_out. Every scan flop
# is on exactly one chain, the chains differ by one flop at most, a lockup
# latch stands at each change of clock, and no chain ends on a synchronizer's
# first stage.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      foreach input [[$pin getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Scan inputs and scan_out ports behind a net, also through the buffers and
# inverters that repair put in
proc scan_successors {net} {
  global scan_flop lockup_latch
  set outputs {}
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend outputs [$bterm getName]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {($master eq $scan_flop && $pin eq "SI") || ($master eq $lockup_latch && $pin eq "D")} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return [list $outputs $found]
}

set scan_total 0
foreach cell $cells {
  if {[[$cell getMaster] getName] eq $scan_flop} {
    incr scan_total
  }
}
set problems {}
set lengths {}
set seen 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "chain $chain has no scan_in"
    continue
  }
  set net [$port getNet]
  set length 0
  set last_clock ""
  set last_flop ""
  set latched 0
  set ended 0
  for {set step 0} {$step < 2 * $scan_total + 2} {incr step} {
    lassign [scan_successors $net] outputs next
    if {[llength $outputs]} {
      set ended [expr {$outputs eq [list "scan_out\[$chain\]"] ? 1 : -1}]
      break
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend problems "chain $chain forks after [$last_flop getName]"
      }
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[[$inst getMaster] getName] eq $lockup_latch} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$last_clock ne "" && $clock ne $last_clock && !$latched} {
      lappend problems "chain $chain changes clock at [$inst getName] without a lockup latch"
    }
    set latched 0
    set last_clock $clock
    set last_flop $inst
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$ended != 1} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last_flop ne "" && [string match *first_stage* [$last_flop getName]]} {
    lappend problems "chain $chain ends on the synchronizer stage [$last_flop getName]"
  }
  lappend lengths $length
  incr seen $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
if {$spread < 0 || $spread > 1} {
  lappend problems "chain lengths $lengths are not balanced within one"
}
if {$seen != $scan_total} {
  lappend problems "$seen of $scan_total scan flops are on chains"
}
verdict chains [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "$scan_chains chains of [lsort -unique -integer $lengths] flops, $scan_total scan flops"}]

set plain 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  }
}
verdict scan-flops [expr {$plain == 0}] "$plain flops without scan"

if {$failures} {
  error "check: $failures of the floorplan and scan rules fail"
}
puts "check: every floorplan and scan rule holds"
