# Engineering change on the routed design: late clocks for the early
# registers, hold buffers and the missing port buffers

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
source flow/modes.tcl
source flow/clock_report.tcl
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_timing_summary {stage} {
  foreach mode {func shift} {
    set_mode $mode
    foreach scene [expr {$mode eq "func" ? {slow fast} : {shift_slow shift_fast}}] {
      puts [format "slack %s %s %-10s setup %8.2f  hold %8.2f ps" $stage $mode $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
  }
  set_mode func
  report_clock_arrivals $stage
}

# Inputs that drive anything but buffers and inverters
proc unbuffered_inputs {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Figures before the change
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_timing_summary before
puts "unbuffered inputs before: [unbuffered_inputs]"

# Edit session
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Placement and routing of the cells added in one round
# Every other placed cell is locked around the placer, so that nothing
# routed moves. Only the nets of the new cells are routed again.
proc route_new_cells {round new_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
      lappend placed $inst
    }
  }
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $new_cells {
    set location [$inst getLocation]
    puts [format "eco cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set touched {}
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: [llength $new_cells] cells added, [llength $touched] nets to route again"
  global_route -end_incremental
  detailed_route -top_routing_layer $::route_top_layer -output_drc $::env(OUT).route_$round.drc.rpt -verbose 1
}

# Centre of a group of pins' cells in microns
# A port's place in microns, moved into the core
proc port_location {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
  return [list $x $y]
}

proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for [get_full_name $pin] ([get_full_name [get_cells -of_objects $pin]])"
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Round 1: late clocks for the early registers and macros
# Leaves and macro clock pins that routing left more than 44 ps ahead of the
# latest register get one more buffer, as in the tree stage. A macro's
# buffer stands beside the driver of its clock net, so that it adds only its
# own delay. The hold buffers of round 2 are then chosen on the extracted
# result.
#
# Sign-off's extraction puts the earliest leaves about 9 ps earlier than
# ours, so a goal of 52 ps here read 61.1 ps of skew there, over the 60 ps
# target; 44 ps reads 52.9 ps.
set eco_skew_goal 44
set leaf_delay_step 15
set leaf_delay_cells {12 BUFx2_ASAP7_75t_L 24 BUFx4_ASAP7_75t_L 48 BUFx8_ASAP7_75t_L 0 BUFx12f_ASAP7_75t_L}
global_route -start_incremental
set clock_cells [delay_early_leaves $eco_skew_goal $leaf_delay_step $leaf_delay_cells 1 clock_late {}]

# Delay buffers on long leaves
# The size goes by the count of loads, and in release 1.3's first build a
# BUFx2 for seven loads drove 68 um of leaf wire: sign-off read 72.9 ps of
# clock slew at TT against the limit of 60 ps. Each delay buffer takes the
# size for its loads plus one for every clock_leaf_wire_per_load um of the
# loads' half perimeter.
set clock_leaf_wire_per_load 5.0
set resized 0
foreach inst $clock_cells {
  set net [[$inst findITerm Y] getNet]
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {$loads == 0} continue
  set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  set weight [expr {$loads + $span / $clock_leaf_wire_per_load}]
  set cell [lindex $leaf_delay_cells end]
  foreach {most size} $leaf_delay_cells {
    if {$weight <= $most} {
      set cell $size
      break
    }
  }
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $leaf_delay_cells $cell] > [lsearch -exact $leaf_delay_cells $master]} {
    $inst swapMaster [$db findMaster $cell]
    puts [format "eco: %s from %s to %s, %d loads over %.1f um" [$inst getName] $master $cell $loads $span]
    incr resized
  }
}
puts "eco: $resized clock delay buffers resized for their leaves"
set register_latest [leaf_arrivals]
set index 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
  set arrival [expr {[get_property $pin arrival_max_rise] / $late_derate}]
  if {$arrival >= $register_latest - $eco_skew_goal} continue
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  set driver [[$net getFirstOutput] getInst]
  set box [$driver getBBox]
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$macro_clock_buffer] 0] -load_pins $pin \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clock_macro_late_$index -net_name clock_macro_late_${index}_out]
  $net setDoNotTouch $kept
  lappend clock_cells [$block findInst [get_full_name $buffer]]
  puts [format "eco: macro clock %s at %.1f ps gets a buffer" [get_full_name $pin] $arrival]
  incr index
}
if {[llength $clock_cells] > 0} {
  route_new_cells 1 $clock_cells
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  report_timing_summary clocks
}

# Round 2

