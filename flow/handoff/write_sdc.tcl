# one mode a session at the slow corner; the written file has the port budgets resolved against
# this layout's clock arrival, so that it needs none of the project's own procedures
source flow/common/load.tcl
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_spef $::env(RESULTS)/6_final.spef
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(OUT_SDC)
