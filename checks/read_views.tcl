# Read-back of the hand-off views, one part of them per session

set design antshrike_bc
set grade $::env(GRADE)
set source_sdc $::env(SOURCE_SDC)
set views $::env(VIEWS)
set work $::env(WORK)
set part $::env(PART)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set tag [dict get {slow SS fast FF any {}} $corner]

proc fail {message} {
  puts "read_views FAIL $::grade $::part $::corner: $message"
  exit 1
}

# The abstract, netlist and parasitics serve every grade; the SDC and the
# timing models are the grade's own.
proc view {suffix} {
  if {$suffix eq ".sdc" || [string match *.lib $suffix]} {
    set file $::views/$::grade$suffix
  } else {
    set file $::views/$::design$suffix
  }
  if {![file readable $file] || [file size $file] == 0} { fail "$file is missing or empty" }
  return $file
}

# Ports of the netlist view
# The module header of the written netlist declares every port, one line a
# port, with its range.
proc netlist_ports {} {
  set ports {}
  set text [open [view .v]]
  set inside 0
  while {[gets $text line] >= 0} {
    if {[regexp "^module $::design\\M" $line]} { set inside 1 }
    if {!$inside} continue
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name [list $direction {}]
      } else {
        dict set ports $name [list $direction [list $high $low]]
      }
    }
    if {[regexp {^\s*endmodule} $line]} break
  }
  close $text
  if {![dict size $ports]} { fail "no port of $::design in [view .v]" }
  return $ports
}

proc port_bits {ports} {
  set bits {}
  dict for {name entry} $ports {
    lassign $entry direction range
    if {$range eq ""} {
      dict set bits $name $direction
    } else {
      lassign $range high low
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set bits "$name\[$bit\]" $direction
      }
    }
  }
  return $bits
}

# Edge of each port, as the interface document gives it
proc edge_of {name} {
  switch -glob -- $name {
    ft_in_* { return north }
    ft_out_* - win_* { return south }
    call_* { return east }
    default { return west }
  }
}

# Every threshold flavour of the corner, since repair may use any of them
proc read_kit {corner tag} {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
    }
    read_liberty $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty $::platform/lib/NLDM/$master.lib
  }
}

# Largest figure on the matching lines of a report
proc largest_number {text pattern} {
  set found {}
  foreach line [split $text \n] {
    if {![string match $pattern $line]} continue
    foreach number [regexp -all -inline {\-?\d+\.\d+} $line] { lappend found $number }
  }
  if {![llength $found]} { fail "no figure in a line like '$pattern' of:\n$text" }
  return [tcl::mathfunc::max {*}$found]
}

# SDC commands of a file, one list a command, comments and sourcing left out
proc sdc_lines {file} {
  set handle [open $file]
  regsub -all {\\\n\s*} [read $handle] { } text
  close $handle
  set lines {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(source|set|current_design)\M} $line]} continue
    lappend lines $line
  }
  return $lines
}

# Clock, case and exception commands in one form: kind, flags, options and
# other words, with object queries reduced to names and numbers to %g
proc canonical {line} {
  set kind [lindex [split $line] 0]
  if {$kind ni {create_clock set_clock_uncertainty set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups}} { return {} }
  regsub -all {\[get_\w+ (?:\{([^\}]+)\}|([^\]\s]+))\]} $line {\1\2} line
  set words [lrange [split [regsub -all {\s+} $line { }]] 1 end]
  set flags {}
  set options {}
  set others {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    set next [lindex $words $index+1]
    if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
      if {$word in {-from -to -through -name -period -waveform} || ($next ne "" && [string is double -strict $next])} {
        if {[string is double -strict $next]} { set next [format %g $next] }
        lappend options "$word $next"
        incr index
      } else {
        lappend flags $word
      }
    } else {
      lappend others [expr {[string is double -strict $word] ? [format %g $word] : $word}]
    }
  }
  return "$kind [lsort $flags] | [lsort $options] | [lsort $others]"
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
    if {$found ne "NULL" && $found ne ""} { set master $found }
  }
  if {$master eq ""} { fail "no macro $design in [view .lef]" }
  set units [expr {double([[$db getTech] getDbUnitsPerMicron])}]
  set width [expr {[$master getWidth] / $units}]
  set height [expr {[$master getHeight] / $units}]
  puts [format "read_views abstract: %s, class %s, %.3f x %.3f um" $design [$master getType] $width $height]

  set signal_pins {}
  set count_by {}
  foreach term [$master getMTerms] {
    set name [$term getName]
    set type [$term getSigType]
    set layers {}
    set sides {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} { lappend layers $layer }
        set side {}
        if {[$box xMin] == 0} { lappend side west }
        if {[$box xMax] == [$master getWidth]} { lappend side east }
        if {[$box yMin] == 0} { lappend side south }
        if {[$box yMax] == [$master getHeight]} { lappend side north }
        foreach one $side { if {$one ni $sides} { lappend sides $one } }
      }
    }
    if {$type in {POWER GROUND}} {
      puts "read_views abstract: supply pin $name ($type) on [join $layers { }]"
      continue
    }
    if {[llength $sides] != 1 || [llength $layers] != 1} { fail "pin $name has sides {$sides} and layers {$layers}" }
    set side [lindex $sides 0]
    regsub {\[\d+\]$} $name {} bus
    if {$side ne [edge_of $bus]} { fail "pin $name is on the $side edge, the interface puts it on the [edge_of $bus] edge" }
    dict set signal_pins $name [string tolower [$term getIoType]]
    dict incr count_by "$side [lindex $layers 0]"
  }
  dict for {key count} $count_by { puts "read_views abstract: $count pins on the $key" }

  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $obstructions} { lappend obstructions $layer }
  }
  puts "read_views abstract: obstructions on [join $obstructions { }]"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $obstructions} { fail "no obstruction on $layer, where the block routes signals" }
  }

  # Pins against the netlist's ports
  set bits [port_bits [netlist_ports]]
  puts "read_views abstract: [dict size $signal_pins] signal pins in the abstract, [dict size $bits] port bits in the netlist"
  dict for {name direction} $bits {
    if {![dict exists $signal_pins $name]} { fail "port $name of the netlist has no pin in the abstract" }
    if {[dict get $signal_pins $name] ne $direction} { fail "port $name is $direction in the netlist and [dict get $signal_pins $name] in the abstract" }
  }
  dict for {name direction} $signal_pins {
    if {![dict exists $bits $name]} { fail "pin $name of the abstract is no port of the netlist" }
  }
}

