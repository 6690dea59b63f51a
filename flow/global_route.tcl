# Global route, repair on the routed estimate, and global route again

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
source flow/modes.tcl
source flow/clock_report.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $::env(OUT).congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $::env(OUT).congestion.rpt -verbose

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
