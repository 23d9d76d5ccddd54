set signoff_mode func

# functional mode, scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# slices powered, so every clamp is open and every slice clock runs
set_case_analysis 1 [get_pins u_clamp*.u_open/A]
set_case_analysis 1 [get_pins u_clock_gate*.u_icg/ENA]

source [file join [file dirname [info script]] .. sf_top.sdc]
