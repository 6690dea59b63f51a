# Layout picture from a DEF

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $::env(PLATFORM_DIR)/lef/$master.lef
}
read_def $::env(DEF)

# Cells and macros, with the M9 mesh faint over them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(PNG)
