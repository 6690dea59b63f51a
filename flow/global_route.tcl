# Global route and timing on the routed estimate

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $::env(OUT).congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -digits 1

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_guides $::env(OUT).guide
