source flow/common/load.tcl
read_db $::env(RESULTS)/3_1_global_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# every endpoint timed
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
  lappend failures "unconstrained endpoints or unclocked registers"
}

# macros placed, fixed, inside the core and apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on a supply net, and each grid joined up to its macros
# (cells are not on rows before legalisation)
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$pin getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: passed"
