# ECO 1 of release 1.2.1, made in metal on release 1.2's routed database

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN)
set block [ord::get_db_block]

# Lookups
proc cell {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco1: no instance $name"
}

proc net_at {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin has no net"
  }
  return $net
}

# The cell that drives a net, or NULL for a port
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Nets in the fan-in of a net, through depth gates
proc fan_in {net depth} {
  set nets [list $net]
  set inst [driver $net]
  if {$depth == 0 || $inst eq "NULL" || [[$inst getMaster] isSequential]} {
    return $nets
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets {*}[fan_in [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $nets]
}

# Register and macro pins that a net reaches through logic
proc reached_pins {net} {
  set pins {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# The register that drives a net through buffers and inverters, or "" if a
# gate comes first
proc source_register {net} {
  set inst [driver $net]
  while {$inst ne "NULL" && [regexp {^(BUF|INV)} [master_of $inst]]} {
    set inst [driver [net_at $inst A]]
  }
  return [expr {$inst ne "NULL" && [[$inst getMaster] isSequential] ? [$inst getName] : ""}]
}

# Nets of the change
# Each lane's complete-set flag is taken from its flop's QN, so it arrives
# inverted.
set lanes 6
for {set lane 0} {$lane < $lanes} {incr lane} {
  set ready_n($lane) [net_at [cell "lanes\[$lane\].u_lane.u_intake.set_ready\$_DFFE_PP_"] QN]
}

# The busy bits' register gates AND the busy flag with the core reset's
# active-low branch; the input that does not come from the lane's busy flop
# is that branch.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set gate [driver [net_at [cell "u_control_hub.u_core_registers.status\[$lane\]\$_DFF_P_"] D]]
  set inputs [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
  set busy [cell "lanes\[$lane\].u_lane.u_engine.busy\$_DFFE_PP_"]
  set running [lmap net $inputs {expr {[source_register $net] eq [$busy getName] ? [continue] : $net}}]
  if {[llength $inputs] != 2 || [llength $running] != 1} {
    error "eco1: the register gate of status\[$lane\] is not busy AND reset ([master_of $gate])"
  }
  set core_running($lane) [lindex $running 0]
}

# STATUS is read into the response when the state is EXECUTE and cfg_index
# selects it. The read gates of the busy bits share one net for the
# complement of that select.
set shared {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set status [cell "u_control_hub.u_core_registers.status\[$lane\]\$_DFF_P_"]
  set inputs {}
  foreach iterm [[net_at $status QN] getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [[$gate getMaster] isSequential]} continue
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne [net_at $status QN]} {
        lappend inputs [[$input getNet] getName]
      }
    }
  }
  set inputs [lsort -unique $inputs]
  set shared [expr {$lane == 0 ? $inputs : [lmap name $shared {expr {$name in $inputs ? $name : [continue]}}]}]
}
if {[llength $shared] != 1} {
  error "eco1: the busy bits' read gates share [llength $shared] nets, not one: $shared"
}
set status_unread [$block findNet [lindex $shared 0]]

# Response bits 8 to 13 leave their next-state logic through an inverter.
# Its input is the complement of the old next state, which the new gate
# takes, so the inverter leaves the logic.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set bit [expr {8 + $lane}]
  set response($lane) [cell "u_control_hub.u_core_registers.response_data\[$bit\]\$_DFFE_PP_"]
  set inverter($lane) [driver [net_at $response($lane) D]]
  if {![string match INV* [master_of $inverter($lane)]]} {
    error "eco1: response_data\[$bit\] is driven by [master_of $inverter($lane)], not an inverter"
  }
  set response_next_n($lane) [net_at $inverter($lane) A]
}

