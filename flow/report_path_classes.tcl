# Setup endpoints of a database by path class, at the slow corner in the functional mode

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Parasitics
# Given SPEF files are read per corner; otherwise the flow's extraction runs.
if {[info exists ::env(SPEF_SLOW)] || [info exists ::env(SPEF_FAST)]} {
  foreach corner {slow fast} {
    set name SPEF_[string toupper $corner]
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "report_path_classes: $name is not set or not readable"
    }
    read_spef -corner $corner $::env($name)
    puts "class parasitics $corner spef $::env($name)"
  }
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  puts "class parasitics both extraction $platform/rcx_patterns.rules"
}
report_parasitic_annotation -report_unannotated

set period [get_property [get_clocks core_clk] period]
set worst [worst_slack -max -corner slow]
puts [format "class summary period %.1f ps worst %.1f ps tns %.1f ps" $period $worst [total_negative_slack -max -corner slow]]

proc instance_of {name} {
  set cut [string last / $name]
  return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

proc pin_of {name} {
  return [string range $name [expr {[string last / $name] + 1}] end]
}

# Stage of a recursion register
# Stage k holds the registers written at the end of the ring's k-th cycle;
# stage 7 is the ring register (metric) that starts the next step.
set stage_names {
  start_q 0 pair_q 1 first_larger_q 2 first_correction_q 2 third_q 2
  first_sum_q 3 third_d 3 second_larger_q 4 second_correction_q 4 sum_q 5
  late_q 6 metric 7
}

proc ring_stage {instance} {
  global stage_names
  if {![regexp {u_recursion\.([a-z_]+)} $instance -> register]} {
    regexp {u_lane\.(u_[a-z0-9_]+(\.u_[a-z0-9_]+)?)} $instance -> register
    return "from $register"
  }
  if {[dict exists $stage_names $register]} {
    return "stage [dict get $stage_names $register]"
  }
  return "control $register"
}

# Edge of a port
proc port_edge {port} {
  switch -glob -- $port {
    ft_in_* { return north }
    ft_out_* - win_* { return south }
    call_* { return east }
    default { return west }
  }
}

# Class of one path
proc path_class {start end} {
  set from [instance_of $start]
  set to [instance_of $end]
  set end_pin [pin_of $end]
  set from_port [expr {$from eq ""}]
  set to_port [expr {$to eq ""}]
  if {$end_pin eq "ENA"} {
    return clock_gate_enable
  }
  if {[string match u_reset_sync.* $from]} {
    return reset_fanout
  }

  # Buses by segment
  if {$from_port && [string match ft_in_* $start]} { return ft_pins_to_north }
  if {[string match u_feedthrough.north_* $from]} { return ft_north_to_south }
  if {[string match u_feedthrough.out_* $from]} { return ft_south_to_pins }
  if {$from_port && [string match win_* $start]} { return trunk_pins_to_south }
  if {[string match u_window_trunk.lane_* $from]} { return trunk_south_to_lanes }
  if {[string match u_window_trunk.win_credit* $from] || [string match u_window_trunk.win_credit* $to]} { return trunk_credits }
  if {[string match lanes*.u_station.* $to] && ![string match lanes*.u_station.* $from]} { return gather_lane_to_station }
  if {[string match lanes*.u_station.* $from] && ![string match lanes*.u_station.* $to] && ![string match u_call_merge.* $to]} { return gather_station_to_lane }
  if {[string match lanes*.u_station.* $from]} { return gather_station_chain }
  if {[string match u_call_merge.* $from] || [string match u_call_merge.* $to]} { return gather_merge }

  # Macros
  if {[regexp {u_wbuf[01]\.u_sram$} $to]} { return wbuf_write }
  if {[string match *.u_sram $to]} { return macro_input }
  if {[string match *.u_sram $from]} { return macro_output }

  # Units
  if {[string match *.u_recursion.* $to]} { return crf_ring }
  if {[string match *.u_posterior.* $to]} { return posterior }
  if {[string match *.u_counters.* $to]} { return counters }
  if {[string match *.u_engine.* $to]} { return engine }
  if {[string match u_control_hub.* $from] || [string match u_control_hub.* $to] || [string match *.u_config.* $to]} {
    return control_hub
  }
  if {$from_port || $to_port} {
    return port_[port_edge [expr {$from_port ? $start : $end}]]
  }
  return other
}

# Every endpoint, worst path each
set bins {-40 -20 0 20 50}
proc bin_of {slack} {
  set index 0
  foreach edge $::bins {
    if {$slack < $edge} {
      return $index
    }
    incr index
  }
  return $index
}

set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 10000000 -endpoint_path_count 1]
puts "class endpoints [llength $path_ends]"
array set count {}
array set negative {}
array set worst_slack {}
array set worst_path {}
array set histogram {}
array set members {}
array set port_worst {}
array set port_path {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set class [path_class $start $end]
  incr count($class)
  if {![info exists negative($class)]} {
    set negative($class) 0
    set histogram($class) [lrepeat [expr {[llength $bins] + 1}] 0]
  }
  if {$slack < 0} {
    incr negative($class)
  }
  lset histogram($class) [bin_of $slack] [expr {[lindex $histogram($class) [bin_of $slack]] + 1}]
  if {![info exists worst_slack($class)] || $slack < $worst_slack($class)} {
    set worst_slack($class) $slack
    set worst_path($class) $path_end
  }
  if {$slack < 50} {
    lappend members($class) [list $slack $start $end $path_end]
  }
  foreach {name side} [list $start from $end to] {
    if {[instance_of $name] eq ""} {
      set edge [port_edge $name]
      if {![info exists port_worst($edge)] || $slack < $port_worst($edge)} {
        set port_worst($edge) $slack
        set port_path($edge) $path_end
      }
    }
  }
}

