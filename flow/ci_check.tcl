source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TICAL_CHECK_ODB)
set failures {}

# CONSTRAINTS
# Every warning printed between these two lines fails the check (the
# Makefile reads the log), so a name that matches nothing cannot pass.
puts "tical: reading constraints"
read_sdc $::env(TICAL_FLOW_SDC)
puts "tical: constraints read"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
set setup_report $::env(TICAL_CHECK_LOG).setup
check_setup -verbose > $setup_report
set channel [open $setup_report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  lappend failures "check_setup: [lindex [split $findings \n] 0]"
}
report_checks -unconstrained -path_delay max -format end -group_path_count 5

# SUPPLY
# Cells are not legal yet after global placement, so only the grid, the
# macros and the taps are judged here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
    lappend failures "supply $net is not connected"
  }
}

set status [open $::env(TICAL_CHECK_LOG).status w]
puts $status [expr {[llength $failures] ? "fail" : "pass"}]
foreach failure $failures {
  puts $status $failure
}
close $status
exit
