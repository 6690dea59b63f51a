# Clock arrivals over registers and macro clock pins at the slow corner
# Late arrivals are divided by the late cell and net derate of the SDC, so
# that the spread is the tree's own and not the early and late derates apart.
set late_derate 1.05

proc clock_arrivals {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
    set names {}
    foreach pin_clock [get_property $pin clocks] {
      lappend names [get_name $pin_clock]
    }
    if {$clock in $names} {
      lappend macros [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
    }
  }
  return [list $registers $macros]
}

proc report_clock_arrivals {stage} {
  foreach clock {core_clk hclk} {
    lassign [clock_arrivals $clock] registers macros
    set all [concat $registers $macros]
    foreach group {registers macros all} {
      set values [set $group]
      if {[llength $values] == 0} continue
      set sum 0.0
      foreach value $values {
        set sum [expr {$sum + $value}]
      }
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      puts [format "clock arrival %s %s %-9s %6d pins  min %6.1f  max %6.1f  mean %6.1f  spread %5.1f ps" \
        $stage $clock $group [llength $values] $least $most [expr {$sum / [llength $values]}] [expr {$most - $least}]]
    }
  }
}
