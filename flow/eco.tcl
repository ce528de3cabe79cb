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

# WIRES ENDING ON A ROUTER BOX EDGE
# The router's first pass works in boxes of seven global-routing cells. Where
# a kept wire ends on a box edge over a pin shape that crosses that edge, the
# box on the near side takes the pin but none of its access points, and the
# route stops with DRT-1231. It was seen on the M2 bars of scan flops in runs
# v3c and v11 and in the ECO trial of the closing run. Such nets lose their
# wires before the route and are routed from their guides.
set grid [$block getGCellGrid]
set box_edges {}
foreach axis {X Y} {
  set lines [$grid getGrid$axis]
  set edges {}
  for {set index 0} {$index < [llength $lines]} {incr index 7} {
    lappend edges [lindex $lines $index]
  }
  lappend box_edges $edges
}
lassign $box_edges edges_x edges_y

proc wire_points {net} {
  set points {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend points [list [[$decoder getLayer] getName] $x $y]
    }
  }
  return $points
}

proc edges_inside {edges low high} {
  set inside {}
  foreach edge $edges {
    if {$edge > $low && $edge < $high} {
      lappend inside $edge
    }
  }
  return $inside
}

set net_points [dict create]
set edge_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set crossing_x [edges_inside $edges_x [$pin xMin] [$pin xMax]]
    set crossing_y [edges_inside $edges_y [$pin yMin] [$pin yMax]]
    if {[llength $crossing_x] == 0 && [llength $crossing_y] == 0} {
      continue
    }
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    set name [$net getName]
    if {![dict exists $net_points $name]} {
      dict set net_points $name [wire_points $net]
    }
    foreach point [dict get $net_points $name] {
      lassign $point layer x y
      if {[lsearch -exact $layers $layer] < 0 || $x < [$pin xMin] || $x > [$pin xMax]
          || $y < [$pin yMin] || $y > [$pin yMax]} {
        continue
      }
      if {[lsearch -exact $crossing_x $x] >= 0 || [lsearch -exact $crossing_y $y] >= 0} {
        lappend edge_nets $name
        puts "eco: [$inst getName]/[[$iterm getMTerm] getName] meets a wire end of $name on a router box edge"
        break
      }
    }
  }
}
set edge_nets [lsort -unique $edge_nets]
puts "eco: [llength $edge_nets] nets end on a router box edge over a pin and are routed again"
foreach name $edge_nets {
  destroy_wire [$block findNet $name]
}
global_route -end_incremental

# Should the router still stop with DRT-1231, every pin that the log names
# loses its net's wires and the route starts again. After the second retry
# the stage falls back to routing every signal net again from the guides,
# and says so in its log.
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