# The old ID is 0x4243_0106. The one net that reaches exactly the read data
# register's bits that are 1 in it, and no other register, is the load of
# ID.
set old_identity [expr {0x42430100 + $lanes}]
set identity_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
  set register($bit) [cell "u_control_hub.u_ahb_slave.hrdata\[$bit\]\$_DFFE_PP_"]
  if {($old_identity >> $bit) & 1} {
    lappend identity_pins [$register($bit) getName]/D
  }
}
set identity_pins [lsort $identity_pins]
set id_loads {}
foreach net [fan_in [net_at $register(8) D] 5] {
  if {[reached_pins $net] eq $identity_pins} {
    lappend id_loads $net
  }
}
if {[llength $id_loads] != 1} {
  error "eco1: [llength $id_loads] nets load exactly the ID bits: [lmap net $id_loads {$net getName}]"
}
set id_load [lindex $id_loads 0]

puts "eco1: nets found"
for {set lane 0} {$lane < $lanes} {incr lane} {
  puts [format "eco1:   lane %d  set_ready QN %-12s  core reset branch %-10s  response next state complement %s" $lane \
    [$ready_n($lane) getName] [$core_running($lane) getName] [$response_next_n($lane) getName]]
}
puts "eco1:   status select complement [$status_unread getName], ID load [$id_load getName]"

# Spare cells of the change
# Each lane's flag runs through spare buffers of the regular modules to a
# NOR2 with the core reset in the hub, whose output is the D of a spare flop:
# D = set_ready & !reset, so the flop holds STATUS bit 8+i itself and its QN
# gives the complement. The response bit then comes from an OAI22,
#   D = !((next_n | 0) & (select_n | QN)) = next | (select & status),
# which is the old next state with the new STATUS term. One inverter in each
# hub module turns its reset branch active high for the module's two NOR2s.
# The old inverters of response bits 8 to 13 leave the logic with their
# inputs on spare_hub_core3's tie low, the nearest to them.
#
# Columns: lane (STATUS bit 8+lane, response bit 8+lane), repeaters from the
# lane outwards, STATUS flop, its D gate, response OAI22.
set status_cells {
  0 {spare_r03_c1_buf_0 spare_r04_c2_buf_0} spare_hub_core0_flop_0 spare_hub_core0_nor2_0 spare_hub_core0_oai22_0
  1 {spare_r03_c1_buf_1 spare_r04_c2_buf_1} spare_hub_core0_flop_1 spare_hub_core0_nor2_1 spare_hub_core1_oai22_0
  2 {spare_r05_c1_buf_0}                    spare_hub_core1_flop_0 spare_hub_core1_nor2_0 spare_hub_fabric0_oai22_0
  3 {spare_r06_c2_buf_0}                    spare_hub_core1_flop_1 spare_hub_core1_nor2_1 spare_hub_core2_oai22_0
  4 {spare_r08_c1_buf_0 spare_r06_c2_buf_1} spare_hub_core2_flop_0 spare_hub_core2_nor2_0 spare_hub_fabric1_oai22_0
  5 {spare_r10_c2_buf_0 spare_r07_c2_buf_0} spare_hub_core2_flop_1 spare_hub_core2_nor2_1 spare_hub_core3_oai22_0
}

# Hub module, the lanes whose NOR2s take its inverter's reset
set reset_inverters {
  spare_hub_core0 {0 1}
  spare_hub_core1 {2 3}
  spare_hub_core2 {4 5}
}

# ID bits 8 and 9 each take an XOR2 with the load of ID at their D: the old
# next state of bit 8 is 1 and that of bit 9 is 0 whenever ID is loaded.
set id_cells {
  8 spare_hub_fabric0_xor2_0
  9 spare_hub_fabric1_xor2_0
}

# Edit
# Spare cells and their tie nets carry dont_touch, which is lifted for the
# edit and set again after it.
set touched {}
set spare_cells {}
set kept_dont_touch {}
set tie_nets {}
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return [lsort $pins]
}

