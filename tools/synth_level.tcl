# Synthesis of one level of the eight-lane derivative with gatesyn
# Words: netlist sdc rtl files..
# Environment: TOP, the level's top module; BOXES, modules that stay
# instances (hardened levels below), each with an optional Liberty in
# BOX_LIBERTY (the hardened level's slow view) for their timing.

lassign $argv netlist sdc
set sources [lrange $argv 2 end]
set libdir $::env(PLATFORM_DIR)/lib/NLDM
set top $::env(TOP)
set boxes [expr {[info exists ::env(BOXES)] ? $::env(BOXES) : {}}]

set_thread_count $::env(THREADS)

# Slow corner, LVT cells, macros and hardened levels last
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $libdir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $libdir/$macro.lib
}
if {[info exists ::env(BOX_LIBERTY)]} {
  foreach lib $::env(BOX_LIBERTY) {
    read_liberty $lib
  }
}

# Cells kept out, as in the flat block's synthesis: only DFFHQNx1 is left as
# a register for the scan swap, and clock gates and the reset flops come
# only from the RTL.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L
  DFFLQ*_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L
  DHLx*_ASAP7_75t_L DLLx*_ASAP7_75t_L
  SDF*_ASAP7_75t_L ICG*_ASAP7_75t_L
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers kept by name for the equivalence and scan checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources
link_design $top

# Clock gates kept as instantiated, also where the enable is constant
set gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

# Stages for the equivalence check
if {[info exists ::env(STAGES)]} {
  synthesize -stages $::env(STAGES)
} else {
  synthesize
}
report_results
report_cell_usage -flat
report_checks -path_count 10 -format end
write_netlist $netlist
