proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_name $port}]
}

# WEST
set_io_pin_constraint -pin_names [port_names {clk adc_valid adc_data[*]}] -region left:*

# EAST
set_io_pin_constraint -pin_names [port_names {coef_valid coef_gain[*] coef_skew[*] coef_bw[*]}] -region right:*

# NORTH
set_io_pin_constraint -pin_names [port_names {fab_clk fab_rst_n cfg_valid cfg_last cfg_data[*] cfg_ready sts_valid sts_last sts_data[*] sts_ready}] -region top:*

# SOUTH
set_io_pin_constraint -pin_names [port_names {rst_n scan_en scan_in[*] scan_out[*]}] -region bottom:*
