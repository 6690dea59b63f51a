# Static drop of both levels together, on the top with its tiles laid flat
#
# Sign-off judges each level alone and draws a tile's whole current at its
# supply pins' middle row, so its two figures add up to more than any cell
# sees. Here each tile's supply shapes and powered cells are copied into the
# top at the tile's place, every cell draws its sign-off power, and the
# solver sees both grids as one network from the bumps down to the rails.
#
# PART=export  the tile's ECO database (IN) to a shape and cell list (OUT)
# PART=flat    the top's ECO database (IN) with that list (TILE_SHAPES) laid
#              into every tile, the bumps of the top's sign-off (SOURCES),
#              the cell powers of both sign-offs (TOP_POWER, TILE_POWER)
# PART=tile    the tile alone (IN), fed at its sign-off sources (SOURCES),
#              to compare the solver set up here with sign-off's figure
# PART=top     the top alone (IN), each tile drawing its sign-off power as
#              one instance, as sign-off models a hardened block
#
# Every source is a square of its wire's width on the wire at the feed
# point, and takes the place of the net's pins.

source flow/settings.tcl

proc read_powers {path} {
  set powers [dict create]
  set stream [open $path]
  gets $stream header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "flat drop: $path does not start with the power table's header"
  }
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      error "flat drop: unread line in $path: $line"
    }
    dict set powers [lindex $fields 0] [lindex $fields 5]
  }
  close $stream
  if {[dict size $powers] == 0} {
    error "flat drop: no instance in $path"
  }
  return $powers
}

# Design: a database, or a DEF with the LEF files in LEFS
proc read_design {path} {
  if {[file extension $path] eq ".def"} {
    foreach lef $::env(LEFS) {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
}

# Layer resistance
# Sheet resistance of each metal from the platform's per-micron figure at
# its minimum width, and each cut's from its via's. The platform gives none
# for M8, M9 and V9, which take M7's and V8's.
proc set_resistances {} {
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set text [read [set stream [open $::env(PLATFORM_DIR)/setRC.tcl]]]
  close $stream
  set ohms [dict create]
  foreach {-> kind layer kilohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $text] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "flat drop: setRC.tcl names an unknown layer $layer"
    }
    if {$kind eq "layer"} {
      dict set ohms $layer [expr {$kilohms * 1e3 * [$tech_layer getWidth] / double($dbu)}]
    } else {
      dict set ohms $layer [expr {$kilohms * 1e3}]
    }
  }
  foreach {layer from} {M8 M7 M9 M7 V9 V8} {
    dict set ohms $layer [dict get $ohms $from]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    if {![dict exists $ohms $layer]} {
      error "flat drop: no resistance for $layer"
    }
    [$tech findLayer $layer] setResistance [dict get $ohms $layer]
  }
  puts "flat drop: ohms $ohms"
}

# Sources
# The solver feeds a net at all of its pins, so the net's own pins are
# taken off and become plain wires, and each feed point of the sign-off
# configuration (SOURCES) becomes a pin: a square of the wire's width on the
# supply wire of that layer under the point.
proc set_sources {} {
  global supply_volts
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set text [read [set stream [open $::env(SOURCES)]]]
  close $stream
  foreach {name volts} [list VDD $supply_volts VSS 0.0] {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
      }
    }
    if {![regexp "\n$name = \\\[(\[^\n\]*)\\\]\n" $text -> points]} {
      error "flat drop: no $name sources in $::env(SOURCES)"
    }
    set wires {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend wires $box
        }
      }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
      set port [odb::dbBTerm_create $net flat_drop_source]
    }
    set pin [odb::dbBPin_create $port]
    set count 0
    foreach {-> layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $points] {
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set found ""
      foreach box $wires {
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set found $box
          break
        }
      }
      if {$found eq ""} {
        error [format "flat drop: no %s wire on %s under the source at (%.3f, %.3f)" $name $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      set half [expr {min([$found xMax] - [$found xMin], [$found yMax] - [$found yMin]) / 2}]
      odb::dbBox_create $pin [$found getTechLayer] \
        [expr {max([$found xMin], $x - $half)}] [expr {max([$found yMin], $y - $half)}] \
        [expr {min([$found xMax], $x + $half)}] [expr {min([$found yMax], $y + $half)}]
      incr count
    }
    if {$count == 0} {
      error "flat drop: no $name source read from $::env(SOURCES)"
    }
    $pin setPlacementStatus FIRM
    set_pdnsim_net_voltage -net $name -voltage $volts
    puts "flat drop: $count $name sources"
  }
}