# Hold buffers
# Every endpoint under the margin at either corner, in either mode, gets a
# buffer right at its pin, and again in the next pass while it is still
# under, since the late clocks of round 1 can cost more than one buffer. An
# endpoint with little setup slack is left alone and listed, because the
# buffer adds about 20 ps at the slow corner. Each pass is routed and
# extracted before the next one reads hold: read with the new nets unrouted,
# the nets that had just been cut lost their parasitics, endpoints looked up
# to 15 ps faster than they were, and some took three buffers for one.
# The endpoints are read in a session of each corner alone, as sign-off
# reads them. The port budgets take their reference pin from the clock
# arrivals of the session that reads the constraints, so with both corners
# loaded the fast corner's input budgets rest on a pin that is at the mean
# of the slow corner, which gave up to 10 ps more hold than sign-off found
# (win_data[191] on run r16: +9.0 ps with both corners, -1.1 ps with the
# fast corner alone, +3.2 ps in sign-off). Register to register paths read
# the same in both sessions. The slow corner is read too, because in run
# h5a a register input missed hold there alone (-6.4 ps), with the fast
# corner met.
# The margins cover what sign-off's extraction adds. It reads the clock
# trunk's far taps up to 10 ps later at the fast corner than this flow's
# extraction does (trunk 69.6 fF against 64.3 fF, run h6), and no option of
# the flow's extractor moves them (run g1). Between registers that mostly
# cancels, and 99% of register and macro endpoints read within 7 ps of
# sign-off there, but against a port's budget, whose reference pin sits at
# the mean arrival, it does not: with the reference chosen on extracted
# wires, port paths still read about 7 ps better here than in sign-off.
set hold_cell BUFx2_ASAP7_75t_L
set eco_hold_margin 8.0
set eco_port_hold_margin 16.0
set eco_setup_least 40.0
set eco_hold_passes 4
proc hold_endpoints {margin port_margin} {
  set base $::env(OUT)_hold
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  write_db $base.odb
  write_spef $base.spef
  set pins {}
  set names {}
  foreach corner {slow fast} {
    set ::env(IN) $base.odb
    set ::env(SPEF) $base.spef
    set ::env(LIST) $base.$corner.list
    set ::env(MARGIN) [expr {max($margin, $port_margin)}]
    set ::env(CORNER) $corner
    exec {*}$::env(LAYOUT) flow/hold_read.tcl > $base.$corner.log 2>@1
    set ::env(IN) $::env(ECO_IN)
    foreach line [split [exec grep "^hold read" $base.$corner.log] \n] {
      puts "eco: $line"
    }
    set file [open $base.$corner.list]
    foreach line [split [read -nonewline $file] \n] {
      lassign $line mode name slack start
      if {$slack >= ($start eq "port" ? $port_margin : $margin) || $name in $names} continue
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] != 1} {
        error "eco: hold endpoint $name of the $corner corner read is not in this session"
      }
      lappend pins $pin
      lappend names $name
    }
    close $file
  }
  return $pins
}
set ::env(ECO_IN) $::env(IN)
set hold_pins {}
set index 0
for {set pass 0} {$pass < $eco_hold_passes} {incr pass} {
  set pass_pins [hold_endpoints $eco_hold_margin $eco_port_hold_margin]
  set_mode func
  puts "eco: hold pass $pass, [llength $pass_pins] endpoints under $eco_hold_margin ps, or $eco_port_hold_margin ps from a port"
  global_route -start_incremental
  set new_cells {}
  set inserted 0
  foreach pin $pass_pins {
    set setup [get_property $pin slack_max]
    if {$setup < $eco_setup_least} {
      puts [format "eco: no hold buffer at %s, setup slack %.2f ps" [get_full_name $pin] $setup]
      continue
    }
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$hold_cell] 0] -net [get_nets -of_objects [get_ports $name]] \
        -location [port_location $name] -buffer_name hold_eco_$index -net_name hold_eco_${index}_out]
    } else {
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$hold_cell] 0] -load_pins $pin \
        -location [pins_centre $pin] -buffer_name hold_eco_$index -net_name hold_eco_${index}_out]
    }
    lappend new_cells [$block findInst [get_full_name $buffer]]
    puts [format "eco: hold buffer at %s, setup slack was %.2f ps" [get_full_name $pin] $setup]
    if {[get_full_name $pin] ni [lmap p $hold_pins {get_full_name $p}]} {
      lappend hold_pins $pin
    }
    incr index
    incr inserted
  }
  if {$inserted == 0} {
    global_route -end_incremental
    break
  }
  route_new_cells "hold_$pass" $new_cells
}

# Round 3
global_route -start_incremental
set new_cells {}

# Port buffers
# Some AHB address bits drive logic straight from the port. test_mode is
# held by case analysis in both modes and never switches, so it keeps its
# direct loads.
set port_buffer_cell BUFx2_ASAP7_75t_L
set static_inputs {test_mode}
foreach port [unbuffered_inputs] {
  if {$port in $static_inputs} continue
  regsub -all {\W} $port _ suffix
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$port_buffer_cell] 0] -net [get_nets -of_objects [get_ports $port]] \
    -location [port_location $port] -buffer_name port_$suffix -net_name port_${suffix}_out]
  lappend new_cells [$block findInst [get_full_name $buffer]]
}

