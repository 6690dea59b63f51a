# Clock check: core_clk insertion delay and skew at the slow corner over every register and macro clock pin

set platform /opt/orfs/flow/platforms/asap7
set database $::env(DB)
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 380.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 60.0}]
set largest_fanout 100
set failures {}

# Period that the SDC gives core_clk
set sdc $::env(SDC)
set handle [open $sdc]
set periods [regexp -all -inline -line {^\s*create_clock\s.*-name core_clk\s.*-period\s+([\d.]+)} [read $handle]]
close $handle
if {[llength $periods] != 2} {
  puts "clock check: FAIL, $sdc holds [expr {[llength $periods] / 2}] create_clock lines for core_clk with a -period, not one"
  exit 1
}
set sdc_period [lindex $periods 1]

# Slow corner, every threshold flavour
foreach flavour {L SL R} {
  set vt [dict get {L LVT SL SLVT R RVT} $flavour]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
read_sdc $sdc
source $platform/setRC.tcl

# The figures are the tree's own, so the SDC's derates are taken off and the
# clocks propagated whatever the database holds.
unset_timing_derate
set_propagated_clock [all_clocks]
# Parasitics: a SPEF, extraction of a routed database, or placement estimates
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set period [get_property [get_clocks core_clk] period]
if {abs($period - $sdc_period) > 0.5} {
  puts "clock check: FAIL, core_clk period reads $period, not the $sdc_period ps of $sdc"
  exit 1
}
puts "clock check: core_clk period $period ps, as $sdc gives it"

# Tree structure
# A database without a tree has the core_clk port drive its sinks through
# nets of thousands of loads, which timing would still report.
set block [ord::get_db_block]
set nets [list [[$block findBTerm core_clk] getNet]]
set seen {}
set tree_cells 0
set worst_fanout 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [$inst findITerm Y]
      incr tree_cells
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  set worst_fanout [expr {max($worst_fanout, $loads)}]
}
puts "clock check: core_clk network of [dict size $seen] nets, $tree_cells buffers and inverters, largest fanout $worst_fanout"
if {$tree_cells == 0 || $worst_fanout > $largest_fanout} {
  lappend failures "no clock tree (largest fanout $worst_fanout, at most $largest_fanout allowed)"
}

# Arrivals
set arrivals {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set macro_pins 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
  incr macro_pins
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set register_values {}
set macro_values {}
foreach {name value} $arrivals {
  if {![string is double -strict $value] || $value > 1e6 || $value < -1e6} {
    lappend failures "no arrival at $name ($value)"
    continue
  }
  if {[string match *fakeram* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
    lappend macro_values $value
  } else {
    lappend register_values $value
  }
}
if {[llength $register_values] == 0 || $macro_pins == 0} {
  lappend failures "[llength $register_values] register and $macro_pins macro clock pins found"
}

foreach group {registers macros all} values [list $register_values $macro_values [concat $register_values $macro_values]] {
  if {[llength $values] == 0} continue
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  puts [format "clock check: core_clk %-9s %6d pins  min %6.1f  max %6.1f  skew %5.1f ps" \
    $group [llength $values] $least $most [expr {$most - $least}]]
}
if {[llength $register_values] && [llength $macro_values]} {
  set all [concat $register_values $macro_values]
  set insertion [tcl::mathfunc::max {*}$all]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  puts [format "clock check: insertion %.1f ps (limit %.1f), skew %.1f ps (limit %.1f)" $insertion $insertion_limit $skew $skew_limit]
  if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.1f ps over %.1f" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps over %.1f" $skew $skew_limit]
  }
}

foreach failure $failures {
  puts "clock check: $failure"
}
if {[llength $failures]} {
  puts "clock check: FAIL"
  exit 1
}
puts "clock check: PASS"
exit 0
