# Worst setup paths of a checkpoint, with what they are made of

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_design_area

# Ten worst endpoints, one path each
set paths [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
set rank 0
foreach path_end $paths {
  incr rank
  set kinds {}
  set levels 0
  set last_arrival 0.0
  set wire 0.0
  set previous_inst ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_property $pin full_name]
    if {[get_property $pin is_port]} {
      set last_arrival $arrival
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $arrival - $last_arrival}]
    } else {
      regsub {_ASAP7_75t_L$} $master {} short
      regsub {x[0-9p]+[a-z]*$} $short {} short
      dict incr kinds $short
      incr levels
    }
    set last_arrival $arrival
  }
  set summary [lmap {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {format "%s %d" $kind $count}]
  puts [format "path %2d slack %7.1f ps  %s -> %s" $rank [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  puts [format "        %d cells, %.1f ps in wires: %s" $levels $wire [join $summary ", "]]
}
