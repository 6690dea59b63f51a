# Filler cells and detailed route

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
source flow/modes.tcl
source $platform/setRC.tcl

# Fill before the route
# Only plain fillers are used, and before detailed routing, because decap
# cells added after the route can break spacing to its wires.
filler_placement -prefix FILLER_ $fill_cells
check_placement

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $::env(OUT).congestion.rpt
detailed_route -top_routing_layer $route_top_layer -output_drc $::env(OUT).drc.rpt -verbose 1

write_db $::env(OUT).odb
write_def $::env(OUT).def
