# ECO 2 of the tile bc_lane_pair (release 2.1.1), made in metal on release
# 2.1's routed database: each lane's stall is registered in a spare flop,
# which drives its slot's spare output

source derivative/flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lookups
proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_at {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin has no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Registers by their RTL name
# A flop is named after its register, with brackets escaped and the
# synthesis cell type after a dollar sign; a copy of a register carries a
# number after that.
proc register_name {inst} {
  return [string map {\\[ [ \\] ]} [regsub {\$.*$} [$inst getName] {}]]
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict lappend registers [register_name $inst] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco2: no flop holds $name"
  }
  return [dict get $::registers $name]
}

# Registers and ports that a net depends on, through any logic
set support_of [dict create]
proc support {net} {
  global support_of
  if {[dict exists $support_of $net]} {
    return [dict get $support_of $net]
  }
  set inst [driver $net]
  if {$inst eq "NULL"} {
    set names [lmap bterm [$net getBTerms] {string cat port: [$bterm getName]}]
  } elseif {[[$inst getMaster] isSequential]} {
    set names [list [register_name $inst]]
  } else {
    set names {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend names {*}[support [$iterm getNet]]
      }
    }
  }
  set names [lsort -unique $names]
  dict set support_of $net $names
  return $names
}

# Value of a net for given register values, from the cells' Liberty functions
proc function_of {inst pin} {
  set lib_pin [lindex [get_lib_pins -quiet */[master_of $inst]/$pin] 0]
  if {$lib_pin eq ""} {
    error "eco2: no Liberty pin [master_of $inst]/$pin"
  }
  return [get_property $lib_pin function]
}

proc value {net state} {
  set iterm [driver_pin $net]
  if {$iterm eq "NULL"} {
    error "eco2: [$net getName] has no driving cell"
  }
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isSequential]} {
    set bit [dict get $state [register_name $inst]]
    switch $pin {
      Q {return $bit}
      QN {return [expr {!$bit}]}
      default {error "eco2: flop output [$inst getName]/$pin"}
    }
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set in([[$input getMTerm] getName]) [value [$input getNet] $state]
    }
  }
  set function [function_of $inst $pin]
  if {![regexp {^[A-Za-z0-9_!*+^() ]+$} $function]} {
    error "eco2: function $function of [master_of $inst]/$pin not read"
  }
  set formula [string map {* & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)}]]
  return [expr $formula]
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

# Stall net of each lane
# The engine's stall is due && fifo_full, a function of exactly ten
# registers: busy, calls_due and cycle[9:3] of the engine and valid[7] of the
# call packer. The STALLS counter adds it, so bit 0 of that counter reads it
# at its next state. The stall net is the net in that bit's fan-in which
# depends on exactly these ten registers and equals due && fifo_full at all
# 1024 of their values. Copies of it behind buffers or pairs of inverters are
# not counted, and none or several such nets stop the script.
set cone_depth 6
for {set slot 0} {$slot < 2} {incr slot} {
  set lane "lanes\[$slot\].u_lane"
  set inputs [list $lane.u_engine.busy $lane.u_engine.calls_due $lane.u_packer.valid\[7\]]
  for {set bit 3} {$bit <= 9} {incr bit} {
    lappend inputs $lane.u_engine.cycle\[$bit\]
  }
  foreach name $inputs {
    register $name
  }
  set inputs [lsort $inputs]

  set counter [register $lane.u_counters.stalls\[0\]]
  if {[llength $counter] != 1} {
    error "eco2: [llength $counter] flops hold $lane.u_counters.stalls\[0\]"
  }
  set matches {}
  foreach net [fan_in [net_at $counter D] $cone_depth] {
    if {[support $net] ne $inputs} continue
    set equal 1
    for {set code 0} {$code < 1024 && $equal} {incr code} {
      set state [dict create]
      set index 0
      foreach name $inputs {
        dict set state $name [expr {($code >> $index) & 1}]
        incr index
      }
      set cycle_zero 1
      for {set bit 3} {$bit <= 9} {incr bit} {
        if {[dict get $state $lane.u_engine.cycle\[$bit\]]} {
          set cycle_zero 0
        }
      }
      set busy [dict get $state $lane.u_engine.busy]
      set due [expr {$busy && ($cycle_zero || [dict get $state $lane.u_engine.calls_due])}]
      set stall [expr {$due && [dict get $state $lane.u_packer.valid\[7\]]}]
      if {[value $net $state] != $stall} {
        set equal 0
      }
    }
    if {$equal} {
      lappend matches $net
    }
  }
  set roots [lmap net $matches {expr {[regexp {^(BUF|INV)} [master_of [driver $net]]] ? [continue] : $net}}]
  if {[llength $roots] != 1} {
    error "eco2: $lane has [llength $roots] stall nets in the fan-in of its STALLS counter: [lmap net $roots {$net getName}]"
  }
  set stall_net($slot) [lindex $roots 0]
  puts "eco2: $lane stall is [$stall_net($slot) getName], driven by [[driver $stall_net($slot)] getName] ([master_of [driver $stall_net($slot)]]),\
    [llength $matches] nets equal to it in the counter's fan-in"
}

