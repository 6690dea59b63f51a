# Hand-off views of the top antshrike_bc8 from its final database

source flow/settings.tcl
source derivative/top/settings.tcl
set platform $::env(PLATFORM_DIR)
set out $::env(OUT)

switch $::env(PART) {

abstract {
  # Abstract, netlist and parasitics, one extraction for every corner as in
  # the flat block
  source flow/libraries.tcl
  read_db $::env(IN)
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog $out/$design.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/work/$design.spef
  foreach corner {slow fast typical} {
    file copy -force $out/work/$design.spef $out/${design}_$corner.spef
  }
  file delete $out/work/$design.spef
}

timing {
  # Timing model at one corner, in a session of its own, from the SDC
  # without port drivers
  set corner $::env(CORNER)
  set tag [dict get {slow SS fast FF typical TT} $corner]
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
  read_liberty -corner $corner [set ::env(TILE_LIB_[string toupper $corner])]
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
  error "views: unknown part $::env(PART)"
}
}
