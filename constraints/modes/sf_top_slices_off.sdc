set signoff_mode slices_off

# functional mode, scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The slice rail is off, so the clamps are closed and the slice clocks are gated. Only the
# top's own paths, with its untracked answers, are timed.
set_case_analysis 0 [get_pins u_clamp*.u_open/A]
set_case_analysis 0 [get_pins u_clock_gate*.u_icg/ENA]

source [file join [file dirname [info script]] .. sf_top.sdc]
