# Clock tree of the top: a tree over the top's registers, one driver from the
# core_clk port to each tile's clock pin, and delay at the roots so that the
# tiles' registers, the top's core_clk registers and, in shift, the hclk
# registers meet at one mean

source flow/settings.tcl
source derivative/top/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
foreach corner {slow fast} {
  read_liberty -corner $corner [set ::env(TILE_LIB_[string toupper $corner])]
}
source flow/modes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_insertion $::env(TILE_INSERTION)

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tile clock pins leave the tree run
set tile_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set pin [$inst findITerm core_clk]
  $pin disconnect
  lappend tile_clocks $pin
}
if {[llength $tile_clocks] != 4} {
  error "clock tree: [llength $tile_clocks] tile clock pins"
}

# Tree over the top's registers
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew_limit -may_skew 0
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
source flow/clock_report.tcl
estimate_parasitics -placement

# Clock root
# One BUFx24 beside the core_clk port drives the top's tree and the tiles'
# drivers, so that none of them loads the port's net.
set clock_port [$block findBTerm core_clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu) + 2.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set root_cell [insert_buffer -net [get_nets -of_objects [get_ports core_clk]] -buffer_cell BUFx24_ASAP7_75t_L \
  -location [list $port_x $port_y] -buffer_name clock_root -net_name clock_root_out]
set root_name [get_full_name [get_nets -of_objects [get_pins [get_full_name $root_cell]/Y]]]
set root_net [$block findNet $root_name]
puts "clock root: [get_full_name $root_cell] drives $root_name"


# Tile drivers
# Each tile pin gets a BUFx16f beside the root. The tiles at the ends of the
# strip get a second one halfway, because one driver over about 190 um of
# strip put their pins 80 ps after the near tiles'.
set driver_master [$db findMaster BUFx16f_ASAP7_75t_L]
set strip_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 3.0}]
proc add_driver {name input x y} {
  global block driver_master dbu
  set driver [odb::dbInst_create $block $driver_master $name]
  [$driver findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $driver setPlacementStatus PLACED
  return $net
}
set index 0
foreach pin $tile_clocks {
  set net [add_driver clock_tile_$index $root_net $port_x [expr {$port_y + 2.0 * ($index - 1.5)}]]
  set box [$pin getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {abs($pin_y - $port_y) > 100.0} {
    set net [add_driver clock_tile_${index}_repeater $net $strip_x [expr {($pin_y + $port_y) / 2.0}]]
  }
  $pin connect $net
  incr index
}
detailed_placement
estimate_parasitics -placement

proc tile_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::tile_master" *] -filter "name == core_clk"] {
    lappend arrivals [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
  }
  return $arrivals
}

# Mean arrival at the top's own registers of a clock, the tiles left out
proc top_mean {clock} {
  set values {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::tile_master} continue
    lappend values [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
  }
  return [mean $values]
}

proc report_tile_arrivals {stage} {
  foreach {pin arrival} [tile_arrivals] {
    puts [format "clock arrival %s tile pin %-28s %6.1f ps, registers at %6.1f ps" $stage $pin $arrival [expr {$arrival + $::tile_insertion}]]
  }
  puts [format "clock arrival %s top core_clk registers mean %6.1f ps" $stage [top_mean core_clk]]
}
report_tile_arrivals drivers

# Early tiles delayed to the latest
set delay_buffer BUFx4_ASAP7_75t_L
for {set pass 0} {$pass < 12} {incr pass} {
  set arrivals [tile_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set moved 0
  set index 0
  foreach {pin arrival} $arrivals {
    if {$latest - $arrival > 8.0} {
      set name clock_tile_$index
      insert_buffer -net [get_nets -of_objects [get_pins $name/A]] -load_pins [get_pins $name/A] -buffer_cell $delay_buffer \
        -location [list $port_x [expr {$port_y + 2.0 * ($index - 1.5)}]] -buffer_name ${name}_delay_$pass -net_name ${name}_delay_${pass}_out
      set moved 1
    }
    incr index
  }
  if {!$moved} break
  estimate_parasitics -placement
}
report_tile_arrivals balanced

# The top's registers and the tiles' are brought to one mean after global
# route, by derivative/top/balance.tcl: the placement estimate of the clock
# nets put the top's registers 55 ps later against the tiles' than global
# route did, so three buffers chosen here were two too many.
detailed_placement
estimate_parasitics -placement
report_tile_arrivals tree
report_clock_arrivals tree

# Clock network kept as built
set clock_cells 0
set clock_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_* $name] || [string match clock_* $name] || [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr clock_cells
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clock_* [$net getName]]} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
puts "clock tree: $clock_cells cells and $clock_nets nets kept as built"

# Setup repair in both modes
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup
set_dont_use $slvt_cells
detailed_placement
check_placement
estimate_parasitics -placement

foreach mode {func shift} {
  set_mode $mode
  puts "mode $mode"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
set_mode func
report_design_area
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