# Powers
# Every instance draws what the power table gives it, so the solver reads no
# activity of its own. The tables name instances without the database's
# escapes.
proc set_powers {powers} {
  set block [ord::get_db_block]
  set total 0.0
  set unknown {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[dict exists $powers $plain]} {
      set watts [dict get $powers $plain]
    } else {
      set watts 0.0
      lappend unknown $plain
    }
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
  }
  if {[llength $unknown] > 0} {
    error "flat drop: [llength $unknown] instances have no power, among them [lrange $unknown 0 4]"
  }
  puts [format "flat drop: %.2f mW over %d instances" [expr {$total * 1e3}] [llength [$block getInsts]]]
}

# Drop per rail
proc analyze_drop {} {
  global supply_volts
  set limit $::env(DROP_LIMIT_PCT)
  set failed 0
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(OUT).$net.voltage.csv
    set stream [open $::env(OUT).$net.voltage.csv]
    gets $stream
    set worst 0.0
    set where ""
    set lines 0
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] name terminal layer x y volts
      set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
      if {$drop > $worst} {
        set worst $drop
        set where "$name ($x, $y)"
      }
      incr lines
    }
    close $stream
    if {$lines == 0} {
      error "flat drop: the solver wrote no voltage for $net"
    }
    set scale [expr {[info exists ::env(DROP_SCALE)] ? $::env(DROP_SCALE) : 1.0}]
    if {![string is double -strict $scale] || $scale < 1.0} {
      error "flat drop: a scale of '$scale' for the solver against sign-off, 1 or more expected"
    }
    set worst [expr {$worst * $scale}]
    set percent [expr {100.0 * $worst / $supply_volts}]
    set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      set failed 1
    }
    puts [format "flat drop %s: %s %.3f%% (at most %s), %.2f mV at %s, %d pins, scaled by %.3f" $net $verdict $percent $limit [expr {$worst * 1e3}] $where $lines $scale]
  }
  if {$failed} {
    error "flat drop: over $limit% on a rail"
  }
}


set part $::env(PART)

