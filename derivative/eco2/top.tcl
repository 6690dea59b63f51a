# ECO 2 of the top antshrike_bc8 (release 2.1.1), made in metal on release
# 2.1's routed database

source flow/settings.tcl
source derivative/top/settings.tcl
source flow/libraries.tcl
read_db $::env(IN)
foreach corner {slow fast} {
  read_liberty -corner $corner [set ::env(TILE_LIB_[string toupper $corner])]
}
set block [ord::get_db_block]

# Timing of release 2.1, for the select's slew before the change
set ::clock_tree_built 1
source flow/modes.tcl
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Lookups
proc cell {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco2: no instance $name"
}

proc net_at {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco2: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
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

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# The first cell ahead of a net that is not a buffer or an inverter
proc source_cell {net} {
  set inst [driver $net]
  while {$inst ne "NULL" && [regexp {^(BUF|INV)} [master_of $inst]]} {
    set inst [driver [net_at $inst A]]
  }
  return $inst
}

# Nets in the fan-in of a net, through depth gates
proc fan_in {net depth} {
  set nets [list $net]
  set inst [driver $net]
  if {$depth == 0 || $inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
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

# Wires and vias of a list of nets on the given metal layers, vias by
# their upper layer
proc layer_shapes {nets layer_names} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set found {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        if {[[$via getTopLayer] getName] in $layer_names} {
          lappend found [list [$net getName] [$via getName] {*}[$shape getViaXY]]
        }
      } elseif {[[$shape getTechLayer] getName] in $layer_names} {
        lappend found [list [$net getName] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $found]
}

# Nets of the change
# Tile k holds lanes 2k and 2k+1. Tiles 2 and 3 are mirrored, so there slot
# 0 is the odd lane, as in the RTL's Lane0 and Lane1.
set lanes 8
for {set k 0} {$k < 4} {incr k} {
  set tile($k) [cell "tiles\[$k\].u_tile"]
  foreach slot {0 1} {
    set lane [expr {2 * $k + ($slot ^ ($k >= 2))}]
    set stall_pin($lane) [$tile($k) findITerm "spare_out\[$slot\]"]
    if {$stall_pin($lane) eq "NULL"} {
      error "eco2: tile $k has no pin spare_out\[$slot\]"
    }
    set stall_tile($lane) $k
    set stall_slot($lane) $slot
  }
}

# Each busy bit's register gate ANDs the lane's busy pin with the core
# reset's active-low branch; the input that does not come from the tile is
# that branch.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set gate [driver [net_at [cell "u_control_hub.u_core_registers.status\[$lane\]\$_DFF_P_"] D]]
  set inputs [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
  set running [lmap net $inputs {expr {[[[source_cell $net] getMaster] isBlock] ? [continue] : $net}}]
  if {![string match AND2* [master_of $gate]] || [llength $inputs] != 2 || [llength $running] != 1} {
    error "eco2: the register gate of status\[$lane\] is not busy AND reset ([master_of $gate])"
  }
  set core_running($lane) [lindex $running 0]
}

# The branches are buffered copies of one signal. Each new NAND2 takes the
# copy nearest to it among those with no wire above M6: the router redrew a
# patch of M7 on a copy that had wire there.
proc buffer_root {net} {
  set inst [driver $net]
  while {$inst ne "NULL" && [string match BUF* [master_of $inst]]} {
    set net [net_at $inst A]
    set inst [driver $net]
  }
  return $net
}

proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [master_of $inst]]} {
      lappend nets {*}[buffer_tree [net_at $inst Y]]
    }
  }
  return $nets
}

