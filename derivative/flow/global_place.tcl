# First global placement, before the scan chains are stitched, and a first
# legalization

source derivative/flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# This first legalization may move a cell farther than the legalizer's
# default reach: with trunk tap pins running the tile's full height (a frame
# that the top tried, run t4) the placer left a register in slot 0's window
# buffer channel that the default reach did not bring into a row.
detailed_placement -max_displacement $legalize_reach

write_db $::env(OUT).odb
write_def $::env(OUT).def
