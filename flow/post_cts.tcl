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
# Each SRAM gets a leaf buffer of its own beside its clock pins, fed from the
# net that feeds the nearest leaf of the pins' former tree, so that the SRAM
# keeps the insertion delay of the flops around it. Hung on a register leaf
# instead, the pins ended leaves up to 25 um long and saw 92 ps of slew at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_groups [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend sram_groups [list $inst_name $net_name] $pin_name
}
set index 0
dict for {group pin_names} $sram_groups {
  lassign $group inst_name net_name
  set iterm [$block findITerm "$inst_name/[lindex $pin_names 0]"]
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
    error "No register leaf under $net_name for $inst_name"
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set trunk [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$block findITerm "$inst_name/$pin_name"] connect $net
  }
  $buffer setLocation [expr {$pin_x - 4 * $dbu}] [expr {$pin_y - $dbu / 2}]
  $buffer setPlacementStatus PLACED
  puts "$inst_name: [llength $pin_names] clock pins on [$buffer getName], fed from [$trunk getName]"
  incr index
}
global_connect

# SMALL GATE GROUPS
# The builder gives every gated net a root and leaves of BUFx24, also under
# the 64 LIFO word gates with their 32 flops each, and those 320 BUFx24 filled
# the LIFO rows to 97%. Under a gate of 32 flops or fewer, leaf buffers are
# sized down to BUFx4 and the others to BUFx6f, which still drive a word's
# flops across the LIFO within the clock slew limit. The builder's dummy loads
# (inverters) are not counted. These nets also lose the builder's double
# spacing. In run v2, 353 of the 354 violations left after six router
# iterations lay over the LIFO, and 187 of them were on its 128 double-spaced
# word clock nets.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pending [list [[$inst findITerm GCLK] getNet]]
  set buffers {}
  set flops 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match BUF* [[$sink getMaster] getName]]} {
        lappend buffers $sink
        lappend pending [[$sink findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|ICG)} [[$sink getMaster] getName]]} {
        incr flops
      }
    }
  }
  if {$flops > $::tical_small_group} {
    continue
  }
  [[$inst findITerm GCLK] getNet] setNonDefaultRule NULL
  foreach buffer $buffers {
    set drives_buffer 0
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set drives_buffer 1
      }
    }
    $buffer swapMaster [expr {$drives_buffer ? $branch_master : $leaf_master}]
    $output setNonDefaultRule NULL
    incr resized
  }
}
puts "Sized $resized clock buffers under small gate groups"
estimate_parasitics -placement

# TRUNK NETS AND REGISTERS ON THEM
source [file join [file dirname $::env(POST_CTS_TCL)] clock_sinks.tcl]
tical_sinks_to_leaves
source [file join [file dirname $::env(POST_CTS_TCL)] clock_trunks.tcl]
tical_split_trunks
estimate_parasitics -placement

# SCAN ORDER
# The chains are stitched again now that the clock leaves exist, with the
# flops of each leaf kept together.
set ::tical_scan_order leaf
source [file join [file dirname $::env(POST_CTS_TCL)] scan_stitch.tcl]
global_connect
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
