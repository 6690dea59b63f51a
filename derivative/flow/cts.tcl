# Clock tree of the tile: one run of the tree builder from the core_clk pin,
# with the macros hung on the register tree afterwards

source derivative/flow/settings.tcl
source flow/libraries.tcl
source flow/scan_rules.tcl
read_db $::env(IN).odb
source flow/modes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins leave the clock net for the tree run
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Each gets a buffer on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks $pin
    $pin disconnect
  }
}

# Clock gates sized up
# 8,004 of the tile's 9,470 registers sit behind clock gates, two of them
# behind one gate each of 1,688, and the gated branches set the insertion.
# The RTL's ICGx1 needs two buffer levels more below it than a larger gate
# (238 against 216 ps mean insertion on the placement of run t1).
set gate_master [$db findMaster $clock_gate_cell]
set sized 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr sized
  }
}
detailed_placement
puts "clock gates: $sized sized up to $clock_gate_cell"

# Tree
# One run builds every register sink, gated branches included, so that they
# are balanced against the free ones.
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_skew_limit -may_skew 0
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
source flow/clock_report.tcl
estimate_parasitics -placement

# Early leaves moved later
# Goal 40 ps, against the 60 ps budget, because routing and extraction
# spread the registers up to 15 ps more than the placement estimate here.
set leaf_skew_goal 40
set leaf_delay_cells {12 BUFx2_ASAP7_75t_L 24 BUFx4_ASAP7_75t_L 48 BUFx8_ASAP7_75t_L 0 BUFx12f_ASAP7_75t_L}
set leaf_delay_step 15
set leaf_delay_passes 4
set leaf_buffers [delay_early_leaves $leaf_skew_goal $leaf_delay_step $leaf_delay_cells $leaf_delay_passes clock_leaf_delay {estimate_parasitics -placement}]
puts "early leaves: [llength $leaf_buffers] buffers"
detailed_placement

# Free core_clk nets, those that reach the clock port through buffers alone
proc reaches_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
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
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![reaches_port $net]} continue
  set arrival [expr {[get_property [get_pins $name/Y] arrival_max_rise] / $late_derate}]
  set box [$inst getBBox]
  lappend candidates [list $net $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [clock_arrivals core_clk] registers
set sum 0.0
foreach value $registers {
  set sum [expr {$sum + $value}]
}
set macro_target [expr {$sum / [llength $registers] - $macro_clock_lead}]
puts [format "macro clocks: %d free tree nets, target arrival %.1f ps" [llength $candidates] $macro_target]

# Macro clock buffers
# Each macro clock pin gets a buffer of its own, fed from the free tree net whose arrival puts the pin about macro_clock_lead ahead of the
# registers' mean. The macros' 50 ps hold is then met by the clock rather
# than by buffer chains at their inputs, within the skew budget. A tree net
# slows down under every macro buffer that it takes on, so a net already
# chosen costs macro_share_cost more. The choice is repeated with each pin's
# aim moved by its last miss and the tree nets' arrivals under the new load,
# and the best pass is kept. The buffer stands beside the tree net's driver,
# so that the long wire to the macro loads the buffer and not the registers'
# tree. That wire adds about macro_wire_delay for every micron at the slow
# corner once routed and extracted, and is counted so here, because the
# placement estimate of the clock layers gave it more than twice that.
set buffer_master [$db findMaster $macro_clock_buffer]
set reach [expr {$macro_clock_reach * $dbu}]
set macro_buffers {}
set index 0
foreach pin $macro_clocks {
  set box [$pin getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "clock_macro_$index"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clock_macro_${index}_out"]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend macro_buffers [list $buffer $pin [$box xMin] [$box yMin] $macro_target]
  incr index
}
proc connect_macro_buffer {buffer net x y} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation $x $y
}
set best_worst Inf
set best_choice {}
for {set pass 0} {$pass < $macro_clock_passes} {incr pass} {
  set updated {}
  set choice {}
  array unset users
  array set users {}
  foreach entry $macro_buffers {
    lassign $entry buffer pin x y aim
    set best ""
    set cost Inf
    foreach candidate $candidates {
      lassign $candidate net arrival cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance > $reach} continue
      set shared [expr {[info exists users($net)] ? $users($net) : 0}]
      set c [expr {abs($arrival + $macro_buffer_delay + $macro_wire_delay * $distance / $dbu - $aim) + 0.1 * $distance / $dbu + $macro_share_cost * $shared}]
      if {$c < $cost} {
        set cost $c
        set best $net
        set best_x $cx
        set best_y $cy
      }
    }
    if {$best eq ""} {
      error "clock tree: no free tree net within $macro_clock_reach um of [[$pin getInst] getName]"
    }
    connect_macro_buffer $buffer $best $best_x $best_y
    incr users($best)
    lappend choice [list $buffer $best $best_x $best_y]
    lappend updated [list $buffer $pin $x $y $aim]
  }
  estimate_parasitics -placement
  set macro_buffers {}
  set worst 0.0
  foreach entry $updated {
    lassign $entry buffer pin x y aim
    set box [$buffer getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    set arrival [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] / $late_derate + $macro_wire_delay * $distance / $dbu}]
    set error [expr {$arrival - $macro_target}]
    set worst [expr {max($worst, abs($error))}]
    lappend macro_buffers [list $buffer $pin $x $y [expr {$aim - $error}]]
  }
  if {$worst < $best_worst} {
    set best_worst $worst
    set best_choice $choice
  }
  set candidates [lmap candidate $candidates {
    lassign $candidate net arrival cx cy
    set driver [[$net getFirstOutput] getInst]
    list $net [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] / $late_derate}] $cx $cy
  }]
  puts [format "macro clocks: pass %d, worst miss of the target %.1f ps" $pass $worst]
}
foreach entry $best_choice {
  connect_macro_buffer {*}$entry
}
estimate_parasitics -placement
puts [format "macro clocks: kept the choice with a worst miss of %.1f ps" $best_worst]

