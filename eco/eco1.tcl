source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TICAL_ECO_IN) $::env(TICAL_ECO_SDC)
set block [ord::get_db_block]

# CELLS AND NETS BEFORE THE PATCH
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
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# The global router follows every change from here on, so that the changed
# nets get new guides. Fillers come out for the legalizer and go back after
# the route, so only the gaps where cells changed get new fill.
remove_fillers
global_route -start_incremental

# PATCH
proc find_pin {name} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# The plan (eco/cones.py) names each release net by cell pins, driver first.
# A load pin gives the net as buffered toward that load.
proc plan_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind names
  if {$kind eq "new"} {
    set net [$block findNet $names]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $names]
      lappend ::tical_new_nets $names
    }
    return $net
  }
  if {$kind ne "old"} {
    error "eco1: net reference $reference is not handled"
  }
  foreach pin $names {
    set iterm [find_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco1: none of the pins $names is in the layout"
}

set ::tical_new_cells {}
set ::tical_new_nets {}
proc tical_eco_cell {name master_name pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "eco1: cannot create $name of $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [plan_net $reference]
  }
  lappend ::tical_new_cells $inst
  puts "eco1: new cell $name ($master_name)"
}

set ::tical_freed_nets {}
proc tical_eco_move {inst_name pin reference} {
  set block [ord::get_db_block]
  set iterm [find_pin $inst_name/$pin]
  if {$iterm eq "NULL"} {
    error "eco1: pin $inst_name/$pin is not in the layout"
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [plan_net $reference]
  lappend ::tical_freed_nets $old
  puts "eco1: $inst_name/$pin moves from [$old getName] to [[$iterm getNet] getName]"
}

source $::env(TICAL_ECO_PLAN)

# DEAD LOGIC
# Gates that fed only the moved pins go, back to the first gate that still
# has a load. Registers, clock cells and macros are never removed.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue $::tical_freed_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_load $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    set unloaded 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_load [$output getNet]]} {
        set unloaded 0
      }
    }
    if {!$unloaded} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
    lappend removed "[$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco1: [llength $::tical_new_cells] cells added, [llength $removed] dead cells removed: [join $removed {, }]"

# PLACEMENT
# Each new cell starts at the centre of the pins that it connects, and the
# legalizer moves only new cells.
foreach inst $::tical_new_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "eco1: new cell [$inst getName] connects no placed cell"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::tical_new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $::tical_new_cells {
  puts "eco1: [$inst getName] placed at [$inst getLocation]"
}

# TIMING ON ESTIMATED WIRES
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
foreach inst $::tical_new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      report_checks -through [$iterm getName /] -path_delay min_max -format end
    }
  }
}

# ROUTE THE CHANGED NETS
# Nets whose pins changed or moved lose their wires and are routed again.
set after [net_pins $block]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
set changed [lsort -unique $changed]
puts "eco1: [llength $changed] nets to route again: $changed"
proc destroy_wire {net} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name $changed {
  destroy_wire [$block findNet $name]
}
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
foreach name [tical_edge_nets $block] {
  destroy_wire [$block findNet $name]
}
global_route -end_incremental
tical_detailed_route $block

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set added 0
set gone 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
dict for {name status} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr gone
  }
}
puts "eco1: against the start, $added cells added and $gone removed, fill included"
orfs_write_db $::env(RESULTS_DIR)/$::env(TICAL_ECO_OUT)
