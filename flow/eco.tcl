source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK BUFFERS
# After routing, the SRAM clock pins hang at the end of register leaves up to
# 25 um long, and their slew passes the 60 ps that sign-off allows at TT. Each
# SRAM gets a leaf buffer of its own beside its clock pins, fed from the net
# that feeds its present leaf, so it keeps the level of the register leaves.
remove_fillers
global_route -start_incremental
set changed_nets {}
set new_insts {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set leaf [[lindex $pins 0] getNet]
  set leaf_driver [[$leaf getFirstOutput] getInst]
  set trunk [[$leaf_driver findITerm A] getNet]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y

  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$pin_x - 4 * $dbu}] [expr {$pin_y - $dbu / 2}]
  $buffer setPlacementStatus PLACED
  lappend changed_nets $leaf $trunk $net
  lappend new_insts $buffer
  puts "[$inst getName]: [llength $pins] clock pins from [$leaf getName] to [$buffer getName] on [$trunk getName]"
  incr index
}
global_connect

# LEGALIZE
# Only the new buffers move. Every other cell is locked around the placer.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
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
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
