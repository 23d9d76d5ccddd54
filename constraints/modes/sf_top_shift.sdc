set signoff_mode shift

# shift clocks, both 100 MHz
set core_period 10000
set pm_period 10000

# scan shift, test mode opens every clamp and clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. sf_top.sdc]