set frozen_metals {M7 M8 M9}
set reset_root [buffer_root $core_running(0)]
set reset_copies {}
foreach net [buffer_tree $reset_root] {
  if {![llength [layer_shapes [list $net] $frozen_metals]]} {
    lappend reset_copies $net
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {[buffer_root $core_running($lane)] ne $reset_root} {
    error "eco2: the core reset branches of lanes 0 and $lane have different roots"
  }
}
if {![llength $reset_copies]} {
  error "eco2: every copy of the core reset branch has wire above M6"
}

proc nearest_net {nets inst} {
  lassign [[$inst getBBox] xMin] x
  lassign [[$inst getBBox] yMin] y
  set best ""
  foreach net $nets {
    set source [driver $net]
    set distance [expr {hypot([[$source getBBox] xMin] - $x, [[$source getBBox] yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

# Input pins of the gates that a net reaches through buffers, such as the
# hold buffers of the release
proc gate_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} continue
    if {[string match BUF* [master_of $inst]]} {
      lappend found {*}[gate_loads [net_at $inst Y]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# STATUS is read into the response when the state is EXECUTE and cfg_index
# selects it. Of the nets that the busy bits' read gates share, the
# complement of that select is the one with cfg_index[0] in its fan-in; the
# others carry the state alone.
set shared {}
for {set bit 0} {$bit < $lanes} {incr bit} {
  set status [cell "u_control_hub.u_core_registers.status\[$bit\]\$_DFF_P_"]
  set inputs {}
  foreach iterm [gate_loads [net_at $status QN]] {
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && $input ne $iterm} {
        lappend inputs [[$input getNet] getName]
      }
    }
  }
  set inputs [lsort -unique $inputs]
  set shared [expr {$bit == 0 ? $inputs : [lmap name $shared {expr {$name in $inputs ? $name : [continue]}}]}]
}
set index_0 [net_at [cell "u_control_hub.u_core_registers.cfg_index\[0\]\$_DFFE_PP_"] QN]
set shared [lmap name $shared {expr {$index_0 in [fan_in [$block findNet $name] 3] ? $name : [continue]}}]
if {[llength $shared] != 1} {
  error "eco2: the busy bits' read gates share [llength $shared] nets with cfg_index\[0\] in their fan-in, not one: $shared"
}
set status_unread [$block findNet [lindex $shared 0]]

# Response bits 16 to 23: the old next state is the net at the register's D
for {set lane 0} {$lane < $lanes} {incr lane} {
  set bit [expr {16 + $lane}]
  set response($lane) [cell "u_control_hub.u_core_registers.response_data\[$bit\]\$_DFFE_PP_"]
  set response_next($lane) [net_at $response($lane) D]
}

# The old ID is 0x4243_0208. The one net that reaches exactly the read data
# register's bits that are 1 in it, and no other register, is the load of
# ID. Bit 8 is 0 in it, so the search starts from bit 9.
set old_identity [expr {0x42430200 + $lanes}]
set identity_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
  set register($bit) [cell "u_control_hub.u_ahb_slave.hrdata\[$bit\]\$_DFFE_PP_"]
  if {($old_identity >> $bit) & 1} {
    lappend identity_pins [$register($bit) getName]/D
  }
}
set identity_pins [lsort $identity_pins]
set id_loads {}
foreach net [fan_in [net_at $register(9) D] 6] {
  if {[reached_pins $net] eq $identity_pins} {
    lappend id_loads $net
  }
}
if {[llength $id_loads] != 1} {
  error "eco2: [llength $id_loads] nets load exactly the ID bits: [lmap net $id_loads {$net getName}]"
}
set id_load [lindex $id_loads 0]

puts "eco2: nets found"
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pin_net [$stall_pin($lane) getNet]
  puts [format "eco2:   lane %d  tile %d spare_out\[%d\] (net %s)  core reset branch %-10s  response next state %s (%s)" \
    $lane $stall_tile($lane) $stall_slot($lane) [expr {$pin_net eq "NULL" ? "none" : [$pin_net getName]}] \
    [$core_running($lane) getName] [$response_next($lane) getName] [master_of [driver $response_next($lane)]]]
}
puts "eco2:   core reset copies with no wire above M6: [lmap net $reset_copies {$net getName}]"
puts "eco2:   status select complement [$status_unread getName] (driver [master_of [driver $status_unread]]), ID load [$id_load getName]"

# Worst rising and falling slew at the slow corner over a net's pins, in ps
proc net_slew {net} {
  set worst {0 0}
  set pin_name ""
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise > [lindex $worst 0]} {
      set worst [list $rise [lindex $worst 1]]
      set pin_name [get_full_name $pin]
    }
    if {$fall > [lindex $worst 1]} {
      set worst [list [lindex $worst 0] $fall]
    }
  }
  return [list {*}$worst $pin_name]
}
set_mode func
lassign [net_slew $status_unread] rise fall pin
puts [format "eco2: select complement %s at SS before the change: rise %.1f ps, fall %.1f ps (%s), %d loads" \
  [$status_unread getName] $rise $fall $pin [expr {[llength [$status_unread getITerms]] - 1}]]

# The tiles' spare outputs must reach nothing yet.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pin_net [$stall_pin($lane) getNet]
  if {$pin_net ne "NULL" && [llength [$pin_net getITerms]] + [llength [$pin_net getBTerms]] > 1} {
    error "eco2: tile $stall_tile($lane) spare_out\[$stall_slot($lane)\] already reaches [llength [$pin_net getITerms]] pins"
  }
}

# Spare cells of the change
# Each lane's stall runs from its tile's pin through the BUFx4 of the
# tile's module in the west strip, and for tiles 0 and 3 a strip module's
# too, to a NAND2 with the core reset branch and an inverter in a hub
# module: D = stall & !reset, so the flop holds STATUS bit 16+i itself and
# its QN the complement. The response bit then comes from an OAI22 behind
# an inverter of its old next state,
#   D = !((!next | 0) & (select_n | QN)) = next | (select & status),
# which is the old next state with the new STATUS term. Every cell of the
# release keeps its pins; the old next state just gains the inverter as a
# load. The eight OAI22s take the select's complement from a BUFx4 of their
# own, so that its OR2 keeps nearly its release 2.1 load.
#
# Columns: lane, repeaters from the tile inwards, STATUS flop, NAND2 and
# inverter of its D, inverter of the old next state and OAI22 of response
# bit 16+lane.
set status_cells {
  0 {spare_tile0_buf_0 spare_strip1_buf_0} spare_hub_core5_flop_0 spare_hub_core5_nand2_0 spare_hub_core5_inv_0 spare_hub_core2_inv_0    spare_hub_core2_oai22_0
  1 {spare_tile0_buf_1 spare_strip1_buf_1} spare_hub_core5_flop_1 spare_hub_core5_nand2_1 spare_hub_core5_inv_1 spare_hub_core0_inv_2    spare_hub_core0_oai22_0
  2 {spare_tile1_buf_0}                    spare_hub_core4_flop_0 spare_hub_core4_nand2_0 spare_hub_core4_inv_0 spare_hub_core1_inv_2    spare_hub_core1_oai22_0
  3 {spare_tile1_buf_1}                    spare_hub_core4_flop_1 spare_hub_core4_nand2_1 spare_hub_core4_inv_1 spare_hub_fabric0_inv_0  spare_hub_fabric0_oai22_0
  4 {spare_tile2_buf_1}                    spare_hub_core1_flop_0 spare_hub_core1_nand2_0 spare_hub_core1_inv_0 spare_hub_core3_inv_0    spare_hub_core3_oai22_0
  5 {spare_tile2_buf_0}                    spare_hub_core1_flop_1 spare_hub_core1_nand2_1 spare_hub_core1_inv_1 spare_hub_fabric1_inv_0  spare_hub_fabric1_oai22_0
  6 {spare_tile3_buf_1 spare_strip0_buf_1} spare_hub_core0_flop_0 spare_hub_core0_nand2_0 spare_hub_core0_inv_0 spare_hub_core4_inv_2    spare_hub_core4_oai22_0
  7 {spare_tile3_buf_0 spare_strip0_buf_0} spare_hub_core0_flop_1 spare_hub_core0_nand2_1 spare_hub_core0_inv_1 spare_hub_core5_inv_2    spare_hub_core5_oai22_0
}
set select_buffer spare_hub_core2_buf_0

# ID bit 8 takes an XOR2 with the load of ID at its D: its old next state is
# 0 whenever ID is loaded.
set id_cells {
  8 spare_hub_fabric1_xor2_0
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
    error "eco2: $name has no pin $pin"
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
    error "eco2: net $name exists"
  }
  return $net
}

