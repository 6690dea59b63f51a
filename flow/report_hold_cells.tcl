# Hold cells of a checkpoint by the endpoint that they serve

read_db $::env(IN).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Class of a hold cell
# The cell's output is followed through further hold cells, and through one
# cell of logic, to the first register or macro pin: a scan input, a data
# input, a macro input or a port. A hold cell in front of logic counts for the
# endpoint behind that logic.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc endpoint_class {inst depth} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return open
  }
  if {[llength [$net getBTerms]]} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match fakeram* $master]} {
      return macro
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
      return [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan input" : "data input"}]
    }
  }
  if {$depth > 12} {
    return other
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    return [endpoint_class [$iterm getInst] [expr {$depth + 1}]]
  }
  return other
}

array set count {}
array set area {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set class [endpoint_class $inst 0]
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr {[info exists area($class)] ? $area($class) : 0.0}]
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set total 0
set total_area 0.0
foreach class {"scan input" "data input" macro port other open} {
  if {![info exists count($class)]} continue
  puts [format "hold cells: %-10s %6d  %8.1f um2" $class $count($class) $area($class)]
  incr total $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
puts [format "hold cells: %-10s %6d  %8.1f um2" total $total $total_area]