proc touch {net} {
  global touched tie_nets pins_before
  if {$net ni $touched} {
    lappend touched $net
    set pins_before($net) [pins_of $net]
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}

proc hook {name pin net} {
  global spare_cells kept_dont_touch
  set inst [cell $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: $name has no pin $pin"
  }
  if {[string match spare_* $name]} {
    lappend spare_cells $inst
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_dont_touch $inst
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  if {$net ne ""} {
    touch $net
    $iterm connect $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco1: net $name exists"
  }
  return $net
}

proc tie_low {module} {
  return [[ord::get_db_block] findNet ${module}_zero]
}

foreach {module lanes_served} $reset_inverters {
  set reset_net [new_net eco1_${module}_reset]
  hook ${module}_inv_0 A $core_running([lindex $lanes_served 0])
  hook ${module}_inv_0 Y $reset_net
  foreach lane $lanes_served {
    set core_reset($lane) $reset_net
  }
}

foreach {lane repeaters flop nor oai} $status_cells {
  set net $ready_n($lane)
  set hop 0
  foreach buffer $repeaters {
    hook $buffer A $net
    set net [new_net eco1_ready_n_${lane}_$hop]
    hook $buffer Y $net
    incr hop
  }
  hook $nor A $net
  hook $nor B $core_reset($lane)
  set status_d [new_net eco1_status_[expr {$lanes + $lane}]_d]
  hook $nor Y $status_d
  hook $flop D $status_d

  set module [regsub {_oai22_0$} $oai {}]
  set response_d [net_at $response($lane) D]
  hook [$inverter($lane) getName] Y ""
  hook [$inverter($lane) getName] A [tie_low spare_hub_core3]
  hook $oai A1 $response_next_n($lane)
  hook $oai A2 [tie_low $module]
  hook $oai B1 $status_unread
  hook $oai B2 [net_at [cell $flop] QN]
  hook $oai Y $response_d
}

foreach {bit xor} $id_cells {
  set old_d [net_at $register($bit) D]
  set new_d [new_net eco1_hrdata_${bit}_d]
  hook $xor A $old_d
  hook $xor B $id_load
  hook $xor Y $new_d
  hook [$register($bit) getName] D $new_d
}

foreach inst $kept_dont_touch {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
set spare_cells [lsort -unique $spare_cells]
puts "eco1: [llength $spare_cells] spare cells used, [llength $touched] nets touched"
foreach net $touched {
  puts "eco1:   [$net getName]: [pins_of $net]"
}

# Routing
# Only the touched nets are routed. A net that just gains loads keeps its
# wire, and the router adds the branches; the others are routed anew. Every
# other net is held as special wiring while the router runs, so that it can
# neither reroute nor push aside any wire of the release; each gets its own
# wire back afterwards.
set eco_layers M2-M4
set upper_layers {M5 M6 M7}
set extended {}
foreach net $touched {
  set added 1
  foreach pin $pins_before($net) {
    if {$pin ni [pins_of $net]} {
      set added 0
    }
  }
  if {$added && [llength $pins_before($net)]} {
    lappend extended $net
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [llength $extended] nets extended, [expr {[llength $touched] - [llength $extended]}] routed anew"

set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $touched} continue
  $net setSpecial
  lappend held $net
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    } elseif {[$shape getTechVia] ne "NULL"} {
      odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getVia] {*}[$shape getViaXY] NONE
    }
  }
  $wire detach
  set kept($net) $wire
}
puts "eco1: [llength $held] nets held"

