source $::env(SCRIPTS_DIR)/load.tcl
set ::tical_flow_dir [file dirname [file normalize [info script]]]
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# EXTRACTED VIEW
# The routed layout is judged on its own parasitics, one SPEF a corner.
# extract_parasitics drops the router's patches from the database, so the
# database is never written after an extraction: run v3b's first ECO result
# lost 17 M2 patches that way, and sign-off's GDS trace missed them. The
# nothing-to-repair path copies its input instead.
define_process_corner -ext_model_index 0 X
proc read_extraction {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
}
read_extraction 5_4_eco_before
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
# Nets whose pins change or move are counted for the log.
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
# Nets that the router's last report names are routed again from their guides.
set drc_nets {}
set handle [open $::env(REPORTS_DIR)/5_route_drc.rpt]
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

# INPUT PORT BUFFERS
# An input port that reaches anything but a buffer gets a BUFx2 at its loads'
# centre. The scan restitch of older databases left scan_in[15] straight on a
# flop (run v3b); flow/scan_stitch.tcl now buffers every chain head itself.
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set bare 0
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + double($x) / $dbu}]
    set sy [expr {$sy + double($y) / $dbu}]
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set count [llength $loads]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [expr {$sx / $count}] [expr {$sy / $count}]] \
      -buffer_name port_buffer -net_name port_buffer_net
    puts "eco: input port [$bterm getName] buffered ahead of $count loads"
    incr moved
  }
}

if {!$repair && $moved == 0 && [llength $drc_nets] == 0} {
  puts "eco: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
  return
}

# REPAIR
# Slew and setup are repaired only when the extracted view shows a violation,
# since the nets that the step above changed have no extracted parasitics
# until the view after. Hold is always repaired to 10 ps, because routing
# every net again moved the worst hold slack of run v3b from +5.6 to -0.8 ps.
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

# ROUTE AGAIN
# Routing only the changed nets on the routed database broke down on this
# block: in the ECO of run v3b the router's first iteration reported 1.6
# million violations on nets it had not touched, and was stopped. Every
# signal wire is therefore removed, and the router works from the guides,
# which the incremental global route keeps for unchanged nets.
set after [net_pins $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
puts "eco: $changed nets changed, [llength $drc_nets] with router violations; every signal net is routed again"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# EXTRACTED VIEW AFTER
read_extraction 5_4_eco_after
eco_violations
