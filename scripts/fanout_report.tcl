set limit 48

# DATAPATH REGISTERS
# These registers hold words that valid bits or use bits qualify, so a slow or
# late bit costs timing only, and synthesis may duplicate them. Anything else
# is control. The ? stands for the hierarchy divider, which is a dot in Yosys
# netlists and a slash in the flow's databases. Names are matched with their
# brackets turned into parentheses, so that string match takes them literally.
set datapath {
  *u_capture?beat(*
  *u_capture?row_data(*
  *u_capture?sample_pair(*

  *u_fft?u_input?pair_in(*
  *u_fft?u_input?sample_single(*
  *u_fft?u_input?sample_double(*
  *u_fft?u_input?sample_negative(*
  *u_fft?u_input?coefficient(*
  *u_fft?u_input?window_sum(*
  *u_fft?u_input?window_carry(*
  *u_fft?u_bf??data_out(*
  *u_fft?u_input?data_out(*
  *u_fft?u_tw??data_out(*
  *u_fft?u_line??line(*
  *u_fft?u_pack??hold_new(*
  *u_fft?u_pack??hold_old(*
  *u_fft?u_pack??out_now(*
  *u_fft?u_pack??out_next(*
  *u_fft?u_tw??w?_single(*
  *u_fft?u_tw??w?_double(*
  *u_fft?u_tw??w?_negative(*
  *u_fft?u_tw??real_sum_reg(*
  *u_fft?u_tw??real_carry_reg(*
  *u_fft?u_tw??imag_sum_reg(*
  *u_fft?u_tw??imag_carry_reg(*
  *u_fft?u_split?u_lifo?entry(*
  *u_fft?u_split??_single(*
  *u_fft?u_split??_double(*
  *u_fft?u_split??_negative(*
  *u_fft?u_split?even_re(*
  *u_fft?u_split?even_im(*
  *u_fft?u_split?odd_re(*
  *u_fft?u_split?odd_im(*
  *u_fft?u_split?delayed_re(*
  *u_fft?u_split?delayed_im(*
  *u_fft?u_split?p??_sum_reg(*
  *u_fft?u_split?p??_carry_reg(*
  *u_fft?u_split?pair_data(*

  *u_specbuf?bank_wdata(*
  *u_specbuf?rd_data(*

  *u_xspec?g_term(*)?x(*
  *u_xspec?g_term(*)?one(*
  *u_xspec?g_term(*)?two(*
  *u_xspec?g_term(*)?negative(*
  *u_xspec?sum1(*
  *u_xspec?carry1(*
  *u_xspec?product2(*
  *u_xspec?acc_old(*
  *u_xspec?sum_cr(*
  *u_xspec?sum_ci(*
  *u_xspec?sum_pa(*
  *u_xspec?sum_pb(*

  *u_regress?a_sum(*
  *u_regress?a_diff(*
  *u_regress?a_pb(*
  *u_regress?a_cr(*
  *u_regress?a_ci(*
  *u_regress?a_freq(*
  *u_regress?a_index_sum(*
  *u_regress?a_index_diff(*
  *u_regress?b_freq(*
  *u_regress?b_freq_sq_cr(*
  *u_regress?b_freq_sq_sum(*
  *u_regress?b_sum_prod(*
  *u_regress?b_diff_prod(*
  *u_regress?b_j1(*
  *u_regress?b_sum(*
  *u_regress?b_cr(*
  *u_regress?b_pb(*
  *u_regress?b_index(*
  *u_regress?c_index(*
  *u_regress?c_freq(*
  *u_regress?c_freq_sq(*
  *u_regress?c_cr_high(*
  *u_regress?c_cr_low(*
  *u_regress?c_excess(*
  *u_regress?c_l(*
  *u_regress?c_pb(*
  *u_regress?c_sum_high(*
  *u_regress?c_sum_low(*
  *u_regress?d_freq_sq(*
  *u_regress?d_l2(*
  *u_regress?d_q(*
  *u_regress?d_r2(*
  *u_regress?d_t2(*
  *u_regress?e_q_high(*
  *u_regress?e_q_low(*
  *u_regress?f_t4(*
  *u_regress?moment(*
  *u_regress?mul_a(*
  *u_regress?mul_b(*
  *u_regress?mul_part(*
  *u_regress?mul_prod(*
  *u_regress?divisor(*
  *u_regress?work(*
  *u_regress?quotient(*

  *u_packet?hold_*
  *u_packet?pend_gain(*
  *u_packet?pend_skew(*
  *u_packet?pend_bw(*
  *u_packet?pend_seq(*
  *u_packet?frozen_*
}

proc datapath_pattern {name patterns} {
  set plain [string map {\\ {} [ ( ] )} $name]
  foreach pattern $patterns {
    if {[string match $pattern $plain]} {
      return $pattern
    }
  }
  return ""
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
set matched [dict create]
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
  set pattern [datapath_pattern [$inst getName] $datapath]
  set class control
  if {$pattern ne ""} {
    set class datapath
    dict incr matched $pattern
  }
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
set unused [lmap pattern $datapath {expr {[dict exists $matched $pattern] ? [continue] : $pattern}}]
if {[llength $unused] > 0} {
  puts ""
  puts "Datapath patterns that match no flop: $unused"
}
puts ""
if {$control_over > 0} {
  puts "FANOUT FAIL: $control_over control flops of $flops drive more than $limit sinks ($over flops over in all)"
  exit 1
}
puts "FANOUT PASS: no control flop of $flops drives more than $limit sinks ($over datapath flops over)"
