# Frame of the tile bc_lane_pair, read by the tile's flow and by the top's
# Lengths in um, in the tile's own upright frame with its origin at the lower
# left corner. The top places tiles 2 and 3 mirrored about the x axis, which
# keeps every x below.

# Outline
set tile_site_width 0.054
set tile_row_height 0.27
set tile_sites 2855
set tile_rows 437
set tile_width 154.17
set tile_height 117.99
set tile_margin_sites 20
set tile_margin_rows 4

# Trunk band
# The top's feedthrough, window trunk and credit wires run over the tile on
# M7 here, so the tile has no M7 in the band but its trunk tap pins.
set tile_band_left 50.0
set tile_band_right 104.0

# Trunk tap pins
# One pin every third M7 track along the north edge, from west to east in
# the order of tile_trunk_ports. The top's wire of a bit passes the tile on
# the track east of its pin, since the router enters a pin once and never
# runs through it, and the feedthrough takes the third track. With a pin on
# every other track the trunk's wires took the feedthrough's tracks and
# jogged at every pin, and full-height pins did no better.
set tile_trunk_layer M7
set tile_trunk_first_x 51.024
set tile_trunk_pitch 0.192
set tile_trunk_pin_width 0.032
set tile_trunk_pin_length 0.6

proc tile_trunk_ports {} {
  set ports {win_valid win_hdr}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend ports "win_lane\[$bit\]"
  }
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend ports "win_data\[$bit\]"
  }
  lappend ports "credit\[0\]" "credit\[1\]"
  return $ports
}

# Call chain pins
# call_in_* on the north edge and call_out_* on the south edge stand at the
# same x, bit for bit, so that one tile's call_out meets the next tile's
# call_in straight across the channel between them.
set tile_call_layer M5
set tile_call_first_x 104.028
set tile_call_pitch 0.336
set tile_call_pin_width 0.024
set tile_call_pin_length 0.6

proc tile_call_ports {side} {
  set ports [list ${side}_valid ${side}_ready]
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend ports "${side}_lane\[$bit\]"
  }
  lappend ports ${side}_hdr
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend ports "${side}_data\[$bit\]"
  }
  return $ports
}

# Supply spines
# VDD and VSS spines on M7, exported as the tile's supply pins, alternate
# every tile_spine_step in two groups beside the band, each group starting
# with VDD at its first x. An even count gives each rail as many spines: with
# nine a group, each started and ended on VDD, ten VDD spines stood against
# eight VSS. The top's M8 straps cross them.
set tile_spine_layer M7
set tile_spine_width 0.544
set tile_spine_step 4.8
set tile_spine_groups {
  {2.7 10}
  {108.27 10}
}

# Band supply lines
# The band holds the metric stores and a window buffer column, whose supply
# current would otherwise cross up to 36 um of M6 to the nearest spine: the
# tile alone dropped 2.35% VDD and 3.11% VSS there. Each trunk tap pin's
# track is free over the tile's body, since the top's wire of the bit runs
# on the next track and enters the pin at the edge. A minimum-width M7
# supply line stands on every other pin's track inside the core, VDD on the
# first pin's track and then VSS and VDD in turn, as tile pins; the top's M8
# straps land on them where they cross, and each line meets every M6
# collector of its net. The other pins' tracks stay free for the top's
# repeater and hold buffer nets that cross a tile.
set tile_band_line_width 0.032
set tile_band_line_step [expr {2 * $tile_trunk_pitch}]
set tile_band_line_count [expr {([llength [tile_trunk_ports]] + 1) / 2}]
proc tile_band_lines {} {
  global tile_trunk_first_x tile_band_line_step tile_band_line_count
  set lines {}
  for {set index 0} {$index < $tile_band_line_count} {incr index} {
    lappend lines [format %.3f [expr {$tile_trunk_first_x + $index * $tile_band_line_step}]] \
      [expr {$index % 2 ? "VSS" : "VDD"}]
  }
  return $lines
}
