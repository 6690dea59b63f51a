# Final checks, reports and the final checkpoint

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb

# Supplies of the cells added after the grid
# The clock tree's macro and hclk buffers, hold buffers and fill cells come
# after the power stage, so their supply pins are tied here once more.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set ::clock_tree_built 1
source flow/modes.tcl
source flow/clock_report.tcl
source $platform/setRC.tcl

check_placement
detailed_route -check_only -output_drc $::env(OUT).drc.rpt

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this check can find
# nothing here.
check_antennas -report_file $::env(OUT).antenna.rpt

# The DEF is written ahead of extraction, which drops the router's patches.
write_db $::env(OUT).odb
write_def $::env(OUT).def

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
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
report_clock_arrivals final
