set views $::env(TICAL_VIEWS)
set check_name "VIEWS TOP"
source [file join [file dirname [info script]] view_report.tcl]

# LIBRARIES AND VIEWS
read_view "the SS cell Liberty" {
  foreach lib $::env(WC_NLDM_LIB_FILES) {
    read_liberty $lib
  }
}
read_view tical_SS.lib {read_liberty $views/tical_SS.lib}
read_lefs
read_view "the top netlist" {
  read_verilog $::env(TICAL_NETLIST)
  link_design tical_quad
}
set block [ord::get_db_block]
set master [[ord::get_db] findMaster tical]
if {$master eq "NULL"} {
  miss "MISSING tical.lef has no macro tical"
  finish "VIEWS TOP FAIL: no macro tical"
}

# BLOCK PINS
# Every port bit of the RTL is connected in the top netlist, so each must be
# a signal pin of the abstract and reach its top-level net in every instance.
set bits {}
set ports [open $::env(TICAL_PORTS)]
while {[gets $ports line] >= 0} {
  if {[regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} {
    if {$msb == 0 && $lsb == 0} {
      lappend bits $name
    } else {
      for {set index $lsb} {$index <= $msb} {incr index} {
        lappend bits "$name\[$index\]"
      }
    }
  }
}
close $ports
if {![llength $bits]} {
  miss "MISSING no port read from $::env(TICAL_PORTS)"
  finish "VIEWS TOP FAIL: no RTL ports"
}

set found 0
foreach bit $bits {
  set mterm [$master findMTerm $bit]
  if {$mterm eq "NULL"} {
    miss "MISSING tical.lef has no pin $bit, which the top netlist connects"
  } elseif {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    miss "WRONG tical.lef pin $bit is [$mterm getSigType], not a signal"
  } else {
    incr found
  }
}
set supply {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply [$mterm getName]
  }
}

set instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tical"} {
    lappend instances [$inst getName]
  }
}
set instances [lsort -dictionary $instances]
if {[llength $instances] != 4} {
  miss "WRONG the top netlist has [llength $instances] instances of tical, not 4"
}
set connected 0
foreach name $instances {
  set inst [$block findInst $name]
  set index [string range $name [string length tical_] end]
  set lost {}
  foreach bit $bits {
    regexp {^([^\[]+)(.*)$} $bit -> port suffix
    set net [expr {$port in {clk fab_clk rst_n fab_rst_n} ? $bit : "${port}_$index$suffix"}]
    set iterm [$inst findITerm $bit]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      lappend lost $bit
    } else {
      incr connected
    }
  }
  if {[llength $lost]} {
    miss "MISSING $name lacks [llength $lost] connections: [join [lrange $lost 0 7]]"
  }
}
note "Pins: [llength $bits] RTL port bits, $found of them signal pins in tical.lef, supply pins [join $supply { and }]"
note "Connections: $connected of [expr {[llength $bits] * [llength $instances]}] block pins reach their top-level net"

# MODEL PINS
# A model that declares the supplies as plain inputs gives a top-level tool
# two signal pins that are left open.
set cell [get_lib_cells tical_SS/tical]
set model_supply {}
foreach pin {VDD VSS} {
  set port [$cell find_liberty_port $pin]
  if {$port ne "NULL" && ![$port is_pwr_gnd]} {
    lappend model_supply $pin
  }
}
if {[llength $model_supply]} {
  note "Note: tical_SS.lib declares [join $model_supply { and }] as signal input pins, left open in the top netlist"
}

