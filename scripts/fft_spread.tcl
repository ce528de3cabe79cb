read_db $::env(SPREAD_ODB)
set block [ord::get_db_block]
set east [expr {round($::env(SPREAD_EAST_UM) * [$block getDbUnitsPerMicron])}]

# COUNT BY UNIT
set units {}
foreach inst [$block getInsts] {
  set parts [split [$inst getName] /]
  if {[lindex $parts 0] ne "u_fft" || [llength $parts] < 3} {
    continue
  }
  set unit [lindex $parts 1]
  dict incr total $unit
  if {[lindex [$inst getLocation] 0] >= $east} {
    dict incr outside $unit
  }
}

# TABLE
puts [format "%-12s %8s %8s" unit cells east]
foreach unit [lsort -dictionary [dict keys $total]] {
  set count [expr {[dict exists $outside $unit] ? [dict get $outside $unit] : 0}]
  if {$count > 0} {
    puts [format "%-12s %8d %8d" $unit [dict get $total $unit] $count]
  }
}