set classes [lsort [array names count]]
set total 0
foreach class $classes {
  incr total $count($class)
  puts [format "class %-22s endpoints %6d below_zero %5d worst %7.1f histogram %s" \
    $class $count($class) $negative($class) $worst_slack($class) [join $histogram($class) /]]
}
puts "class bins ps <-40/-40..-20/-20..0/0..20/20..50/>=50, $total endpoints in [llength $classes] classes"

# Breakdown of one path
# Cell and wire delays are read from the arrivals along the data path, and
# the data derate is what the 5% (macros 10%) late derate added to them. The
# clock derate is the late and early derates on both clock paths before the
# reconvergence credit, which the skew already holds.
set block [ord::get_db_block]
proc position {instance} {
  global block
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
  }
  if {$inst eq "NULL"} {
    error "report_path_classes: instance $instance is not in the database"
  }
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box dx] / 2.0) / $dbu}] [expr {([$box yMin] + [$box dy] / 2.0) / $dbu}]]
}

proc short_master {master} {
  regsub {_ASAP7_75t_S?L$} $master {} master
  return $master
}

proc breakdown {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set from [instance_of $start]
  set points [get_property $path_end points]
  set previous [get_property [lindex $points 0] arrival]
  set launch $previous
  if {$from ne ""} {
    set clock_pin [get_pins -quiet [list $from/CLK $from/clk]]
    if {[llength $clock_pin] != 1} {
      error "report_path_classes: no single clock pin on $from"
    }
    set launch [get_property $clock_pin arrival_max_rise]
  }
  set cell [expr {$previous - $launch}]
  set cell_derate 0.0
  set wire 0.0
  set cells {}
  set hold 0
  set depth 0
  set detour 0.0
  set last_xy {}
  if {$from ne ""} {
    set master [get_property [get_cells $from] ref_name]
    set factor [expr {[string match fakeram* $master] ? 1.10 : 1.05}]
    set cell_derate [expr {$cell * (1.0 - 1.0 / $factor)}]
    lappend cells [short_master $master]
    set last_xy [position $from]
  }
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $step}]
      continue
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set factor [expr {[string match fakeram* $master] ? 1.10 : 1.05}]
    set cell [expr {$cell + $step}]
    set cell_derate [expr {$cell_derate + $step * (1.0 - 1.0 / $factor)}]
    lappend cells [short_master $master]
    if {[string match hold* $instance]} {
      incr hold
    } elseif {![regexp {^(BUF|INV|HB)} $master]} {
      incr depth
    }
    set xy [position $instance]
    if {$last_xy ne {}} {
      set detour [expr {$detour + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    }
    set last_xy $xy
  }
  set end [get_full_name [get_property $path_end endpoint]]
  set to [instance_of $end]
  set span 0.0
  if {$from ne "" && $to ne ""} {
    set a [position $from]
    set b [position $to]
    set span [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  if {$to ne "" && $last_xy ne {}} {
    set b [position $to]
    set detour [expr {$detour + abs([lindex $b 0] - [lindex $last_xy 0]) + abs([lindex $b 1] - [lindex $last_xy 1])}]
  }
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set crpr [expr {[$path_end check_crpr] * 1e12}]
  set skew [expr {$from eq "" ? 0.0 : $capture + $crpr - $launch}]
  set clock_derate [expr {$from eq "" ? 0.0 : $launch * (0.05 / 1.05) + $capture * (0.05 / 0.95)}]
  set arrival [get_property $path_end arrival]
  if {abs($arrival - $launch - $cell - $wire) > 0.05} {
    error "report_path_classes: cell and wire delays of $start to $end do not add up to its arrival"
  }
  return [dict create launch $launch capture $capture crpr $crpr skew $skew cell $cell wire $wire \
    data_derate [expr {$cell_derate + $wire * 0.05 / 1.05}] clock_derate $clock_derate \
    setup [expr {[$path_end margin] * 1e12}] required [get_property $path_end required] \
    arrival $arrival slack [get_property $path_end slack] \
    cells $cells hold $hold depth $depth span $span detour $detour start $start end $end]
}

proc print_breakdown {label path_end} {
  set b [breakdown $path_end]
  dict with b {
    puts [format "class %-22s path %s -> %s" $label $start $end]
    puts [format "class %-22s slack %.1f cell %.1f wire %.1f skew %.1f (launch %.1f capture %.1f crpr %.1f) setup %.1f derate_data %.1f derate_clock %.1f" \
      $label $slack $cell $wire $skew $launch $capture $crpr $setup $data_derate $clock_derate]
    puts [format "class %-22s depth %d cells %d hold_cells %d span %.1f um detour %.1f um: %s" \
      $label $depth [llength $cells] $hold $span $detour [join $cells " "]]
  }
  return $b
}

# Worst path of every class
foreach class $classes {
  print_breakdown $class $worst_path($class)
}

# Ports against their budgets
# The interface gives each edge its outside share of the period: north 360,
# south 410, east 500 and the AHB side 900 of hclk.
foreach edge [lsort [array names port_worst]] {
  set path_end $port_path($edge)
  puts [format "class port %-5s worst %.1f %s -> %s" $edge $port_worst($edge) \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Worst endpoints of each class
foreach class $classes {
  if {![info exists members($class)]} continue
  foreach member [lrange [lsort -real -index 0 $members($class)] 0 4] {
    lassign $member slack start end
    puts [format "class %-22s endpoint %7.1f %s -> %s" $class $slack $start $end]
  }
}

# Ring stages
# For the ring, each endpoint's worst path is counted by the stage it starts
# and ends in.
array set ring {}
foreach member [expr {[info exists members(crf_ring)] ? $members(crf_ring) : {}}] {
  lassign $member slack start end
  set key "[ring_stage [instance_of $start]] -> [ring_stage [instance_of $end]]"
  if {![info exists ring($key)]} {
    set ring($key) [list 0 0 $slack]
  }
  lassign $ring($key) all below least
  set ring($key) [list [incr all] [expr {$below + ($slack < 0)}] [expr {min($least, $slack)}]]
}
foreach key [lsort [array names ring]] {
  lassign $ring($key) all below least
  puts [format "class crf_ring stages %-34s endpoints %4d below_zero %4d worst %7.1f" $key $all $below $least]
}

# Window buffer inputs
array set wbuf {}
foreach member [expr {[info exists members(wbuf_write)] ? $members(wbuf_write) : {}}] {
  lassign $member slack start end path_end
  switch -glob -- [pin_of $end] {
    wd_in* { set kind data }
    addr_in* { set kind address }
    default { set kind select }
  }
  set hold 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && [string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
      incr hold
    }
  }
  if {![info exists wbuf($kind)]} {
    set wbuf($kind) [list 0 0 $slack 0 0]
  }
  lassign $wbuf($kind) all below least with_hold hold_most
  set wbuf($kind) [list [incr all] [expr {$below + ($slack < 0)}] [expr {min($least, $slack)}] \
    [expr {$with_hold + ($hold > 0)}] [expr {max($hold_most, $hold)}]]
}
foreach kind [lsort [array names wbuf]] {
  lassign $wbuf($kind) all below least with_hold hold_most
  puts [format "class wbuf_write pins %-8s endpoints %4d below_zero %4d worst %7.1f with_hold_cells %4d most_hold_cells %d" \
    $kind $all $below $least $with_hold $hold_most]
}

# Clock arrivals over registers and macro clock pins
source flow/clock_report.tcl
report_clock_arrivals reading

# Threshold voltage
# Every cell of each class's worst path is swapped to its SLVT twin in this
# session only and the same start and end are timed again; nothing is
# written back.
# The SLVT cells need their LEF masters in the database to be swapped in.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
if {[llength [get_lib_cells -quiet */INVx1_ASAP7_75t_SL]] == 0} {
  foreach {corner tag} {slow SS fast FF} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_${tag}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_${tag}_nldm_220123.lib
  }
}

set ends {}
foreach class $classes {
  lappend ends $class [get_full_name [get_property $worst_path($class) startpoint]] [get_full_name [get_property $worst_path($class) endpoint]]
}

proc object_of {name} {
  return [expr {[instance_of $name] eq "" ? [get_ports $name] : [get_pins $name]}]
}

proc path_between {start end} {
  set found [find_timing_paths -path_delay max -corner slow -from [object_of $start] -to [object_of $end]]
  if {[llength $found] == 0} {
    error "report_path_classes: no path from $start to $end"
  }
  return [lindex $found 0]
}

foreach {class start end} $ends {
  set path_end [path_between $start $end]
  set before [breakdown $path_end]
  set from [instance_of $start]
  set instances [expr {$from eq "" ? {} : [list $from]}]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend instances [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set swapped {}
  foreach instance [lsort -unique $instances] {
    set master [get_property [get_cells $instance] ref_name]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
    if {[llength [get_lib_cells -quiet */$twin]] == 0} {
      error "report_path_classes: no SLVT cell $twin for $instance"
    }
    if {![replace_cell [get_cells $instance] $twin]} {
      error "report_path_classes: $instance could not be changed to $twin"
    }
    lappend swapped $instance $master
  }
  set after [breakdown [path_between $start $end]]
  puts [format "class %-22s slvt cells %d cell %.1f -> %.1f saves %.1f ps, slack %.1f -> %.1f" $class [expr {[llength $swapped] / 2}] \
    [dict get $before cell] [dict get $after cell] [expr {[dict get $before cell] - [dict get $after cell]}] \
    [dict get $before slack] [dict get $after slack]]
  foreach {instance master} $swapped {
    if {![replace_cell [get_cells $instance] $master]} {
      error "report_path_classes: $instance could not be changed back to $master"
    }
  }
}
set restored [worst_slack -max -corner slow]
if {abs($restored - $worst) > 0.05} {
  error "report_path_classes: worst slack $restored after the swaps differs from $worst"
}
puts "class done"
