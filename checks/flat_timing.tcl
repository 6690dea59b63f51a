# Flat timing of the derivative: the top's and the tiles' final netlists and
# parasitics in one design, one mode and one corner a session
#
# The top's sign-off times the tiles by their timing models, so the paths
# that cross a tile's edge are judged here with both levels' wires. The same
# session reports the clock arrivals over every register and SRAM clock pin
# of both levels. Environment: MODE (func or shift), CORNER (slow or fast),
# SDC, TOP_NETLIST, TOP_SPEF, TILE_NETLIST, TILE_SPEF, and at the slow corner
# of func INSERTION_LIMIT and SKEW_LIMIT in ps.

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
set failures {}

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

# Parasitics, each tile's under its instance
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == bc_lane_pair" *]
if {[llength $tiles] != 4} {
  puts "flat timing: FAIL, [llength $tiles] tiles linked, four expected"
  exit 1
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
report_parasitic_annotation

# Slack
set mode $::env(MODE)
foreach {kind path_delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend failures "no $kind path"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  puts [format "flat timing: %s %s %s worst slack %.1f ps at %s" $mode $corner $kind $slack $endpoint]
  if {$slack < 0} {
    lappend failures [format "%s slack %.1f ps at %s" $kind $slack $endpoint]
  }
  report_checks -path_delay $path_delay -group_path_count 5 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Clock arrivals of both levels at the slow corner
# The figures are the tree's own, so the late derate is taken out as in the
# flat block's clock check.
if {$mode eq "func" && $corner eq "slow"} {
  set late_derate 1.05
  set arrivals {}
  set top_values {}
  set tile_values {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set value [expr {[get_property $pin arrival_max_rise] / $late_derate}]
    lappend arrivals $value
    if {[string match tiles* [get_full_name $pin]]} {
      lappend tile_values $value
    } else {
      lappend top_values $value
    }
  }
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  puts [format "flat timing: core_clk at %d register and SRAM clock pins of both levels: min %.1f ps, max %.1f ps, skew %.1f ps" \
    [llength $arrivals] $least $most [expr {$most - $least}]]
  foreach {name values} [list "top's" $top_values "tiles'" $tile_values] {
    puts [format "flat timing: core_clk at the %s %d pins: min %.1f ps, max %.1f ps, mean %.1f ps" $name [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  if {$most > $::env(INSERTION_LIMIT)} {
    lappend failures [format "insertion %.1f ps over %s ps" $most $::env(INSERTION_LIMIT)]
  }
  if {$most - $least > $::env(SKEW_LIMIT)} {
    lappend failures [format "skew %.1f ps over %s ps" [expr {$most - $least}] $::env(SKEW_LIMIT)]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "flat timing: FAIL $mode $corner $failure"
  }
  exit 1
}
puts "flat timing: PASS $mode $corner"
