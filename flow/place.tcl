# Placement repair and detailed placement

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement

# Port buffers
# Every port that switches gets a buffer of its own, so that no port meets
# logic directly; 36 AHB inputs did so before.
buffer_ports -inputs -outputs
detailed_placement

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

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