timing {
  # Timing model of one corner in a one-instance top, as the chip sees it
  read_kit $corner $tag
  read_liberty [view _$corner.lib]
  set model [get_lib_cells -quiet */$design]
  if {[llength $model] != 1} { fail "[view _$corner.lib] holds no single cell $design" }

  set ports [netlist_ports]
  set model_pins [llength [get_lib_pins -quiet -of_objects $model]]
  set bits [port_bits $ports]
  puts "read_views $grade timing $corner: the model has $model_pins pins, the netlist [dict size $bits] port bits"
  foreach name [dict keys $bits] {
    if {[llength [get_lib_pins -quiet */$design/$name]] != 1} { fail "port $name of the netlist has no pin in the model" }
  }

  set top [open $work/top_${grade}_$corner.v w]
  puts $top "module ${design}_top ([join [dict keys $ports] {, }]);"
  dict for {name entry} $ports {
    lassign $entry direction range
    puts $top "  $direction [expr {$range eq {} ? {} : "\[[join $range :]\] "}]$name;"
  }
  puts $top "  $design u_block ([join [lmap name [dict keys $ports] {string cat .$name ($name)}] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $work/top_${grade}_$corner.v
  link_design ${design}_top

  # Budgets without the block's own pins
  # The model has no internal pins, so each budget that refers to a
  # register's clock pin is taken from the clock edge at the block's pin
  # instead, moved by the mean arrival that the SDC view gives for this
  # corner: later for an input, earlier for an output.
  set arrivals {}
  set text [open [view .sdc]]
  set sdc [open $work/top_${grade}_$corner.sdc w]
  while {[gets $text line] >= 0} {
    if {[regexp {^# (\S+) port budgets refer to .* the tree reaches .* registers (.*) after the port} $line -> clock times]} {
      foreach {match time scene} [regexp -all -inline {([\d.]+) ps \((\w+)\)} $times] {
        if {$scene eq $corner} { dict set arrivals $clock $time }
      }
    }
    if {[regexp {^(set_(in|out)put_delay) (\S+) (.*-clock \[get_clocks \{(\S+)\}\].*) -reference_pin \[get_pins \{\S+\}\] (.*)$} $line -> command direction delay middle clock rest]} {
      if {![dict exists $arrivals $clock]} { fail "the SDC view gives no $corner arrival for $clock ahead of its budgets" }
      set shift [dict get $arrivals $clock]
      if {$direction eq "out"} { set shift [expr {-$shift}] }
      set line "$command [expr {$delay + $shift}] $middle $rest"
    }
    puts $sdc $line
  }
  close $text
  close $sdc
  puts "read_views $grade timing $corner: budgets moved by the mean arrivals $arrivals"
  read_sdc $work/top_${grade}_$corner.sdc

  # Checks through the model
  foreach {title pin arguments} {
    "setup at win_valid, the south port register" win_valid {-path_delay max -format full_clock_expanded}
    "hold at win_valid" win_valid {-path_delay min -format full_clock_expanded}
    "hresetn into core_clk, under the crossing bound" hresetn {-path_delay max -group_path_count 2 -format end}
  } {
    puts "read_views $grade timing $corner: $title"
    with_output_to_variable report {report_checks -to [get_pins u_block/$pin] {*}$arguments}
    puts $report
    if {![regexp {\(MET\)|\(VIOLATED\)|slack \(} $report]} { fail "no timed path ends at $pin" }
  }
  if {![string match "*path delay*" $report]} { fail "the crossing bound does not reach hresetn" }

  with_output_to_variable arc {report_edges -from [get_pins u_block/core_clk] -to [get_pins u_block/call_valid]}
  puts $arc
  set clock_to_output [largest_number $arc "*^*"]
  puts "read_views $grade timing $corner: clock to output core_clk to call_valid $clock_to_output ps"
  set figure [open $work/clock_to_output_${grade}_$corner w]
  puts $figure $clock_to_output
  close $figure

  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end

  if {$corner eq "fast"} {
    if {![file readable $work/clock_to_output_${grade}_slow]} { fail "no slow-corner figure to compare, run the slow corner first" }
    set slow [string trim [read [open $work/clock_to_output_${grade}_slow]]]
    if {$clock_to_output > 0.8 * $slow} { fail "fast clock to output $clock_to_output ps is not clearly under the slow $slow ps" }
    puts "read_views $grade timing: clock to output $slow ps slow, $clock_to_output ps fast"
  }
}

netlist {
  # Netlist, SDC and parasitics of one corner
  read_kit $corner $tag
  read_verilog [view .v]
  link_design $design
  read_sdc [view .sdc]

  # SDC view against the source constraints
  # Clocks, uncertainty, case analysis and exceptions must match the source
  # line for line once the objects and numbers are written alike.
  set view_lines [sdc_lines [view .sdc]]
  set kinds {}
  foreach line $view_lines { dict incr kinds [lindex [split $line] 0] }
  puts "read_views $grade netlist $corner: SDC view holds $kinds"
  set source_keys [lsort [lmap line [concat [sdc_lines $source_sdc] [sdc_lines constraints/interface.sdc]] {canonical $line}]]
  set view_keys [lsort [lmap line $view_lines {canonical $line}]]
  set source_keys [lsearch -all -inline -not $source_keys {}]
  set view_keys [lsearch -all -inline -not $view_keys {}]
  foreach key $source_keys { puts "read_views $grade netlist $corner: source  $key" }
  if {$source_keys ne $view_keys} {
    set missing {}
    foreach key $source_keys { if {$key ni $view_keys} { lappend missing "{$key}" } }
    set extra {}
    foreach key $view_keys { if {$key ni $source_keys} { lappend extra "{$key}" } }
    fail "clock and exception lines differ; missing from the view: $missing; only in the view: $extra"
  }


  # Every port has its budget, bound, load or driver
  set clocked {}
  set held {}
  set bounded {}
  set budgets {}
  foreach line $view_lines {
    set objects [regexp -all -inline {get_ports \{([^\}]+)\}} $line]
    set names [lmap {match name} $objects {set name}]
    switch [lindex [split $line] 0] {
      create_clock { lappend clocked {*}$names }
      set_case_analysis { lappend held {*}$names }
      set_max_delay { if {[regexp {\-from \[get_ports} $line]} { lappend bounded [lindex $names 0] } }
      set_driving_cell {
        if {[string match "* -library *" $line]} { fail "a driving cell names its library: $line" }
        foreach name $names { dict lappend budgets $name driver }
      }
      set_load { foreach name $names { dict lappend budgets $name load } }
      set_input_delay - set_output_delay {
        set side [expr {[string match "* -max *" $line] ? "max" : [string match "* -min *" $line] ? "min" : "both"}]
        foreach name [lrange $names end end] { dict lappend budgets $name $side }
      }
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set have [lsort [expr {[dict exists $budgets $name] ? [dict get $budgets $name] : {}}]]
    if {$direction eq "output"} {
      set want {load max min}
    } elseif {$name in $held} {
      set want {}
    } elseif {$name in $clocked || $name in $bounded} {
      set want {driver}
    } else {
      set want {driver max min}
    }
    if {$have ne $want} { fail "port $name ($direction) has {$have} in the SDC view, {$want} expected" }
  }
  puts "read_views $grade netlist $corner: every port has its budget: [llength $clocked] clocks and [llength $bounded] bounded input with a driver only, [llength $held] held by case analysis"

  # Parasitics
  read_spef [view _$corner.spef]
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set loose 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partly]} {
      puts "read_views $grade netlist $corner: $line"
      continue
    }
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { fail "unannotated driver $name is no pin of the netlist" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]]} {
      fail "driver $name has loads and no parasitics"
    }
    incr loose
  }
  puts "read_views $grade netlist $corner: $loose unannotated drivers, all without a load"
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  report_clock_latency
}

default {
  fail "unknown part $part"
}
}

puts "read_views PASS $grade $part $corner"