detailed_placement

# Scan order by clock leaf
# Chain neighbours on two different leaf nets missed hold by up to 27 ps at
# the fast corner before repair, from the skew between leaves and the derate
# below their common point, while neighbours on one leaf net kept at least
# 14 ps. So each run of one clock inside a chain is regrouped by leaf net:
# the groups in the order of their flops' mean place in the stitched order,
# and each group's flops in that order. Chains keep their flops, lengths and
# lockup latches, and a synchronizer's first stage stays off a run's end.

# Next element of a chain after a net: a scan input, a lockup latch or the
# chain's output. Placement's repair left buffers and inverter pairs on long
# scan nets, and may reach a scan input through an inverter of the logic, so
# the search passes buffers and inverters and takes an element only at even
# inversion. The cells passed are kept in link_cells, to be removed if the
# new order leaves them without loads.
proc scan_successor {net tail} {
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$iterm eq $tail || $pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        if {$inverted} continue
        return $iterm
      }
      if {[string match clk* [$inst getName]]} continue
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend ::link_cells $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return ""
}

# The chain's ports have buffers of their own, which stay where they are.
proc port_buffer_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}
proc port_buffer_input {bterm} {
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

set regrouped 0
set ::link_cells {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [port_buffer_net [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set tail [port_buffer_input [$block findBTerm "scan_out\[$chain\]"]]
  set runs {}
  set run {}
  set net $head
  while 1 {
    set next [scan_successor $net $tail]
    if {$next eq ""} {
      error "scan order: chain $chain ends at [$net getName], away from its scan_out port"
    }
    if {$next eq $tail} {
      lappend runs [list $head $run $tail]
      break
    }
    set inst [$next getInst]
    if {[[$next getMTerm] getName] eq "D"} {
      lappend runs [list $head $run $next]
      set run {}
      set head [[$inst findITerm Q] getNet]
      set net $head
      continue
    }
    lappend run $inst
    set net [[$inst findITerm QN] getNet]
  }

  foreach entry $runs {
    lassign $entry head run tail
    array unset position
    array unset members
    set order {}
    set index 0
    foreach inst $run {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {![info exists members($leaf)]} {
        lappend order $leaf
        set position($leaf) 0
      }
      lappend members($leaf) $inst
      set position($leaf) [expr {$position($leaf) + $index}]
      incr index
    }
    set order [lsort -command {apply {{a b} {
      upvar 1 position position members members
      set mean_a [expr {double($position($a)) / [llength $members($a)]}]
      set mean_b [expr {double($position($b)) / [llength $members($b)]}]
      expr {$mean_a < $mean_b ? -1 : ($mean_a > $mean_b ? 1 : 0)}
    }}} $order]
    set grouped {}
    foreach leaf $order {
      set grouped [concat $grouped $members($leaf)]
    }
    set grouped [lmap inst [first_stage_inside [lmap inst $grouped {list $inst}]] {lindex $inst 0}]

    foreach inst $run {
      [$inst findITerm SI] disconnect
    }
    $tail disconnect
    set net $head
    foreach inst $grouped {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $tail connect $net
    incr regrouped [llength $run]
  }
}
set removed 0
foreach inst [lreverse $::link_cells] {
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan order: $regrouped flops regrouped by clock leaf, $removed unloaded link cells removed"
estimate_parasitics -placement

# Clock network kept as built
# Repair would otherwise resize leaf buffers and add hold buffers on clock
# nets, which moved the arrivals by up to 100 ps.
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

estimate_parasitics -placement
report_clock_arrivals tree

# Setup repair in both modes
# Hold waits for global routing: the clock nets' placement estimate put the
# macro clock pins 12 ps later than routing did and the registers 11 ps
# earlier, so hold buffers chosen here were partly wrong, and global route
# then added 2,400 more on register inputs (run h3b).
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

report_clock_arrivals repaired
