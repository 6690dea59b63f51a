# Floorplan of the tile: fixed outline, macro columns, pins and the M7 band

source derivative/flow/settings.tcl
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
set tech [$db getTech]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Outline
# The top fixes the outline in sites and rows; the core keeps a margin of
# whole sites and rows inside it.
set sites [expr {$tile_sites - 2 * $tile_margin_sites}]
set rows [expr {$tile_rows - 2 * $tile_margin_rows}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list [expr {$tile_margin_sites * $tile_site_width}] [expr {$tile_margin_rows * $tile_row_height}] \
    [expr {($tile_sites - $tile_margin_sites) * $tile_site_width}] [expr {($tile_rows - $tile_margin_rows) * $tile_row_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set row_height $tile_row_height
set row_count [llength [$block getRows]]
if {abs($die_width - $tile_width) > 1e-6 || abs($die_height - $tile_height) > 1e-6 || $row_count != $rows} {
  error [format "floorplan: die %.3f x %.3f um with %d rows, the frame asks %.3f x %.3f um with %d" \
    $die_width $die_height $row_count $tile_width $tile_height $rows]
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites" \
  $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $rows $sites]

# Macros of each lane
array set macro_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^lanes\[(\d+)\]\.u_lane\.(u_\w+)\.u_sram$} $name -> lane role]} {
    error "floorplan: macro $name is not part of a lane"
  }
  set macro_of($lane,$role) $inst
}
for {set lane 0} {$lane < $lanes_per_tile} {incr lane} {
  foreach role {u_wbuf0 u_wbuf1 u_pair u_metric u_unary} {
    if {![info exists macro_of($lane,$role)]} {
      error "floorplan: lane $lane has no $role macro"
    }
  }
}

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
# As in the flat block, each lane has a slab, slot 0 in the north one, with
# its window buffers, pair table and unary table in one row at the middle.
set slab [expr {($core_top - $core_bottom) / $lanes_per_tile}]
set row_gap [expr {$slab - $row_depth}]
if {$row_gap < $channel_least} {
  error [format "floorplan: lane rows of %.2f um leave %.2f um between them, under %.2f um" $row_depth $row_gap $channel_least]
}
proc on_row {y} {
  global core_bottom row_height
  return [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
}
array set row_bottom {}
for {set lane 0} {$lane < $lanes_per_tile} {incr lane} {
  set row_bottom($lane) [on_row [expr {$core_top - ($lane + 0.5) * $slab - $row_depth / 2.0}]]
}

# Metric stores
# Slot 0's store stands in the west column against the north edge and slot
# 1's in the east column against the south edge, each beside its own row.
proc row_floor {y} {
  global core_bottom row_height
  return [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
}
set metric_bottom(0) [row_floor [expr {$core_top - $metric_height}]]
set metric_bottom(1) $core_bottom

# Macro pins on tracks, as in the flat floorplan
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

proc place_column {insts bottoms x orientation} {
  set left $x
  foreach inst $insts bottom $bottoms {
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
    set left [expr {min($left, [snap_to_tracks $inst])}]
  }
  return $left
}

proc lane_macros {role} {
  global macro_of lanes_per_tile
  set insts {}
  for {set lane 0} {$lane < $lanes_per_tile} {incr lane} {
    lappend insts $macro_of($lane,$role)
  }
  return $insts
}

# Column pairs from the east edge, as in the flat block
# The tile is wider than six columns and three of the flat block's 12 um
# channels, so the channels take channel_width and the west strip the rest.
set rows_at [list $row_bottom(0) $row_bottom(1)]
set x [place_column [lane_macros u_unary] $rows_at [expr {$core_right - $unary_width}] R0]
set x [place_column [lane_macros u_pair] $rows_at [expr {$x - $channel_width - $pair_width}] MY]
set x [place_column [list $macro_of(1,u_metric)] [list $metric_bottom(1)] [expr {$x - $macro_gap - $metric_width}] R0]
set x [place_column [list $macro_of(0,u_metric)] [list $metric_bottom(0)] [expr {$x - $channel_width - $metric_width}] MY]
set x [place_column [lane_macros u_wbuf1] $rows_at [expr {$x - $macro_gap - $buffer_width}] R0]
set x [place_column [lane_macros u_wbuf0] $rows_at [expr {$x - $channel_width - $buffer_width}] MY]
set strip [expr {$x - $core_left - $halo_x}]
puts [format "floorplan: lane rows %.2f um deep and %.2f um apart, channels %.2f um, west strip %.2f um" \
  $row_depth $row_gap $channel_width $strip]
if {$strip < $strip_least} {
  error [format "floorplan: the west strip is %.2f um, under %.2f um" $strip $strip_least]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Pins fixed by the frame
proc fixed_pin {port layer x y width height} {
  if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
    error "floorplan: no port $port"
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

set index 0
foreach port [tile_trunk_ports] {
  set x [expr {$tile_trunk_first_x + $index * $tile_trunk_pitch}]
  fixed_pin $port $tile_trunk_layer $x [expr {$die_height - $tile_trunk_pin_length / 2.0}] $tile_trunk_pin_width $tile_trunk_pin_length
  incr index
}
set trunk_last_x [expr {$tile_trunk_first_x + ($index - 1) * $tile_trunk_pitch}]
if {$tile_trunk_first_x < $tile_band_left + 1.0 || $trunk_last_x > $tile_band_right - 1.0} {
  error [format "floorplan: trunk tap pins from %.3f to %.3f um leave the band from %.3f to %.3f um" \
    $tile_trunk_first_x $trunk_last_x $tile_band_left $tile_band_right]
}

foreach north [tile_call_ports call_in] south [tile_call_ports call_out] index [lsearch -all [tile_call_ports call_in] *] {
  set x [expr {$tile_call_first_x + $index * $tile_call_pitch}]
  fixed_pin $north $tile_call_layer $x [expr {$die_height - $tile_call_pin_length / 2.0}] $tile_call_pin_width $tile_call_pin_length
  fixed_pin $south $tile_call_layer $x [expr {$tile_call_pin_length / 2.0}] $tile_call_pin_width $tile_call_pin_length
}
puts [format "floorplan: %d trunk tap pins from %.3f to %.3f um, call pins from %.3f to %.3f um" \
  [llength [tile_trunk_ports]] $tile_trunk_first_x $trunk_last_x $tile_call_first_x $x]

# The clock enters at mid-height, on an M4 track.
lassign [[$block findTrackGrid [$tech findLayer $clock_pin_layer]] getGridPatternY 0] track_origin track_count track_step
set middle [expr {round(($die_height / 2.0 * $dbu - $track_origin) / $track_step) * $track_step + $track_origin}]
fixed_pin core_clk $clock_pin_layer 0.3 [microns $middle] 0.6 0.024

# Every other port on the west edge
set west_ports {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend west_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $west_ports -region left:*
place_pins -hor_layers $west_pin_layers -ver_layers $tile_call_layer -corner_avoidance 2.0
puts "floorplan: [llength $west_ports] ports on the west edge"

# M7 band
# Routing blockages keep the tile's wires off M7 over the band: beside the
# pins they cover the free track between each two, which the top's wires
# take, and the band on either side of the row of pins. Pins shorter than
# the tile would leave the band below them, which is then covered whole.
# Wide metal on M7 keeps 0.072 um away, so the blockages that count as wide
# stand 0.1 um off the pins, and the narrow ones the plain 0.032 um.
set m7 [$tech findLayer M7]
proc blockage {layer x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbObstruction_create [ord::get_db_block] $layer \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
set wide_clearance 0.1
set narrow_clearance 0.032
set base_top [expr {$die_height - $tile_trunk_pin_length - $wide_clearance}]
set half [expr {$tile_trunk_pin_width / 2.0}]
if {$base_top > 0.0} {
  blockage $m7 $tile_band_left 0.0 $tile_band_right $base_top
}
set base_top [expr {max($base_top, 0.0)}]
blockage $m7 $tile_band_left $base_top [expr {$tile_trunk_first_x - $half - $wide_clearance}] $die_height
blockage $m7 [expr {$trunk_last_x + $half + $wide_clearance}] $base_top $tile_band_right $die_height
# One blockage a free track between two pins, as wide as a wire, so that
# none counts as wide metal beside a pin
set m7_pitch 0.064
for {set x $tile_trunk_first_x} {$x < $trunk_last_x - 1e-6} {set x [expr {$x + $tile_trunk_pitch}]} {
  for {set track [expr {$x + $m7_pitch}]} {$track < $x + $tile_trunk_pitch - 1e-6} {set track [expr {$track + $m7_pitch}]} {
    blockage $m7 [expr {$track - $half}] $base_top [expr {$track + $half}] $die_height
  }
}
puts "floorplan: [llength [$block getObstructions]] M7 blockages over the band"

write_db $::env(OUT).odb
write_def $::env(OUT).def
