# Flow's own findings on a routed database: the layout, or one grade's timing at one corner

source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set part $::env(PART)
array set faults {}

# Each kind of fault prints its first ten.
proc fault {kind text} {
  global faults
  incr faults($kind)
  if {$faults($kind) <= 10} {
    puts "flow check FAIL $text"
  }
}

if {$part eq "layout"} {
  read_db $::env(IN).odb
  set block [ord::get_db_block]

  # Placement
  if {[catch {check_placement -verbose} message]} {
    fault placement "placement: $message"
  }

  # Macros
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    fault macros "macros: the database has none"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isFixed]} {
      fault macros "macro $name is [string tolower [$inst getPlacementStatus]], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fault macros "macro $name reaches outside the die"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      fault macros "macro $name at ($x, $y) is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fault macros "macro $name is turned [$inst getOrient]"
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        fault macros "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
  puts "flow check: [llength $macros] macros"

  # Supplies
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies $net
    }
  }
  if {[llength $supplies] < 2} {
    fault supplies "supplies: [llength $supplies] supply nets"
  }
  foreach net $supplies {
    if {[llength [$net getSWires]] == 0} {
      fault supplies "supply [$net getName] has no special wiring"
    }
    if {[llength [$net getBTerms]] == 0} {
      fault supplies "supply [$net getName] has no port"
    }
  }
  set supply_pins {}
  set tied 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_pins $master_name]} {
      set pins {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend pins [$mterm getName] [$mterm getSigType]
        }
      }
      dict set supply_pins $master_name $pins
    }
    foreach {pin type} [dict get $supply_pins $master_name] {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fault supplies "supply pin [$inst getName]/$pin is not on a [string tolower $type] net"
      } else {
        incr tied
      }
    }
  }
  puts "flow check: [llength $supplies] supply nets, $tied supply pins on them"

  # Signal routing
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      fault routing "net [$net getName] is not routed"
    } else {
      incr routed
    }
  }
  puts "flow check: $routed routed nets"

  # The router's last check of this database
  set report $::env(IN).drc.rpt
  if {![file exists $report]} {
    fault routing "routing: the router's report $report is missing"
  } else {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if {$violations > 0} {
      fault routing "routing: $violations router violations in $report"
    }
    puts "flow check: $violations router violations"
  }
} else {
  set grade $::env(GRADE)
  set corner $::env(CORNER)
  set tag [dict get {slow SS fast FF} $corner]

  # One corner only, as in the ECO's hold read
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

  # Parasitics ahead of the constraints, which choose the port budgets'
  # reference register when they are read
  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

  # Constraints
  # Every warning while an SDC is read counts, since a pattern that matches
  # nothing is only a warning.
  proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::teeStringEnd]
    if {$failed} {
      fault constraints "$file: $message"
    }
    foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $text] {
      fault constraints "$file: $line"
    }
  }
  set_mode func
  read_constraints $::env(SDC)
  set library_names [lmap library [get_libs *] {get_name $library}]
  set_mode shift
  define_scene shift_$corner -mode shift -liberty $library_names
  read_constraints $::env(SHIFT_SDC)
  # The shift scene came after the first extraction and has no parasitics yet.
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

  # Pending slack items of the sign-off list
  set pending {}
  set file [open $::env(PENDING)]
  foreach line [split [read $file] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key eq "" || [string match #* $key]} continue
    lassign [split $key :] name check item
    if {[string match $name $grade] && $check eq "slack"} {
      lappend pending [expr {$item eq "" ? "*" : $item}] $line
    }
  }
  close $file

  # Unconstrained endpoints and unclocked registers, by mode
  # An input port with no load ends no path, and an endpoint that a path
  # with a required time reaches (a set_max_delay from core_rst_n) is
  # constrained even though check_setup lists it.
  foreach {mode scene} [list func $corner shift shift_$corner] {
    set_mode $mode
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
    set heading ""
    set listed 0
    foreach line [split $text \n] {
      if {[string trim $line] eq ""} continue
      if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> heading]} continue
      if {![regexp {^\s+(\S+)$} $line -> name] || $heading eq ""} {
        fault endpoints "$mode: unread check_setup line: $line"
        continue
      }
      incr listed
      if {[string match "unconstrained endpoint*" $heading]} {
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} continue
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max -scenes $scene]] > 0} continue
      }
      fault endpoints "$mode: $heading: $name"
    }
    puts "flow check: $grade $mode $tag, check_setup listed $listed pins"
  }

  # Worst slack, against the pending list
  foreach {mode scene} [list func $corner shift shift_$corner] {
    set_mode $mode
    foreach {check side} {setup max hold min} {
      set slack [worst_slack -$side -scene $scene]
      set item $check/$mode/$tag
      puts [format "flow check: %s %s worst %.1f ps" $grade $item $slack]
      if {$slack > 1e6} {
        fault slack "$grade $item: nothing is timed"
      } elseif {$slack < 0} {
        set row ""
        foreach {pattern line} $pending {
          if {[string match $pattern $item]} {
            set row $line
          }
        }
        if {$row eq ""} {
          fault slack [format "%s %s: worst slack %.1f ps, not in %s" $grade $item $slack $::env(PENDING)]
        } else {
          puts "flow check: pending $row"
        }
      }
    }
  }
}

set total 0
foreach kind [lsort [array names faults]] {
  puts "flow check FAIL $kind: $faults($kind) in all"
  incr total $faults($kind)
}
if {$total > 0} {
  error "flow check: $total faults in the $part part"
}
puts "flow check PASS $part"
