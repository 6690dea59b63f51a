# Hand-off views of the tile: abstract, netlist and parasitics, and a timing
# model at one corner

source derivative/flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set part $::env(PART)
set out $::env(OUT)

switch $part {

abstract {
  # Abstract, netlist and parasitics
  # The abstract blocks every layer in use over the whole tile, as the flat
  # block's does, but M7 only beside the band, where the top's wires run
  # between the trunk tap pins and the band supply lines. One extraction serves both corners, as in the
  # flat block.
  source flow/libraries.tcl
  read_db $::env(IN)
  write_abstract_lef -bloat_occupied_layers $out/work/$design.lef

  set stream [open $out/work/$design.lef]
  set text [read $stream]
  close $stream
  set whole [format "    LAYER %s ;\n     RECT  0 0 %s %s ;\n" $tile_trunk_layer \
    [format %g $tile_width] [format %g $tile_height]]
  set beside [format "    LAYER %s ;\n     RECT  0 0 %g %g ;\n     RECT  %g 0 %g %g ;\n" $tile_trunk_layer \
    $tile_band_left $tile_height $tile_band_right $tile_width $tile_height]
  if {[string first $whole $text] < 0} {
    error "views: the abstract has no $tile_trunk_layer obstruction over the whole tile to cut"
  }
  set text [string map [list $whole $beside] $text]

  # Shapes on M7 over the band: only the trunk tap pins and the band supply
  # lines may stand there, each line on its pin's track.
  set pin ""
  set layer ""
  set in_band {}
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^  OBS} $line]} {
      set pin OBS
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> name]} {
      set layer $name
    } elseif {$layer eq $tile_trunk_layer && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      if {$x1 > $tile_band_left && $x0 < $tile_band_right} {
        dict lappend in_band $pin [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set trunk [tile_trunk_ports]
  foreach name [dict keys $in_band] {
    if {$name ni $trunk && $name ni {VDD VSS}} {
      error "views: $name has $tile_trunk_layer shapes over the band: [dict get $in_band $name]"
    }
  }
  set lines {}
  foreach name {VDD VSS} {
    if {![dict exists $in_band $name]} continue
    foreach box [dict get $in_band $name] {
      lassign $box x0 y0 x1 y1
      lappend lines [format %.3f [expr {($x0 + $x1) / 2.0}]] $name
    }
  }
  if {[lsort -stride 2 -real -index 0 $lines] ne [lsort -stride 2 -real -index 0 [tile_band_lines]]} {
    error "views: supply shapes over the band at {$lines}, the frame's band lines expected"
  }
  set pins [expr {[dict size $in_band] - [dict exists $in_band VDD] - [dict exists $in_band VSS]}]
  if {$pins != [llength $trunk]} {
    error "views: $pins trunk tap pins over the band, [llength $trunk] expected"
  }
  set stream [open $out/$design.lef w]
  puts -nonewline $stream $text
  close $stream
  puts "views: abstract with $pins trunk tap pins, [expr {[llength $lines] / 2}] band supply lines and no other $tile_trunk_layer shape over the band"

  write_verilog $out/$design.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/work/$design.spef
  foreach corner {slow fast typical} {
    file copy -force $out/work/$design.spef $out/${design}_$corner.spef
  }
  file delete $out/work/$design.spef
}

timing {
  # Timing model at one corner, in a session of that corner alone
  # With both corners loaded the fast model would take the slow corner's
  # clock tree delay. The SDC has no set_driving_cell lines, so that no port
  # driver enters the arcs.
  set corner $::env(CORNER)
  set tag [dict get {slow SS fast FF typical TT} $corner]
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

  read_db $::env(IN)
  set ::clock_tree_built 1
  read_spef -corner $corner $out/${design}_$corner.spef
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
}

default {
  error "views: unknown part $part"
}
}
