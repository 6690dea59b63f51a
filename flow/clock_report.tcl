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

# Early leaves
# The tree builder balances each tap's subtree alone, so a tap with few sinks
# ends up ahead of the rest, and branches behind clock gates come last. A
# buffer in front of the registers of every leaf net that arrive more than
# goal ps before the latest register moves them later. Clock gates on the
# leaf keep their clock, since their registers come last already. The latest register of
# the first pass stays the target. A leaf whose latest register would pass
# it is left alone, judged by the largest shift that a buffer gave in the
# pass before (step ps at first). The buffer is sized by the number of
# registers, from a list of pairs (most registers, cell) whose last cell
# takes the rest. The caller updates the parasitics between passes with the
# given command.
proc leaf_arrivals {} {
  upvar earliest earliest last last sample sample
  array unset earliest
  array unset last
  array unset sample
  set latest 0.0
  set ::latest_pin ""
  foreach pin [all_registers -clock_pins -clock core_clk] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$arrival > $latest} {
      set latest $arrival
      set ::latest_pin "[get_full_name $pin] on $net"
    }
    if {![info exists earliest($net)] || $arrival < $earliest($net)} {
      set earliest($net) $arrival
    }
    if {![info exists last($net)] || $arrival > $last($net)} {
      set last($net) $arrival
    }
    lappend sample($net) $pin
  }
  return $latest
}

proc delay_early_leaves {goal step cells passes prefix update} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  set target [leaf_arrivals]
  set floor [expr {$target - $goal}]
  set moved {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    if {$pass > 0} {
      set latest [leaf_arrivals]
      foreach {net was} $moved {
        if {[info exists earliest($net)]} {
          set step [expr {max($step, $earliest($net) - $was)}]
        }
      }
    } else {
      set latest $target
    }
    set early {}
    foreach net [lsort [array names earliest]] {
      if {$earliest($net) < $floor && $last($net) + $step < $target} {
        lappend early $net
      }
    }
    puts [format "early leaves: pass %d, target %.1f ps, latest %.1f ps, step %.1f ps, %d leaves before %.1f ps" \
      $pass $target $latest $step [llength $early] $floor]
    puts "early leaves: latest register $::latest_pin"
    if {[llength $early] == 0} break
    set moved {}
    foreach name $early {
      set net [$block findNet $name]
      set x 0.0
      set y 0.0
      set loads 0
      foreach pin $sample($name) {
        set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr loads
      }
      set index [llength $added]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      set cell [lindex $cells end]
      foreach {most size} $cells {
        if {$loads <= $most} {
          set cell $size
          break
        }
      }
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $sample($name) \
        -location [list [expr {$x / $loads / $dbu}] [expr {$y / $loads / $dbu}]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_out]
      $net setDoNotTouch $kept
      lappend added [$block findInst [get_full_name $buffer]]
      lappend moved [get_full_name [get_nets -of_objects [lindex $sample($name) 0]]] $earliest($name)
    }
    uplevel #0 $update
  }
  return $added
}
