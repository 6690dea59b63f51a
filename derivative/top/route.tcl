# Filler cells and detailed route of the top
# As the flat block's, but the buses' nets get route guides of their own: a
# straight M7 column on the bit's track from its driver to its farthest
# load, and a link in the driver's or load's row across to it. From the
# global router's guides the detailed router took other tracks over the
# tiles and jogged on M6 in the four um channels, and left 1,510 violations.

source flow/settings.tcl
source derivative/top/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
foreach corner {slow fast} {
  read_liberty -corner $corner [set ::env(TILE_LIB_[string toupper $corner])]
}
set ::clock_tree_built 1
source flow/modes.tcl
source $platform/setRC.tcl

filler_placement -prefix FILLER_ $fill_cells
check_placement

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $::env(OUT).congestion.rpt -allow_congestion
write_guides $::env(OUT).global.guide

set block [ord::get_db_block]
set gcell 570
set stack {M1 M2 M3 M4 M5 M6 M7}

proc cell_of {value} {
  global gcell
  return [expr {($value / $gcell) * $gcell}]
}

# Guides of one bus net
proc bus_guides {net} {
  global gcell stack tile_master
  set boxes {}
  set column ""
  set ends {}
  set cells {}
  set steps {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
      set column $x
      # The pin is entered from the channel at its outer end, where the
      # wire steps over from the track beside it on M6.
      set tile_box [[$iterm getInst] getBBox]
      if {[$box yMax] >= [$tile_box yMax]} {
        set outside [cell_of [expr {[$box yMax] + $gcell / 2}]]
      } else {
        set outside [cell_of [expr {[$box yMin] - $gcell / 2}]]
      }
      lappend steps $outside
      lappend ends $outside
    } else {
      lappend cells [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
      lappend ends [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$column eq ""} {
    # A feedthrough net: its repeater stands under the bit's track.
    foreach iterm [$net getITerms] {
      if {[string match bus_feedthrough_* [[$iterm getInst] getName]]} {
        set box [$iterm getBBox]
        set column [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set x0 [cell_of $column]
  set low [cell_of [tcl::mathfunc::min {*}$ends]]
  set high [expr {[cell_of [tcl::mathfunc::max {*}$ends]] + $gcell}]
  lappend boxes [list $x0 $low [expr {$x0 + $gcell}] $high M7]
  foreach step $steps {
    lappend boxes [list [expr {$x0 - $gcell}] $step [expr {$x0 + 2 * $gcell}] [expr {$step + $gcell}] M6]
  }
  foreach cell $cells {
    lassign $cell x y
    set cx [cell_of $x]
    set cy [cell_of $y]
    foreach layer $stack {
      lappend boxes [list $cx $cy [expr {$cx + $gcell}] [expr {$cy + $gcell}] $layer]
    }
    lappend boxes [list [expr {min($cx, $x0)}] $cy [expr {max($cx, $x0) + $gcell}] [expr {$cy + $gcell}] M6]
  }
  return $boxes
}

set bus_nets {}
foreach inst [$block getInsts] {
  if {![string match bus_* [$inst getName]]} continue
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set bus_nets [$net getName] $net
    }
  }
}

set in [open $::env(OUT).global.guide]
set out [open $::env(OUT).guide w]
set skipping 0
while {[gets $in line] >= 0} {
  if {$skipping} {
    if {$line eq ")"} {
      set skipping 0
    }
    continue
  }
  if {[dict exists $bus_nets $line]} {
    set skipping 1
    continue
  }
  puts $out $line
}
close $in
dict for {name net} $bus_nets {
  puts $out $name
  puts $out "("
  foreach box [bus_guides $net] {
    puts $out [join $box " "]
  }
  puts $out ")"
}
close $out
puts "route: [dict size $bus_nets] bus nets guided straight"
read_guides $::env(OUT).guide

# Bus wires over the tiles
# The router enters a pin once and never runs through it, and left to itself
# it took its neighbours' tracks beside the tiles' tap pins (1,774
# violations). So each trunk bit gets its wire beforehand: on the track east
# of its tap pins over the tiles, stepping onto the pin's track in the
# channel at each pin's outer end, and each feedthrough bit a straight wire
# on its track. The router keeps sound wires and joins the cells to them.
set tech [ord::get_db_tech]
set via67 [$tech findVia VIA67]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set track [expr {round(0.064 * [$block getDbUnitsPerMicron])}]
set reach [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set step_out [expr {round(0.2 * [$block getDbUnitsPerMicron])}]

foreach k {0 1 2 3} {
  set tile_box($k) [[$block findInst "tiles\[$k\].u_tile"] getBBox]
}

# A wire on x from y0 up to y1 on M7, with a step at each (y, pin x) to the
# pin's end at pin y
proc bus_wire {net x y0 y1 steps} {
  global m6 m7 via67
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m7 ROUTED
  $encoder addPoint $x $y0
  set joins {}
  foreach step [lsort -integer -index 0 $steps] {
    lassign $step y pin_x pin_y
    lappend joins [list [$encoder addPoint $x $y] $y $pin_x $pin_y]
  }
  $encoder addPoint $x $y1
  foreach join $joins {
    lassign $join junction y pin_x pin_y
    $encoder newPath $junction ROUTED
    $encoder addTechVia $via67
    $encoder addPoint $pin_x $y
    $encoder addTechVia $via67
    $encoder addPoint $pin_x $pin_y
  }
  $encoder end
}

# Each wire runs from the row of its lowest cell pin to that of its highest
# on the bit's track, the trunk's on the track east of its tap pins, and
# steps onto a tap pin's track at the pin's outer end: a mirrored tile's
# pins face south, an upright tile's north.
proc feedthrough_port {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current in $seen} continue
    lappend seen $current
    foreach iterm [$current getITerms] {
      set cell [string map {\\ {}} [[$iterm getInst] getName]]
      if {[regexp {^u_feedthrough\.out_(valid|data)(\[\d+\])?\$} $cell -> field bit]} {
        return ft_out_$field$bit
      }
      if {[string match bus_feedthrough_* $cell]} {
        foreach pin {A Y} {
          lappend queue [[[$iterm getInst] findITerm $pin] getNet]
        }
      }
    }
  }
  return ""
}

set wires 0
dict for {name net} $bus_nets {
  set pin_x ""
  set steps {}
  set ends {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $tile_master} {
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set tile [$inst getBBox]
      if {[$inst getOrient] eq "MX"} {
        lappend steps [list [expr {[$tile yMin] - $step_out}] $pin_x [expr {[$tile yMin] + $reach}]]
      } else {
        lappend steps [list [expr {[$tile yMax] + $step_out}] $pin_x [expr {[$tile yMax] - $reach}]]
      }
    } else {
      lappend ends [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  foreach step $steps {
    lappend ends [lindex $step 0]
  }
  if {$pin_x ne ""} {
    set x [expr {$pin_x + $track}]
  } else {
    # The feedthrough's track is that of its port pins, found by following
    # the bit's repeaters to its south port register.
    set port [feedthrough_port $net]
    if {$port eq ""} {
      error "route: no feedthrough port for $name"
    }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  bus_wire $net $x [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends] $steps
  incr wires
}
puts "route: $wires bus wires laid over the tiles"

# The buses are routed first, so that they keep their columns.
detailed_route -top_routing_layer $route_top_layer -output_drc $::env(OUT).drc.rpt -verbose 1 \
  -first_nets [dict keys $bus_nets]

write_db $::env(OUT).odb
write_def $::env(OUT).def