set unbuffered {}
foreach port [unbuffered_inputs] {
  if {$port ni $static_inputs} {
    lappend unbuffered $port
  }
}
if {[llength $unbuffered] > 0} {
  error "eco: inputs without a port buffer: $unbuffered"
}

# scan_en drivers
# scan_en has no arrival in the flow's functional mode, so this stage sees no
# slew on its tree, and the global repair left an INVx1 driving seven
# buffers, 0.35 ns at the slow corner in sign-off against 0.32 (run s3).
# Every single-drive buffer or inverter of the tree with more than two loads
# takes the double-drive cell.
set scan_en_sizes {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set pending [list [$block findNet scan_en]]
set resized 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} continue
    lappend pending $out
    set loads [llength [lmap term [$out getITerms] {expr {[$term isInputSignal] ? 1 : [continue]}}]]
    set index [lsearch -exact $scan_en_sizes $master]
    if {$loads > 2 && $index >= 0 && $index % 2 == 0} {
      $inst swapMaster [$db findMaster [lindex $scan_en_sizes [expr {$index + 1}]]]
      if {$inst ni $new_cells} {
        lappend new_cells $inst
      }
      incr resized
    }
  }
}
puts "eco: $resized scan_en drivers resized"

# Hold buffers on paths short of setup
# The global route's hold repair can leave a buffer on a path that the
# routed wires then bring under setup, most of all on a port path, which
# sign-off reads about 7 ps worse than this flow (call_ready to the call
# merge at 0.8 ns: -4.2 ps here, -4.4 ps in sign-off). Where the endpoint's
# hold slack in both modes covers the buffer's delay and the port margin,
# the buffer that drives it goes, and its driver's nets are routed again.
# A BUFx2 or BUFx4 with one load adds 10 to 12 ps at the fast corner.
set eco_setup_trim 15.0
set eco_trim_delay 12.0
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_mode func
set trimmed 0
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_trim -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
  set setup [get_property $path slack]
  set load [$block findITerm [get_full_name $pin]]
  set out_net [$load getNet]
  if {$out_net eq "NULL" || [llength [$out_net getITerms]] != 2} continue
  set driver [[$out_net getFirstOutput] getInst]
  set name [$driver getName]
  if {![regexp {^hold} $name] || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set hold [get_property $pin slack_min]
  set_mode shift
  set hold [expr {min($hold, [get_property $pin slack_min])}]
  set_mode func
  if {$hold < $eco_port_hold_margin + $eco_trim_delay} {
    puts [format "eco: hold buffer %s kept at %s, setup %.2f ps, hold %.2f ps" $name [get_full_name $pin] $setup $hold]
    continue
  }
  set in_net [[$driver findITerm A] getNet]
  if {[$in_net getFirstOutput] eq "NULL"} continue
  set source [[$in_net getFirstOutput] getInst]
  $load disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $out_net
  $load connect $in_net
  if {$source ni $new_cells} {
    lappend new_cells $source
  }
  puts [format "eco: hold buffer %s taken off %s, setup %.2f ps, hold %.2f ps" $name [get_full_name $pin] $setup $hold]
  incr trimmed
}
puts "eco: $trimmed hold buffers taken off paths under $eco_setup_trim ps of setup"

route_new_cells 3 $new_cells

# Fill and final check
filler_placement -prefix FILLER_ $fill_cells
check_placement
detailed_route -check_only -output_drc $::env(OUT).drc.rpt
if {[file size $::env(OUT).drc.rpt] > 0} {
  error "eco: the router reports violations in $::env(OUT).drc.rpt"
}
check_antennas -report_file $::env(OUT).antenna.rpt

write_db $::env(OUT).odb
write_def $::env(OUT).def

# Figures after the change
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach mode {func shift} {
  set_mode $mode
  puts "mode $mode"
  foreach scene [expr {$mode eq "func" ? {slow fast} : {shift_slow shift_fast}}] {
    report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
    report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
  }
}
set_mode func
set eco_endpoints $hold_pins
foreach {mode scene} [expr {[llength $eco_endpoints] ? {func fast shift shift_fast} : {}}] {
  set_mode $mode
  report_checks -path_delay min -scenes $scene -to $eco_endpoints -group_path_count 100 -endpoint_path_count 1 -format end
}
set_mode func
report_timing_summary eco
report_design_area

# Hold at each corner as sign-off reads it
set misses [hold_endpoints 0.0 0.0]
puts "eco: [llength $misses] endpoints under 0 ps, each corner read alone"