# FLOORPLAN
# The die holds a 2x2 array of the block with a channel between the blocks
# and from the blocks to the core edge, and a ring outside the core. Both
# widths are whole sites and whole rows (0.054 by 0.27 um).
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set channel [expr {370 * $site_width}]
set ring [expr {200 * $site_width}]
set block_width [$master getWidth]
set block_height [$master getHeight]
set core_width [expr {2 * $block_width + 3 * $channel}]
set core_height [expr {2 * $block_height + 3 * $channel}]
set core_width [expr {($core_width + $site_width - 1) / $site_width * $site_width}]
set core_height [expr {($core_height + $row_height - 1) / $row_height * $row_height}]
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [um [expr {$core_width + 2 * $ring}]] [um [expr {$core_height + 2 * $ring}]]] \
  -core_area [list [um $ring] [um $ring] [um [expr {$core_width + $ring}]] [um [expr {$core_height + $ring}]]]
set die [$block getDieArea]
set core [$block getCoreArea]
note "Die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um at ([um [$core xMin]], [um [$core yMin]]),\
block [um $block_width] x [um $block_height] um, channel [um $channel] um"

# PLACEMENT
# TICAL_PLACEMENT can move instances to other lower-left corners, in um
# (tical_1 {200.016 30.78}).
set moves [expr {[info exists ::env(TICAL_PLACEMENT)] ? $::env(TICAL_PLACEMENT) : {}}]
set placed 0
foreach name $instances {
  set index [string range $name [string length tical_] end]
  set column [expr {$index % 2}]
  set row [expr {$index / 2}]
  set x [expr {[$core xMin] + $channel + $column * ($block_width + $channel)}]
  set y [expr {[$core yMin] + $channel + $row * ($block_height + $channel)}]
  if {[dict exists $moves $name]} {
    lassign [lmap value [dict get $moves $name] {expr {round($value * $dbu)}}] x y
    note "Moved: $name to ([um $x], [um $y])"
  }
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# PLACEMENT CHECKS
# Every instance must be placed, lie inside the core on the site and row
# grid, and touch no other instance.
note ""
note [format "%-8s %-6s %10s %10s %10s %10s  %s" instance status x0 y0 x1 y1 result]
set boxes {}
foreach name $instances {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set result pass
  if {![$inst isPlaced]} {
    miss "WRONG $name is not placed"
    set result FAIL
  } else {
    incr placed
  }
  if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
    miss "WRONG $name at ([um $x0], [um $y0]) to ([um $x1], [um $y1]) leaves the die"
    set result FAIL
  } elseif {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    miss "WRONG $name at ([um $x0], [um $y0]) to ([um $x1], [um $y1]) leaves the core"
    set result FAIL
  }
  if {($x0 - [$core xMin]) % $site_width || ($y0 - [$core yMin]) % $row_height} {
    miss "WRONG $name at ([um $x0], [um $y0]) is off the site and row grid"
    set result FAIL
  }
  foreach {other other_box} $boxes {
    lassign $other_box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      miss "WRONG $name overlaps $other"
      set result FAIL
    }
  }
  lappend boxes $name [list $x0 $y0 $x1 $y1]
  note [format "%-8s %-6s %10s %10s %10s %10s  %s" $name [$inst getPlacementStatus] [um $x0] [um $y0] [um $x1] [um $y1] $result]
}

# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name fab_clk -period 4000 [get_ports fab_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk fab_clk}]

# DRIVERS AND LOADS
# The clock ports get no driver, because the models were written without one.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# PORT BUDGETS
# Each block port keeps the budget of the block's func constraints, counted
# from the ideal top-level clock at the block's clock pin.
proc ports_of {names} {
  set ports {}
  foreach index {0 1 2 3} {
    foreach name $names {
      regexp {^([^\[]+)(.*)$} $name -> base suffix
      lappend ports {*}[get_ports "${base}_$index$suffix"]
    }
  }
  return $ports
}
proc budget {direction clock max ports} {
  set_${direction}_delay -clock $clock -max $max $ports
  set_${direction}_delay -clock $clock -min 0 $ports
}

set_case_analysis 0 [ports_of scan_en]
budget input clk 375 [ports_of {adc_data[*] adc_valid}]
budget output clk 425 [ports_of {coef_valid coef_gain[*] coef_skew[*] coef_bw[*]}]
budget input fab_clk 2000 [ports_of {cfg_valid cfg_last cfg_data[*] sts_ready}]
budget output fab_clk 2000 [ports_of {cfg_ready sts_valid sts_last sts_data[*]}]
set core_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format {scan_in[%d]} $chain}]
budget input clk [expr {0.4 * 941}] [ports_of $core_chains]
budget output clk [expr {0.4 * 941}] [ports_of [string map {scan_in scan_out} $core_chains]]
budget input fab_clk [expr {0.4 * 4000}] [ports_of {scan_in[15]}]
budget output fab_clk [expr {0.4 * 4000}] [ports_of {scan_out[15]}]

