# Read-back of a level's abstract and timing models, one part a session

set design $::env(DESIGN)
set views $::env(VIEWS)
set work $::env(WORK)
set part $::env(PART)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

proc fail {message} {
  puts "read views FAIL $::design $::part $::corner: $message"
  exit 1
}

proc view {suffix} {
  set file $::views/$::design$suffix
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
  return $file
}

# Port bits of the netlist view
# The written netlist declares one port a line after its module header.
proc port_bits {} {
  set bits [dict create]
  set stream [open [view .v]]
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp "^module $::design\\M" $line]} {
      set inside 1
    }
    if {!$inside} continue
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set bits $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set bits "$name\[$bit\]" $direction
        }
      }
    }
    if {[regexp {^\s*endmodule} $line]} break
  }
  close $stream
  if {[dict size $bits] == 0} {
    fail "no port of $design in [view .v]"
  }
  return $bits
}

switch $part {

abstract {
  # Abstract with the kit's technology
  read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
  read_lef -library [view .lef]
  set db [ord::get_db]
  set master ""
  foreach library [$db getLibs] {
    set found [$library findMaster $design]
    if {$found ne "NULL" && $found ne ""} {
      set master $found
    }
  }
  if {$master eq ""} {
    fail "no macro $design in [view .lef]"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "$design is of class [$master getType], BLOCK expected"
  }
  set units [expr {double([[$db getTech] getDbUnitsPerMicron])}]
  puts [format "read views abstract: %s, %.3f x %.3f um" $design [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]

  set pins [dict create]
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
      continue
    }
    if {[llength [$term getMPins]] == 0} {
      fail "pin [$term getName] has no shape"
    }
    dict set pins [$term getName] [string tolower [$term getIoType]]
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    fail "supply pins {$supplies}, VDD and VSS expected"
  }

  set layers {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
      lappend layers $layer
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $layers} {
      fail "no obstruction on $layer, where the block routes signals"
    }
  }

  # Pins against the netlist's ports
  set bits [port_bits]
  dict for {name direction} $bits {
    if {![dict exists $pins $name]} {
      fail "port $name of the netlist has no pin in the abstract"
    }
    if {[dict get $pins $name] ne $direction} {
      fail "port $name is $direction in the netlist and [dict get $pins $name] in the abstract"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $bits $name]} {
      fail "pin $name of the abstract is no port of the netlist"
    }
  }
  puts "read views abstract: [dict size $pins] signal pins, each a port of the netlist, VDD and VSS, obstructions on [join $layers { }]"
}

model {
  # Timing model of one corner in a one-instance top
  read_liberty [view _$corner.lib]
  set model [get_lib_cells -quiet */$design]
  if {[llength $model] != 1} {
    fail "[view _$corner.lib] holds no single cell $design"
  }
  set bits [port_bits]
  dict for {name direction} $bits {
    if {[llength [get_lib_pins -quiet */$design/$name]] != 1} {
      fail "port $name of the netlist has no pin in the model"
    }
  }
  set model_pins [llength [get_lib_pins -quiet -of_objects $model]]
  if {$model_pins != [dict size $bits]} {
    fail "the model has $model_pins pins, the netlist [dict size $bits] port bits"
  }

  set top [open $work/top_$corner.v w]
  puts $top "module ${design}_top ();"
  puts $top "  $design u_block ();"
  puts $top "endmodule"
  close $top
  read_verilog $work/top_$corner.v
  link_design ${design}_top

  # Clock to output
  # The largest clock-to-output delay of the core clock's arcs, which a model
  # written with another corner loaded takes from that corner.
  with_output_to_variable arcs {report_edges -from [get_pins u_block/core_clk]}
  set delays {}
  set kind ""
  foreach line [split $arcs \n] {
    if {[regexp {^core_clk -> \S+ (.*)$} $line -> kind]} continue
    if {$kind eq "Reg Clk to Q" && [regexp {^\s+\^ -> \S (-?\d+\.\d+):(-?\d+\.\d+)$} $line -> early late]} {
      lappend delays $early $late
    }
  }
  if {[llength $delays] == 0} {
    fail "no clock-to-output arc leaves core_clk in the model"
  }
  set largest [tcl::mathfunc::max {*}$delays]
  puts [format "read views model %s: %d clock-to-output delays from core_clk, the largest %.1f ps" $corner [llength $delays] $largest]
  set figure [open $work/clock_to_output_$corner w]
  puts $figure $largest
  close $figure

  if {$corner eq "fast"} {
    if {![file readable $work/clock_to_output_slow]} {
      fail "no slow-corner figure to compare; read the slow model first"
    }
    set stream [open $work/clock_to_output_slow]
    set slow [string trim [read $stream]]
    close $stream
    if {$largest > 0.8 * $slow} {
      fail [format "the fast model's clock to output %.1f ps is not clearly under the slow model's %.1f ps" $largest $slow]
    }
    puts [format "read views model: clock to output %.1f ps slow, %.1f ps fast" $slow $largest]
  }
}

default {
  fail "unknown part $part"
}
}
