# Times in ps, loads in fF.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk fab_clk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they get twice the derate of the cells.
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]
set budget [expr {0.4 * 10000}]

# Core ports, with chains 0 to 14
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_inputs [get_ports [concat {adc_data[*] adc_valid scan_en} [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat {coef_valid coef_gain[*] coef_skew[*] coef_bw[*]} [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric ports, with chain 15
set fabric_inputs [get_ports {cfg_valid cfg_last cfg_data[*] sts_ready scan_in[15]}]
set fabric_outputs [get_ports {cfg_ready sts_valid sts_last sts_data[*] scan_out[15]}]
set_input_delay {*}$fabric -max $budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan enable
# scan_en is left free, so that its network to every scan flop and clock gate
# is timed from the port. It reaches both domains, so it is launched on both
# clocks with the same budget. A launch into the other domain is a crossing,
# and the 0.9 ns crossing bound would count the 4 ns budget, so those paths
# are bounded to one shift cycle instead. Hold stays cut between the clocks,
# as for every crossing.
set_input_delay {*}$fabric -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks fab_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -through [get_ports scan_en] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously at the port and reach their domain
# through a two-flop synchronizer. Each is launched by its own domain's clock
# so that its paths are timed, and then bounded to 0.9 ns with no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports fab_rst_n]
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]

# CLOCK CROSSINGS
# The handshake toggles pass through synchronizers and the holding registers
# are stable while read, so the paths between the clocks are bounded to 0.9 ns
# and have no hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