proc tie_low {module} {
  set net [[ord::get_db_block] findNet ${module}_zero]
  if {$net eq "NULL"} {
    error "eco2: no tie net ${module}_zero"
  }
  return $net
}

set select_n [new_net eco2_status_select_n]
hook $select_buffer A $status_unread
hook $select_buffer Y $select_n

foreach {lane repeaters flop nand status_inverter next_inverter oai} $status_cells {
  set net [$stall_pin($lane) getNet]
  if {$net eq "NULL"} {
    set net [new_net eco2_stall_$lane]
    $stall_pin($lane) connect $net
  }
  touch $net
  set hop 0
  foreach buffer $repeaters {
    hook $buffer A $net
    set net [new_net eco2_stall_${lane}_$hop]
    hook $buffer Y $net
    incr hop
  }
  set bit [expr {16 + $lane}]
  hook $nand A $net
  hook $nand B [nearest_net $reset_copies [cell $nand]]
  set status_d_n [new_net eco2_status_${bit}_d_n]
  hook $nand Y $status_d_n
  hook $status_inverter A $status_d_n
  set status_d [new_net eco2_status_${bit}_d]
  hook $status_inverter Y $status_d
  hook $flop D $status_d

  set module [regsub {_oai22_0$} $oai {}]
  set next_n [new_net eco2_response_${bit}_next_n]
  hook $next_inverter A $response_next($lane)
  hook $next_inverter Y $next_n
  set response_d [new_net eco2_response_${bit}_d]
  hook [$response($lane) getName] D $response_d
  hook $oai A1 $next_n
  hook $oai A2 [tie_low $module]
  hook $oai B1 $select_n
  hook $oai B2 [net_at [cell $flop] QN]
  hook $oai Y $response_d
}

