# Floorplan: outline, macro shelves, keep-outs and pins

source flow/settings.tcl
source flow/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Area of the scan netlist
# Every plain flop is counted at the size of its scan twin, because the swap
# follows the floorplan.
set scan_master [$db findMaster $scan_flop]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $plain_flop} {
    set master $scan_master
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline from utilization and aspect ratio
# The die is solved as w by 3w with the core inset by the margin. Taps are
# estimated from the row count and their spacing and the solution is repeated.
set site_master ""
foreach library [$db getLibs] {
  if {[set found [$library findSite $site]] ne "NULL"} {
    set site_master $found
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set tap_estimate 0.0
for {set round 0} {$round < 3} {incr round} {
  set core_area [expr {($cell_area + $tap_estimate + $macro_area) / $utilization}]
  set sum [expr {2.0 * $core_margin * ($aspect_ratio + 1.0)}]
  set die_width [expr {($sum + sqrt($sum ** 2 - 4.0 * $aspect_ratio * (4.0 * $core_margin ** 2 - $core_area))) / (2.0 * $aspect_ratio)}]
  set core_width [expr {$die_width - 2.0 * $core_margin}]
  set core_height [expr {$aspect_ratio * $die_width - 2.0 * $core_margin}]
  set rows [expr {int(round($core_height / $row_height))}]
  set tap_estimate [expr {$rows * (2 + $core_width / (2.0 * $tap_distance)) * $tap_area}]
}
set sites [expr {int(round($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $tap_estimate $macro_area $core_width $core_height]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Macros of each lane
# Instances are found by their path, lanes[i].u_lane.u_NAME.u_sram, and the
# lane count is taken from them.
array set macro_of {}
set lanes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^lanes\[(\d+)\]\.u_lane\.(u_\w+)\.u_sram$} $name -> lane role]} {
    error "floorplan: macro $name is not part of a lane"
  }
  set macro_of($lane,$role) $inst
  set lanes [expr {max($lanes, $lane + 1)}]
}
foreach lane [lsort -integer [lsort -unique [lmap key [array names macro_of] {lindex [split $key ,] 0}]]] {
  foreach role {u_wbuf0 u_wbuf1 u_pair u_metric u_unary} {
    if {![info exists macro_of($lane,$role)]} {
      error "floorplan: lane $lane has no $role macro"
    }
  }
}

# Shelf sizes
# Macros are turned by 90 degrees, so a macro's height becomes its length
# along the shelf.
proc turned {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getHeight]] [microns [$master getWidth]]]
}
lassign [turned $macro_of(0,u_wbuf0)] buffer_length buffer_depth
lassign [turned $macro_of(0,u_pair)] pair_length pair_depth
lassign [turned $macro_of(0,u_metric)] metric_length metric_depth
lassign [turned $macro_of(0,u_unary)] unary_length unary_depth
set upper_length [expr {2 * $buffer_length + $pair_length}]
set lower_length [expr {$metric_length + $unary_length}]
set shelf_length [expr {max($upper_length, $lower_length)}]
set upper_depth [expr {max($buffer_depth, $pair_depth)}]
set lower_depth [expr {max($metric_depth, $unary_depth)}]

# West strip and channels
# Every lane has a channel between its shelves and the hub channel sits at
# mid-height. All channels are equal and whole rows tall.
set strip [expr {$core_width - $shelf_length - $halo_x}]
set upper_rows [expr {int(ceil($upper_depth / $row_height - 1e-6))}]
set lower_rows [expr {int(ceil($lower_depth / $row_height - 1e-6))}]
set channel_rows [expr {($rows - $lanes * ($upper_rows + $lower_rows)) / ($lanes + 1)}]
set channel [expr {$channel_rows * $row_height}]
puts [format "floorplan: %d lanes, shelf %.2f um, west strip %.2f um, channels %.2f um" \
  $lanes $shelf_length $strip $channel]
if {$strip < $strip_least} {
  error [format "floorplan: the west strip is %.2f um, under %.2f um: the shelves of %.2f um do not fit a core %.2f um wide" \
    $strip $strip_least $shelf_length $core_width]
}
if {$channel < $channel_least} {
  error [format "floorplan: the channels are %.2f um, under %.2f um: %d lanes of %.2f um of shelves do not fit a core %.2f um tall" \
    $channel $channel_least $lanes [expr {$upper_depth + $lower_depth}] $core_height]
}

