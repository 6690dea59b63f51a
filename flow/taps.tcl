# Tap and end cells

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

write_db $::env(OUT).odb
write_def $::env(OUT).def
