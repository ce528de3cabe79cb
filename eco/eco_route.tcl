# ROUTING ON A ROUTED DATABASE
# The same steps as the release's ECO stage (flow/eco.tcl), which stays as it
# is so that the release database is rebuilt exactly.

# The router's first pass works in boxes of seven global-routing cells. Where
# a kept wire ends on a box edge over a pin shape that crosses that edge, the
# box on the near side takes the pin but none of its access points, and the
# route stops with DRT-1231. Such nets lose their wires before the route.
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

proc tical_edge_nets {block} {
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
  return $edge_nets
}

# Should the router still stop with DRT-1231, every pin that the log names
# loses its net's wires and the route starts again. After the second retry
# every signal net is routed again from the guides, and the log says so.
proc tical_detailed_route {block} {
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
}
