# Usage: TICAL_ODB=placed.odb openroad -no_init -exit scripts/fanout_report.tcl

set limit 48

# DATAPATH REGISTERS
# These registers are qualified by valid bits, so a slow net on them costs only
# timing and never a wrong state; they may exceed the limit and are listed only.
set datapath {
  *u_capture*beat*
  *u_capture*row_data*
  *u_fft*line*
  *u_fft*entry*
  *u_fft*hold_new*
  *u_fft*hold_old*
  *u_fft*out_now*
  *u_fft*out_next*
  *u_fft*_re\[*
  *u_fft*_im\[*
  *u_fft*popped*
  *u_fft*delayed_*
  *u_fft*pair_window*
  *u_fft*windowed_*
  *u_xspec*_cross*
  *u_xspec*_power*
  *u_xspec*tree_*
  *u_xspec*sum1*
  *u_xspec*carry1*
  *u_xspec*rounded*
  *u_xspec*product2*
  *u_regress*a_sum*
  *u_regress*a_diff*
  *u_regress*a_pb*
  *u_regress*a_cr*
  *u_regress*a_ci*
  *u_regress*a_freq*
  *u_regress*b_*_prod*
  *u_regress*b_freq_sq*
  *u_regress*b_j1*
  *u_regress*b_sum*
  *u_regress*b_cr*
  *u_regress*b_pb*
  *u_regress*b_freq*
}

proc is_datapath {name patterns} {
  set plain [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

# Sinks of a net through buffers and inverters. Scan inputs are left out,
# because stitching adds one to every flop and shift is not timed at speed.
proc sink_count {net} {
  set count 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr count
      }
    }
  }
  return $count
}

# COUNT
if {[info exists ::env(TICAL_ODB)]} {
  read_db $::env(TICAL_ODB)
}
set block [ord::get_db_block]
set rows {}
set flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr count [sink_count [$iterm getNet]]
    }
  }
  set class [expr {[is_datapath [$inst getName] $datapath] ? "datapath" : "control"}]
  lappend rows [list $count $class [$inst getName]]
}
set rows [lsort -integer -decreasing -index 0 $rows]

# REPORT
puts "Flops over $limit sinks through buffers and inverters:"
set over 0
set control_over 0
foreach row $rows {
  lassign $row count class name
  if {$count <= $limit} {
    break
  }
  incr over
  if {$class eq "control"} {
    incr control_over
  }
  puts [format "  %5d  %-8s  %s" $count $class $name]
}
if {$over == 0} {
  puts "  none"
}
puts ""
puts "Worst 20:"
puts [format "  %5s  %-8s  %s" sinks class flop]
foreach row [lrange $rows 0 19] {
  lassign $row count class name
  puts [format "  %5d  %-8s  %s" $count $class $name]
}
puts ""
if {$control_over > 0} {
  puts "FANOUT FAIL: $control_over control flops of $flops drive more than $limit sinks ($over flops over in all)"
  exit 1
}
puts "FANOUT PASS: no control flop of $flops drives more than $limit sinks ($over datapath flops over)"
