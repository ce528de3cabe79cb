# Shift constraints with scan_en held at 1, as release 1.1's shift SDC held it.
source [file join [file dirname [info script]] .. .. .. constraints tical_shift.sdc]
set_case_analysis 1 [get_ports scan_en]
