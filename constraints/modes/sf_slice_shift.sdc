set signoff_mode shift

# shift clock, 100 MHz
set core_period 10000

# scan shift, every clock gate forced on by test mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. sf_slice.sdc]
