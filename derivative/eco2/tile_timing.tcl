# Timing of the tile's ECO 2 database at one corner, in a session of that
# corner alone, with the ECO's constraints

source derivative/flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# One corner only
# With both corners loaded, the fast corner's port budgets would rest on the
# slow corner's mean clock arrival.
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty -corner $corner $platform/lib/NLDM/$master.lib
}
set_thread_count $::env(THREADS)

read_db $::env(IN)
set ::clock_tree_built 1

# Parasitics ahead of the constraints, whose port budgets take their
# reference register from the clock arrivals when they are read
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The new paths
set ports [get_ports {spare_out[0] spare_out[1]}]
foreach port $ports {
  set name [get_full_name $port]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -to $port] 0] slack]
  puts [format "eco2 timing: %s %s setup %.2f ps hold %.2f ps" $corner $name $setup $hold]
}
report_checks -path_delay max -to $ports -group_path_count 2 -endpoint_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -to $ports -group_path_count 2 -endpoint_path_count 1 -fields {slew cap fanout}

# Whole tile
puts [format "eco2 timing: %s worst setup %.2f ps hold %.2f ps" $corner [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
