set views $::env(TICAL_VIEWS)
set check_name "read-back"
source [file join [file dirname [info script]] view_report.tcl]

# RTL PORTS
# The list is Yosys' portlist of module tical, where a scalar is written [0:0].
set rtl [dict create]
set ports [open $::env(TICAL_PORTS)]
while {[gets $ports line] >= 0} {
  if {[regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} {
    if {$msb == 0 && $lsb == 0} {
      dict set rtl $name [list $direction {} $name]
    } else {
      set step [expr {$msb > $lsb ? -1 : 1}]
      set bits {}
      for {set index $msb} {$index != $lsb + $step} {incr index $step} {
        lappend bits "$name\[$index\]"
      }
      dict set rtl $name [list $direction "\[$msb:$lsb\]" $bits]
    }
  }
}
close $ports
if {[dict size $rtl] == 0} {
  miss "MISSING no port read from $::env(TICAL_PORTS)"
  finish "read-back FAIL: no RTL ports"
}
set rtl_bits [dict create]
dict for {name port} $rtl {
  foreach bit [lindex $port 2] {
    dict set rtl_bits $bit $name
  }
}

# One line a port and view: the bits it lacks, or else its first wrong
# direction or bus range. A view's pins map each bit to {direction bus}.
proc compare_ports {view pins} {
  set wrong 0
  dict for {name port} $::rtl {
    lassign $port direction range bits
    set missing {}
    foreach bit $bits {
      if {![dict exists $pins $bit]} {
        lappend missing $bit
      }
    }
    if {[llength $missing]} {
      miss "MISSING $view [join $missing]"
      incr wrong
      continue
    }
    foreach bit $bits {
      lassign [dict get $pins $bit] pin_direction bus
      if {$pin_direction ne $direction} {
        miss "WRONG $view $bit is $pin_direction, RTL $direction"
        incr wrong
        break
      }
      if {$bus ne "-" && $bus ne [expr {$range eq "" ? "" : "$name$range"}]} {
        miss "WRONG $view $bit is in bus '$bus', RTL $name$range"
        incr wrong
        break
      }
    }
  }
  return $wrong
}

proc extra_pins {pins} {
  set extra {}
  dict for {bit value} $pins {
    if {![dict exists $::rtl_bits $bit]} {
      lappend extra $bit
    }
  }
  return $extra
}

# Block netlist at one corner
proc load_block {corner} {
  source $::env(PLATFORM_TCL)
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty $lib
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::views/tical.v
  link_design tical
}

set mode $::env(TICAL_CHECK)
if {$mode eq "readback"} {
  # LIBRARIES AND VIEWS
  read_lefs
  read_view tical_SS.lib {read_liberty $views/tical_SS.lib}
  read_view tical_FF.lib {read_liberty $views/tical_FF.lib}
  read_view tical.v {
    read_verilog $views/tical.v
    link_design tical
  }
  note "Loaded: the tech LEF, [llength [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] cell and SRAM LEFs, tical.lef, tical_SS.lib, tical_FF.lib and tical.v (linked)"
  set rows {}

  # ABSTRACT
  set master [[ord::get_db] findMaster tical]
  if {$master eq "NULL"} {
    miss "MISSING tical.lef has no macro tical"
    finish "read-back FAIL: no macro in tical.lef"
  }
  set pins [dict create]
  set pin_layers [dict create]
  set supply [dict create]
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply [$mterm getName] $layers
    } else {
      dict set pins [$mterm getName] [list [string tolower [$mterm getIoType]] -]
      dict set pin_layers [$mterm getName] $layers
    }
  }
  set wrong [compare_ports tical.lef $pins]
  foreach bit [extra_pins $pins] {
    miss "WRONG tical.lef has pin $bit, which is not an RTL port"
    incr wrong
  }
  dict for {bit layers} $pin_layers {
    foreach layer $layers {
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        miss "WRONG tical.lef $bit is on $layer"
        incr wrong
      }
    }
  }
  foreach net {VDD VSS} {
    if {![dict exists $supply $net] || [dict get $supply $net] ne {M8 M9}} {
      miss "WRONG tical.lef supply pin $net is on '[expr {[dict exists $supply $net] ? [dict get $supply $net] : {}}]', not M8 and M9"
      incr wrong
    }
  }

  # A cover of the block on M1 to M7, open only around the signal pins.
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set covered [dict create]
  foreach box [$master getObstructions] {
    dict incr covered [[$box getTechLayer] getName] [expr {[$box getDX] * [$box getDY]}]
  }
  set shares {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $area : 0}]
    lappend shares [format %.2f%% [expr {100 * $share}]]
    if {$share < 0.99} {
      miss "WRONG tical.lef obstructions cover [format %.1f [expr {100 * $share}]]% of $layer, under 99%"
      incr wrong
    }
  }
  foreach layer [dict keys $covered] {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
      miss "WRONG tical.lef has an obstruction on $layer"
      incr wrong
    }
  }
  lappend rows [list tical.lef [dict size $pins] [expr {$wrong ? "FAIL" : "pass"}] \
    "VDD and VSS on M8 M9, obstructions M1..M7 cover [join $shares { }]"]

  # MODELS
  foreach label {SS FF} {
    set view tical_$label.lib
    set cell [[sta::find_liberty tical_$label] find_liberty_cell tical]
    if {$cell eq "NULL"} {
      miss "MISSING $view has no cell tical"
      lappend rows [list $view 0 FAIL "no cell tical"]
      continue
    }
    set pins [dict create]
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set direction [get_property $port direction]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          dict set pins [[$members next] name] [list $direction [$port bus_name]]
        }
        $members finish
      } else {
        dict set pins [$port name] [list $direction ""]
      }
    }
    $ports finish
    set wrong [compare_ports $view $pins]
    set supply_pins {}
    foreach bit [extra_pins $pins] {
      if {$bit in {VDD VSS}} {
        lappend supply_pins $bit
      } else {
        miss "WRONG $view has pin $bit, which is not an RTL port"
        incr wrong
      }
    }
    lappend rows [list $view [expr {[dict size $pins] - [llength $supply_pins]}] \
      [expr {$wrong ? "FAIL" : "pass"}] \
      [expr {[llength $supply_pins] ? "[join $supply_pins { and }] as plain input pins" : ""}]]
  }

  # NETLIST
  set pins [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set pins [$bterm getName] [list [string tolower [$bterm getIoType]] -]
  }
  set wrong [compare_ports tical.v $pins]
  foreach bit [extra_pins $pins] {
    miss "WRONG tical.v has port $bit, which is not an RTL port"
    incr wrong
  }
  lappend rows [list tical.v [dict size $pins] [expr {$wrong ? "FAIL" : "pass"}] \
    "[llength [get_cells *]] instances"]

  note ""
  note [format "%-14s %10s  %-6s %s" view "port bits" result notes]
  foreach row $rows {
    lassign $row view count verdict notes
    note [format "%-14s %10s  %-6s %s" $view $count $verdict $notes]
  }
  set summary "[dict size $rtl] RTL ports, [dict size $rtl_bits] bits"
  if {$misses} {
    finish "read-back FAIL: $misses [expr {$misses == 1 ? "miss" : "misses"}] against the $summary"
  }
  finish "read-back PASS: LEF, both models and the netlist loaded with the $summary, directions and buses"
} elseif {$mode eq "timing"} {
  set corner $::env(TICAL_CORNER)
  set label [dict get {WC SS BC FF} $corner]

  # MARGINS
  # A check arc is the block's own path figure written with five decimals,
  # so only rounding is left. A clock-to-output table instead puts the
  # block's wire to the port as a lumped load on the output driver, which a
  # top-level STA interpolates between table loads up to 46 fF apart. On
  # run v3b that reads up to 3.9 ps high at SS, where the largest port wire
  # (26 fF) costs its driver 83 ps. A corner swap or missing parasitics
  # move the arcs by tens of ps.
  set margins {check 1.0 output 5.0}

  # LIBRARIES AND VIEWS
  load_block $corner
  source [file join [file dirname [info script]] func_constraints.tcl]
  read_spef $views/tical_$label.spef

  # MODEL ARCS
  # {port clock type rf} -> {values loads}: each check's scalar, and each
  # clock-to-output table with its load axis. Pin capacitances go apart.
  set model [dict create]
  set capacitance [dict create]
  lassign {} pin clock type rf loads
  set lib [open $views/tical_$label.lib]
  while {[gets $lib line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*(timing|bus)\(} $line]} {
      if {[string match *bus(* $line]} {
        set pin ""
      }
      set clock ""
      set type ""
      set rf ""
    } elseif {[regexp {^\s*capacitance : ([-0-9.e]+)} $line -> value] && $pin ne ""} {
      dict set capacitance $pin $value
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(?:cell_)?(rise|fall)(?:_constraint)?\(} $line -> rf]} {
      set loads {}
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set rf ""
    } elseif {[regexp {index_1\("([^"]+)"} $line -> numbers]} {
      set loads [split [string map {" " ""} $numbers] ,]
    } elseif {$rf ne "" && [regexp {values\("([^"]+)"} $line -> numbers]} {
      dict set model [list $pin $clock $type $rf] [list [split [string map {" " ""} $numbers] ,] $loads]
      set rf ""
    }
  }
  close $lib

  # A top-level STA reads an output table at the net's total capacitance,
  # which counts the model pin's own capacitance (the block's wire to the
  # port) besides the top's load, and interpolates linearly.
  proc model_value {key} {
    lassign [dict get $::model $key] values loads
    if {[llength $loads] == 0} {
      return [lindex $values 0]
    }
    set load [expr {[dict get $::capacitance [lindex $key 0]] + [lindex $loads 0]}]
    set index [expr {max(0, min([llength $loads] - 2, [lsearch -real -bisect $loads $load]))}]
    lassign [lrange $loads $index $index+1] x0 x1
    lassign [lrange $values $index $index+1] y0 y1
    expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}
  }

  # BLOCK TIMING
  # The model's figures are rebuilt from the block's own worst path of each
  # port: for a check, the data delay from the port to the register against
  # the capture clock's insertion and the register's setup or hold; for an
  # output, the arrival at the port after the launch edge, at the table's
  # first load. The path's pins run from its end back to the clock port.
  proc port_keys {arcs port} {
    set keys {}
    foreach key [dict keys $arcs] {
      if {[lindex $key 0] eq $port} {
        lappend keys $key
      }
    }
    return $keys
  }

  proc ps {time} {
    sta::time_sta_ui $time
  }

  proc on_sram {path} {
    foreach pin [$path pins] {
      if {[string match fake* [[[$pin instance] cell] name]]} {
        return 1
      }
    }
    return 0
  }

  proc block_figures {inputs outputs} {
    set figures [dict create]
    foreach port $inputs {
      foreach rf {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side -group_path_count 1] {
            if {![$end is_check]} continue
            set path [$end path]
            set edge [$end target_clk_edge]
            set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
            set insertion [$end target_clk_delay]
            set value [expr {$side eq "max" ? $data - $insertion : $insertion - $data}]
            set type [expr {$side eq "max" ? "setup" : "hold"}]_[expr {[$edge transition] eq "^" ? "rising" : "falling"}]
            dict set figures [list $port [get_name [$edge clock]] $type $rf] \
              [list [ps [expr {$value + [$end margin]}]] [on_sram $path]]
          }
        }
      }
    }
    foreach port $outputs {
      foreach rf {rise fall} {
        set key [list $port $::output_clock($port) rising_edge $rf]
        if {![dict exists $::model $key]} continue
        set_load [lindex [dict get $::model $key] 1 0] [get_ports $port]
        foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay max -group_path_count 1] {
          set path [$end path]
          set clock [get_full_name [lindex [$path pins] end]]
          if {$clock ni {clk fab_clk}} continue
          set launch [[sta::find_clock $clock] time rise]
          dict set figures [list $port $clock rising_edge $rf] \
            [list [ps [expr {[$end data_arrival_time] - $launch}]] [on_sram $path]]
        }
      }
    }
    return $figures
  }

  # PORTS
  # A few ports of each interface. The resets and scan_en are left out,
  # because set_max_delay bounds the first and the mode holds the second.
  set inputs {adc_data[0] adc_data[191] adc_valid cfg_valid cfg_data[0] sts_ready scan_in[0] scan_in[15]}
  set outputs {coef_valid coef_gain[0] coef_bw[23] cfg_ready sts_valid sts_data[31] scan_out[0] scan_out[15]}
  foreach port $outputs {
    foreach key [port_keys $model $port] {
      if {[lindex $key 2] eq "rising_edge"} {
        set output_clock($port) [lindex $key 1]
      }
    }
    if {![info exists output_clock($port)]} {
      miss "MISSING tical_$label.lib has no clock-to-output arc on $port"
      set outputs [lsearch -all -inline -not -exact $outputs $port]
    }
  }

  # SRAM PATHS
  # The SRAMs have a typical view only, read at both corners, so any port
  # arc whose path reaches or leaves an SRAM through logic is an estimate.
  set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
  set sram_ports {}
  foreach side {max min} {
    foreach end [find_timing_paths -from [all_inputs] -to $srams -path_delay $side \
        -group_path_count 10000 -endpoint_path_count 1000] {
      lappend sram_ports [get_full_name [lindex [[$end path] pins] end]]
    }
    foreach end [find_timing_paths -from $srams -to [all_outputs] -path_delay $side \
        -group_path_count 10000 -endpoint_path_count 1000] {
      lappend sram_ports [get_full_name [$end pin]]
    }
  }
  set sram_ports [lsort -unique $sram_ports]

  set derated [block_figures $inputs $outputs]
  unset_timing_derate
  set plain [block_figures $inputs $outputs]

  # COMPARISON
  note "Model tical_$label.lib against the block at $label (tical.v, tical_$label.spef, the model SDC), in ps."
  note "Outputs carry their table's first load, and the model is read at that load plus its pin capacitance."
  note "A difference over [dict get $margins check] ps on a check arc, or over [dict get $margins output] ps on an output, fails."
  note ""
  note [format "%-14s %-22s %-4s %10s %10s %8s %12s  %s" port arc edge model block difference "with derates" note]
  set compared 0
  set worst 0.0
  set estimates 0
  foreach port [concat $inputs $outputs] {
    set keys [lsort -unique [concat [port_keys $model $port] [port_keys $plain $port]]]
    foreach key $keys {
      lassign $key - clock type rf
      if {![dict exists $model $key]} {
        miss "MISSING tical_$label.lib $port $type $clock $rf, which the block has"
        continue
      }
      if {![dict exists $plain $key]} {
        miss "MISSING block path for $port $type $clock $rf, which tical_$label.lib has"
        continue
      }
      set value [model_value $key]
      lassign [dict get $plain $key] block sram
      set difference [expr {$value - $block}]
      set with_derates [lindex [dict get $derated $key] 0]
      set flag ""
      if {$sram} {
        set flag "estimate, SRAM typical view"
        incr estimates
      }
      set margin [dict get $margins [expr {$type eq "rising_edge" ? "output" : "check"}]]
      if {abs($difference) > $margin} {
        miss [format "WRONG %s %s %s %s: model %.2f, block %.2f" $port $type $clock $rf $value $block]
      }
      incr compared
      set worst [expr {max($worst, abs($difference))}]
      note [format "%-14s %-22s %-4s %10.2f %10.2f %8.2f %12.2f  %s" \
        $port "$type $clock" $rf $value $block $difference $with_derates $flag]
    }
  }
  note ""
  if {[llength $sram_ports]} {
    note "Ports with a path to or from one of the [llength $srams] SRAMs, whose arcs are estimates: [join $sram_ports]"
  } else {
    note "No port has a path to or from one of the [llength $srams] SRAMs, so no port arc rests on their typical views."
  }
  set summary [format "%d arcs of %d ports, worst difference %.2f ps, %d resting on SRAM typical views" \
    $compared [llength [concat $inputs $outputs]] $worst $estimates]
  if {$misses} {
    finish "$label timing FAIL: $misses [expr {$misses == 1 ? "miss" : "misses"}]; $summary"
  }
  finish "$label timing PASS: $summary"
} elseif {$mode in {sdc helper}} {
  set corner $::env(TICAL_CORNER)
  set label [dict get {WC SS BC FF} $corner]
  set sdc_mode $::env(TICAL_MODE)
  set view tical_${sdc_mode}_$label.sdc

  # CONSTRAINT KEYS
  # Every SDC command call becomes one key per object and side (min or max,
  # setup or hold, early or late) and derate type, with its options and value,
  # so that the helper's grouped commands and write_sdc's line per port
  # compare. The defaults that write_sdc spells out are dropped: -add_delay on
  # every port delay, -pin_load, and a zero driver input transition.
  set value_options {-name -period -waveform -clock -reference_pin -lib_cell -library -pin
    -from_pin -multiply_by -input_transition_rise -input_transition_fall -from -to -through
    -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
  set unvalued {create_clock create_generated_clock set_driving_cell set_propagated_clock
    set_false_path set_disable_timing set_clock_groups}
  set commands [concat $unvalued {set_input_delay set_output_delay set_load set_case_analysis
    set_clock_uncertainty set_timing_derate set_max_delay set_min_delay set_multicycle_path
    set_clock_latency set_clock_transition set_input_transition set_max_transition
    set_max_capacitance set_max_fanout}]
  set normalized "-add_delay, -pin_load and a zero driver input transition dropped as the defaults they are"

  proc names_of {words} {
    set names {}
    foreach word $words {
      if {[sta::is_object $word]} {
        lappend names [sta::get_full_name $word]
      } elseif {[string is double -strict $word]} {
        lappend names [format %.3f $word]
      } elseif {[llength $word] > 1} {
        lappend names {*}[names_of $word]
      } else {
        lappend names $word
      }
    }
    return $names
  }

  proc side_groups {command has_objects} {
    switch $command {
      set_input_delay - set_output_delay - set_load - set_driving_cell {
        return {{{-min -max} {-min -max}}}
      }
      set_clock_uncertainty {
        return {{{-setup -hold} {-setup -hold}}}
      }
      set_timing_derate {
        set types [expr {$has_objects ? {-cell_delay} : {-cell_delay -net_delay}}]
        return [list {{-early -late} {-early -late}} [list {-cell_delay -net_delay -cell_check} $types]]
      }
    }
    return {}
  }

  proc constraint_keys {words} {
    set command [namespace tail [lindex $words 0]]
    set value_options $::value_options
    if {$command eq "set_timing_derate"} {
      set value_options [lsearch -all -inline -not -exact $value_options -clock]
    }
    set flags {}
    set options [dict create]
    set positional {}
    for {set index 1} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {$word in $value_options} {
        incr index
        dict lappend options $word {*}[lsort [names_of [list [lindex $words $index]]]]
      } elseif {[string match {-[a-z]*} $word]} {
        lappend flags $word
      } else {
        lappend positional $word
      }
    }
    if {$command in $::unvalued} {
      set value ""
    } else {
      set value [names_of [list [lindex $positional 0]]]
      set positional [lrange $positional 1 end]
    }
    set objects [lsort -unique [names_of $positional]]

    set flags [lsearch -all -inline -not -regexp $flags {^-(add_delay|pin_load)$}]
    foreach option {-input_transition_rise -input_transition_fall} {
      if {[dict exists $options $option] && [dict get $options $option] == 0} {
        dict unset options $option
      }
    }
    foreach pair {{-rise -fall} {-clock -data}} {
      if {[lindex $pair 0] in $flags && [lindex $pair 1] in $flags} {
        set flags [lsearch -all -inline -not -regexp $flags "^([join $pair |])\$"]
      }
    }

    set kind $command
    if {[dict exists $options -clock]} {
      append kind " -clock [dict get $options -clock]"
    }
    set combos {{}}
    foreach group [side_groups $command [llength $objects]] {
      lassign $group members defaults
      set chosen {}
      foreach flag $members {
        if {$flag in $flags} {
          lappend chosen $flag
        }
      }
      if {![llength $chosen]} {
        set chosen $defaults
      }
      set flags [lsearch -all -inline -not -regexp $flags "^([join $members |])\$"]
      set expanded {}
      foreach combo $combos {
        foreach flag $chosen {
          lappend expanded [concat $combo $flag]
        }
      }
      set combos $expanded
    }
    set settings [lsort $flags]
    foreach option [lsort [dict keys $options]] {
      lappend settings $option [dict get $options $option]
    }
    set keys {}
    foreach object [expr {[llength $objects] ? $objects : "design"}] {
      foreach combo $combos {
        lappend keys $kind [join [concat $object $combo $settings = $value]]
      }
    }
    return $keys
  }

  set constraints [dict create]
  proc record_constraint {words operation} {
    foreach {kind key} [constraint_keys $words] {
      dict set ::constraints $kind $key 1
    }
  }

  # LIBRARIES AND VIEWS
  # The netlist view with that corner's cell and SRAM Liberty and its SPEF.
  load_block $corner
  read_spef $views/tical_$label.spef
  set units "[sta::unit_scale_abbrev_suffix time] and [sta::unit_scale_abbrev_suffix capacitance]"

  # READ
  # The trace sees each SDC command as called, whether from the file or from
  # the helper. Messages of the read itself are caught apart from timing's.
  foreach command $commands {
    trace add execution [namespace origin ::$command] enter record_constraint
  }
  sta::redirect_string_begin
  if {$mode eq "helper"} {
    set failed [catch {source [file join [file dirname [info script]] func_constraints.tcl]} error]
  } else {
    set failed [catch {read_sdc $views/$view} error]
  }
  set messages [sta::redirect_string_end]
  foreach command $commands {
    trace remove execution [namespace origin ::$command] enter record_constraint
  }
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
  if {$failed} {
    lappend warnings "read stopped: $error"
  }

  # WORST SLACK
  suppress_message STA 1010
  set slacks [list setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]]

  if {$mode eq "helper"} {
    # A command of the source SDC that the trace does not count would go
    # unseen on both sides, so every command word of the file is checked.
    set tcl_words {set unset foreach if else elseif expr lappend lmap format concat list incr source}
    set uncounted {}
    set file [open $::env(TICAL_SDC)]
    foreach line [split [string map [list "\\\n" " "] [read $file]] \n] {
      if {[regexp {^\s*([A-Za-z_]\w*)} $line -> word] && $word ni $commands && $word ni $tcl_words} {
        lappend uncounted $word
      }
    }
    close $file
    set out [open $::env(TICAL_COUNTS) w]
    puts $out [list constraints $constraints slacks $slacks warnings $warnings uncounted [lsort -unique $uncounted]]
    close $out
    note "$::env(TICAL_SDC) read with the sign-off helper on tical.v at $label:"
    dict for {kind keys} $constraints {
      note [format "  %-32s %6d" $kind [dict size $keys]]
    }
    note "  worst slack setup [dict get $slacks setup] ps, hold [dict get $slacks hold] ps, [llength $warnings] read messages"
    finish "$sdc_mode $label helper read: [dict size $constraints] kinds"
  }

  # TEXT
  # Continued lines are joined first.
  set file [open $views/$view]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set lines [split $text \n]
  if {[lindex $lines 0] ne "# Times in ps, loads in fF."} {
    miss "WRONG $view begins with '[lindex $lines 0]', not the units line"
  }
  if {$units ne "ps and fF"} {
    miss "WRONG the session reads the Liberty in $units, not the view's ps and fF"
  }
  set number 0
  foreach line $lines {
    incr number
    if {![regexp {^\s*(\S+)} $line -> word] || [string index $word 0] eq "#"} continue
    if {$word eq "source"} {
      miss "WRONG $view line $number sources a file: $line"
    } elseif {[regexp {(^|[^\w.])/opt/} $line]} {
      miss "WRONG $view line $number refers to /opt: $line"
    } elseif {$word eq "proc"} {
      miss "WRONG $view line $number defines a procedure: $line"
    } elseif {$word ni $commands && $word ne "current_design"} {
      miss "WRONG $view line $number has a command that the check does not count: $word"
    }
  }
  foreach warning $warnings {
    miss "WRONG $view read back with: $warning"
  }

  # COMPARISON
  set file [open $::env(TICAL_COUNTS)]
  set helper [read $file]
  close $file
  set helper_constraints [dict get $helper constraints]
  foreach word [dict get $helper uncounted] {
    miss "WRONG constraints/tical_$sdc_mode.sdc has $word, which the check does not count"
  }
  note "$view read back on tical.v at $label with the cell and SRAM Liberty and tical_$label.spef,"
  note "against constraints/tical_$sdc_mode.sdc read through the sign-off helper on the same views."
  note "Counted per object and side (min or max, setup or hold, early or late) and derate type,"
  note "with $normalized."
  note "[llength $lines] lines, in $units as the Liberty; [llength $warnings] messages on the read."
  note ""
  note [format "%-32s %8s %8s  %s" kind helper view result]
  set total 0
  foreach kind [lsort -unique [concat [dict keys $helper_constraints] [dict keys $constraints]]] {
    set theirs [expr {[dict exists $helper_constraints $kind] ? [dict get $helper_constraints $kind] : {}}]
    set ours [expr {[dict exists $constraints $kind] ? [dict get $constraints $kind] : {}}]
    set lost {}
    foreach key [dict keys $theirs] {
      if {![dict exists $ours $key]} {
        lappend lost $key
      }
    }
    set added {}
    foreach key [dict keys $ours] {
      if {![dict exists $theirs $key]} {
        lappend added $key
      }
    }
    set result pass
    if {[llength $lost] || [llength $added]} {
      set result FAIL
      miss "WRONG $view $kind: [dict size $ours] read back, [dict size $theirs] with the helper"
      foreach key [lrange $lost 0 2] {
        note "  only with the helper: $key"
      }
      foreach key [lrange $added 0 2] {
        note "  only in the view: $key"
      }
    }
    incr total [dict size $theirs]
    note [format "%-32s %8d %8d  %s" $kind [dict size $theirs] [dict size $ours] $result]
  }
  foreach check {setup hold} {
    set theirs [dict get $helper slacks $check]
    set ours [dict get $slacks $check]
    set result pass
    if {abs($ours - $theirs) > 0.01} {
      set result FAIL
      miss "WRONG $view worst $check slack $ours ps, $theirs ps with the helper"
    }
    note [format "%-32s %8s %8s  %s" "worst $check slack (ps)" $theirs $ours $result]
  }
  set pins {}
  dict for {kind keys} $constraints {
    foreach key [dict keys $keys] {
      if {[regexp -- {-reference_pin (\S+)} $key -> pin]} {
        dict set pins [lindex $kind end] [string trim $pin "{}"] 1
      }
    }
  }
  note ""
  dict for {clock names} $pins {
    note "Budgets of $clock count from [join [dict keys $names] {, }]"
  }
  set summary "$total constraints of [dict size $helper_constraints] kinds with the helper"
  if {$misses} {
    finish "$sdc_mode $label SDC FAIL: $misses [expr {$misses == 1 ? "miss" : "misses"}]; $summary"
  }
  finish "$sdc_mode $label SDC PASS: $summary, all read back alike"
} else {
  error "TICAL_CHECK must be readback, timing, helper or sdc, not $mode"
}
