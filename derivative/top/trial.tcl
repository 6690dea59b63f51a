# Trial of the top with the tile's trial views: placement, repair, global
# route and the paths of the window trunk's hop to each tile

source derivative/top/settings.tcl
source flow/libraries.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(TILE_LIB)
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_def $::env(IN).def
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -layer M7

set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Placement and repair
global_placement -timing_driven -density $place_density
detailed_placement
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup
set_dont_use $slvt_cells
detailed_placement
check_placement
write_db $::env(OUT)_place.odb
write_def $::env(OUT)_place.def

proc trunk_report {stage} {
  puts "trial: $stage"
  report_worst_slack -max
  report_tns
  foreach k {0 1 2 3} {
    set paths [find_timing_paths -path_delay max -from [get_cells u_window_trunk.*] \
      -to [get_pins "tiles\\\[$k\\\].u_tile/win_*"] -group_path_count 1]
    foreach path $paths {
      puts [format "trial: %s trunk hop to tile %d: slack %.1f ps, at %s" $stage $k \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  report_checks -path_delay max -from [get_cells u_window_trunk.*] -to [get_pins "tiles\\\[0\\\].u_tile/win_*"] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -group_path_count 5 -format end
}
trunk_report placement

# Global route
global_route -congestion_report_file $::env(OUT).congestion.rpt -verbose
estimate_parasitics -global_routing
trunk_report global_route

# Repair on the routed estimate
# Repeaters can stand only in the channels and the strip, so the placement
# estimate misjudges the hops over the tiles.
global_route -start_incremental
repair_design
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup
set_dont_use $slvt_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT).congestion_repair.rpt
estimate_parasitics -global_routing
trunk_report repaired

write_db $::env(OUT)_route.odb
write_def $::env(OUT)_route.def