# The resets are bounded to 0.9 ns with no hold check, as inside the block.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]

# MODEL ARCS
# Each check arc ends on a block input and each clock-to-output arc on a
# block output, so a model pin stands for its arcs of one kind.
set arcs [dict create]
set arc_pins [dict create]
foreach name $instances {
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells $name]]] {
    set role [$edge role]
    dict incr arcs $role
    set port [get_name [[$edge to_pin] port]]
    switch -- $role {
      setup - recovery {
        dict set arc_pins [list setup into $name] $port 1
      }
      hold - removal {
        dict set arc_pins [list hold into $name] $port 1
      }
      {Reg Clk to Q} {
        dict set arc_pins [list setup from $name] $port 1
        dict set arc_pins [list hold from $name] $port 1
      }
      default {
        miss "WRONG $name has a model arc of role $role to $port, which the trial does not count"
      }
    }
  }
}
set arc_counts [join [lmap {role count} $arcs {format {%d %s} $count [string tolower $role]}] {, }]
set bare {}
foreach pin [get_pins tical_0/*] {
  set port [get_name [$pin port]]
  if {$port in {clk fab_clk VDD VSS}} continue
  set kind [expr {[$pin is_driver] ? {setup from} : {setup into}}]
  if {![dict exists $arc_pins [list {*}$kind tical_0] $port]} {
    lappend bare $port
  }
}
note ""
note "Model arcs in the four instances: [expr {[dict size $arcs] ? $arc_counts : {none}}]"
set bare [lsort -dictionary $bare]
if {[llength $bare] > 12} {
  set bare [concat [lrange $bare 0 11] "and [expr {[llength $bare] - 12}] more"]
}
note "Model pins without a setup or clock-to-output arc: [expr {[llength $bare] ? [join $bare] : {none}}]"

# CLOCK-TREE SPREAD
# With an ideal clock OpenSTA takes the model's min clock-tree delay off each
# setup check at a block pin and its max off each hold check, while every
# check arc holds the insertion of its own register. Both checks can then
# read high by up to the spread between the two. The spread is taken off
# every clocked path into a model for a bound, which is reported and does
# not fail the trial, because the block's own sign-off times these paths
# with the real insertion of each register.
set tree [dict create]
set lib [open $views/tical_SS.lib]
lassign {} pin side
while {[gets $lib line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(} $line]} {
    set side ""
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path} $line -> side]} {
  } elseif {$side ne "" && [regexp {values\("([-0-9.e]+)"\)} $line -> value]} {
    dict lappend tree [list $pin $side] $value
  }
}
close $lib
set spread [dict create]
foreach clock {clk fab_clk} {
  if {![dict exists $tree [list $clock max]] || ![dict exists $tree [list $clock min]]} {
    miss "MISSING tical_SS.lib has no clock-tree delay on $clock"
    dict set spread $clock 0
    continue
  }
  set high [tcl::mathfunc::max {*}[dict get $tree [list $clock max]]]
  set low [tcl::mathfunc::min {*}[dict get $tree [list $clock min]]]
  dict set spread $clock [expr {$high - $low}]
  note "Clock-tree delay of $clock in the model: [format %.1f $low] to [format %.1f $high] ps"
}

# PATHS THROUGH THE MODELS
# A path enters a model when it ends on a check at a block input, and leaves
# it when it starts at a block output.
set worst [dict create]
set bound [dict create]
set timed [dict create]
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set slack [get_property $end slack]
    foreach {pin kind} [list $end_pin into $start_pin from] {
      if {[$pin is_top_level_port]} continue
      set key [list $check $kind [get_name [$pin instance]]]
      set port [get_name [$pin port]]
      if {[dict exists $arc_pins $key $port]} {
        dict set timed $key $port 1
      }
    }
    set bounded $slack
    if {![$end_pin is_top_level_port] && ![$end is_path_delay]} {
      set bounded [expr {$slack - [dict get $spread [get_name [get_property $end endpoint_clock]]]}]
    }
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
    }
    if {![dict exists $bound $check] || $bounded < [lindex [dict get $bound $check] 0]} {
      dict set bound $check [list $bounded [get_full_name $start_pin] [get_full_name $end_pin]]
    }
  }
}

# Every model arc must be timed from or to a top-level port.
note ""
note "Model pins timed, of those with arcs"
note [format "%-8s %12s %12s %12s %12s" instance "setup into" "setup from" "hold into" "hold from"]
set paths 0
foreach name $instances {
  set row {}
  foreach kind {{setup into} {setup from} {hold into} {hold from}} {
    set key [concat $kind $name]
    set pins [expr {[dict exists $arc_pins $key] ? [dict keys [dict get $arc_pins $key]] : {}}]
    set done [expr {[dict exists $timed $key] ? [dict get $timed $key] : {}}]
    set untimed {}
    foreach pin $pins {
      if {![dict exists $done $pin]} {
        lappend untimed $pin
      }
    }
    lappend row "[dict size $done]/[llength $pins]"
    incr paths [dict size $done]
    if {![dict size $done]} {
      miss "MISSING $name has no $kind path through its model"
    } elseif {[llength $untimed]} {
      miss "MISSING $name $kind: [llength $untimed] model pins with arcs are not timed: [join [lrange $untimed 0 7]]"
    }
  }
  note [format "%-8s %12s %12s %12s %12s" $name {*}$row]
}

# REPORTS
note ""
foreach check {setup hold} {
  if {![dict exists $worst $check]} {
    miss "MISSING no $check path is timed"
    dict set worst $check {none - -}
    dict set bound $check {none - -}
    continue
  }
  lassign [dict get $worst $check] slack start_pin end_pin
  note "Worst $check slack [format %.1f $slack] ps, from $start_pin to $end_pin"
  if {$slack < 0} {
    miss "WRONG worst $check slack [format %.1f $slack] ps"
  }
  lassign [dict get $bound $check] bounded start_pin end_pin
  note "Worst $check slack less the clock-tree spread [format %.1f $bounded] ps, from $start_pin to $end_pin"
}
sta::redirect_file_begin $::env(TICAL_TIMING)
report_checks -path_delay max -group_path_count 4 -format full_clock_expanded -fields {capacitance slew input_pins}
report_checks -path_delay min -group_path_count 4 -format full_clock_expanded -fields {capacitance slew input_pins}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
sta::redirect_file_end
note "Timing reports in $::env(TICAL_TIMING)"

proc ps {slacks check} {
  set slack [lindex [dict get $slacks $check] 0]
  expr {$slack eq "none" ? $slack : [format "%.1f ps" $slack]}
}
set setup [ps $worst setup]
set hold [ps $worst hold]
set setup_bound [ps $bound setup]
set hold_bound [ps $bound hold]
set summary "$placed instances placed, $found of [llength $bits] block pins in tical.lef,\
[expr {[dict size $arcs] ? $arc_counts : {no}}] arcs,\
$paths model pins timed, worst setup $setup, hold $hold\
($setup_bound and $hold_bound less the clock-tree spread)"
if {$misses} {
  finish "VIEWS TOP FAIL: $misses [expr {$misses == 1 ? "miss" : "misses"}]; $summary"
}
finish "VIEWS TOP PASS: $summary"
