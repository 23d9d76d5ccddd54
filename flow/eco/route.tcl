set_thread_count $::env(THREADS)
source $::env(LOAD_TCL)
read_db $::env(RESULTS)/4_optimize.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$::env(LEVEL)/place.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]

# The earlier steps took the wires off every net that they changed. The incremental global
# route takes only the nets changed in its own session, so one pin of each such net is
# connected again here.
global_route -start_incremental
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] + [llength [$net getBTerms]] < 2} {
    continue
  }
  # the top's clamps are kept from repair, and the mark would refuse this reconnection too
  set pin [lindex $pins 0]
  set inst [$pin getInst]
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
  lappend touched $net
}
puts "route: [llength $touched] nets to route"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_edit.rpt

if {[check_antennas -report_file $reports/antenna_eco_edit_global_route.rpt] > 0} {
  repair_antennas -ratio_margin 10
}

# An untouched net can be left with a pin that the router no longer reaches (DRT-1231). Its
# wires go as well, and the route runs again.
set attempt 0
while {[catch {detailed_route -top_routing_layer $::env(ROUTE_TOP_LAYER) -output_drc $reports/eco_edit_drc.rpt \
          -verbose 1} message]} {
  set blocked {}
  if {[regexp {DRT-(1231|0073)} $message] && [incr attempt] <= 3} {
    foreach name [regexp -all -inline {[^\s'"(]+/[^\s'".,;)]+} $message] {
      set pin [$block findITerm [string map {\\ {}} $name]]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getWire] ne "NULL"} {
        lappend blocked [$pin getNet]
      }
    }
  }
  if {$blocked eq ""} {
    error $message
  }
  set blocked [lsort -unique $blocked]
  puts "route: [join [lmap net $blocked {$net getName}] {, }] rerouted for a pin without access"
  foreach net $blocked {
    odb::dbWire_destroy [$net getWire]
  }
}
set open [lmap net $touched {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $open] > 0} {
  error "route: [llength $open] nets left without wires: [join [lrange $open 0 9] {, }]"
}
set violations [detailed_route_num_drvs]
puts "route: $violations routing violations"
if {$violations > 0} {
  error "route: $violations routing violations (list in $reports/eco_edit_drc.rpt)"
}
check_antennas -report_file $reports/antenna_eco_edit.rpt

# fill without decap, as after the first route
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $::env(RESULTS)/5_2_route.odb
