set report [open $::env(TICAL_REPORT) w]
set misses 0

proc note {line} {
  puts $::report $line
  puts $line
}

proc miss {line} {
  incr ::misses
  note $line
}

proc finish {verdict} {
  note $verdict
  close $::report
  exit [expr {$::misses > 0}]
}

# A view that does not load ends the session with the check's verdict.
proc read_view {what command} {
  if {[catch {uplevel #0 $command} message]} {
    miss "MISSING $what did not load: $message"
    finish "$::check_name FAIL: $what did not load"
  }
}

proc read_lefs {} {
  read_view "the tech and cell LEFs" {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }
  read_view tical.lef {read_lef $::views/tical.lef}
}
