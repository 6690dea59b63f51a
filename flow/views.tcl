# Hand-off views of the ECO database

source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set part $::env(PART)
set out $::env(OUT)

switch $part {

abstract {
  # Abstract, netlist and parasitics
  # None of them depends on the clock, so every grade shares them. The
  # platform has one rules file with a single model, so one extraction serves
  # both corners, and each corner gets its own copy under its own name.
  source flow/libraries.tcl
  read_db $::env(IN)
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog $out/$design.v

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/work/$design.spef
  foreach corner {slow fast} {
    file copy -force $out/work/$design.spef $out/${design}_$corner.spef
  }
  file delete $out/work/$design.spef
}

sdc {
  # Functional constraints of one grade
  # This session loads both corners and both modes as the flow does, so that
  # the written SDC holds the grade's constraints with the port budgets
  # resolved against the built tree. The budgets' reference register is
  # picked as the SDC is read, and the mean arrival in the header must include
  # the wires, so both corners get the parasitics first.
  set grade $::env(GRADE)
  source flow/libraries.tcl
  read_db $::env(IN)
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${design}_$corner.spef
  }

  set ::clock_tree_built 1
  source flow/modes.tcl

  # write_sdc names the slow library in every set_driving_cell, which a
  # session at the fast corner can't resolve, so the library is taken out and
  # each corner finds BUFx2 and BUFx4 in its own cells. The macro derates come
  # out once for each corner's copy of the same library, and the copies go.
  set sdc_file $out/$grade.sdc
  write_sdc -mode func $sdc_file.body
  set body [open $sdc_file.body]
  regsub -all {\\\n\s*} [read $body] { } text
  set lines [split $text \n]
  close $body
  file delete $sdc_file.body

  set kept {}
  set seen {}
  foreach line $lines {
    regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
    if {[string match set_timing_derate* $line]} {
      if {[dict exists $seen $line]} continue
      dict set seen $line 1
    }
    lappend kept $line
  }

  # Reference pins and clock arrivals
  set references {}
  foreach line $kept {
    if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }

  set sdc [open $sdc_file w]
  puts $sdc "# Functional constraints of $grade: write_sdc of the ECO database after the clock tree, from $::env(SDC) and constraints/interface.sdc"
  puts $sdc "# Driving cells carry no library name, and each macro derate is written once."
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
      set arrivals {}
      foreach scene {slow fast} {
        lappend arrivals [format "%.1f ps (%s)" [mean_clock_arrival $clock $scene] $scene]
      }
      puts $sdc "# $clock port budgets refer to $pin; the tree reaches the $clock registers [join $arrivals { and }] after the port on average."
    }
  }
  puts $sdc [join $kept \n]
  close $sdc
}

timing {
  # Timing model of one grade at one corner
  # With both corners loaded, the fast model would take the slow corner's
  # clock tree delay into its clock-to-output arcs, which hides hold misses at
  # the top. Each model is therefore written in a session of its own, which
  # reads every threshold flavour of its corner, since repair may use any.
  set grade $::env(GRADE)
  set corner $::env(CORNER)
  set tag [dict get {slow SS fast FF} $corner]
  define_corners $corner
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  set_thread_count $::env(THREADS)

  read_db $::env(IN)
  set ::clock_tree_built 1
  read_spef -corner $corner $out/${design}_$corner.spef

  # Functional constraints without port drivers
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  write_timing_model -corner $corner -library_name ${grade}_$corner -cell_name $design $out/${grade}_$corner.lib
}

default {
  error "views: unknown part $part"
}
}
