# Worst slack of the derivative's buses, both levels flat, one corner a session

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
set failures {}

# Libraries and design, as in the flat timing check
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design antshrike_bc8
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_thread_count $::env(THREADS)

read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == bc_lane_pair" *]
if {[llength $tiles] != 4} {
  puts "bus slack: FAIL, [llength $tiles] tiles linked, four expected"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# Segments of each bus, by the pins that their paths pass through
proc tile_pins {k patterns} {
  set pins {}
  foreach pattern $patterns {
    set pins [concat $pins [get_pins -quiet "tiles\\\[$k\\\].u_tile/$pattern"]]
  }
  return $pins
}
proc all_tile_pins {patterns} {
  set pins {}
  foreach k {0 1 2 3} {
    set pins [concat $pins [tile_pins $k $patterns]]
  }
  return $pins
}
# Inputs of the feedthrough's hub repeaters, one a bit
proc feedthrough_repeaters {} {
  set names [lmap pin [get_pins -quiet bus_feedthrough_*/A] {get_full_name $pin}]
  return [get_pins [lsearch -all -inline -regexp $names {^bus_feedthrough_\d+/A$}]]
}

set trunk_in {win_valid win_hdr win_lane* win_data*}
set call_in {call_in_valid call_in_lane* call_in_hdr call_in_data*}
set call_out {call_out_valid call_out_lane* call_out_hdr call_out_data*}
set config {cfg_valid* cfg_op* cfg_lane* cfg_index* cfg_data*}
set response {rsp_valid* rsp_error* rsp_data* busy* set_ready*}

set segments [list \
  "trunk, south pins to port registers" [get_ports {win_valid win_hdr win_lane* win_data*}] \
  "trunk, port registers to tile 3" [tile_pins 3 $trunk_in] \
  "trunk, port registers to tile 2" [tile_pins 2 $trunk_in] \
  "trunk, port registers to tile 1" [tile_pins 1 $trunk_in] \
  "trunk, port registers to tile 0" [tile_pins 0 $trunk_in] \
  "trunk, credits from the tiles" [all_tile_pins {credit*}] \
  "trunk, credits to the pins" [get_ports win_credit*] \
  "feedthrough, north pins to north registers" [get_ports {ft_in_valid ft_in_data*}] \
  "feedthrough, north to south registers" [feedthrough_repeaters] \
  "feedthrough, south registers to pins" [get_ports {ft_out_valid ft_out_data*}] \
  "call chain, tile 0 to tile 1 (upper channel)" [tile_pins 1 $call_in] \
  "call chain, tile 3 to tile 2 (lower channel)" [tile_pins 2 $call_in] \
  "call chain, tiles 1 and 2 to the merge" [concat [tile_pins 1 $call_out] [tile_pins 2 $call_out]] \
  "call chain, readies" [all_tile_pins {call_in_ready call_out_ready}] \
  "call chain, merge to the pins" [get_ports {call_valid call_ready call_lane* call_hdr call_data*}] \
  "configuration bus, cfg pins of tiles 0 and 3" [concat [tile_pins 0 $config] [tile_pins 3 $config]] \
  "configuration bus, cfg pins of tiles 1 and 2" [concat [tile_pins 1 $config] [tile_pins 2 $config]] \
  "configuration bus, enable pins" [all_tile_pins {enable*}] \
  "responses to the hub" [all_tile_pins $response] \
]

# Worst setup and hold through each segment
foreach {name pins} $segments {
  if {[llength $pins] == 0} {
    lappend failures "no pins for $name"
    continue
  }
  foreach {kind path_delay} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $path_delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend failures "no $kind path through $name"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "bus slack: %s %s %s, %d pins: %.1f ps from %s to %s" $corner $kind $name [llength $pins] $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      lappend failures [format "%s %s %.1f ps" $name $kind $slack]
    }
  }
}

# Worst path of the trunk to tile 0 and of the feedthrough, in full
report_checks -through [tile_pins 0 $trunk_in] -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -through [feedthrough_repeaters] -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1

if {[llength $failures]} {
  foreach failure $failures {
    puts "bus slack: FAIL $corner $failure"
  }
  exit 1
}
puts "bus slack: PASS $corner"
