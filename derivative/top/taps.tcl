# Tap and end cells of the top
# The halo around the tiles is one row, not the SRAMs' 1.89 um, which would
# take seven of the fifteen rows of a channel from each side.

source flow/settings.tcl
source derivative/top/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo -halo_width_y 0.27

write_db $::env(OUT).odb
write_def $::env(OUT).def
