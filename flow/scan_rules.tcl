# Scan rules shared by the stitch and the clock tree stage

# A synchronizer's first stage is never the last flop of a chain or of a
# clock's run, because its output may then feed only the next stage: not a
# scan output port, and not a lockup latch, whose data input is open in
# functional mode. Entries are lists whose first element is the instance.
proc first_stage_inside {group} {
  if {[llength $group] < 2 || ![string match *first_stage* [[lindex $group end 0] getName]]} {
    return $group
  }
  for {set index [expr {[llength $group] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $group $index 0] getName]]} {
      set last [lindex $group end]
      set group [lreplace $group end end [lindex $group $index]]
      return [lreplace $group $index $index $last]
    }
  }
  error "scan stitch: a group of first stages alone"
}
