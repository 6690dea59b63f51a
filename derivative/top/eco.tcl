# Hold round on the routed top with extracted wires
# The flat block's ECO moves SRAM clocks first, which at the top put the
# tiles' pins later and took hold from -29 to -73 ps, so the top takes a
# trim of its own tree's root and hold buffers here. Cells placed before stay where they are, and only the
# new cells' nets are routed again.

source flow/settings.tcl
source derivative/top/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
foreach corner {slow fast} {
  read_liberty -corner $corner [set ::env(TILE_LIB_[string toupper $corner])]
}
set ::clock_tree_built 1
source flow/modes.tcl
source flow/clock_report.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

proc report_summary {stage} {
  foreach mode {func shift} {
    set_mode $mode
    foreach scene [expr {$mode eq "func" ? {slow fast} : {shift_slow shift_fast}}] {
      puts [format "slack %s %s %-10s setup %8.2f  hold %8.2f ps" $stage $mode $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
  }
  set_mode func
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_summary before

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_dont_use $slvt_cells

# Top registers brought to the tiles' registers on the extracted clock
source derivative/top/balance.tcl
set tile_insertion $::env(TILE_INSERTION)
set tile_mean [expr {[mean [dict values [tile_arrivals]]] + $tile_insertion}]
set core_mean [top_mean core_clk]
# The trim rounds down, so that the top's registers never end up later than
# the tiles': the chip's port budgets count from the mean arrival over both
# levels, which the tiles' registers set, and rounded to the nearest step
# the top's registers stood 24 ps after the tiles' at SS and the window
# trunk's port paths missed hold by 7.4 ps at FF in flat timing, where
# nothing in this round sees them.
set trims [expr {max(0, int(floor(($tile_mean - $core_mean) / $clock_trim_step)))}]
puts [format "eco: top registers at %.1f ps, tile registers at %.1f ps, %d trim buffers" $core_mean $tile_mean $trims]

# Early top leaves
# The tree leaves a few top register clock pins well ahead of the latest,
# such as scan lockup latches beside the root, which alone set the skew of
# both levels. Each pin more than clock_lift_window ahead of the top's latest
# register gets a buffer of its own ahead of it.
set top_pins {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $tile_master} continue
  lappend top_pins [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] / $late_derate}]
}
set latest [tcl::mathfunc::max {*}[dict values $top_pins]]
set early_pins {}
dict for {name arrival} $top_pins {
  if {$arrival < $latest - $clock_lift_window} {
    lappend early_pins $name
  }
}

set before {}
foreach inst [$block getInsts] {
  lappend before $inst
}
global_route -start_incremental
delay_top_tree $trims
set lifts 0
foreach name $early_pins {
  set pin [get_pins $name]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  $inst setDoNotTouch 0
  [[$inst findITerm [get_property $pin lib_pin_name]] getNet] setDoNotTouch 0
  insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $clock_lift_buffer \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clock_lift_$lifts -net_name clock_lift_${lifts}_out
  incr lifts
}
puts [format "eco: top registers from %.1f to %.1f ps, %d clock pins lifted" \
  [tcl::mathfunc::min {*}[dict values $top_pins]] $latest $lifts]

# Inputs that meet logic unbuffered after repair get a buffer at the port
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
  foreach load [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set core [$block getCoreArea]
      set dbu [$block getDbUnitsPerMicron]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
      insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list $x $y] -buffer_name port_eco_$port_buffers -net_name port_eco_${port_buffers}_out
      puts "eco: buffer at input [$bterm getName]"
      incr port_buffers
      break
    }
  }
}
# Long nets of the scan_en tree
# The tree's last level joins buffers down the whole column, and in release
# 2.2's first build one BUFx12f drove 705 um to eight buffers: sign-off read
# 0.428 ns of slew at the far one at SS, over the limit of 0.32 ns, where
# this session's extraction reads 0.309 ns. A tree net whose inputs slew
# more than scan_en_slew_limit here gets a repeater for the loads on each
# side of its driver, in the west strip at their mean height, where a side
# has more than one load.
set scan_en_slew_limit 200.0
set scan_tree_repeater BUFx12f_ASAP7_75t_L
set_mode shift
set repeaters 0
foreach net [$block getNets] {
  if {![regexp {^scan_en_buffer_\d+_\d+_out$} [$net getName]]} continue
  set worst 0.0
  set sides {north {} south {}}
  set driver [[$net getFirstOutput] getInst]
  set driver_y [lindex [$driver getLocation] 1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$iterm getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set side [expr {[lindex [[$iterm getInst] getLocation] 1] > $driver_y ? "north" : "south"}]
    dict lappend sides $side $iterm
  }
  if {$worst <= $scan_en_slew_limit} continue
  puts [format "eco: scan_en net %s slews %.1f ps" [$net getName] $worst]
  foreach side {north south} {
    set iterms [dict get $sides $side]
    if {[llength $iterms] < 2} continue
    set sum 0
    set pins {}
    foreach iterm $iterms {
      incr sum [lindex [[$iterm getInst] getLocation] 1]
      [$iterm getInst] setDoNotTouch 0
      lappend pins [get_pins [$iterm getName]]
    }
    $net setDoNotTouch 0
    set y [expr {$sum / [llength $iterms] / double([$block getDbUnitsPerMicron])}]
    set x [expr {[lindex [$driver getLocation] 0] / double([$block getDbUnitsPerMicron])}]
    set buffer [insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $scan_tree_repeater \
      -location [list $x $y] -buffer_name scan_en_repeater_$repeaters -net_name scan_en_repeater_${repeaters}_out]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    foreach iterm $iterms {
      [$iterm getInst] setDoNotTouch 1
    }
    puts "eco: scan_en repeater $repeaters for [llength $iterms] loads $side of [$driver getName]"
    incr repeaters
  }
}
set_mode func
puts "eco: $repeaters scan_en repeaters"

repair_timing -hold -hold_margin $eco_hold_margin
set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && $inst ni $before} {
    lappend new_cells $inst
  }
}

# Placement of the new cells alone
foreach inst $before {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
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
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $new_cells] hold cells, [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -top_routing_layer $route_top_layer -output_drc $::env(OUT).route.drc.rpt -verbose 1

filler_placement -prefix FILLER_ $fill_cells
check_placement
detailed_route -check_only -output_drc $::env(OUT).drc.rpt
if {[file size $::env(OUT).drc.rpt] > 0} {
  error "eco: the router reports violations in $::env(OUT).drc.rpt"
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_summary eco
report_clock_arrivals eco