# Keep-out of the upper layers
# The router runs new branches of extended nets up to M7 whatever the
# global routes say, and a net under set_net_routing loses any wire outside
# its layers. So each upper layer is blocked over the die instead, but for a
# margin round the extended nets' own wires on it (across and along the
# layer's direction), which then stay as they are. The blocked area is cut
# into columns on the edges of those margins.
proc upper_keepout {layer_names nets side end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set obstructions {}
  foreach name $layer_names {
    set layer [[ord::get_db_tech] findLayer $name]
    if {[$layer getDirection] eq "VERTICAL"} {
      lassign [list $side $end] dx dy
    } else {
      lassign [list $end $side] dx dy
    }
    set kept {}
    foreach net $nets {
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} continue
        } elseif {[$shape getTechLayer] ne $layer} {
          continue
        }
        lappend kept [list [expr {[$shape xMin] - $dx}] [expr {[$shape yMin] - $dy}] \
          [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}]]
      }
    }
    set xs [list [$die xMin] [$die xMax]]
    set ys [list [$die yMin] [$die yMax]]
    foreach box $kept {
      lassign $box x0 y0 x1 y1
      lappend xs [expr {max($x0, [$die xMin])}] [expr {min($x1, [$die xMax])}]
      lappend ys [expr {max($y0, [$die yMin])}] [expr {min($y1, [$die yMax])}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set x0 [lindex $xs $i]
      set x1 [lindex $xs [expr {$i + 1}]]
      set bottom ""
      for {set j 0} {$j < [llength $ys]} {incr j} {
        set y [lindex $ys $j]
        set free 1
        if {$j < [llength $ys] - 1} {
          set y1 [lindex $ys [expr {$j + 1}]]
          foreach box $kept {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y && $by1 >= $y1} {
              set free 0
              break
            }
          }
        } else {
          set free 0
        }
        if {$free && $bottom eq ""} {
          set bottom $y
        } elseif {!$free && $bottom ne ""} {
          lappend obstructions [odb::dbObstruction_create $block $layer $x0 $bottom $x1 $y]
          set bottom ""
        }
      }
    }
  }
  return $obstructions
}

# The margins are the least that kept the extended nets' upper wires: at
# 0.05 um the router tore them out for spacing to the blockage, and at
# 0.2 um new wires ran beside them.
set dbu [$block getDbUnitsPerMicron]
set keepout [upper_keepout $upper_layers $extended [expr {round(0.075 * $dbu)}] [expr {round(0.1 * $dbu)}]]
puts "eco1: [llength $keepout] keep-out boxes on $upper_layers"
set_routing_layers -signal $eco_layers -clock $clock_layers
global_route -start_incremental
global_route -end_incremental
detailed_route -top_routing_layer $route_top_layer -verbose 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach obstruction $keepout {
  odb::dbObstruction_destroy $obstruction
}

foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  if {[info exists kept($net)]} {
    $kept($net) attach $net
  }
}

# Checks and outputs
detailed_route -check_only -output_drc $::env(OUT).drc.rpt
if {[file size $::env(OUT).drc.rpt] > 0} {
  error "eco1: the router reports violations in $::env(OUT).drc.rpt"
}
check_antennas -report_file $::env(OUT).antenna.rpt
check_placement

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# The RTL register that each spare flop now holds, for the equivalence check
set registers [open $::env(OUT).registers w]
foreach {lane repeaters flop nor oai} $status_cells {
  puts $registers "$flop u_control_hub.u_core_registers.status\[[expr {$lanes + $lane}]\]\$_DFF_P_"
}
close $registers

# Timing of the new logic at the flow's constraints
set ::clock_tree_built 1
source flow/modes.tcl
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set endpoints {}
foreach {lane repeaters flop nor oai} $status_cells {
  lappend endpoints [get_pins $flop/D] [get_pins [$response($lane) getName]/D]
}
foreach {bit xor} $id_cells {
  lappend endpoints [get_pins [$register($bit) getName]/D]
}
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -to $endpoints -group_path_count 100 -endpoint_path_count 1 -format end
  report_checks -path_delay min -scenes $scene -to $endpoints -group_path_count 100 -endpoint_path_count 1 -format end
}
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -to $endpoints -fields {slew cap fanout}
  report_checks -path_delay min -scenes $scene -to $endpoints -fields {slew cap fanout}
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
