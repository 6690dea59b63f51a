# Repeaters of the feedthrough and the window trunk in the channels between
# the tiles, placed and fixed before the first global placement
#
# Over a tile there is no row for a repeater, and repair after placement put
# the trunk's repeaters wherever it found room, up to 190 ps apart. The
# trunk runs from its south port register up past each tile's tap pins:
# tile 3's at the south channel, tile 2's at the lower channel, tile 1's at
# the upper channel and tile 0's at the north channel. The feedthrough runs
# from its north port register to its south port register. Each bit of
# either bus gets a repeater in the upper, hub and lower channels, a small
# one in the four um channels and a large one in the hub.

source flow/settings.tcl
source derivative/top/settings.tcl
source derivative/flow/tile_frame.tcl
source flow/libraries.tcl
read_db $::env(IN).odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater [$db findMaster $bus_repeater]
set repeater_width [$repeater getWidth]
set channel_repeater [$db findMaster $bus_channel_repeater]
set feedthrough_repeater [$db findMaster $bus_feedthrough_repeater]

# Channels between the tiles
foreach k {0 1 2 3} {
  set tile($k) [$block findInst "tiles\[$k\].u_tile"]
  set box [$tile($k) getBBox]
  set tile_bottom($k) [$box yMin]
  set tile_top($k) [$box yMax]
  set tile_left [$box xMin]
}
set core [$block getCoreArea]
set channels [dict create \
  south [list [$core yMin] $tile_bottom(3)] \
  lower [list $tile_top(3) $tile_bottom(2)] \
  hub [list $tile_top(2) $tile_bottom(1)] \
  upper [list $tile_top(1) $tile_bottom(0)] \
  north [list $tile_top(0) [$core yMax]]]

# Free places in a channel's rows
# Each row keeps a list of occupied spans; a repeater takes the free place
# nearest to its target x over all rows, so that a bus's repeaters stand in
# a few rows under their bits.
proc channel_rows {name} {
  global channels block
  lassign [dict get $channels $name] bottom top
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
      lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  return $rows
}

# Riser columns
# Cells with shapes on M2 or V1, such as the scan flops, may not overlap the
# M3 risers' via stacks, so the risers count as taken for them.
set site_width 54
set risers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M3"} continue
      lappend risers [list [expr {[$wire xMin] - $site_width}] [expr {[$wire xMax] + $site_width}]]
    }
  }
}
set risers [lsort -unique -index 0 -integer $risers]

proc uses_m2 {master} {
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] in {M2 V1}} {
      return 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] in {M2 V1}} {
          return 1
        }
      }
    }
  }
  return 0
}

array set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc free_x {y x0 x1 target width m2} {
  global taken risers
  set spans [expr {[info exists taken($y)] ? $taken($y) : {}}]
  if {$m2} {
    set spans [concat $spans $risers]
  }
  set best ""
  # candidate places: the target itself and the edges of each occupied span
  set candidates [list $target]
  foreach span $spans {
    lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}]
  }
  foreach x $candidates {
    set x [expr {$x0 + (($x - $x0) / 54) * 54}]
    if {$x < $x0 || $x + $width > $x1} continue
    set clash 0
    foreach span $spans {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clash 1
        break
      }
    }
    if {$clash} continue
    if {$best eq "" || abs($x - $target) < abs($best - $target)} {
      set best $x
    }
  }
  return $best
}

# An instance at the free place nearest to x in a channel, fixed
proc place_near {inst channel target} {
  global taken
  set width [[$inst getMaster] getWidth]
  set m2 [uses_m2 [$inst getMaster]]
  set best ""
  foreach row [channel_rows $channel] {
    lassign $row y x0 x1 orient
    set x [free_x $y $x0 $x1 $target $width $m2]
    if {$x eq ""} continue
    set cost [expr {abs($x - $target)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x $y $orient]
    }
  }
  if {$best eq ""} {
    error "buses: no place for [$inst getName] in the $channel channel"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend taken($y) [list $x [expr {$x + $width}]]
}

proc place_repeater {name channel target master} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  place_near $inst $channel $target
  return $inst
}

