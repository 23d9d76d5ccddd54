# timer for flat timing across the hierarchy and for SRAM power; it takes OpenROAD's Tcl
FLAT_STA ?= laypnr -threads 4 -no_init -exit
