# Top floorplan: outline, tiles, channels and pins

source derivative/top/settings.tcl
source derivative/flow/tile_frame.tcl
source flow/libraries.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(TILE_LIB)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Contents of the scan netlist
# A tile counts by its contents (TILE_CONTENTS, cells at scan size and
# SRAMs), not by its footprint. Taps are estimated over the whole core.
set scan_master [$db findMaster $scan_flop]
set cell_area 0.0
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tile_master} {
    lappend tiles $inst
    continue
  }
  if {[$master getName] eq $plain_flop} {
    set master $scan_master
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $tiles] != 4} {
  error "floorplan: [llength $tiles] tiles found, four expected"
}
set tile_contents [expr {4 * $::env(TILE_CONTENTS)}]

# Outline from utilization and aspect ratio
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
  set core_area [expr {($cell_area + $tap_estimate + $tile_contents) / $utilization}]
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
puts [format "floorplan: top cells %.0f um2, taps %.0f um2, tile contents %.0f um2, core %.2f x %.2f um" \
  $cell_area $tap_estimate $tile_contents $core_width $core_height]

# The tiles span the core east of the west strip, which takes what is left
# of the width.
set tile [$db findMaster $tile_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set strip [expr {$core_width - $tile_width}]
if {$strip < $strip_least} {
  error [format "floorplan: the west strip is %.2f um, under %.2f um, beside tiles %.2f um wide" $strip $strip_least $tile_width]
}
set tile_rows [expr {int(round($tile_height / $row_height))}]
if {abs($tile_rows * $row_height - $tile_height) > 1e-3} {
  error "floorplan: the tile's height $tile_height um is not a whole number of rows"
}
set hub_rows [expr {$rows - 4 * $tile_rows - $north_rows - $upper_rows - $lower_rows - $south_rows}]
if {$hub_rows < $hub_least} {
  error "floorplan: the hub channel has $hub_rows rows, under $hub_least"
}
puts [format "floorplan: strip %.2f um, tiles %.2f x %.2f um, channels of %d, %d, %d, %d and %d rows" \
  $strip $tile_width $tile_height $north_rows $upper_rows $hub_rows $lower_rows $south_rows]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Tiles
# Tiles 0 and 1 stand upright north of the hub channel, tiles 2 and 3
# mirrored about the x axis south of it, so that each tile's north edge pins
# face the hub's side for the call chain and the trunk taps.
# The tiles' pins must land on the top's M5 and M7 tracks, which repeat
# every 0.192 um, so each tile's x is rounded down to that grid: the placer
# rounds to the nearest and put the tiles 0.138 um past the core's edge.
set tile_grid 0.192
set tile_x [expr {floor(($core_right - $tile_width) / $tile_grid + 1e-9) * $tile_grid}]
set y [expr {$core_top - $north_rows * $row_height}]
foreach k {0 1 2 3} gap_after [list $upper_rows $hub_rows $lower_rows $south_rows] {
  set inst [$block findInst "tiles\[$k\].u_tile"]
  if {$inst eq "NULL"} {
    error "floorplan: no instance tiles\[$k\].u_tile"
  }
  set bottom [expr {$y - $tile_height}]
  set orientation [expr {$k < 2 ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $tile_x $bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
  set tile_bottom($k) $bottom
  set tile_top($k) $y
  set y [expr {$bottom - $gap_after * $row_height}]
}
set hub_top $tile_bottom(1)
set hub_bottom $tile_top(2)
puts [format "floorplan: hub channel from %.2f to %.2f um" $hub_bottom $hub_top]

# Rows under the tiles are cut, with a halo of one site row
cut_rows -halo_width_x $tile_halo -halo_width_y $row_height

# Pins
# The feedthrough and the window stream enter and leave over the M7 band, so
# that their wires run straight along it. The AHB, clock, reset and scan pins
# sit on the west edge beside the hub, the call stream on the east edge.
# The feedthrough keeps one M7 track from edge to edge, the third track of
# each trunk tap pin's three, so that it never jogs where it passes a tile.
# The window stream's pins stand in the band among them, and its south port
# registers turn it onto the tap tracks in the south channel.
set tile_x [microns [[[$block findInst "tiles\[0\].u_tile"] getBBox] xMin]]
set band_west [expr {$tile_x + $tile_band_left}]
set band_east [expr {$tile_x + $tile_band_right}]
set trunk_first [expr {$tile_x + $tile_trunk_first_x}]
set tracks {}
foreach port [tile_trunk_ports] {
  lappend tracks [expr {$trunk_first + [llength $tracks] * $tile_trunk_pitch + 2 * $tile_trunk_pitch / 3.0}]
}
set feedthrough_ports [concat valid [lmap bit [lsort -integer [lmap port [get_ports ft_in_data*] {
  regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {expr {"data\[$bit\]"}}]]
if {[llength $feedthrough_ports] > [llength $tracks]} {
  error "floorplan: [llength $feedthrough_ports] feedthrough bits for [llength $tracks] tracks"
}
set step [expr {double([llength $tracks]) / [llength $feedthrough_ports]}]
set die_top [microns [[$block getDieArea] yMax]]
set index 0
foreach field $feedthrough_ports {
  set x [lindex $tracks [expr {int($index * $step)}]]
  place_pin -pin_name ft_in_$field -layer $tile_trunk_layer -location [list $x [expr {$die_top - 0.3}]] -pin_size {0.032 0.6}
  place_pin -pin_name ft_out_$field -layer $tile_trunk_layer -location [list $x 0.3] -pin_size {0.032 0.6}
  incr index
}
set middle [expr {($hub_bottom + $hub_top) / 2.0}]
set_io_pin_constraint -pin_names [get_ports {win_*}] -region [format "bottom:%.2f-%.2f" $band_west $band_east]
set_io_pin_constraint -pin_names [get_ports call_*] -region [format "right:%.2f-%.2f" [expr {$hub_bottom + 0.5}] [expr {$hub_top - 0.5}]]
set_io_pin_constraint -pin_names [get_ports {core_clk hclk}] -region [format "left:%.2f-%.2f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
set_io_pin_constraint -pin_names [get_ports {core_rst_n hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* scan_* test_mode}] \
  -region [format "left:%.2f-%.2f" [expr {$middle - 60.0}] [expr {$middle + 60.0}]]
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

write_db $::env(OUT).odb
write_def $::env(OUT).def
