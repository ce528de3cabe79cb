# REGISTERS ON TRUNK NETS
# The tree builder hangs a few registers straight on a trunk net beside the
# leaf buffers, so that they miss one buffer stage. In run v3b six registers
# sat so, among them the capture input registers u_capture/beat[118] and
# beat[176], clocked 54 and 45 ps before the mean of the port registers at
# global route, against the specification's 5% of the period (47 ps). Each
# such register gets a leaf buffer of its own on that trunk net, placed at
# the register, so that it stays in its clock gate's domain and passes as
# many buffer stages as its neighbours. (Moving it to the nearest existing
# leaf would have hung beat[118] 34 um from its leaf buffer.) Clock gates
# and SRAMs on a trunk net are left where they are. insert_buffer legalizes
# through the detailed placer, so a detailed_placement must have run in the
# session first.

set ::tical_sink_leaf_buffer BUFx4_ASAP7_75t_L

proc tical_is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc tical_is_clock_buffer {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc tical_sinks_to_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[tical_is_clock_buffer $iterm]} {
        incr buffers
      } elseif {[tical_is_register_clock $iterm]} {
        lappend registers $iterm
      }
    }
    if {$buffers > 0 && [llength $registers] > 0} {
      foreach iterm $registers {
        lappend moves [list $iterm $net]
      }
    }
  }
  set index 0
  foreach move $moves {
    lassign $move iterm net
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $::tical_sink_leaf_buffer -net [get_nets [$net getName]] \
      -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_sink_$index -net_name clknet_sink_$index
    [$iterm getNet] setSigType CLOCK
    puts "tical: [$inst getName] on trunk net [$net getName] gets a leaf buffer of its own"
    incr index
  }
  puts "tical: [llength $moves] registers on trunk nets given their own leaf buffer"
  return [llength $moves]
}
