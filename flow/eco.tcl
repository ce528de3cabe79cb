source $::env(SCRIPTS_DIR)/load.tcl
set ::tical_flow_dir [file dirname [file normalize [info script]]]
load_design $::env(TICAL_ECO_IN) 5_route.sdc
set block [ord::get_db_block]

# EXTRACTED VIEW
# Each round judges its input on that database's own extraction, made in a
# session of its own (flow/eco_extract.tcl).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(TICAL_ECO_SPEF)
}
set_propagated_clock [all_clocks]

proc eco_violations {} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "eco: worst setup slack $setup, worst hold slack $hold (library time unit), $slews slew and $caps capacitance violations"
  return [expr {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0}]
}

# NETS BEFORE THE REPAIR
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins $block]
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}

set repair [eco_violations]

# NETS WITH ROUTER VIOLATIONS
# Nets that the last router report names are routed again from their guides.
set drc_nets {}
set handle [open $::env(TICAL_ECO_DRC)]
foreach token [regexp -all -inline {net:\S+} [read $handle]] {
  lappend drc_nets [string range $token 4 end]
}
close $handle
set drc_nets [lsort -unique $drc_nets]
foreach name $drc_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "eco: net $name of the router's report is not in the database"
  }
}
puts "eco: [llength $drc_nets] nets with router violations: $drc_nets"

# REGISTERS ON TRUNK NETS
# The clock-tree stage gives such registers a leaf buffer of their own
# (flow/clock_sinks.tcl); a database built before that rule gets them here.
# The buffers are placed by the legalizer, which needs a detailed_placement
# in the session, so fillers come out first.
remove_fillers
global_route -start_incremental
source [file join $::tical_flow_dir clock_sinks.tcl]
detailed_placement
set moved [tical_sinks_to_leaves]

if {!$repair && $moved == 0 && [llength $drc_nets] == 0} {
  puts "eco: nothing to repair"
  exit
}
if {$::env(TICAL_ECO_JUDGE_ONLY)} {
  puts "eco: judged only, no repair in this round"
  exit
}

# REPAIR
# Slew and setup are repaired only when the extracted view shows a violation,
# since the nets that the step above changed have no extracted parasitics
# until the next round. Hold is always repaired to 10 ps, because routing
# moves it: routing every net again took run v3b's worst hold slack from
# +5.6 to -0.8 ps.
if {$repair} {
  repair_design
  repair_timing -setup -skip_pin_swap
}
repair_timing -hold -hold_margin 10

# LEGALIZE
# Only new and resized cells move. Every other cell is locked around the placer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_masters $name]
      && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE THE CHANGED NETS
# Only nets whose pins changed or moved, and those the router report names,
# lose their wires and are routed again.
set after [net_pins $block]
set changed $drc_nets
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
set changed [lsort -unique $changed]
puts "eco: [llength $changed] nets to route again, [llength $drc_nets] of them with router violations"
proc destroy_wire {net} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name $changed {
  destroy_wire [$block findNet $name]
}
global_route -end_incremental

# The router can stop with DRT-1231 on a pin of a net that it was not asked
# to route, several minutes in and sometimes on two pins at once: the SE and
# D pins of flops that neither moved nor gained a neighbour (runs v3c and
# v11). Every pin that the log names loses its net's wires, and the route
# starts again. After the second retry the stage falls back to routing every
# signal net again from the guides, and says so in its log.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM)_maze.log -droute_end_iter 64 -verbose 1
  } message]} {
    break
  }
  if {$attempt == 4 || ![regexp {DRT-1231} $message]} {
    error $message
  }
  if {$attempt == 3} {
    puts "eco: fallback after three DRT-1231 stops: every signal net is routed again from the guides"
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        destroy_wire $net
      }
    }
    continue
  }
  set handle [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [read $handle]]]
  close $handle
  if {[llength $pins] == 0} {
    error "eco: DRT-1231 named no pin in the log"
  }
  foreach line $pins {
    set pin [lindex [split $line] 1]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: pin $pin of DRT-1231 is not in the database"
    }
    puts "eco: DRT-1231 at $pin, net [[$iterm getNet] getName] routed again"
    destroy_wire [$iterm getNet]
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/$::env(TICAL_ECO_OUT)
