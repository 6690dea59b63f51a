# Hand-off views of the ECO database

source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set out $::env(OUT)

# Abstract, netlist and constraints
# This session loads both corners and both modes as the flow does, so that
# the written SDC holds the functional constraints with the port budgets
# resolved against the built tree.
if {$corner eq "both"} {
  source flow/libraries.tcl
  read_db $::env(IN)
  set ::clock_tree_built 1
  source flow/modes.tcl

  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog $out/$design.v

  set sdc_file $out/$design.sdc
  write_sdc -mode func $sdc_file.body
  set body [open $sdc_file.body]
  set sdc [open $sdc_file w]
  puts $sdc "# Functional constraints of $design, written by the layout tool from $::env(SDC) on the ECO database after the clock tree was built"
  puts $sdc [read $body]
  close $body
  close $sdc
  file delete $sdc_file.body
  exit
}

# Libraries of one corner
# With both corners loaded, the fast model would take the slow corner's clock
# tree delay into its clock-to-output arcs, which hides hold misses at the
# top. Each corner is therefore written in a session of its own.
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${tag}_nldm_*.lib.gz]
}
read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty -corner $corner $platform/lib/NLDM/$master.lib
}
set_thread_count $::env(THREADS)

read_db $::env(IN)
set ::clock_tree_built 1

# Functional constraints without port drivers
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The platform has one rules file with a single model, so both corners are
# extracted with the same rules. The SPEF is read back for the model, which
# also shows that it parses.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef -corner $corner $out/${design}_$corner.spef

# Slack of the corner and the timing model
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
