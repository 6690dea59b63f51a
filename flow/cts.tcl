# Clock tree: hand-placed core_clk trunk in the west strip, one tap in every
# lane channel and in the hub channel, then one run of the tree builder

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG*}
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Channels between the shelves
# The channel of lane i lies between its upper and lower shelf, and the hub
# channel between the lower shelf of the last northern lane and the upper
# shelf of the first southern one.
array set upper_bottom {}
array set lower_top {}
array set lower_bottom {}
array set upper_top {}
set shelf_left [$core xMax]
set lanes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {lanes\\?\[(\d+)\\?\]\.u_lane\.(u_\w+)\.} [$inst getName] -> lane role
  set lanes [expr {max($lanes, $lane + 1)}]
  set box [$inst getBBox]
  set shelf_left [expr {min($shelf_left, [$box xMin])}]
  if {$role in {u_wbuf0 u_wbuf1 u_pair}} {
    set upper_bottom($lane) [expr {[info exists upper_bottom($lane)] ? min($upper_bottom($lane), [$box yMin]) : [$box yMin]}]
    set upper_top($lane) [expr {[info exists upper_top($lane)] ? max($upper_top($lane), [$box yMax]) : [$box yMax]}]
  } else {
    set lower_top($lane) [expr {[info exists lower_top($lane)] ? max($lower_top($lane), [$box yMax]) : [$box yMax]}]
    set lower_bottom($lane) [expr {[info exists lower_bottom($lane)] ? min($lower_bottom($lane), [$box yMin]) : [$box yMin]}]
  }
}
set centers {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend centers [expr {($upper_bottom($lane) + $lower_top($lane)) / 2}]
}
set hub [expr {$lanes / 2 - 1}]
lappend centers [expr {($lower_bottom($hub) + $upper_top([expr {$hub + 1}])) / 2}]
set trunk_x [expr {([$core xMin] + $shelf_left) / 2}]

# Trunk
# The root sits at the core_clk pin and drives one trunk net up and down the
# strip on M6 and M7 at double width and spacing. Every core_clk sink moves to
# the tap of the channel nearest to it.
set port_net [[$block findBTerm core_clk] getNet]
set sinks [$port_net getITerms]
set root [odb::dbInst_create $block [$db findMaster $trunk_root] clock_trunk_root]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$root setLocation [expr {[$core xMin] + round(2 * $dbu)}] [$pin_box yMin]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
set trunk [odb::dbNet_create $block clock_trunk]
[$root findITerm Y] connect $trunk

set tap_nets {}
set trunk_cells [list $root]
set index 0
foreach center $centers {
  set tap [odb::dbInst_create $block [$db findMaster $trunk_tap] "clock_tap_$index"]
  $tap setLocation $trunk_x $center
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $trunk
  set net [odb::dbNet_create $block "clock_tap_${index}_out"]
  [$tap findITerm Y] connect $net
  lappend tap_nets $net
  lappend trunk_cells $tap
  incr index
}
set moved 0
foreach sink $sinks {
  set box [[$sink getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best 0
  set index 0
  foreach center $centers {
    if {abs($center - $y) < abs([lindex $centers $best] - $y)} {
      set best $index
    }
    incr index
  }
  $sink disconnect
  $sink connect [lindex $tap_nets $best]
  incr moved
}
puts "clock trunk: $moved core_clk sinks on [llength $tap_nets] taps"

create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net clock_trunk
set_net_routing -layers $trunk_layers [get_nets clock_trunk]
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_nets clock_trunk]
set_dont_touch [get_cells {clock_trunk_root clock_tap_*}]

# Macro clock pins leave the taps for the tree run
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin
    $pin disconnect
  }
}

# Tree below the taps
# One run builds every sink of both clocks, gated branches included, so that
# they are balanced against the free ones. The trunk is kept as placed.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew_limit
foreach inst $trunk_cells {
  if {[[$inst findITerm A] getNet] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
    error "clock tree: the trunk cell [$inst getName] lost its nets in the tree run"
  }
}

# Each macro clock pin joins the net one level above the leaf buffer of the
# nearest free register, because the macro pin's own load and wire put it
# later than a register on that leaf. Every macro is on the free core_clk in
# the netlist, so only nets that reach a tap through buffers alone qualify.
proc reaches_tap {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[string match clock_tap_*_out [$net getName]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL" || ![reaches_tap $parent]} continue
  set box [$inst getBBox]
  lappend leaves [list $parent [$box xMin] [$box yMin]]
}
if {[llength $leaves] == 0} {
  error "clock tree: no free leaf for the macro clock pins"
}
foreach pin $macro_clocks {
  set box [$pin getBBox]
  set best ""
  set distance Inf
  foreach leaf $leaves {
    lassign $leaf net x y
    set d [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  $pin connect $best
}
detailed_placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement


repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# Insertion and skew over registers and macro clock pins at the slow corner
# The derates come off after the checkpoint, so that the spread is the tree's
# own and not the early and late derates apart.
unset_timing_derate
report_clock_latency -clock core_clk -scenes slow
report_clock_latency -clock hclk -scenes slow
