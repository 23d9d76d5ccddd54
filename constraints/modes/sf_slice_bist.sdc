set signoff_mode bist

# functional mode, scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The march owns every SRAM port while it runs, so the register that starts it is held set.
# The kit's flip-flops have only QN, which is low while the march runs.
set_case_analysis 0 [get_pins u_bist.running*/QN]

source [file join [file dirname [info script]] .. sf_slice.sdc]
