# Flow's findings on one level of the derivative: its layout, its timing at one corner, or a twin's copy

set platform $::env(PLATFORM_DIR)
set part $::env(PART)
set design $::env(DESIGN)
array set faults {}

# Each kind of fault prints its first ten.
proc fault {kind text} {
  global faults
  incr faults($kind)
  if {$faults($kind) <= 10} {
    puts "flow check FAIL $text"
  }
}

proc verdict {what} {
  global faults
  set total 0
  foreach kind [lsort [array names faults]] {
    puts "flow check FAIL $kind: $faults($kind) in all"
    incr total $faults($kind)
  }
  if {$total > 0} {
    puts "flow check FAIL $what: $total faults"
    exit 1
  }
  puts "flow check PASS $what"
}

# A twin's copy of the database: one cell added after the grid either with
# its power pin taken off its net, or moved half a row north after routing
if {$part eq "mutant"} {
  read_db $::env(IN).odb
  set block [ord::get_db_block]
  set names [lsort [lmap inst [$block getInsts] {$inst getName}]]
  set victims {}
  foreach pattern $::env(CELL) {
    set victims [lsearch -all -inline -glob $names $pattern]
    if {[llength $victims]} break
  }
  if {[llength $victims] == 0} {
    error "flow check: no instance matches $::env(CELL)"
  }
  set inst [$block findInst [lindex $victims 0]]
  if {$::env(MUTATION) eq "supply"} {
    set pins [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getSigType] eq "POWER" ? $iterm : [continue]}}]
    if {[llength $pins] == 0} {
      error "flow check: [$inst getName] has no power pin"
    }
    [lindex $pins 0] disconnect
    puts "flow check: [$inst getName]/[[[lindex $pins 0] getMTerm] getName] taken off its net"
  } elseif {$::env(MUTATION) eq "moved"} {
    lassign [$inst getLocation] x y
    set step [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
    $inst setLocation $x [expr {$y + $step}]
    puts "flow check: [$inst getName] moved north by $step database units"
  } else {
    error "flow check: no mutation $::env(MUTATION)"
  }
  write_db $::env(OUT).odb
  exit 0
}

if {$part eq "layout"} {
  set_thread_count $::env(THREADS)
  read_db $::env(IN).odb
  set block [ord::get_db_block]

  # Placement
  if {[catch {check_placement -verbose} message]} {
    fault placement "$design placement: $message"
  }

  # Macros
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  if {[llength $macros] == 0} {
    fault macros "$design macros: the database has none"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isFixed]} {
      fault macros "$design macro $name is [string tolower [$inst getPlacementStatus]], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fault macros "$design macro $name reaches outside the die"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      fault macros "$design macro $name at ($x, $y) is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fault macros "$design macro $name is turned [$inst getOrient]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    foreach other [lrange $macros [expr {$i + 1}] end] {
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        fault macros "$design macros [[lindex $macros $i] getName] and [$other getName] overlap"
      }
    }
  }
  puts "flow check: $design [llength $macros] macros"

  # Supply nets
  set supplies [lmap net [$block getNets] {expr {[$net getSigType] in {POWER GROUND} ? $net : [continue]}}]
  if {[llength $supplies] < 2} {
    fault supplies "$design supplies: [llength $supplies] supply nets"
  }
  foreach net $supplies {
    if {[llength [$net getSWires]] == 0} {
      fault supplies "$design supply [$net getName] has no special wiring"
    }
    if {[llength [$net getBTerms]] == 0} {
      fault supplies "$design supply [$net getName] has no port"
    }
  }

  # Supply pins of every instance, macros and the ECO's cells among them
  set supply_pins {}
  set tied 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_pins $master_name]} {
      dict set supply_pins $master_name [concat {*}[lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [list [$mterm getName] [$mterm getSigType]] : [continue]}
      }]]
    }
    foreach {pin type} [dict get $supply_pins $master_name] {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fault supplies "$design supply pin [$inst getName]/$pin is not on a [string tolower $type] net"
      } else {
        incr tied
      }
    }
  }
  puts "flow check: $design [llength $supplies] supply nets, $tied supply pins on them"

  # Supply shapes and pins joined by metal, cell by cell
  foreach net $supplies {
    set name [$net getName]
    set report $::env(OUT).$name.grid.rpt
    file delete $report
    if {[catch {check_power_grid -net $name -error_file $report} message]} {
      set cells {}
      if {[file exists $report]} {
        set file [open $report]
        set cells [lmap {line cell} [regexp -all -inline {violation type: Unconnected instance\s+srcs: inst:(\S+)} [read $file]] {set cell}]
        close $file
      }
      fault supplies "$design supply $name is not joined by metal ($message): [llength $cells] cells unconnected [lrange $cells 0 9], see $report"
    } else {
      puts "flow check: $design supply $name joined by metal"
    }
  }

  # Signal nets
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      fault routing "$design net [$net getName] is not routed"
    } else {
      incr routed
    }
  }
  puts "flow check: $design $routed routed nets"

  # Router's check, run again on this database, which also lists opens and
  # dead ends in the metal
  set report $::env(OUT).drc.rpt
  file delete $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    fault routing "$design routing: the router's check wrote no report $report"
  } else {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if {$violations > 0} {
      fault routing "$design routing: $violations router violations in $report"
    }
    puts "flow check: $design $violations router violations"
  }

  verdict "$design layout"
  exit 0
}