foreach {bit xor} $id_cells {
  set old_d [net_at $register($bit) D]
  set new_d [new_net eco2_hrdata_${bit}_d]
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
puts "eco2: [llength $spare_cells] spare cells used, [llength $touched] nets touched"
foreach net $touched {
  puts "eco2:   [$net getName]: [pins_of $net]"
}

set frozen_before [layer_shapes $touched $frozen_metals]

# Routing
# Only the touched nets are routed. A net that just gains loads keeps its
# wire, and the router adds the branches; the others are routed anew. Every
# other net is held as special wiring while the router runs, so that it can
# neither reroute nor push aside any wire of the release; each gets its own
# wire back afterwards.
set eco_layers M2-M6
set upper_layers {V6 M7}
set extended {}
foreach net $touched {
  set added 1
  foreach pin $pins_before($net) {
    if {$pin ni [pins_of $net]} {
      set added 0
    }
  }
  if {$added && [llength $pins_before($net)] > 1 && [$net getWire] ne "NULL"} {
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
# The router runs new branches of extended nets onto upper layers whatever
# the global routes say, and a net under set_net_routing loses any wire
# outside its layers. So each upper layer is blocked over the die instead,
# but for a margin round the extended nets' own wires on it (across and
# along the layer's direction), which then stay as they are. The cut layer
# below it is blocked too, but round the extended nets' own vias: with M7
# alone blocked, the router dropped a new via onto a reset branch's M7 wire
# inside its margin. The blocked area is cut into columns on the edges of
# those margins.
proc upper_keepout {layer_names nets side end} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set obstructions {}
  foreach name $layer_names {
    set layer [[ord::get_db_tech] findLayer $name]
    set cut [expr {[$layer getType] eq "CUT"}]
    if {$cut} {
      lassign [list $side $side] dx dy
    } elseif {[$layer getDirection] eq "VERTICAL"} {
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
          if {$cut ? [$via getTopLayer] ne [$layer getUpperLayer] : [$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} continue
        } elseif {$cut || [$shape getTechLayer] ne $layer} {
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

# Margins of the flat block's ECO 1, the least that kept the extended nets'
# upper wires there
set dbu [$block getDbUnitsPerMicron]
set keepout [upper_keepout $upper_layers $extended [expr {round(0.075 * $dbu)}] [expr {round(0.1 * $dbu)}]]
puts "eco2: [llength $keepout] keep-out boxes on $upper_layers"
set_routing_layers -signal $eco_layers -clock $clock_layers
global_route -start_incremental
global_route -end_incremental
detailed_route -top_routing_layer $route_top_layer -output_drc $::env(OUT).route.drc.rpt -verbose 1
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

# The touched nets' wires and vias above M6 must be those of the release.
set frozen_after [layer_shapes $touched $frozen_metals]
puts "eco2: [llength $frozen_before] shapes of the touched nets on $frozen_metals and their vias before routing, [llength $frozen_after] after"
if {$frozen_after ne $frozen_before} {
  error "eco2: the touched nets' wiring on $frozen_metals changed"
}

# Checks
# The router's own check and the wiring check both run on the whole
# restored database; any violation, open or dead end fails the stage.
detailed_route -check_only -output_drc $::env(OUT).drc.rpt
if {[file size $::env(OUT).drc.rpt] > 0} {
  error "eco2: the router reports violations in $::env(OUT).drc.rpt"
}
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  error "eco2: $wiring_faults wiring faults"
}
foreach net $touched {
  if {[llength [pins_of $net]] > 1 && [$net getWire] eq "NULL"} {
    error "eco2: [$net getName] has no wire"
  }
}
check_antennas -report_file $::env(OUT).antenna.rpt
check_placement

# Layers of the new wiring
set layer_length [dict create]
foreach net $touched {
  if {[$net getWire] eq "NULL"} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set name [[$shape getTechLayer] getName]
    set sum [expr {[dict exists $layer_length $name] ? [dict get $layer_length $name] : 0.0}]
    dict set layer_length $name [expr {$sum + max([$shape getDX], [$shape getDY]) / double($dbu)}]
  }
}
puts "eco2: wire of the touched nets by layer (um): [lmap {layer length} [lsort -stride 2 -index 0 $layer_length] {format %s=%.1f $layer $length}]"

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# The RTL register that each spare flop now holds, for the equivalence check
set registers [open $::env(OUT).registers w]
foreach {lane repeaters flop nand status_inverter next_inverter oai} $status_cells {
  puts $registers "$flop u_control_hub.u_core_registers.status\[[expr {16 + $lane}]\]\$_DFF_P_"
}
close $registers

# Timing of the new logic
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_mode func
foreach net [list $status_unread $select_n] {
  lassign [net_slew $net] rise fall pin
  puts [format "eco2: %s at SS after the change: rise %.1f ps, fall %.1f ps (%s), %d loads" \
    [$net getName] $rise $fall $pin [expr {[llength [$net getITerms]] - 1}]]
}
set endpoints {}
foreach {lane repeaters flop nand status_inverter next_inverter oai} $status_cells {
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
foreach mode {func shift} {
  set_mode $mode
  foreach scene [expr {$mode eq "func" ? {slow fast} : {shift_slow shift_fast}}] {
    puts [format "eco2: slack %s %-10s setup %8.2f  hold %8.2f ps" $mode $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}
set_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators
