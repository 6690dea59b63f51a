# Top registers, tiles' registers and, in shift, the hclk registers brought
# to one mean, by buffers ahead of the earlier side's root, sourced by the
# global route stage with the routed estimate in place

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc tile_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::tile_master" *] -filter "name == core_clk"] {
    lappend arrivals [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
  }
  return $arrivals
}

# Mean arrival at the top's own registers of a clock, the tiles left out
proc top_mean {clock} {
  set values {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::tile_master} continue
    lappend values [expr {[get_property $pin arrival_max_rise] / $::late_derate}]
  }
  return [mean $values]
}

proc balance_clocks {update} {
  global tile_insertion hclk_lag hclk_delay_buffer
  set block [ord::get_db_block]
  set root_name [get_full_name [get_nets -of_objects [get_pins clock_root*/Y]]]
  # The clock network was kept from repair after the tree; buffers go in
  # here, and it is kept again below.
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept $net
      $net setDoNotTouch 0
    }
  }
  set root_box [[[ord::get_db_block] findInst [get_full_name [get_cells clock_root*]]] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {[$root_box xMax] / double($dbu)}]
  set y [expr {[$root_box yMin] / double($dbu) - 4.0}]

  set tile_mean [expr {[mean [dict values [tile_arrivals]]] + $tile_insertion}]
  set core_mean [top_mean core_clk]
  set delay_tiles [expr {$core_mean > $tile_mean}]
  for {set count 0} {$count < 24} {incr count} {
    set early [expr {$delay_tiles ? $tile_mean : $core_mean}]
    set late [expr {$delay_tiles ? $core_mean : $tile_mean}]
    if {$early > $late - 11.0} break
    set roots {}
    foreach pin [get_pins -of_objects [get_nets $root_name] -filter "direction == input"] {
      if {[string match clock_tile_* [get_full_name $pin]] == $delay_tiles} {
        lappend roots $pin
      }
    }
    if {[llength $roots] == 0} {
      error "clock balance: no root to delay on $root_name"
    }
    insert_buffer -net [get_nets $root_name] -load_pins $roots -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list $x $y] -buffer_name clock_balance_$count -net_name clock_balance_${count}_out
    eval $update
    set tile_mean [expr {[mean [dict values [tile_arrivals]]] + $tile_insertion}]
    set core_mean [top_mean core_clk]
  }
  puts [format "clock balance: %d buffers ahead of the %s, top registers at %.1f ps, tile registers at %.1f ps" \
    $count [expr {$delay_tiles ? "tiles" : "top tree"}] $core_mean $tile_mean]

  # In the shift mode both ports carry the tester clock, so the hclk
  # registers are brought to the core_clk mean, as in the flat block.
  set hclk_box [[lindex [[[ord::get_db_block] findBTerm hclk] getBPins] 0] getBBox]
  set hclk_location [list [expr {[$hclk_box xMax] / double($dbu) + 2.0}] [expr {[$hclk_box yMin] / double($dbu)}]]
  set target [expr {($tile_mean + $core_mean) / 2.0}]
  for {set count 0} {$count < 24} {incr count} {
    set fabric_mean [top_mean hclk]
    if {$fabric_mean > $target - $hclk_lag} break
    insert_buffer -net [get_nets -of_objects [get_ports hclk]] -buffer_cell $hclk_delay_buffer -location $hclk_location \
      -buffer_name clock_hclk_delay_$count -net_name clock_hclk_delay_${count}_out
    eval $update
  }
  puts [format "clock balance: %d hclk buffers, hclk registers at %.1f ps, core_clk at %.1f ps" $count $fabric_mean $target]

  foreach object $kept {
    $object setDoNotTouch 1
  }
  foreach inst [$block getInsts] {
    if {[string match clock_balance_* [$inst getName]] || [string match clock_hclk_delay_* [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}

# A fixed number of buffers ahead of the top tree's root, where the routed
# and extracted design puts the top's registers early: the estimate after
# global route had them 31 to 44 ps later than extraction did.
proc delay_top_tree {count} {
  set block [ord::get_db_block]
  set root_name [get_full_name [get_nets -of_objects [get_pins clock_root*/Y]]]
  set root_box [[$block findInst [get_full_name [get_cells clock_root*]]] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {[$root_box xMax] / double($dbu)}]
  set y [expr {[$root_box yMin] / double($dbu) - 4.0}]
  set net [$block findNet $root_name]
  $net setDoNotTouch 0
  set added {}
  for {set index 0} {$index < $count} {incr index} {
    set roots {}
    foreach pin [get_pins -of_objects [get_nets $root_name] -filter "direction == input"] {
      if {![string match clock_tile_* [get_full_name $pin]]} {
        lappend roots $pin
      }
    }
    foreach pin $roots {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      $inst setDoNotTouch 0
    }
    lappend added [insert_buffer -net [get_nets $root_name] -load_pins $roots -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list $x $y] -buffer_name clock_trim_$index -net_name clock_trim_${index}_out]
  }
  $net setDoNotTouch 1
  return $added
}
