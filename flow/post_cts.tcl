# LEAVES OF A TREE
# Nets below root that drive flops, found through the clock buffers and
# stopping at clock gates.
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match {*DF*} [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set drives_flops 1
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# SRAM CLOCK PINS
# Each pin goes on the nearest leaf of the register tree of its former net,
# so that the SRAMs and the flops around them see the same insertion delay.
set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [$block findITerm "$inst_name/$pin_name"]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    set output [$leaf getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    lassign [[$output getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "No register leaf under $net_name for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts "$inst_name/$pin_name on [$best getName], [expr {$best_distance / double([$block getDbUnitsPerMicron])}] um from its driver"
}

# SCAN ORDER
# The chains are stitched again now that the clock leaves exist, with the
# flops of each leaf kept together.
set ::tical_scan_order leaf
source [file join [file dirname $::env(POST_CTS_TCL)] scan_stitch.tcl]
estimate_parasitics -placement

# TIMING REPAIR
# Port budgets count from the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(TICAL_FLOW_SDC)
report_clock_skew
report_clock_latency
repair_timing_helper
detailed_placement
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_design_area
