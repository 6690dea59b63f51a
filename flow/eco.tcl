# Engineering change on the routed design: late clocks for the early
# registers, hold buffers and the missing port buffers

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
source flow/modes.tcl
source flow/clock_report.tcl
source $platform/setRC.tcl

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
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
set new_cells {}

# Centre of a group of pins' cells in microns
proc pins_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $pins]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Late clocks for the early registers
# These four registers are the only loads of the first leaf of the lane 0
# tap and arrive about 40 ps ahead of the core_clk mean. A buffer beside
# each group moves them about 20 ps later, and no further, because their
# scan inputs have only about 20 ps of hold slack at the fast corner. The leaf net is kept as built
# in the tree stage, so its flag is lifted for the edit and set again.
set clock_delay_cell BUFx2_ASAP7_75t_L
set late_groups {
  fill_beat {lanes[0].u_lane.u_intake.fill_beat[0]$_DFFE_PP_/CLK lanes[0].u_lane.u_intake.fill_beat[1]$_DFFE_PP_/CLK lanes[0].u_lane.u_intake.fill_beat[2]$_DFFE_PP_/CLK}
  lane_cfg_index {u_control_hub.u_config_bus.lane_cfg_index[5]$_DFF_P_/CLK}
}
foreach {name pin_names} $late_groups {
  set pins [get_pins $pin_names]
  if {[llength $pins] != [llength $pin_names]} {
    error "eco: clock pins of $name not found"
  }
  set leaf [$block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
  $leaf setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$clock_delay_cell] 0] -load_pins $pins \
    -location [pins_centre $pins] -buffer_name clock_late_$name -net_name clock_late_${name}_out]
  $leaf setDoNotTouch 1
  lappend new_cells [$block findInst [get_full_name $buffer]]
}

# Hold buffers
# Every endpoint under the margin at the fast corner, in either mode, gets a
# buffer right at its pin. Seven endpoints are below zero, the worst being
# the feedthrough input north_data[185], and the margin takes in the scan
# and feedthrough inputs just above it. An endpoint with little setup slack
# is left alone and listed, because the buffer adds about 20 ps at the slow
# corner. The margin is 8 ps because sign-off's own extraction read up to
# 4 ps less hold than this stage on four feedthrough inputs.
set hold_cell BUFx2_ASAP7_75t_L
set eco_hold_margin 8.0
set eco_setup_least 40.0
set hold_pins {}
foreach {mode scene} {func fast shift shift_fast} {
  set_mode $mode
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_full_name $pin] ni [lmap p $hold_pins {get_full_name $p}]} {
      lappend hold_pins $pin
    }
  }
}
set_mode func
set index 0
foreach pin $hold_pins {
  set setup [get_property $pin slack_max]
  if {$setup < $eco_setup_least} {
    puts [format "eco: no hold buffer at %s, setup slack %.2f ps" [get_full_name $pin] $setup]
    continue
  }
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$hold_cell] 0] -load_pins $pin \
    -location [pins_centre $pin] -buffer_name hold_eco_$index -net_name hold_eco_${index}_out]
  lappend new_cells [$block findInst [get_full_name $buffer]]
  puts [format "eco: hold buffer at %s, setup slack was %.2f ps" [get_full_name $pin] $setup]
  incr index
}

# Port buffers
# Some AHB address bits drive logic straight from the port. test_mode is
# held by case analysis in both modes and never switches, so it keeps its
# direct loads.
set port_buffer_cell BUFx2_ASAP7_75t_L
set static_inputs {test_mode}
foreach port [unbuffered_inputs] {
  if {$port in $static_inputs} continue
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
  regsub -all {\W} $port _ suffix
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$port_buffer_cell] 0] -net [get_nets -of_objects [get_ports $port]] \
    -location [list $x $y] -buffer_name port_$suffix -net_name port_${suffix}_out]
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

# Legalize the new cells alone
# Every other placed cell is locked around the placer, so that nothing
# routed moves.
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
foreach inst $new_cells {
  $inst setPlacementStatus PLACED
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

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Wires of the touched nets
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
puts "eco: [llength $new_cells] cells added, [llength $touched] nets to route again"

# Route
global_route -end_incremental
detailed_route -top_routing_layer $route_top_layer -output_drc $::env(OUT).route.drc.rpt -verbose 1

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
set eco_endpoints [concat $hold_pins [get_pins {lanes[0].u_lane.u_intake.fill_beat[*]$_DFFE_PP_/D lanes[0].u_lane.u_intake.fill_beat[*]$_DFFE_PP_/SI
  u_control_hub.u_config_bus.lane_cfg_index[5]$_DFF_P_/D u_control_hub.u_config_bus.lane_cfg_index[5]$_DFF_P_/SI}]]
foreach {mode scene} {func fast shift shift_fast} {
  set_mode $mode
  report_checks -path_delay min -scenes $scene -to $eco_endpoints -group_path_count 100 -endpoint_path_count 1 -format end
}
set_mode func
report_timing_summary eco
