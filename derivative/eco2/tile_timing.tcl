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
# Each slot's flop, through each input of the gate on its D (the stall and
# the reset), then that flop to its spare output
proc slacks {label args} {
  set setup [get_property [lindex [find_timing_paths -path_delay max {*}$args] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min {*}$args] 0] slack]
  puts [format "eco2 timing: %s %s setup %.2f ps hold %.2f ps" $::corner $label $setup $hold]
}

set map [open $::env(REGISTERS)]
set flops {}
set flop_paths {}
foreach line [split [string trim [read $map]] \n] {
  lassign $line flop register
  lappend flops $flop
  set gate_output [get_pins -of_objects [get_nets -of_objects [get_pins $flop/D]] -filter "direction == output"]
  set gate [get_cells -of_objects $gate_output]
  foreach input [get_pins -of_objects $gate -filter "direction == input"] {
    slacks "$register D through [get_full_name $input]" -through $input -to [get_pins $flop/D]
    lappend flop_paths [list $input [get_pins $flop/D]]
  }
}
close $map
if {[llength $flops] != 2} {
  error "eco2 timing: $::env(REGISTERS) maps [llength $flops] flops, not 2"
}
set ports [get_ports {spare_out[0] spare_out[1]}]
foreach port $ports {
  slacks [get_full_name $port] -to $port
}
foreach delay {max min} {
  foreach path $flop_paths {
    lassign $path input flop_input
    report_checks -path_delay $delay -through $input -to $flop_input -fields {slew cap fanout}
  }
  report_checks -path_delay $delay -to $ports -group_path_count 2 -endpoint_path_count 1 -fields {slew cap fanout}
}

# Whole tile
puts [format "eco2 timing: %s worst setup %.2f ps hold %.2f ps" $corner [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
