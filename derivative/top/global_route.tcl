# Global route of the top, repair on the routed estimate, and global route
# again, as in the flat block but for its delay cells at SRAM inputs, which
# the top has none of

source flow/settings.tcl
source derivative/top/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
foreach corner {slow fast} {
  read_liberty -corner $corner [set ::env(TILE_LIB_[string toupper $corner])]
}
set ::clock_tree_built 1
source flow/modes.tcl
source flow/clock_report.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_dont_use $slvt_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
# The first route may leave a few tracks over; the repair below reroutes.
global_route -congestion_report_file $::env(OUT).congestion_first.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Clock balance on the routed estimate
source derivative/top/balance.tcl
set tile_insertion $::env(TILE_INSERTION)
global_route -start_incremental
balance_clocks {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_arrivals balanced

# Hold before repair, by endpoint class
# Fast corner, both modes, every endpoint under the margin: scan inputs,
# other register inputs, macro inputs and ports, with the worst slack of each.
foreach mode {func shift} {
  set_mode $mode
  set scene [expr {$mode eq "func" ? "fast" : "shift_fast"}]
  array unset classes
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      set class port
    } elseif {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set class macro
    } elseif {[get_property $pin lib_pin_name] eq "SI"} {
      set class scan
    } else {
      set class register
    }
    set slack [get_property $path slack]
    lappend classes($class) $slack
  }
  foreach class {scan register macro port} {
    if {![info exists classes($class)]} continue
    puts [format "hold before repair: %s %-8s %6d endpoints under %.0f ps, worst %.1f ps" $mode $class \
      [llength $classes($class)] $hold_margin [tcl::mathfunc::min {*}$classes($class)]]
  }
}
set_mode func

# Timing repair in both modes
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt_cells
set hold_before [llength [get_cells hold*]]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
puts "hold buffers: [expr {[llength [get_cells hold*]] - $hold_before}] added"
detailed_placement
check_placement
global_route -congestion_report_file $::env(OUT).congestion.rpt -verbose -allow_congestion

estimate_parasitics -global_routing
foreach mode {func shift} {
  set_mode $mode
  puts "mode $mode"
  foreach scene [expr {$mode eq "func" ? {slow fast} : {shift_slow shift_fast}}] {
    report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
  }
}
set_mode func
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
puts "hold buffers: [llength [get_cells hold*]] in the design"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -digits 1
report_clock_arrivals global_route

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_guides $::env(OUT).guide