# A repeater between a bus net and some of its loads. Both nets are kept
# from repair, which put its buffers in the west strip, up to 80 um off the
# bus's track, once the thin channels were closed to cells.
proc repeat {name channel target input loads {master ""}} {
  global block repeater
  if {$master eq ""} {
    set master $repeater
  }
  set inst [place_repeater $name $channel $target $master]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

# Port registers
# The feedthrough's registers stand in the north and south channels under
# their port pins, which lie on the bits' tracks, and the trunk's south port
# registers under the bits' tap tracks. Left to the placer,
# the feedthrough's north registers settled in the upper channel between
# their pins and the hub, and filled its tracks.
proc port_x {port} {
  global block
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
# The x of a trunk bit's track, that of its tap pin on the tiles
proc track_x {port} {
  global tile
  set box [[$tile(0) findITerm $port] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set registers 0
set companions 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_feedthrough\.north_(valid|data)(\[\d+\])?\$} $name -> field bit]} {
    place_near $inst north [port_x ft_in_$field$bit]
  } elseif {[regexp {^u_feedthrough\.out_(valid|data)(\[\d+\])?\$} $name -> field bit]} {
    place_near $inst south [port_x ft_out_$field$bit]
  } elseif {[regexp {^u_window_trunk\.lane_(valid|hdr|select|data)(\[\d+\])?\$} $name -> field bit]} {
    set port [dict get {valid win_valid hdr win_hdr select win_lane data win_data} $field]$bit
    set track [track_x $port]
    place_near $inst south [expr {$track - [[$inst getMaster] getWidth] / 2}]
  } else {
    continue
  }
  incr registers
  # The inverter or buffer that a north or trunk register alone drives goes
  # beside it, or the placer pulls it halfway to the hub.
  if {[string match u_feedthrough.out_* $name]} continue
  set output [$inst findITerm QN]
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^(INV|BUF)} [[[[lindex $loads 0] getInst] getMaster] getName] -> kind]} {
    set gate [[lindex $loads 0] getInst]
    $gate swapMaster [$db findMaster [dict get $bus_drivers $kind]]
    # under the bus's track, so that its wire rises straight to M7
    set track [expr {[string match u_feedthrough.* $name] ? [port_x ft_in_$field$bit] : [track_x $port]}]
    place_near $gate [expr {[string match u_feedthrough.* $name] ? "north" : "south"}] \
      [expr {$track - [[$gate getMaster] getWidth] / 2}]
    $gate setDoNotTouch 1
    incr companions
  }
}
puts "buses: $registers port registers placed under their pins, $companions of their output gates beside them"

# The upper and lower channels east of the strip carry only the call chain
# and the buses' wires, so the placer keeps cells out. The blockage is soft,
# because the channels' taps and end cells stand under it.
foreach channel {upper lower} {
  lassign [dict get $channels $channel] bottom top
  set blockage [odb::dbBlockage_create $block $tile_left $bottom [$core xMax] $top]
  $blockage setSoft
}

# Window trunk
set trunk 0
foreach port [tile_trunk_ports] {
  if {[string match credit* $port]} continue
  set pins {}
  foreach k {0 1 2 3} {
    lappend pins [$tile($k) findITerm $port]
  }
  set net [[lindex $pins 3] getNet]
  foreach pin $pins {
    if {[$pin getNet] ne $net} {
      error "buses: $port of the four tiles is not one net"
    }
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $repeater_width / 2}]
  # tile 3's pins at the south channel, tile 2's at the lower, tile 1's at
  # the upper and tile 0's at the north channel, with a repeater in each of
  # the three channels between; one repeater over two tiles broke the
  # 0.28 ns slew limit of the tiles' pins (0.49 ns at tile 0)
  set small [expr {$x + $repeater_width / 2 - [$channel_repeater getWidth] / 2}]
  set net [repeat bus_trunk_${trunk}_lower lower $small $net [lrange $pins 0 2] $channel_repeater]
  set net [repeat bus_trunk_$trunk hub $x $net [lrange $pins 0 1]]
  repeat bus_trunk_${trunk}_upper upper $small $net [lrange $pins 0 0] $channel_repeater
  incr trunk
}

# Feedthrough
# Each bit's repeater stands under its north pin, so that the bit keeps one
# track down the column.
set feedthrough 0
foreach inst [$block getInsts] {
  if {![regexp {^u_feedthrough\.out_(valid|data)(\[\d+\])?\$} [string map {\\ {}} [$inst getName]] -> field bit]} continue
  set input [$inst findITerm D]
  set x [expr {[port_x ft_in_$field$bit] - [$feedthrough_repeater getWidth] / 2}]
  # one in each channel between tiles, as the trunk has: one repeater over
  # two tiles left 0.38 ns of slew at the hub repeater, against 0.32
  set small [expr {$x + [$feedthrough_repeater getWidth] / 2 - [$channel_repeater getWidth] / 2}]
  set net [repeat bus_feedthrough_${feedthrough}_upper upper $small [$input getNet] [list $input] $channel_repeater]
  set net [repeat bus_feedthrough_$feedthrough hub $x $net [list $input] $feedthrough_repeater]
  repeat bus_feedthrough_${feedthrough}_lower lower $small $net [list $input] $channel_repeater
  incr feedthrough
}
puts "buses: $trunk trunk bits and $feedthrough feedthrough bits with three repeaters each"

# The repeaters and the buses' nets are kept from repair
foreach inst [$block getInsts] {
  if {![string match bus_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach pin {A Y} {
    [[$inst findITerm $pin] getNet] setDoNotTouch 1
  }
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
