source $::env(LOAD_TCL)
read_db $::env(RESULTS)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$::env(LEVEL)/place.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $::env(RESULTS)/5_2_route.spef
}
set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]
set ::env(STAGE) eco

# misses of the routed database
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "eco: routed setup wns %.1f ps (margin %s), hold wns %.1f ps (margin %s), %d slew, load or fanout violations" \
  $setup_slack $::env(SETUP_MARGIN) $hold_slack $::env(HOLD_MARGIN) $limits]

# cells and connections as routed
proc placement {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  foreach port [$net getBTerms] {
    lappend pins [$port getName]
  }
  lsort $pins
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    set routed([$inst getName]) [placement $inst]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set routed_pins([$net getName]) [net_pins $net]
  }
}

# repair
set repaired [expr {$setup_slack < $::env(SETUP_MARGIN) || $hold_slack < $::env(HOLD_MARGIN) || $limits > 0}]
if {$repaired} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

  # only new and resized cells are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists routed($name)] && $routed($name) eq [placement $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# cells added, resized, moved and removed
set changes [open $reports/eco_changes.rpt w]
array set count {added 0 resized 0 moved 0 removed 0 rerouted 0}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![info exists routed($name)]} {
    set kind added
    set was -
  } elseif {$routed($name) eq [placement $inst]} {
    unset routed($name)
    continue
  } else {
    set kind [expr {[lindex $routed($name) 0] eq [[$inst getMaster] getName] ? "moved" : "resized"}]
    set was [lindex $routed($name) 0]
    unset routed($name)
  }
  incr count($kind)
  dict set changed_cells $name 1
  puts $changes "$kind $name $was [[$inst getMaster] getName]"
}
foreach name [lsort [array names routed]] {
  incr count(removed)
  puts $changes "removed $name [lindex $routed($name) 0] -"
}

# each net whose pins changed or moved loses its wires
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![info exists routed_pins($name)] || $routed_pins($name) ne [net_pins $net]}]
  foreach pin [$net getITerms] {
    if {[dict exists $changed_cells [[$pin getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    incr count(rerouted)
    puts $changes "rerouted $name"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
close $changes

proc write_final {} {
  file mkdir $::env(RESULTS)/final
  write_def $::env(RESULTS)/final/$::env(DESIGN).def
  write_verilog $::env(RESULTS)/final/$::env(DESIGN).v
}

if {$count(added) + $count(resized) + $count(moved) + $count(removed) + $count(rerouted) > 0} {
  puts "eco: $count(added) cells added, $count(resized) resized, $count(moved) moved and $count(removed) removed,\
    $count(rerouted) nets rerouted (list in $reports/eco_changes.rpt)"

  # incremental global route of the changed nets
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  if {[check_antennas -report_file $reports/antenna_eco_global_route.rpt] > 0} {
    repair_antennas -ratio_margin 10
  }

  # An untouched net can be left with a pin that the router no longer reaches (DRT-1231).
  # The wires of the nets that the router names go as well, and the route runs again. Routing
  # every net anew along its guides cost the slice 51 ps of setup, so that is not done.
  set attempt 0
  while {[catch {detailed_route -top_routing_layer $::env(ROUTE_TOP_LAYER) -output_drc $reports/eco_drc.rpt \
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
    puts "eco: [join [lmap net $blocked {$net getName}] {, }] rerouted for a pin without access"
    foreach net $blocked {
      odb::dbWire_destroy [$net getWire]
    }
    incr count(rerouted) [llength $blocked]
  }
  check_antennas -report_file $reports/antenna_eco.rpt

  # fill without decap, as after the first route
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose

  write_db $::env(RESULTS)/6_final.odb
  write_final

  # timing on the new extraction, after the database is written
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS)/6_final.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(RESULTS)/6_final.spef
  }
} else {
  puts "eco: no change, the routed database is the final one"
  if {$repaired} {
    global_route -end_incremental
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
  }
  write_final

  # the copies take this run's time, or make would hold them older than their inputs
  foreach kind {odb spef} {
    file copy -force $::env(RESULTS)/5_2_route.$kind $::env(RESULTS)/6_final.$kind
    file mtime $::env(RESULTS)/6_final.$kind [clock seconds]
  }
}
source flow/backend/report.tcl
