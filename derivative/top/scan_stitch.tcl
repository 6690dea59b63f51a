# Scan stitch of the top: 16 segments of the top's flops ahead of the tiles
# The RTL threads each chain through the four tiles, from the scan_in port to
# tile 0 and from tile 3 to the scan_out port. Each top segment goes between
# the scan_in port and tile 0, sized so that every chain, tiles included, is
# within one flop of the others. TILE_SCAN lists the tile's segment lengths.

source flow/settings.tcl
source derivative/top/settings.tcl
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

# Tile segments
set tile_segments $::env(TILE_SCAN)
if {[llength $tile_segments] != $scan_chains} {
  error "scan stitch: [llength $tile_segments] tile segments for $scan_chains chains"
}
set tile0 [$block findInst "tiles\[0\].u_tile"]
if {$tile0 eq "NULL"} {
  error "scan stitch: no tiles\[0\].u_tile"
}

# Top scan flops, their clocks and places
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

# Segment sizes
# Every chain holds four tile segments; the top's flops bring each chain to
# the mean, the first chains taking one more where it does not divide.
set total [expr {$count + 4 * [tcl::mathop::+ {*}$tile_segments]}]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set target [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  set size [expr {$target - 4 * [lindex $tile_segments $chain]}]
  if {$size < 2} {
    error "scan stitch: chain $chain would take $size top flops"
  }
  lappend sizes $size
}
if {[tcl::mathop::+ {*}$sizes] != $count} {
  error "scan stitch: segments of [tcl::mathop::+ {*}$sizes] flops for $count"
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

# Segments
# Each segment is a run of the order with its hclk flops in the middle, so
# it begins and ends on core_clk, as the tiles do, and crosses at most twice.
set chains {}
set start 0
foreach size $sizes {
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
# The segment starts on the scan_in port's net, which the RTL also takes to
# tile 0, and ends on tile 0's scan input.
set latch_master [$db findMaster $lockup_latch]
set latches 0
set chain 0
foreach run $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set tile_in [$tile0 findITerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || $tile_in eq "NULL"} {
    error "scan stitch: no scan_in port or tile 0 scan input for chain $chain"
  }
  set net [$scan_in getNet]
  set old [$tile_in getNet]
  if {$net eq "NULL" || $old eq "NULL"} {
    error "scan stitch: scan_in\[$chain\] or tile 0's scan input is open"
  }
  $tile_in disconnect
  # Buffers that placement put between the port and the tile go with it
  while {$old ne $net} {
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set drivers [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength $drivers] != 1 || [llength [$old getBTerms]]} {
      error "scan stitch: scan_in\[$chain\] reaches tile 0 through [$old getName], which has other loads"
    }
    set driver [[lindex $drivers 0] getInst]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      error "scan stitch: scan_in\[$chain\] reaches tile 0 through [$driver getName]"
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  set previous ""
  foreach flop $run {
    lassign $flop inst port x y
    if {$previous ne "" && [lindex $previous 1] ne $port} {
      # Lockup latch on the launching clock, transparent while it is low.
      # It stands at its launching flop: halfway to the next flop, where a
      # segment crosses the hub channel, it was up to 59 um from every spare
      # module.
      lassign $previous launch launch_port launch_x launch_y
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation $launch_x $launch_y
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $flop
  }
  $tile_in connect $net
  puts "scan stitch: chain $chain has [llength $run] top flops and 4 x [lindex $tile_segments $chain] in the tiles, [expr {[llength $run] + 4 * [lindex $tile_segments $chain]}] in all"
  incr chain
}
puts "scan stitch: $count top flops in $scan_chains segments, $latches lockup latches"

# Buffer tree on scan_en
# A tile's scan_en pin counts as a sink at its pin.
set scan_tree_buffer BUFx12f_ASAP7_75t_L
set scan_tree_fanout 8
# With groups of eight taken in order along the bands, a second-level
# buffer drove level-one buffers 250 um apart and the far one's input
# slewed 330 ps at SS, over the 320 ps limit.
set scan_tree_span [expr {round(60.0 * $dbu)}]
set buffer_master [$db findMaster $scan_buffer]
set root [$block findNet scan_en]
set sinks {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[$iterm getInst] getMaster] eq [$db findMaster $tile_master]} {
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    lassign [center [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
}
# Buffers whose group centre falls on a tile stand in the west strip
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne [$db findMaster $tile_master]} continue
  set box [$inst getBBox]
  lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set strip_x [expr {([[$block getCoreArea] xMin] + [$box xMin]) / 2}]
}

set level 0
set buffers 0
set tree_buffers {}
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
  # A group ends at the fanout or where the next sink lies farther than
  # scan_tree_span from its first, so that no buffer drives a long net,
  # unless that leaves more than half as many groups as sinks.
  set groups {}
  set group {}
  foreach sink $sinks {
    if {[llength $group] > 0} {
      lassign [lindex $group 0] -> first_x first_y
      lassign $sink -> x y
      if {[llength $group] >= $fanout || abs($x - $first_x) + abs($y - $first_y) > $scan_tree_span} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $sink
  }
  lappend groups $group
  if {[llength $groups] * 2 > [llength $sinks]} {
    set groups {}
    for {set first 0} {$first < [llength $sinks]} {incr first $fanout} {
      lappend groups [lrange $sinks $first [expr {$first + $fanout - 1}]]
    }
  }
  set drivers {}
  foreach group $groups {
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
    foreach box $tile_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set x $strip_x
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $root
}
# The tree's buffers keep their size: the clock tree stage's sizing took
# them down to BUFx2, and with the spare flops among the sinks the second
# level's wire to the south channel reached 494 ps of slew.
foreach buffer $tree_buffers {
  $buffer setDoNotTouch 1
}
puts "scan stitch: scan_en tree of $buffers buffers in $level levels"

global_connect

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