# Spare cells
# Each slot's stall is registered in a spare scan flop near its engine. The
# flop's D is NOR2(rst, !stall), from a spare inverter and NOR2 of the same
# module, which clears it as the RTL register is cleared. A spare BUFx4 of
# that module takes the flop's QN, whose scan wire stays, to the port's NAND2
# in the west strip, and the NAND2 drives the port through the free spare
# BUFx4 nearest it, since sign-off asks a buffer at every switching port. The
# NAND2's other input stays on its tie-high, so the port shows the register.
proc module_of {inst} {
  return [regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] {}]
}

proc on_ties {inst} {
  set module [module_of $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni [list ${module}_zero ${module}_one]} {
      return 0
    }
  }
  return 1
}

set spare_cells [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
proc free_spares {kind {module spare_*}} {
  set found {}
  foreach inst $::spare_cells {
    if {![string match ${module}_${kind}_* [$inst getName]]} continue
    if {$kind eq "flop"} {
      if {[[net_at $inst D] getName] eq "[module_of $inst]_zero"} {
        lappend found $inst
      }
    } elseif {[[$inst findITerm Y] getNet] eq "NULL" && [on_ties $inst]} {
      lappend found $inst
    }
  }
  return [lsort $found]
}

proc nearest {insts target} {
  set best ""
  foreach inst $insts {
    if {$best eq "" || [distance $inst $target] < [distance $best $target]} {
      set best $inst
    }
  }
  return $best
}

# Port NAND2 and buffer
set buffers [free_spares buf]
for {set slot 0} {$slot < 2} {incr slot} {
  set port [$block findBTerm "spare_out\[$slot\]"]
  set nand [driver [$port getNet]]
  if {$nand eq "NULL" || ![string match spare_*_nand2_* [$nand getName]]} {
    error "eco2: spare_out\[$slot\] is not driven by a spare NAND2"
  }
  foreach pin {A B} {
    if {![string match spare_*_one [[net_at $nand $pin] getName]]} {
      error "eco2: [$nand getName]/$pin is on [[net_at $nand $pin] getName], not a tie-high"
    }
  }
  set nand2($slot) $nand
  set port_buffer($slot) [nearest $buffers $nand]
  if {$port_buffer($slot) eq ""} {
    error "eco2: no free spare buffer for spare_out\[$slot\]"
  }
  set buffers [lsearch -all -inline -not -exact $buffers $port_buffer($slot)]
}

# Module of each slot's register
# Of the modules within the flow's spare reach of the stall's driver, the
# one that leaves the least wire from that driver to the port's NAND2.
set reach [expr {round($spare_reach * $dbu)}]
set taken {}
for {set slot 0} {$slot < 2} {incr slot} {
  set source [driver $stall_net($slot)]
  set best ""
  foreach candidate [free_spares flop] {
    set module [module_of $candidate]
    if {$module in $taken || [distance $source $candidate] > $reach} continue
    set cells [list $candidate]
    foreach kind {inv nor2 buf} {
      set free [lsearch -all -inline -not -exact [free_spares $kind $module] $port_buffer(0)]
      set free [lsearch -all -inline -not -exact $free $port_buffer(1)]
      lappend cells [nearest $free $candidate]
    }
    if {"" in $cells} continue
    set cost [expr {[distance $source $candidate] + [distance $candidate $nand2($slot)]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $cells
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco2: no spare module with a free flop, inverter, NOR2 and buffer within $spare_reach um of [$source getName]"
  }
  lassign $best flop($slot) inverter($slot) nor2($slot) flop_buffer($slot)
  lappend taken [module_of $flop($slot)]
  puts "eco2: slot $slot [module_of $flop($slot)]: [$flop($slot) getName] [microns [distance $source $flop($slot)]] um from the stall's driver,\
    [microns [distance $flop($slot) $nand2($slot)]] um from [$nand2($slot) getName], [$port_buffer($slot) getName]\
    [microns [distance $nand2($slot) $port_buffer($slot)]] um from that"
}

# Reset copy of each register
# The copies of rst behind buffers, and pairs of inverters, on the tile's
# reset tree. The NOR2 takes the nearest true copy that a cell drives.
set reset_nets {}
set queue [list [list [[$block findBTerm rst] getNet] 1]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net sense
  if {$sense && [driver $net] ne "NULL"} {
    lappend reset_nets $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[regexp {^BUF} $master]} {
      lappend queue [list [net_at $inst Y] $sense]
    } elseif {[regexp {^INV} $master]} {
      lappend queue [list [net_at $inst Y] [expr {!$sense}]]
    }
  }
}
for {set slot 0} {$slot < 2} {incr slot} {
  set best ""
  foreach net $reset_nets {
    if {$best eq "" || [distance [driver $net] $nor2($slot)] < [distance [driver $best] $nor2($slot)]} {
      set best $net
    }
  }
  set reset_net($slot) $best
  puts "eco2: slot $slot reset from [$best getName], driven by [[driver $best] getName] ([master_of [driver $best]]),\
    [microns [distance [driver $best] $nor2($slot)]] um from [$nor2($slot) getName], of [llength $reset_nets] true copies of rst"
}

# Edit
# Spare cells and their tie nets carry dont_touch, which is lifted for the
# edit and set again after it.
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set touched {}
set kept_dont_touch {}
proc touch {net} {
  global touched pins_before kept_dont_touch
  if {$net ni $touched} {
    lappend touched $net
    set pins_before($net) [pins_of $net]
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_dont_touch $net
  }
}

proc hook {inst pin net} {
  global kept_dont_touch
  set iterm [$inst findITerm $pin]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_dont_touch $inst
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco2: net $name exists"
  }
  return $net
}

for {set slot 0} {$slot < 2} {incr slot} {
  set scan_net($slot) [net_at $flop($slot) QN]
  set scan_loads($slot) [pins_of $scan_net($slot)]

  set stall_n [new_net eco2_stall_n_$slot]
  hook $inverter($slot) A $stall_net($slot)
  hook $inverter($slot) Y $stall_n
  set next_state [new_net eco2_stall_d_$slot]
  hook $nor2($slot) A $reset_net($slot)
  hook $nor2($slot) B $stall_n
  hook $nor2($slot) Y $next_state
  hook $flop($slot) D $next_state

  set register_n [new_net eco2_stall_q_n_$slot]
  hook $flop_buffer($slot) A $scan_net($slot)
  hook $flop_buffer($slot) Y $register_n
  hook $nand2($slot) A $register_n

  set port_net [[$block findBTerm "spare_out\[$slot\]"] getNet]
  set output [new_net eco2_spare_out_$slot]
  hook $nand2($slot) Y $output
  hook $port_buffer($slot) A $output
  hook $port_buffer($slot) Y $port_net
}

# The scan chains keep their length: each flop's QN still reaches the scan
# input that it reached before, and its SI, SE and CLK are not touched.
for {set slot 0} {$slot < 2} {incr slot} {
  set expected [lsort [concat $scan_loads($slot) [list [$flop_buffer($slot) getName]/A]]]
  if {[pins_of $scan_net($slot)] ne $expected} {
    error "eco2: [$scan_net($slot) getName] has [pins_of $scan_net($slot)], not $expected"
  }
  foreach pin {SI SE CLK} {
    if {[net_at $flop($slot) $pin] in $touched} {
      error "eco2: [$flop($slot) getName]/$pin was touched"
    }
  }
}
foreach object [lsort -unique $kept_dont_touch] {
  $object setDoNotTouch 1
}
puts "eco2: [llength $touched] nets touched"
foreach net $touched {
  puts "eco2:   [$net getName]: [pins_of $net]"
}

# Routing
# Only the touched nets are routed. A net that just gains a load keeps its
# wire and the router adds the branch; the others are routed anew. Every other
# net is held as special wiring while the router runs, so that it can neither
# reroute nor push aside any wire of the release; each gets its own wire back
# afterwards.
set eco_layers M2-M4
set upper_layers {M5 M6 M7}
set extended {}
foreach net $touched {
  set added [expr {[llength $pins_before($net)] > 0}]
  foreach pin $pins_before($net) {
    if {$pin ni [pins_of $net]} {
      set added 0
    }
  }
  if {$added && [$net getWire] ne "NULL"} {
    lappend extended $net
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco2: [llength $extended] nets extended, [expr {[llength $touched] - [llength $extended]}] routed anew"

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
puts "eco2: [llength $held] nets held"

# Keep-out of the upper layers
# The router runs new branches of an extended net as high as it may, whatever
# the global route says. So each upper layer is blocked over the die but for
# a margin round the extended nets' own wires there, which then stay as they
# are. The blocked area is cut into columns on the edges of those margins.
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

# Margins of ECO 1, the least that kept an extended net's upper wires
set keepout [upper_keepout $upper_layers $extended [expr {round(0.075 * $dbu)}] [expr {round(0.1 * $dbu)}]]
puts "eco2: [llength $keepout] keep-out boxes on $upper_layers"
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

# Checks
detailed_route -check_only -output_drc $::env(OUT).drc.rpt
if {[file size $::env(OUT).drc.rpt] > 0} {
  error "eco2: the router reports violations in $::env(OUT).drc.rpt"
}
set faults [check_wiring -verbose]
if {$faults != 0} {
  error "eco2: $faults opens or other wiring faults"
}
set antenna_faults [check_antennas -report_file $::env(OUT).antenna.rpt]
if {$antenna_faults != 0} {
  error "eco2: $antenna_faults antenna violations in $::env(OUT).antenna.rpt"
}
check_placement

# Wire of each touched net, by layer
proc layers_of {net} {
  set used {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lappend used [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      lappend used [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $used]
}
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    if {[llength [pins_of $net]] > 1} {
      error "eco2: [$net getName] has no wire"
    }
    continue
  }
  puts "eco2: wire [$net getName] [microns [[$net getWire] getLength]] um on [layers_of $net]"
}
for {set slot 0} {$slot < 2} {incr slot} {
  set port_net [[$block findBTerm "spare_out\[$slot\]"] getNet]
  set nets [list $stall_net($slot) [$block findNet eco2_stall_n_$slot] $reset_net($slot) [$block findNet eco2_stall_d_$slot] \
    $scan_net($slot) [$block findNet eco2_stall_q_n_$slot] [$block findNet eco2_spare_out_$slot] $port_net]
  puts "eco2: slot $slot uses [join [lmap inst [list $inverter($slot) $nor2($slot) $flop($slot) $flop_buffer($slot) $nand2($slot) $port_buffer($slot)] {$inst getName}] ", "];\
    wire [join [lmap net $nets {string cat [$net getName] " " [microns [[$net getWire] getLength]]}] ", "] um"
}

# Map of the spare flops to the registers that they hold
set registers_file [open $::env(OUT).registers w]
for {set slot 0} {$slot < 2} {incr slot} {
  puts $registers_file "[$flop($slot) getName] stall\[$slot\]\$_SDFF_PP0_"
}
close $registers_file

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
