# the block master as the routed database of the level above holds it
source flow/handoff/dump_master.tcl
read_db $::env(ROUTED_DB)

set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "$::env(ROUTED_DB) has no master $::env(DESIGN)"
}
dump_master $master $::env(OUT)

set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(DESIGN)} {
    lappend placed [$inst getName]
  }
}
puts "routed: [file tail $::env(ROUTED_DB)]: master $::env(DESIGN) with [llength [$master getMTerms]] pins,\
  [llength $placed] instances ([join [lsort $placed]])"
