# Hold endpoints under a margin at one corner, in a session of that corner alone

source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# One corner only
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

# Parasitics ahead of the constraints
# The port budgets refer to the register nearest the mean clock arrival,
# which the constraints choose when they are read. Read on unextracted wires
# that was another register than sign-off's, and port paths read up to 20 ps
# better here than in sign-off (scan_in[2] on run g1: +16 ps here, -3.6 ps
# in sign-off).
read_spef $::env(SPEF)

# Both modes
set_mode func
read_sdc $::env(SDC)
set library_names {}
foreach library [get_libs *] {
  lappend library_names [get_name $library]
}
set_mode shift
read_sdc $::env(SHIFT_SDC)
define_scene shift_$corner -mode shift -liberty $library_names
set_mode func
# Again for the shift scene, which the first read did not reach
read_spef $::env(SPEF)

# Endpoints, one line each: mode, pin or port, slack in ps, and whether the
# worst path starts at a port or at a register
set list [open $::env(LIST) w]
foreach {mode scene} [list func $corner shift shift_$corner] {
  set_mode $mode
  puts [format "hold read: %s %s worst %.2f ps" $mode $corner [worst_slack -min -scene $scene]]
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(MARGIN)] {
    set start [expr {[get_property [get_property $path startpoint] is_port] ? "port" : "register"}]
    puts $list [format "%s %s %.3f %s" $mode [get_full_name [get_property $path endpoint]] [get_property $path slack] $start]
  }
}
close $list
