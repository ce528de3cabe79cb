# POST_GLOBAL_ROUTE_TCL: load splitting on nets that the stage's repair left
# over the slew limit.
#
# repair_design skips a net whose value is a constant, since no timing path
# runs through it, but sign-off still judges its slew. Run v3b had one: the
# third twiddle multiplier's fold index bit u_fft/u_tw3/u_fold/index[3], an
# XNOR2x2 with one input tied low, driving 61 cosine-table gates over 21.6 um
# at up to 362 ps against 320. Here every net of more than ::tical_split_group
# loads whose worst load exceeds the limit less SLEW_MARGIN is split: its
# loads, sorted along the longer side of their box, go in groups of at most
# ::tical_split_group to one buffer each, placed at the group's centre, and
# the changed nets are routed again. The stage's log lists each split net.

set ::tical_split_group 16
set ::tical_split_buffer BUFx4_ASAP7_75t_L

proc tical_split_offenders {} {
  set block [ord::get_db_block]
  set limit [sta::max_slew_check_limit]
  set margin 0.0
  if {[info exists ::env(SLEW_MARGIN)]} {
    set margin $::env(SLEW_MARGIN)
  }
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set offenders {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $::tical_split_group} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $threshold} {
      lappend offenders [list $net $worst $loads]
    }
  }
  puts "tical: slew limit $limit, split threshold $threshold, [llength $offenders] nets to split"
  return $offenders
}

proc tical_split_net {net worst loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list [$iterm getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set groups [expr {([llength $points] + $::tical_split_group - 1) / $::tical_split_group}]
  set size [expr {([llength $points] + $groups - 1) / $groups}]
  set name [$net getName]
  puts [format "tical: splitting %s (%d loads, worst %.1f ps, box %.1f x %.1f um) into %d groups" \
    $name [llength $loads] $worst $width $height $groups]
  for {set i 0} {$i < [llength $points]} {incr i $size} {
    set group [lrange $points $i [expr {$i + $size - 1}]]
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach point $group {
      lappend pins [get_pins [lindex $point 0]]
      set sx [expr {$sx + [lindex $point 1]}]
      set sy [expr {$sy + [lindex $point 2]}]
    }
    set n [llength $group]
    insert_buffer -buffer_cell $::tical_split_buffer -net [get_nets $name] -load_pins $pins \
      -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
      -buffer_name tical_split_buf -net_name tical_split_net
  }
}

proc tical_split_slew {} {
  estimate_parasitics -global_routing
  set offenders [tical_split_offenders]
  if {[llength $offenders] == 0} {
    return
  }
  global_route -start_incremental
  # insert_buffer legalizes each new buffer through the detailed placer, whose
  # grid exists only after a detailed_placement in the same session: without
  # one, a trial session stopped with a floating-point exception.
  detailed_placement
  foreach entry $offenders {
    tical_split_net {*}$entry
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "tical: after splitting, [sta::max_slew_violation_count] slew violations,\
    worst setup slack [worst_slack -max], worst hold slack [worst_slack -min]"
}

tical_split_slew
