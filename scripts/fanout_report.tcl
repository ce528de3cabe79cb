set limit 48

# DATAPATH REGISTERS
# These registers hold words that valid bits or use bits qualify, so a slow or
# late bit costs timing only, and synthesis may duplicate them. Anything else
# is control, which includes table addresses, selects, enables, first and last
# flags, counters and reset copies. Each pattern is paired with its reason. The
# ? stands for the hierarchy divider, which is a dot in Yosys netlists and a
# slash in the flow's databases. Names are matched with their brackets turned
# into parentheses, so that string match takes them literally.
set datapath {
  *u_capture?beat(*                       {input beat, written under the frame count}
  *u_capture?row_data(*                   {capture read word}
  *u_capture?sample_pair(*                {sample pair into the FFT}

  *u_fft?u_input?pair_in(*                {window input samples}
  *u_fft?u_input?g_sample(*)?tree_rows(*  {window product, carry-save}
  *u_fft?u_input?data_out(*               {windowed samples}
  *u_fft?u_bf??data_out(*                 {butterfly outputs}
  *u_fft?u_line??line(*                   {feedback delay lines}
  *u_fft?u_pack??hold_in(*                {delay RAM write words}
  *u_fft?u_pack??hold_new(*               {delay RAM write words}
  *u_fft?u_pack??hold_old(*               {delay RAM write words}
  *u_fft?u_pack??out_next(*               {delay RAM read words}
  *u_fft?u_pack??delay_out(*              {delay RAM read words}
  *u_fft?u_tw????_single(*                {Booth digits of the twiddles}
  *u_fft?u_tw????_double(*                {Booth digits of the twiddles}
  *u_fft?u_tw????_negative(*              {Booth digits of the twiddles}
  *u_fft?u_tw??real_rows(*                {twiddle product, carry-save}
  *u_fft?u_tw??imag_rows(*                {twiddle product, carry-save}
  *u_fft?u_tw??data_out(*                 {twiddle outputs}
  *u_fft?u_split?u_lifo?g_entry(*)?word(* {LIFO entries}
  *u_fft?u_split?u_lifo?data_top(*        {LIFO top word}
  *u_fft?u_split???_single(*             {Booth digits of the split twiddle}
  *u_fft?u_split???_double(*             {Booth digits of the split twiddle}
  *u_fft?u_split???_negative(*           {Booth digits of the split twiddle}
  *u_fft?u_split?even_re(*                {even and odd parts}
  *u_fft?u_split?even_im(*                {even and odd parts}
  *u_fft?u_split?odd_re(*                 {even and odd parts}
  *u_fft?u_split?odd_im(*                 {even and odd parts}
  *u_fft?u_split?delayed_re(*             {even parts beside the product}
  *u_fft?u_split?delayed_im(*             {even parts beside the product}
  *u_fft?u_split?p??_sum_reg(*            {split product, carry-save}
  *u_fft?u_split?p??_carry_reg(*          {split product, carry-save}
  *u_fft?u_split?pair_data(*              {pair words}

  *u_specbuf?bank_wdata(*                 {pair words}
  *u_specbuf?rd_data(*                    {pair words read back}

  *u_xspec?g_term(*)?x(*                  {product operands}
  *u_xspec?g_term(*)?y(*                  {product multipliers, recoded in the row stage}
  *u_xspec?sum1(*                         {products, carry-save}
  *u_xspec?carry1(*                       {products, carry-save}
  *u_xspec?product2(*                     {rounded products}
  *u_xspec?acc_old(*                      {accumulator read words}
  *u_xspec?sum_cr(*                       {final sums}
  *u_xspec?sum_ci(*                       {final sums}
  *u_xspec?sum_pa(*                       {final sums}
  *u_xspec?sum_pb(*                       {final sums}

  *u_regress?in_pa(*                      {regression input sums}
  *u_regress?in_pb(*                      {regression input sums}
  *u_regress?in_cr(*                      {regression input sums}
  *u_regress?in_ci(*                      {regression input sums}
  *u_regress?a_sum(*                      {per-pair operands}
  *u_regress?a_diff(*                     {per-pair operands}
  *u_regress?a_pb(*                       {per-pair operands}
  *u_regress?a_cr(*                       {per-pair operands}
  *u_regress?a_ci(*                       {per-pair operands}
  *u_regress?a_freq(*                     {per-pair operands}
  *u_regress?b_sum(*                      {per-pair operands}
  *u_regress?b_pb(*                       {per-pair operands}
  *u_regress?b_freq(*                     {per-pair operands}
  *u_regress?b_index(*                    {per-pair operands}
  *u_regress?c_sum(*                      {per-pair operands}
  *u_regress?c_pb(*                       {per-pair operands}
  *u_regress?c_freq(*                     {per-pair operands}
  *u_regress?d_freq(*                     {per-pair operands}
  *u_regress?e_freq(*                     {per-pair operands}
  *u_regress?f_freq(*                     {per-pair operands}
  *u_regress?c_freq_cr(*                  {per-pair products and terms}
  *u_regress?c_index_sum(*                {per-pair products and terms}
  *u_regress?c_index_diff(*               {per-pair products and terms}
  *u_regress?c_j1(*                       {per-pair products and terms}
  *u_regress?d_l(*                        {per-pair products and terms}
  *u_regress?d_q_correction(*             {per-pair products and terms}
  *u_regress?d_t2_correction(*            {per-pair products and terms}
  *u_regress?f_q(*                        {per-pair products and terms}
  *u_regress?e_q_correction(*             {per-pair products and terms}
  *u_regress?e_index_sq_sum(*             {per-pair products and terms}
  *u_regress?e_r2(*                       {per-pair products and terms}
  *u_regress?f_t2(*                       {per-pair products and terms}
  *u_regress?e_t2_correction(*            {per-pair products and terms}
  *u_regress?f_l2(*                       {per-pair products and terms}
  *u_regress?h_freq_q(*                   {per-pair products and terms}
  *u_regress?j_t4(*                       {per-pair products and terms}
  *u_regress?u_*?g_row(*)?single(*        {per-pair multiplies, digits and rows}
  *u_regress?u_*?g_row(*)?double(*        {per-pair multiplies, digits and rows}
  *u_regress?u_*?g_row(*)?negative(*      {per-pair multiplies, digits and rows}
  *u_regress?u_*?partial_sum(*            {per-pair multiplies, digits and rows}
  *u_regress?u_*?partial_carry(*          {per-pair multiplies, digits and rows}
  *u_regress?moment(*                     {moment sums}
  *u_regress?moment_high_term(*           {moment sums}
  *u_regress?moment_carry(*               {moment sums}
  *u_regress?multiplicand(*               {solver operands and results}
  *u_regress?multiplier(*                 {solver operands and results}
  *u_regress?add_x(*                      {solver operands and results}
  *u_regress?add_y(*                      {solver operands and results}
  *u_regress?divisor(*                    {solver operands and results}
  *u_regress?work(*                       {solver operands and results}
  *u_regress?quotient(*                   {solver operands and results}

  *u_packet?hold_*                        {result holding register}
  *u_packet?pend_gain(*                   {pending estimate}
  *u_packet?pend_skew(*                   {pending estimate}
  *u_packet?pend_bw(*                     {pending estimate}
  *u_packet?pend_seq(*                    {pending estimate}
  *u_packet?frozen_*                      {estimate being sent}
}

proc datapath_pattern {name patterns} {
  set plain [string map {\\ {} [ ( ] )} $name]
  foreach {pattern reason} $patterns {
    if {[string match $pattern $plain]} {
      return $pattern
    }
  }
  return ""
}

# Sinks of a net through buffers and inverters, which include the repair
# buffers (hold, rebuffer, split) and the clock inverters. A scan input counts
# like any other pin, because stitching hangs the next flop's SI on a flop's
# functional output net. Clock nets belong to the tree and are not walked.
proc sink_count {net} {
  set count 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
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
set report [open [expr {[info exists ::env(TICAL_REPORT)] ? $::env(TICAL_REPORT) : "/dev/null"}] w]
proc say {{line ""}} {
  puts $line
  puts $::report $line
}

say "Flops over $limit sinks through buffers and inverters:"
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
  say [format "  %5d  %-8s  %s" $count $class $name]
}
if {$over == 0} {
  say "  none"
}
say
say "Worst 20:"
say [format "  %5s  %-8s  %s" sinks class flop]
foreach row [lrange $rows 0 19] {
  lassign $row count class name
  say [format "  %5d  %-8s  %s" $count $class $name]
}
set unused [lmap {pattern reason} $datapath {expr {[dict exists $matched $pattern] ? [continue] : $pattern}}]
if {[llength $unused] > 0} {
  say
  say "Datapath patterns that match no flop: $unused"
}
say
if {$control_over > 0} {
  say "FANOUT FAIL: $control_over control flops of $flops drive more than $limit sinks ($over flops over in all)"
  close $report
  exit 1
}
say "FANOUT PASS: no control flop of $flops drives more than $limit sinks ($over datapath flops over)"
close $report
