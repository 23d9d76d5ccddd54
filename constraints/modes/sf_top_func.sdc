set signoff_mode func

# functional mode, scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. sf_top.sdc]
