# TRUNK NETS
# The tree builder can end its trunk one level early: in run v3b a BUFx24
# of u_xspec/pipe_clk drove 18 leaf buffers over 32 x 57 um, and others 9 to
# 21 over 40 to 60 um, so that leaf-buffer inputs saw 110 to 163 ps of slew
# at SS (clock report, placement parasitics) against the project's 75 ps.
# After the tree, every clock net that drives more than ::tical_trunk_group
# clock buffers, clock gates or the builder's dummy inverters, and no
# register or SRAM, gets one more level: its loads, sorted along the
# longer side of their box, go in groups of at most ::tical_trunk_group to
# one buffer of the driver's master each, placed at the group's centre.
# Every leaf below such a net gains the same stage. The rule counts loads
# rather than slew, because the slews read inside the clock-tree session
# came out at about half of the clock report's on the same nets, for a
# reason not found. insert_buffer legalizes through the detailed placer, so
# a detailed_placement must have run in the session first.

set ::tical_trunk_group 6

proc tical_split_trunks {} {
  # registers on trunk nets must have their own leaf buffers first (clock_sinks.tcl)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set all_buffers 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![regexp {^(BUF|ICG|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set all_buffers 0
        break
      }
      lappend loads $iterm
    }
    if {!$all_buffers || [llength $loads] <= $::tical_trunk_group} {
      continue
    }
    lappend trunks [list $net $loads [[$driver getInst] getMaster]]
  }
  set index 0
  foreach entry $trunks {
    lassign $entry net loads master
    set points {}
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      lappend points [list [$iterm getName] $x $y]
      lappend xs $x
      lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set groups [expr {([llength $points] + $::tical_trunk_group - 1) / $::tical_trunk_group}]
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    set name [$net getName]
    puts [format "tical: trunk net %s: %d clock buffers, box %.1f x %.1f um, %d groups" \
      $name [llength $loads] $width $height $groups]
    for {set i 0} {$i < [llength $points]} {incr i $size} {
      set pins {}
      set sx 0.0
      set sy 0.0
      set group [lrange $points $i [expr {$i + $size - 1}]]
      foreach point $group {
        lappend pins [get_pins [lindex $point 0]]
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      set n [llength $group]
      insert_buffer -buffer_cell [$master getName] -net [get_nets $name] -load_pins $pins \
        -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
        -buffer_name clkbuf_trunk_$index -net_name clknet_trunk_$index
      [[$block findITerm [lindex $group 0 0]] getNet] setSigType CLOCK
      incr index
    }
  }
  puts "tical: [llength $trunks] trunk nets split, $index buffers added"
  return [llength $trunks]
}
