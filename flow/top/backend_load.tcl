read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# slow corner for setup, fast corner for hold, each with the slices' view of that corner
define_corners ss ff
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIB_FILES)] {
  read_liberty -corner ff $lib
}
set_dont_use $::env(PNR_DONT_USE)
