# Static drop estimate at the chip's bumps, on a placed database

source flow/settings.tcl
source flow/libraries.tcl

if {[string match *.def $::env(IN)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  read_def $::env(IN)
} else {
  read_db $::env(IN)
}
read_sdc $::env(SDC)

# Wire estimates
# Routed wires are not read, so a routed database is estimated as if placed.
# The platform leaves M8 and M9 without resistance, which stops the solver.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
estimate_parasitics -placement

# Workload activity
# The activity file gives each pin's and port's transitions per second and
# share of time high, from the workload run at the signed-off period. Its
# lines that are not data load it in its own session and are left out here.
set rates [dict create]
set skipped 0
set activity [open $::env(ACTIVITY)]
while {[gets $activity line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    dict set rates [string map {\\ {}} $name] [list $rate $duty]
  } elseif {[string match {set "::so::activity(*} $line]} {
    error "drop estimate: unread activity line: $line"
  } else {
    incr skipped
  }
}
close $activity
if {[dict size $rates] == 0} {
  error "drop estimate: no activity in $::env(ACTIVITY)"
}

set matched 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $rates $name]} {
    lassign [dict get $rates $name] rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-12}] -duty $duty
    incr matched
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $rates $name] && [get_property $port direction] eq "input"} {
    lassign [dict get $rates $name] rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-12}] -duty $duty
    incr matched
  }
}
puts "drop estimate: activity of $matched pins and ports, [dict size $rates] in the file, $skipped other lines"
if {$matched < 0.95 * [dict size $rates]} {
  error "drop estimate: only $matched of [dict size $rates] activities match the netlist"
}
report_power -scene slow

# Macro power
# The statement of work's macro power comes on top of each macro's Liberty
# power, as the specification counts it.
set scene [sta::find_scene slow]
set macro_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $::env(MACRO_MW) $master]} {
    continue
  }
  set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  set watts [expr {$liberty + [dict get $::env(MACRO_MW) $master] * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set macro_total [expr {$macro_total + $watts}]
}
puts [format "drop estimate: macros %.2f mW" [expr {$macro_total * 1e3}]]

# Bumps
# A checkerboard of bump_pitch centred on the die, VDD where row and column
# add up even, each bump a bump_pad square on M9.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set columns [expr {round($die_width / $bump_pitch)}]
set rows [expr {round($die_height / $bump_pitch)}]
set x_first [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y_first [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

foreach {net parity volts} [list VDD 0 $supply_volts VSS 1 0.0] {
  set file [open $::env(OUT).$net.vsrc w]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {($row + $column) % 2 == $parity} {
        puts $file [format "%.3f, %.3f, %.1f, %.3f" [expr {$x_first + $column * $bump_pitch}] [expr {$y_first + $row * $bump_pitch}] $bump_pad $volts]
      }
    }
  }
  close $file
  set_pdnsim_net_voltage -net $net -voltage $volts
}

# Drop per rail
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $::env(OUT).$net.vsrc -voltage_file $::env(OUT).$net.voltage.csv
}
