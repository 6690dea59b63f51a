# Routed worst slack of the three long buses, for the bus plan

source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
source flow/modes.tcl
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_mode func

proc bus_slack {name from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "bus $name: no timed path"
  }
  set path [lindex $paths 0]
  puts [format "bus %-22s worst setup slack %7.1f ps  %s -> %s" $name \
    [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# Feedthrough: pins, north register, south register, pins
bus_slack "feedthrough in" [get_ports ft_in_*] [get_cells u_feedthrough.north_*]
bus_slack "feedthrough column" [get_cells u_feedthrough.north_*] [get_cells u_feedthrough.out_*]
bus_slack "feedthrough out" [get_cells u_feedthrough.out_*] [get_ports ft_out_*]

# Window trunk: south port register up to every lane's intake register, and
# the credits back down
bus_slack "window in" [get_ports win_*] [get_cells u_window_trunk.lane_*]
bus_slack "window trunk" [get_cells u_window_trunk.lane_*] [get_cells lanes*.u_lane.u_intake.intake_*]
bus_slack "credit return" [get_cells lanes*.u_lane.*credit*] [get_cells u_window_trunk.win_credit*]

# Call gather: station to station and into the merge
bus_slack "call gather" [get_cells lanes*.u_station.*] [get_cells {lanes*.u_station.* u_call_merge.*}]
bus_slack "call out" [get_cells u_call_merge.call_*] [get_ports call_*]
