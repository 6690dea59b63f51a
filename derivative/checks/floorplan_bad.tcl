# Bad copy of the top's database for the floorplan check: tile 3 two rows
# north, a trunk port register in the hub channel and a tie cell over tile 1

source derivative/flow/tile_frame.tcl
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round($tile_row_height * $dbu)}]

set tile3 [$block findInst "tiles\[3\].u_tile"]
set tile1 [$block findInst "tiles\[1\].u_tile"]
set tile2 [$block findInst "tiles\[2\].u_tile"]
lassign [$tile3 getLocation] x y
$tile3 setPlacementStatus PLACED
$tile3 setLocation $x [expr {$y + 2 * $row_height}]
$tile3 setPlacementStatus FIRM

set register [$block findInst {u_window_trunk.lane_data[100]$_DFF_P_}]
set tie ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set tie $inst
    break
  }
}
if {$register eq "NULL" || $tie eq ""} {
  error "floorplan bad: no trunk register lane_data\[100\] or no tie cell to move"
}
set hub [expr {([[$tile2 getBBox] yMax] + [[$tile1 getBBox] yMin]) / 2}]
$register setPlacementStatus PLACED
$tie setPlacementStatus PLACED
$register setLocation [expr {[[$block getCoreArea] xMin] + round(20 * $dbu)}] [expr {$hub - $hub % $row_height}]
set box [$tile1 getBBox]
$tie setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
puts "floorplan bad: tile 3 two rows north, [$register getName] in the hub channel, [$tie getName] over tile 1"

write_db $::env(OUT)
