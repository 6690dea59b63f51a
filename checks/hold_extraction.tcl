# Hold at one corner on a given SPEF: trunk tap arrivals and the endpoints under a margin, by capture tap

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]

foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set_thread_count $::env(THREADS)
read_db $::env(DB)
set ::clock_tree_built 1

# Extraction as the flow makes it, with added options, where EXTRACT_SPEF is set
# The cut layers take their resistance from setRC.tcl in the session's unit,
# so the libraries must be read first, or the cuts get 0.0172 ohm in place of
# 17.2 ohm.
set spef_files {}
if {[info exists ::env(EXTRACT_SPEF)]} {
  source $platform/setRC.tcl
  set options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules {*}$options
  write_spef $::env(EXTRACT_SPEF)
  lappend spef_files $::env(EXTRACT_SPEF)
}
if {[info exists ::env(SPEF)]} {
  lappend spef_files {*}$::env(SPEF)
}
if {[llength $spef_files] == 0} {
  error "hold_extraction: neither SPEF nor EXTRACT_SPEF is set"
}

# The port budgets take their reference register when the constraints are
# read, so the parasitics come first, as in sign-off. A later file replaces
# the nets that it holds.
foreach file $spef_files {
  read_spef $file
}
read_sdc $::env(SDC)

# Trunk
set trunk_pins {}
foreach pin [get_pins {clock_trunk_root/Y clock_tap_*/A clock_tap_*/Y}] {
  lappend trunk_pins [list [get_full_name $pin] [get_property $pin arrival_min_rise]]
}
foreach pair [lsort -dictionary -index 0 $trunk_pins] {
  puts [format "tap arrival %-16s %7.2f ps" {*}$pair]
}

# Capture tap of a clock pin, by its drivers up to the trunk
proc capture_tap {pin} {
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  set seen {}
  while {![info exists ::tap_of($net)]} {
    if {[regexp {^clock_tap_(\d+)_out$} $net -> index]} {
      set ::tap_of($net) $index
      break
    }
    lappend seen $net
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] != 1} {
      set ::tap_of($net) none
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -quiet -of_objects $cell -filter "name == A || name == CLK"]
    if {[llength $input] != 1} {
      set ::tap_of($net) none
      break
    }
    set net [get_full_name [get_nets -of_objects $input]]
  }
  foreach name $seen {
    set ::tap_of($name) $::tap_of($net)
  }
  return $::tap_of($net)
}

proc clock_pin {endpoint} {
  if {[llength [get_ports -quiet $endpoint]]} {
    return ""
  }
  set cell [get_cells -of_objects [get_pins $endpoint]]
  set pins [get_pins -quiet -of_objects $cell -filter "name == CLK || name == clk"]
  return [expr {[llength $pins] == 1 ? [get_full_name $pins] : ""}]
}

# Endpoints
puts [format "worst hold %s %.2f ps" $corner [worst_slack -min]]
set list [open $::env(LIST) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(MARGIN)] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set clock [clock_pin $endpoint]
  set tap [expr {$clock eq "" ? "none" : [capture_tap $clock]}]
  set start [get_property $path startpoint]
  set start_clock [expr {[get_property $start is_port] ? "" : [clock_pin [get_full_name $start]]}]
  set launch_tap [expr {$start_clock eq "" ? "port" : [capture_tap $start_clock]}]
  puts $list [format "%s %.3f %s %s" $endpoint [get_property $path slack] $tap $launch_tap]
  incr count
}
close $list
puts "hold endpoints under $::env(MARGIN) ps: $count"

# Paths to chosen endpoints in full
if {[info exists ::env(REPORT_TO)]} {
  foreach pin $::env(REPORT_TO) {
    report_checks -path_delay min -to [get_pins $pin] -fields {capacitance slew} -digits 2 -format full_clock_expanded
  }
}