if {$part eq "export"} {
  read_db $::env(IN)
  set block [ord::get_db_block]
  set stream [open $::env(OUT) w]
  puts $stream [list size [[$block getDieArea] dx] [[$block getDieArea] dy]]

  # Vias and wires of both supply nets
  set vias {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          puts $stream [list wire $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          error "flat drop: a $net_name via of the tile is a technology via, which the list does not carry"
        }
        set name [$via getName]
        if {$name ni $vias} {
          set shapes {}
          foreach shape [$via getBoxes] {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          puts $stream [list via $name $shapes]
          lappend vias $name
        }
        puts $stream [list cut $net_name $name {*}[$box getViaXY] [$box getWireShapeType]]
      }
    }
  }

  # Placed cells and macros with a supply pin
  set cells 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm VDD] eq "NULL" || [$inst findITerm VSS] eq "NULL"} continue
    set box [$inst getBBox]
    puts $stream [list cell [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr cells
  }
  close $stream
  puts "flat drop: exported [llength $vias] vias and $cells cells of [$block getName]"

} elseif {$part eq "flat"} {
  read_db $::env(IN)
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set top_powers [read_powers $::env(TOP_POWER)]
  set tile_powers [read_powers $::env(TILE_POWER)]

  # Tile list
  set shapes {}
  set stream [open $::env(TILE_SHAPES)]
  while {[gets $stream line] >= 0} {
    lappend shapes $line
  }
  close $stream
  if {[lindex $shapes 0 0] ne "size"} {
    error "flat drop: $::env(TILE_SHAPES) does not start with the tile's size"
  }
  lassign [lindex $shapes 0] -> tile_width tile_height

  # Macro power of the tile, from the specification's figures
  set tile_macro_mw [dict create {*}$::env(MACRO_MW)]

  # Tiles
  # A tile instance stays in place and draws nothing, and its supply pins
  # lie under the copy of its own shapes.
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] == 0} {
    error "flat drop: the top has no $::env(TILE_MASTER)"
  }
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  set powers [dict create]
  dict for {name watts} $top_powers {
    dict set powers $name $watts
  }
  set mirrored_vias [dict create]
  foreach tile $tiles {
    set tile_name [$tile getName]
    set orient [$tile getOrient]
    set box [$tile getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    if {[$box dx] != $tile_width || [$box dy] != $tile_height} {
      error "flat drop: $tile_name is [$box dx] by [$box dy], its list [expr {$tile_width}] by $tile_height"
    }
    if {$orient ni {R0 MX}} {
      error "flat drop: $tile_name stands $orient; only R0 and MX are laid flat"
    }
    dict set powers [string map {\\ {}} $tile_name] 0.0

    set swires [dict create VDD [odb::dbSWire_create $vdd ROUTED] VSS [odb::dbSWire_create $vss ROUTED]]
    set nets [dict create VDD $vdd VSS $vss]
    set cells 0
    foreach line [lrange $shapes 1 end] {
      switch [lindex $line 0] {
        via {
          lassign $line -> name boxes
          foreach flip {R0 MX} {
            set key $name/$flip
            if {[dict exists $mirrored_vias $key]} continue
            set via [odb::dbVia_create $block "${name}_flat_$flip"]
            foreach shape $boxes {
              lassign $shape layer x0 y0 x1 y1
              if {$flip eq "MX"} {
                lassign [list [expr {-$y1}] [expr {-$y0}]] y0 y1
              }
              odb::dbBox_create $via [$tech findLayer $layer] $x0 $y0 $x1 $y1
            }
            dict set mirrored_vias $key $via
          }
        }
        wire {
          lassign $line -> net layer x0 y0 x1 y1 type
          if {$orient eq "MX"} {
            lassign [list [expr {$tile_height - $y1}] [expr {$tile_height - $y0}]] y0 y1
          }
          odb::dbSBox_create [dict get $swires $net] [$tech findLayer $layer] \
            [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}] $type
        }
        cut {
          lassign $line -> net name x y type
          if {$orient eq "MX"} {
            set y [expr {$tile_height - $y}]
          }
          odb::dbSBox_create [dict get $swires $net] [dict get $mirrored_vias $name/$orient] \
            [expr {$left + $x}] [expr {$bottom + $y}] $type
        }
        cell {
          lassign $line -> name master_name cell_orient x0 y0 x1 y1
          set plain [string map {\\ {}} $name]
          if {![dict exists $tile_powers $plain]} {
            error "flat drop: the tile's $plain has no power in $::env(TILE_POWER)"
          }
          set watts [dict get $tile_powers $plain]
          if {[dict exists $tile_macro_mw $master_name]} {
            set watts [expr {$watts + [dict get $tile_macro_mw $master_name] * 1e-3}]
          }
          if {$watts <= 0} continue
          set master [$db findMaster $master_name]
          if {$master eq "NULL" && [file exists $::env(PLATFORM_DIR)/lef/$master_name.lef]} {
            read_lef $::env(PLATFORM_DIR)/lef/$master_name.lef
            set master [$db findMaster $master_name]
          }
          if {$master eq "NULL"} {
            error "flat drop: no master $master_name for $name"
          }
          if {$orient eq "MX"} {
            set cell_orient [dict get {R0 MX MX R0 MY R180 R180 MY} $cell_orient]
            lassign [list [expr {$tile_height - $y1}] [expr {$tile_height - $y0}]] y0 y1
          }
          set inst [odb::dbInst_create $block $master "$tile_name/$name"]
          $inst setOrient $cell_orient
          $inst setLocation [expr {$left + $x0}] [expr {$bottom + $y0}]
          set placed [$inst getBBox]
          if {[$placed xMin] != $left + $x0 || [$placed yMin] != $bottom + $y0} {
            error "flat drop: $tile_name/$name placed at [$placed xMin] [$placed yMin], not at its tile's place"
          }
          $inst setPlacementStatus PLACED
          [$inst findITerm VDD] connect $vdd
          [$inst findITerm VSS] connect $vss
          dict set powers [string map {\\ {}} "$tile_name/$name"] $watts
          incr cells
        }
        default {
          error "flat drop: unread line in $::env(TILE_SHAPES): [string range $line 0 80]"
        }
      }
    }
    puts "flat drop: $tile_name laid flat ($orient) with $cells powered cells"
  }

  set_powers $powers
  set_resistances
  set_sources
  analyze_drop

} elseif {$part eq "tile"} {
  read_design $::env(IN)
  set block [ord::get_db_block]
  set macro_mw [dict create {*}$::env(MACRO_MW)]
  set powers [read_powers $::env(TILE_POWER)]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set plain [string map {\\ {}} [$inst getName]]
    if {[dict exists $macro_mw $master] && [dict exists $powers $plain]} {
      dict set powers $plain [expr {[dict get $powers $plain] + [dict get $macro_mw $master] * 1e-3}]
    }
  }
  set_powers $powers
  set_resistances
  set_sources
  analyze_drop

} elseif {$part eq "top"} {
  read_design $::env(IN)
  set block [ord::get_db_block]
  set macro_mw [dict create {*}$::env(MACRO_MW)]
  set tile_total 0.0
  foreach {name watts} [read_powers $::env(TILE_POWER)] {
    set tile_total [expr {$tile_total + $watts}]
  }
  foreach {master count} $::env(TILE_MACROS) {
    set tile_total [expr {$tile_total + $count * [dict get $macro_mw $master] * 1e-3}]
  }
  puts [format "flat drop: each tile draws %.2f mW as one instance" [expr {$tile_total * 1e3}]]
  set powers [read_powers $::env(TOP_POWER)]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
      dict set powers [string map {\\ {}} [$inst getName]] $tile_total
    }
  }
  set_powers $powers
  set_resistances
  set_sources
  analyze_drop

} else {
  error "flat drop: unknown part $part"
}