# Timing at one corner, both modes
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty -corner $corner $platform/lib/NLDM/$master.lib
}
set_thread_count $::env(THREADS)
read_db $::env(IN).odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# The top's tiles, by their model of this corner
if {[info exists ::env(TILE_LIB)]} {
  read_liberty -corner $corner $::env(TILE_LIB)
}

# Parasitics ahead of the constraints
# The port budgets take their reference register from the clock arrivals
# when the SDC is read.
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Constraints
# A pattern that matches nothing is only a warning, so every warning counts,
# with one exception at the top. The port budgets' helper times the design
# while the SDC is read, and that first timing of the tiles' models warns of
# tile pins joined on one net or tied (STA-3792 and STA-3793, tile 0's chain
# inputs among them). Those concern the model and no constraint, so they are
# printed and not counted.
set model_notes [expr {[info exists ::env(TILE_LIB)] ? {STA-3792 STA-3793} : {}}]
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    fault constraints "$::design $file: $message"
  }
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $text] {
    regexp {^\[(WARNING|ERROR) ([A-Z]+-\d+)\]} $line -> level id
    if {$level eq "WARNING" && $id in $::model_notes && [regexp {: tiles\\\[\d\\\]\.u_tile/} $line]} {
      puts "flow check: $::design $file: model note, not counted: [string range $line 0 160]"
      continue
    }
    fault constraints "$::design $file: $line"
  }
}
set_mode func
read_constraints $::env(SDC)
set library_names [lmap library [get_libs *] {get_name $library}]
set_mode shift
define_scene shift_$corner -mode shift -liberty $library_names
read_constraints $::env(SHIFT_SDC)
# Again for the shift scene, which the first extraction did not reach
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Pending slack rows of this design
set pending {}
set file [open $::env(PENDING)]
foreach line [split [read $file] \n] {
  set key [lindex [split [string trim $line]] 0]
  if {$key eq "" || [string match #* $key]} continue
  lassign [split $key :] name check item
  if {[string match $name $design] && $check eq "slack"} {
    lappend pending [expr {$item eq "" ? "*" : $item}] $line
  }
}
close $file

# Unconstrained endpoints and unclocked registers
# An input port with no load ends no path, and an endpoint that a path with
# a required time reaches (a set_max_delay from core_rst_n) is constrained
# even though check_setup lists it.
set scenes [list func $corner shift shift_$corner]
foreach {mode scene} $scenes {
  set_mode $mode
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
  set heading ""
  set listed 0
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> heading]} continue
    if {![regexp {^\s+(\S+)$} $line -> name] || $heading eq ""} {
      fault endpoints "$design $mode $tag: unread check_setup line: $line"
      continue
    }
    incr listed
    if {[string match "unconstrained endpoint*" $heading]} {
      set port [$block findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} continue
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max -scenes $scene]] > 0} continue
    }
    fault endpoints "$design $mode $tag: $heading: $name"
  }
  puts "flow check: $design $mode $tag, check_setup listed $listed pins"
}

# Worst slack against the pending rows
foreach {mode scene} $scenes {
  set_mode $mode
  foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side -scene $scene]
    set item $check/$mode/$tag
    if {$slack > 1e6} {
      fault slack "$design $item: nothing is timed"
      continue
    }
    set end [get_full_name [get_property [lindex [find_timing_paths -path_delay $side -scenes $scene] 0] endpoint]]
    puts [format "flow check: %s %s worst %.1f ps at %s" $design $item $slack $end]
    if {$slack >= 0} continue
    set row ""
    foreach {pattern line} $pending {
      if {[string match $pattern $item]} {
        set row $line
      }
    }
    if {$row eq ""} {
      fault slack [format "%s %s: worst slack %.1f ps at %s, not in %s" $design $item $slack $end $::env(PENDING)]
    } else {
      puts "flow check: pending $row"
    }
  }
}

verdict "$design timing $tag"
