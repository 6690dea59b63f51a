# Floorplan: outline, macro columns, keep-outs and pins

source flow/settings.tcl
source flow/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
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
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach role {u_wbuf0 u_wbuf1 u_pair u_metric u_unary} {
    if {![info exists macro_of($lane,$role)]} {
      error "floorplan: lane $lane has no $role macro"
    }
  }
}
if {$lanes < 2} {
  error "floorplan: $lanes lane found, the hub channel needs a lane on either side"
}

# Macro sizes
proc size_of {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [size_of $macro_of(0,u_wbuf0)] buffer_width buffer_height
lassign [size_of $macro_of(0,u_pair)] pair_width pair_height
lassign [size_of $macro_of(0,u_metric)] metric_width metric_height
lassign [size_of $macro_of(0,u_unary)] unary_width unary_height
set row_depth [expr {max($buffer_height, $pair_height, $unary_height)}]

# Lane rows
# The core is cut into one slab per lane, lane 0 at the top, and each lane's
# window buffers, pair table and unary table stand in one row at the middle
# of its slab. The gaps between rows hold the lane logic, and the gap between
# the two middle lanes is the hub channel.
set slab [expr {$core_height / $lanes}]
set row_gap [expr {$slab - $row_depth}]
if {$row_gap < $channel_least} {
  error [format "floorplan: %d lane rows of %.2f um leave %.2f um between them in a core %.2f um tall, under %.2f um" \
    $lanes $row_depth $row_gap $core_height $channel_least]
}

proc on_row {y} {
  global core_bottom row_height
  return [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
}

array set row_bottom {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set row_bottom($lane) [on_row [expr {$core_top - ($lane + 0.5) * $slab - $row_depth / 2.0}]]
}
set hub_after [expr {$lanes / 2 - 1}]
set hub_top $row_bottom($hub_after)
set hub_bottom [expr {$row_bottom([expr {$hub_after + 1}]) + $row_depth}]

# Metric stores
# A metric store is two rows deep, so the stores stand in a column pair of
# their own, even lanes in the west column and odd lanes in the east one.
# Each is centred on its lane's row and then pushed inside its half of the
# core, which keeps the hub channel free over the full width.
proc row_floor {y} {
  global core_bottom row_height
  return [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
}
array set metric_bottom {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane <= $hub_after} {
    set lowest $hub_top
    set highest [row_floor [expr {$core_top - $metric_height}]]
  } else {
    set lowest $core_bottom
    set highest [row_floor [expr {$hub_bottom - $metric_height}]]
  }
  set y [on_row [expr {$row_bottom($lane) + ($row_depth - $metric_height) / 2.0}]]
  set metric_bottom($lane) [expr {min(max($y, $lowest), $highest)}]
}
foreach parity {0 1} {
  set previous ""
  for {set lane $parity} {$lane < $lanes} {incr lane 2} {
    if {$previous ne "" && $metric_bottom($previous) - $metric_bottom($lane) < $metric_height + 2 * $halo_y} {
      error [format "floorplan: the metric stores of lanes %d and %d overlap in their column, %d lanes of %.2f um do not fit a core %.2f um tall" \
        $previous $lane $lanes $metric_height $core_height]
    }
    set previous $lane
  }
}

# Macro pins on tracks
# The fakeram pins are 24 nm squares on M4, on the west edge of an upright
# macro and on the east edge of a mirrored one. Each macro is moved west, and
# towards the middle of the core, by less than a pitch until its pins sit on
# the M4 and M5 tracks. Columns are laid from the east, so these moves only
# widen a channel. Returns the macro's new left edge in microns.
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
  set core [$block getCoreArea]
  set inst_box [$inst getBBox]
  if {[$inst_box yMin] + [$inst_box yMax] < [$core yMin] + [$core yMax]} {
    set y_shift [expr {-(($y_step - $y_shift) % $y_step)}]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $x_shift}] [expr {$y - $y_shift}]
  return [microns [[$inst getBBox] xMin]]
}

# One column of macros at x, each at its own bottom edge; returns the
# column's left edge after the snap
proc place_column {insts bottoms x orientation} {
  set left $x
  foreach inst $insts bottom $bottoms {
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
    set left [expr {min($left, [snap_to_tracks $inst])}]
  }
  return $left
}

proc lane_macros {role} {
  global macro_of lanes
  set insts {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend insts $macro_of($lane,$role)
  }
  return $insts
}

# Column pairs from the east edge
# Pair tables and unary tables, metric stores, then window buffers. The west
# column of each pair is mirrored (MY), so that both pin edges face the
# channel between them. Back edges of neighbouring pairs stand macro_gap
# apart, because the macros' M4 obstructions count as wide metal and need
# 72 nm, and the snap leaves them anywhere under a pitch apart when abutted.
set channel $channel_least
set rows_at [lmap lane [lsort -integer [array names row_bottom]] {set row_bottom($lane)}]
set metrics_at [lmap lane [lsort -integer [array names metric_bottom]] {set metric_bottom($lane)}]
set even {}
set odd {}
set even_at {}
set odd_at {}
foreach inst [lane_macros u_metric] y $metrics_at lane [lsort -integer [array names metric_bottom]] {
  if {$lane % 2} {
    lappend odd $inst
    lappend odd_at $y
  } else {
    lappend even $inst
    lappend even_at $y
  }
}

set x [place_column [lane_macros u_unary] $rows_at [expr {$core_right - $unary_width}] R0]
set x [place_column [lane_macros u_pair] $rows_at [expr {$x - $channel - $pair_width}] MY]
set x [place_column $odd $odd_at [expr {$x - $macro_gap - $metric_width}] R0]
set x [place_column $even $even_at [expr {$x - $channel - $metric_width}] MY]
set x [place_column [lane_macros u_wbuf1] $rows_at [expr {$x - $macro_gap - $buffer_width}] R0]
set x [place_column [lane_macros u_wbuf0] $rows_at [expr {$x - $channel - $buffer_width}] MY]
set strip [expr {$x - $core_left - $halo_x}]
puts [format "floorplan: %d lanes, lane rows %.2f um deep and %.2f um apart, channels %.2f um, west strip %.2f um" \
  $lanes $row_depth $row_gap $channel $strip]
if {$strip < $strip_least} {
  error [format "floorplan: the west strip is %.2f um, under %.2f um: six macro columns of %.2f um and three channels of %.2f um do not fit a core %.2f um wide" \
    $strip $strip_least [expr {2 * $buffer_width + 2 * $metric_width + $pair_width + $unary_width}] $channel $core_width]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs around the macros
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Pins by edge
# The east and west pins are kept to the hub channel and its neighbourhood,
# where the port registers and the control hub sit. The clocks enter at the
# middle of the west edge.
set middle [expr {($hub_top + $hub_bottom) / 2.0}]
set west_reach [expr {2.0 * $slab}]
set_io_pin_constraint -pin_names [get_ports ft_in_*] -region top:*
set_io_pin_constraint -pin_names [get_ports {ft_out_* win_*}] -region bottom:*
set_io_pin_constraint -pin_names [get_ports call_*] -region [format "right:%.2f-%.2f" [expr {$hub_bottom + 0.5}] [expr {$hub_top - 0.5}]]
set_io_pin_constraint -pin_names [get_ports {core_clk hclk}] -region [format "left:%.2f-%.2f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
set_io_pin_constraint -pin_names [get_ports {core_rst_n hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* scan_* test_mode}] \
  -region [format "left:%.2f-%.2f" [expr {$middle - $west_reach}] [expr {$middle + $west_reach}]]
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

write_db $::env(OUT).odb
write_def $::env(OUT).def
