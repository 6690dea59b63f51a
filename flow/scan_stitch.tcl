# Scan stitch by location into balanced chains, with lockup latches and a
# buffer tree on scan_en

source flow/settings.tcl
source flow/libraries.tcl
source flow/scan_rules.tcl
read_db $::env(IN).odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      foreach input [[$pin getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Scan flops, their clocks and places
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {core_clk hclk}} {
    error "scan stitch: [$inst getName] is clocked by '$port'"
  }
  lassign [center $inst] x y
  lappend flops [list $inst $port $x $y]
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan stitch: $count scan flops for $scan_chains chains"
}

# Order along bands of the die, alternating direction
set band [expr {round(5.0 * $dbu)}]
set ordered [lsort -command {apply {{a b} {
  upvar 1 band band
  set band_a [expr {[lindex $a 3] / $band}]
  set band_b [expr {[lindex $b 3] / $band}]
  if {$band_a != $band_b} { return [expr {$band_a < $band_b ? -1 : 1}] }
  set sign [expr {$band_a % 2 ? -1 : 1}]
  set dx [expr {[lindex $a 2] - [lindex $b 2]}]
  return [expr {$dx == 0 ? 0 : ($dx * $sign < 0 ? -1 : 1)}]
}}} $flops]

# Balanced chains
# Each chain is a run of the order. Its hclk flops are gathered in the middle,
# so every chain begins and ends on core_clk and crosses at most twice.
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {$count / $scan_chains + ($chain < $count % $scan_chains ? 1 : 0)}]
  set run [lrange $ordered $start [expr {$start + $size - 1}]]
  set start [expr {$start + $size}]
  set core [lsearch -all -inline -index 1 -exact $run core_clk]
  set fabric [lsearch -all -inline -index 1 -exact $run hclk]
  if {[llength $fabric] && [llength $core] >= 2} {
    set half [expr {[llength $core] / 2}]
    set run [concat [first_stage_inside [lrange $core 0 [expr {$half - 1}]]] [first_stage_inside $fabric] [lrange $core $half end]]
  }
  lappend chains [first_stage_inside $run]
}

# Stitching
set latch_master [$db findMaster $lockup_latch]
set latches 0
set chain 0
foreach run $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no scan_in or scan_out port for chain $chain"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set previous ""
  foreach flop $run {
    lassign $flop inst port x y
    if {$previous ne "" && [lindex $previous 1] ne $port} {
      # Lockup latch on the launching clock, transparent while it is low
      lassign $previous launch launch_port launch_x launch_y
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation [expr {($launch_x + $x) / 2}] [expr {($launch_y + $y) / 2}]
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $flop
  }

  # The chain's output port leaves the tie cell of the RTL
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0} {
      set sinks [lmap iterm [$tied getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $sinks] == 0} {
        foreach iterm [$tied getITerms] {
          set driver [$iterm getInst]
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $tied
      }
    }
  }
  $scan_out connect $net
  puts "scan stitch: chain $chain has [llength $run] flops"
  incr chain
}
puts "scan stitch: $count flops in $scan_chains chains, $latches lockup latches"

# Buffer tree on scan_en
# Sinks are taken in the same banded order and grouped by the fanout limit,
# level by level, with each buffer at the centre of its group. Above the
# first level the groups span much of the die, so those levels use a
# stronger buffer and a third of the fanout, to keep the routed slew under
# the limit at the slow corner (0.49 ns was seen with one buffer type).
set scan_tree_buffer BUFx12f_ASAP7_75t_L
set scan_tree_fanout 8
set buffer_master [$db findMaster $scan_buffer]
set root [$block findNet scan_en]
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [center [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
}
set level 0
set buffers 0
while {[llength $sinks] > ($level ? $scan_tree_fanout : $scan_fanout)} {
  set fanout [expr {$level ? $scan_tree_fanout : $scan_fanout}]
  if {$level == 1} {
    set buffer_master [$db findMaster $scan_tree_buffer]
  }
  set sinks [lsort -command {apply {{a b} {
    upvar 1 band band
    set band_a [expr {[lindex $a 2] / (4 * $band)}]
    set band_b [expr {[lindex $b 2] / (4 * $band)}]
    if {$band_a != $band_b} { return [expr {$band_a < $band_b ? -1 : 1}] }
    set sign [expr {$band_a % 2 ? -1 : 1}]
    set dx [expr {[lindex $a 1] - [lindex $b 1]}]
    return [expr {$dx == 0 ? 0 : ($dx * $sign < 0 ? -1 : 1)}]
  }}} $sinks]
  set drivers {}
  for {set first 0} {$first < [llength $sinks]} {incr first $fanout} {
    set group [lrange $sinks $first [expr {$first + $fanout - 1}]]
    set name "scan_en_buffer_${level}_[llength $drivers]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $root
}
puts "scan stitch: scan_en tree of $buffers buffers in $level levels"

global_connect

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
