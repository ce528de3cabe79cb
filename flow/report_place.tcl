source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TICAL_REPORT_ODB)

# Functional mode, with the shift enable held low.
unset -nocomplain ::env(TICAL_SCAN_FREE)
read_sdc $::env(TICAL_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_units
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes WC -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay max -scenes WC -group_path_count 20 -format end
report_design_area
exit
