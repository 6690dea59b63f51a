# First global placement, before the scan chains are stitched

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

write_db $::env(OUT).odb
write_def $::env(OUT).def
