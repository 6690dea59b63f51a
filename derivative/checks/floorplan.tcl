# Floorplan rules of the derivative's top held against its final database

source flow/settings.tcl
source derivative/top/settings.tcl
source derivative/flow/tile_frame.tcl
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "check %-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_text {box} {
  return [format "(%.2f %.2f) to (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [expr {round($tile_row_height * $dbu)}]

set tiles {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
  } else {
    lappend cells $inst
  }
}

# Outline
set ratio [expr {double([$die dy]) / [$die dx]}]
verdict outline [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
  [format "die %.2f x %.2f um, height over width %.3f" [microns [$die dx]] [microns [$die dy]] $ratio]

# Tiles
# Four tiles, fixed, inside the core and apart, tiles
# 0 and 1 upright in the north half and 2 and 3 mirrored about the x axis,
# stacked from tile 0 at the north.
set problems {}
for {set k 0} {$k < 4} {incr k} {
  set tile($k) [$block findInst "tiles\[$k\].u_tile"]
  if {$tile($k) eq "NULL" || [[$tile($k) getMaster] getName] ne $tile_master} {
    lappend problems "no instance tiles\[$k\].u_tile of $tile_master"
    continue
  }
  set box [$tile($k) getBBox]
  set tile_box($k) $box
  set want [expr {$k < 2 ? "R0" : "MX"}]
  if {[$tile($k) getOrient] ne $want} {
    lappend problems "tile $k is [$tile($k) getOrient], not $want"
  }
  if {[$tile($k) getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "tile $k is [$tile($k) getPlacementStatus]"
  }
  foreach {side outside} [list west [expr {[$core xMin] - [$box xMin]}] east [expr {[$box xMax] - [$core xMax]}] \
      south [expr {[$core yMin] - [$box yMin]}] north [expr {[$box yMax] - [$core yMax]}]] {
    if {$outside > 0} {
      lappend problems [format "tile %d at %s leaves the core by %.3f um at its %s edge" $k [box_text $box] [microns $outside] $side]
    }
  }
  if {$k > 0 && [info exists tile_box([expr {$k - 1}])] && [$box yMax] > [$tile_box([expr {$k - 1}]) yMin]} {
    lappend problems "tile $k reaches above the bottom of tile [expr {$k - 1}]"
  }
}
if {[llength $tiles] != 4} {
  lappend problems "[llength $tiles] instances of $tile_master"
}
foreach first $tiles {
  foreach second $tiles {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      lappend problems "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict tiles [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : [format "four tiles of %.2f x %.2f um inside the core, apart, R0 and MX, from x %.3f to %.3f um" \
    [microns [$tile_box(0) dx]] [microns [$tile_box(0) dy]] [microns [$tile_box(0) xMin]] [microns [$tile_box(0) xMax]]]}]
for {set k 0} {$k < 4} {incr k} {
  if {![info exists tile_box($k)]} {
    error "check: tile $k is missing, so the channels cannot be measured"
  }
}

# Channels and strip
# Rows of each channel from the settings, the hub taking what is left but at
# least hub_least, and the west strip beside the tiles at least strip_least.
# The placer snaps each tile to the track grid, some tens of nm off the row
# grid, so a channel's height is taken to the nearest whole row.
set problems {}
set channel_rows {}
foreach {name bottom top want} [list \
    north [$tile_box(0) yMax] [$core yMax] $north_rows \
    upper [$tile_box(1) yMax] [$tile_box(0) yMin] $upper_rows \
    hub [$tile_box(2) yMax] [$tile_box(1) yMin] $hub_least \
    lower [$tile_box(3) yMax] [$tile_box(2) yMin] $lower_rows \
    south [$core yMin] [$tile_box(3) yMin] $south_rows] {
  set channel($name) [list $bottom $top]
  set rows [expr {double($top - $bottom) / $row_height}]
  lappend channel_rows [format "%s %.3f" $name $rows]
  if {$name eq "hub" ? round($rows) < $want : round($rows) != $want} {
    lappend problems [format "the %s channel has %d rows, %s %d" $name [expr {round($rows)}] [expr {$name eq "hub" ? "under" : "not"}] $want]
  }
}
set strip [microns [expr {[$tile_box(0) xMin] - [$core xMin]}]]
if {$strip < $strip_least} {
  lappend problems [format "the west strip is %.2f um, under %.2f" $strip $strip_least]
}
verdict channels [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : [format "rows %s; west strip %.2f um" [join $channel_rows ", "] $strip]}]

# No cell over a tile
# Rows are cut under each tile with a halo of tile_halo in x and one row in
# y, so no cell of any kind may stand there.
set halo_x [expr {round($tile_halo * $dbu)}]
set intruders {}
foreach cell $cells {
  set box [$cell getBBox]
  for {set k 0} {$k < 4} {incr k} {
    set keep $tile_box($k)
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $row_height && [$box yMin] < [$keep yMax] + $row_height} {
      lappend intruders "[$cell getName] at [box_text $box] over tile $k"
    }
  }
}
set unplaced [llength [lmap cell $cells {expr {[$cell isPlaced] ? [continue] : $cell}}]]
verdict keep-outs [expr {[llength $intruders] == 0 && $unplaced == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells over tiles or their halos, first [lindex $intruders 0]" : "no cell over a tile or its halo, $unplaced cells unplaced"}]

# Bus registers and repeaters
# The feedthrough's north port registers stand in the north channel and its
# south port registers in the south one, under the bit's pin; the trunk's
# port registers stand in the south channel under the bit's tap pin on the
# tiles; each bit's repeater stands in the hub channel under its track.
# A register is wider than the three tracks of a bit, so the flow puts it at
# the free place nearest to its track, and some stand beside their track.
# Within 2 um its wire rises with a short jog; the placer, left alone, had put
# these registers tens of um away.
set reach [expr {round(2.0 * $dbu)}]
set strict 0
proc bterm_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set trunk_port [dict create valid win_valid hdr win_hdr select win_lane data win_data]
set worst 0
set worst_name ""
set problems {}
set counts [dict create]
foreach inst $cells {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_feedthrough\.north_(valid|data)(\[\d+\])?\$} $name -> field bit]} {
    set group "feedthrough north"
    set where north
    set track [bterm_x ft_in_$field$bit]
  } elseif {[regexp {^u_feedthrough\.out_(valid|data)(\[\d+\])?\$} $name -> field bit]} {
    set group "feedthrough south"
    set where south
    set track [bterm_x ft_out_$field$bit]
  } elseif {[regexp {^u_window_trunk\.lane_(valid|hdr|select|data)(\[\d+\])?\$} $name -> field bit]} {
    set group trunk
    set where south
    set track [iterm_x [$tile(0) findITerm [dict get $trunk_port $field]$bit]]
  } elseif {[regexp {^bus_(trunk|feedthrough)_\d+$} $name -> kind]} {
    # a trunk repeater drives tile 1 and the upper channel's repeater, and a
    # feedthrough repeater the bit's south port register through the lower
    # channel's repeater
    set group "$kind repeaters"
    set where hub
    # through the bit's lower channel repeater, if it has one
    set load ""
    set driver $inst
    for {set hop 0} {$hop < 2} {incr hop} {
      set loads [lmap iterm [[[$driver findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set load [lindex $loads 0]
      set load_name [string map {\\ {}} [[$load getInst] getName]]
      if {![regexp {^bus_feedthrough_\d+_lower$} $load_name]} break
      set driver [$load getInst]
    }
    if {$kind eq "trunk" && [[$load getInst] getMaster] eq [$tile(0) getMaster]} {
      set track [iterm_x $load]
    } elseif {$kind eq "feedthrough" && [regexp {^u_feedthrough\.out_(valid|data)(\[\d+\])?\$} $load_name -> field bit]} {
      set track [bterm_x ft_in_$field$bit]
    } else {
      lappend problems "$name drives $load_name"
      continue
    }
  } else {
    continue
  }
  dict incr counts $group
  set box [$inst getBBox]
  lassign $channel($where) bottom top
  if {[$box yMin] < $bottom || [$box yMax] > $top} {
    lappend problems "$name at [box_text $box] is out of the $where channel"
  }
  set off [expr {max(0, [$box xMin] - $track, $track - [$box xMax])}]
  if {$off > 0} {
    incr strict
  }
  if {$off > $worst} {
    set worst $off
    set worst_name $name
  }
  if {$off > $reach} {
    lappend problems [format "%s is %.3f um beside its track at %.3f um" $name [microns $off] [microns $track]]
  }
}
set feedthrough_bits [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] ft_in_*]]
set trunk_bits [llength [lsearch -all -not [tile_trunk_ports] credit*]]
set expected [dict create "feedthrough north" $feedthrough_bits "feedthrough south" $feedthrough_bits trunk $trunk_bits \
  "trunk repeaters" $trunk_bits "feedthrough repeaters" $feedthrough_bits]
dict for {group want} $expected {
  set have [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
  if {$have != $want} {
    lappend problems "$have $group, $want expected"
  }
}
verdict buses [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? "[llength $problems] faults, first [join [lrange $problems 0 2] {; }]" : \
    [format "%s; each in its channel, %d beside their track, the farthest %.3f um (%s)" \
      [join [lmap {group have} $counts {expr {"$have $group"}}] ", "] $strict [microns $worst] $worst_name]}]

# Utilization of both levels
# At the start, the top's synthesis with every flop at scan size, the taps of
# both levels and each tile's synthesis with its SRAMs (TOP_CONTENTS,
# TILE_TAPS, TILE_CONTENTS), as the floorplan sized the core; now, the top's
# cells without fill and each tile's (TILE_FINAL).
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set taps 0.0
set final 0.0
foreach cell $cells {
  set master [$cell getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match TAPCELL* [$master getName]]} {
    set taps [expr {$taps + $area}]
  }
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set final [expr {$final + $area}]
  }
}
set start [expr {$::env(TOP_CONTENTS) + $taps + 4 * ($::env(TILE_TAPS) + $::env(TILE_CONTENTS))}]
set final [expr {$final + 4 * $::env(TILE_FINAL)}]
set start_share [expr {$start / $core_area}]
set final_share [expr {$final / $core_area}]
verdict utilization [expr {abs($start_share - $utilization) <= 0.01 && $final_share >= $start_share && $final_share <= $utilization + 0.08}] \
  [format "%.1f%% at the start (%.0f um2 of %.0f um2: top %.0f, taps %.0f, tiles 4 x %.0f), %.1f%% now (top %.0f, tiles 4 x %.0f)" \
    [expr {100 * $start_share}] $start $core_area $::env(TOP_CONTENTS) [expr {$taps + 4 * $::env(TILE_TAPS)}] $::env(TILE_CONTENTS) \
    [expr {100 * $final_share}] [expr {$final - 4 * $::env(TILE_FINAL)}] $::env(TILE_FINAL)]

if {$failures} {
  error "check: $failures of the derivative's floorplan rules fail"
}
puts "check: every floorplan rule of the derivative holds"
