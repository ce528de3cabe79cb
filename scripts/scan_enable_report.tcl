source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TICAL_ODB)
set corner [dict get {WC SS BC FF} $::env(CORNERS)]

# CONSTRAINTS AND PARASITICS
source [file join [file dirname [info script]] func_constraints.tcl]
read_spef $::env(TICAL_SPEF)

# SCAN ENABLE PATHS
# Worst setup and hold from the port to each domain's scan enables and
# clock-gate test enables, and the number of endpoints reached.
set report [open $::env(TICAL_REPORT) w]
set failed 0
foreach clock {clk fab_clk} {
  foreach {side kind} {max setup min hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      puts $report "$corner $clock $kind: no path from scan_en"
      set failed 1
      continue
    }
    set worst [lindex $paths 0]
    set slack [sta::time_sta_ui [$worst slack]]
    set endpoint [get_full_name [$worst pin]]
    # Both clocks launch scan_en, so an endpoint can end a path from each.
    set endpoints [lsort -unique [lmap path $paths {get_full_name [$path pin]}]]
    puts $report [format "%s %-7s %-5s %4d endpoints, worst slack %.1f ps at %s" $corner $clock $kind \
      [llength $endpoints] $slack $endpoint]
    if {$slack < 0} {
      set failed 1
    }
  }
}
puts $report [expr {$failed ? "$corner FAIL" : "$corner PASS"}]
close $report
if {$failed} {
  exit 1
}
