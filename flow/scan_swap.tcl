# Scan flop swap: every DFFHQNx1 becomes SDFHx1 with SE on scan_en

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plain_flop} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops now $scan_flop"

set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    puts "scan swap: unscanned [$inst getName] ($master)"
    incr left
  }
}
puts "scan swap: $left flops stay unscanned"

write_db $::env(OUT).odb
write_def $::env(OUT).def