# Shelves against the east edge, lane 0 at the top
# Upper shelves are turned R90, so the pins face down into the lane channel.
# Lower shelves are turned R270, so the pins face up into the same channel.
# The unary table is aligned to the metric store's pin edge, and the pocket
# below it gets no rows.
# Macro pins on tracks
# The fakeram pins are 24 nm squares on M4. Turned, they fell between the M4
# tracks and off the M5 tracks, and the router found no access to them. Each
# macro is moved west, and towards its channel, by less than a pitch until
# its pins sit on both. The shelves are laid from the east and abut the next
# lane's shelves, so these moves never close a gap. Returns the macro's new
# left edge in microns.
proc snap_to_tracks {inst} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_origin x_count x_step
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_origin y_count y_step
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set box [$iterm getBBox]
  set x_shift [expr {((([$box xMin] + [$box xMax]) / 2 - $x_origin) % $x_step + $x_step) % $x_step}]
  set y_shift [expr {((([$box yMin] + [$box yMax]) / 2 - $y_origin) % $y_step + $y_step) % $y_step}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if {[$inst getOrient] eq "R270"} {
    set y_shift [expr {-(($y_step - $y_shift) % $y_step)}]
  }
  $inst setLocation [expr {$x - $x_shift}] [expr {$y - $y_shift}]
  return [microns [[$inst getBBox] xMin]]
}

set hub_after [expr {$lanes / 2 - 1}]
set pockets {}
set row_top $rows
for {set lane 0} {$lane < $lanes} {incr lane} {
  set upper_bottom [expr {$core_bottom + ($row_top - $upper_rows) * $row_height}]
  set lower_top [expr {$core_bottom + ($row_top - $upper_rows - $channel_rows) * $row_height}]
  set lower_bottom [expr {$lower_top - $lower_depth}]

  set x [expr {$core_right - $pair_length}]
  place_macro -macro_name [$macro_of($lane,u_pair) getName] -location [list $x $upper_bottom] -orientation R90 -exact
  set x [expr {[snap_to_tracks $macro_of($lane,u_pair)] - $buffer_length}]
  place_macro -macro_name [$macro_of($lane,u_wbuf1) getName] -location [list $x $upper_bottom] -orientation R90 -exact
  set x [expr {[snap_to_tracks $macro_of($lane,u_wbuf1)] - $buffer_length}]
  place_macro -macro_name [$macro_of($lane,u_wbuf0) getName] -location [list $x $upper_bottom] -orientation R90 -exact
  snap_to_tracks $macro_of($lane,u_wbuf0)

  set x [expr {$core_right - $unary_length}]
  place_macro -macro_name [$macro_of($lane,u_unary) getName] -location [list $x [expr {$lower_top - $unary_depth}]] -orientation R270 -exact
  set x [snap_to_tracks $macro_of($lane,u_unary)]
  lappend pockets [list $x $lower_bottom $core_right [expr {[microns [[$macro_of($lane,u_unary) getBBox] yMin]]}]]
  set x [expr {$x - $metric_length}]
  place_macro -macro_name [$macro_of($lane,u_metric) getName] -location [list $x $lower_bottom] -orientation R270 -exact
  snap_to_tracks $macro_of($lane,u_metric)

  set row_top [expr {$row_top - $upper_rows - $channel_rows - $lower_rows}]
  if {$lane == $hub_after} {
    set hub_top [expr {$core_bottom + $row_top * $row_height}]
    set row_top [expr {$row_top - $channel_rows}]
    set hub_bottom [expr {$core_bottom + $row_top * $row_height}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs around the macros
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach pocket $pockets {
    lassign $pocket left bottom right top
    if {[microns [$box xMin]] >= $left && [microns [$box yMin]] >= $bottom - $halo_y && [microns [$box yMax]] <= $top + $halo_y} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# Pins by edge
# The east and west pins are kept to the hub channel and its neighbourhood,
# where the port registers and the control hub sit. The clocks enter at the
# middle of the west edge.
set middle [expr {($hub_top + $hub_bottom) / 2.0}]
set west_reach [expr {2.0 * ($channel + $upper_depth + $lower_depth)}]
set_io_pin_constraint -pin_names [get_ports ft_in_*] -region top:*
set_io_pin_constraint -pin_names [get_ports {ft_out_* win_*}] -region bottom:*
set_io_pin_constraint -pin_names [get_ports call_*] -region [format "right:%.2f-%.2f" [expr {$hub_bottom + 0.5}] [expr {$hub_top - 0.5}]]
set_io_pin_constraint -pin_names [get_ports {core_clk hclk}] -region [format "left:%.2f-%.2f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
set_io_pin_constraint -pin_names [get_ports {core_rst_n hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* scan_* test_mode}] \
  -region [format "left:%.2f-%.2f" [expr {$middle - $west_reach}] [expr {$middle + $west_reach}]]
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

write_db $::env(OUT).odb
write_def $::env(OUT).def
