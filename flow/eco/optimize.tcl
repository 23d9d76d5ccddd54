set_thread_count $::env(THREADS)
source $::env(LOAD_TCL)
read_db $::env(RESULTS)/3_chains.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/$::env(LEVEL)/place.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports
set block [ord::get_db_block]

set patch [exec python3 flow/eco/patch_tcl.py $::env(ECO_PATCH)]
set added [dict create]
set registers {}
foreach cell [dict get $patch add_instances] {
  set inst [$block findInst [dict get $cell name]]
  if {$inst eq "NULL"} {
    error "optimize: no instance [dict get $cell name]"
  }
  dict set added [$inst getName] 1
  if {[dict get $cell register]} {
    lappend registers $inst
  }
}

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

# clock leaves
# The comparison gives each new register a clock net of the right function, one leaf for all of
# them. Each is moved to the leaf of the nearest flop of the release on the same tree, so that
# no leaf buffer takes dozens of new sinks.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "optimize: clock net [$net getName] has no root"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $added [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      lappend flops [list $inst $net [clock_root $net] {*}[$inst getLocation]]
    }
  }
}
set leaves [dict create]
foreach inst $registers {
  set pin [$inst findITerm CLK]
  set root [clock_root [$pin getNet]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign $flop other net other_root other_x other_y
    if {$other_root ne $root} {
      continue
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "optimize: no flop of the release on the clock tree of [$inst getName]"
  }
  if {$best ne [$pin getNet]} {
    $pin disconnect
    $pin connect $best
  }
  dict incr leaves [$best getName]
}
dict for {leaf count} $leaves {
  puts "optimize: $count new registers on $leaf"
}

# repair of the new logic on wires estimated from the placement, with the cells of the release
# held where and as they are
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set start($name) [placement $inst]
  if {![dict exists $added $name]} {
    $inst setDoNotTouch 1
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set start_pins([$net getName]) [net_pins $net]
  }
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}
check_placement -verbose

# changes, and the wires of every net whose pins changed
array set changed {added 0 resized 0 moved 0 removed 0 unwired 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![info exists start($name)]} {
    incr changed(added)
  } elseif {$start($name) ne [placement $inst]} {
    if {[lindex $start($name) 0] ne [[$inst getMaster] getName]} {
      incr changed(resized)
    } else {
      incr changed(moved)
    }
    if {![dict exists $added $name]} {
      error "optimize: $name of the release changed"
    }
  }
  unset -nocomplain start($name)
}
set changed(removed) [array size start]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {(![info exists start_pins($name)] || $start_pins($name) ne [net_pins $net]) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed(unwired)
  }
}
puts "optimize: $changed(added) cells added, $changed(resized) new cells resized, $changed(moved) moved\
  and $changed(removed) removed, $changed(unwired) routed nets left for the router"

write_db $::env(RESULTS)/4_optimize.odb
