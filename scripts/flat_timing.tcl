set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set prefix $out/${mode}_$corner
set started [clock seconds]
set summary {}
set problems {}

proc finish {} {
  global summary problems prefix mode corner started
  foreach problem $problems {
    lappend summary "$mode $corner problem $problem"
  }
  lappend summary "$mode $corner seconds [expr {[clock seconds] - $started}]"
  set file [open $prefix.txt w]
  puts $file [join $summary \n]
  close $file
  puts [join $summary \n]
  exit [expr {[llength $problems] > 0}]
}

# inputs
foreach name {TECH_LEF SC_LEFS MACRO_LEFS LIB_FILES MACRO_LIB_FILES TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF SDC_FILES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    lappend problems "no file given in $name"
    continue
  }
  foreach file $::env($name) {
    if {![file readable $file]} {
      lappend problems "missing input $file"
    }
  }
}
if {[llength $problems]} {
  finish
}

# views: the slice comes from its netlist, never from a timing abstract
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
if {[llength [get_lib_cells -quiet */sf_slice]]} {
  lappend problems "a Liberty view of sf_slice was read"
}

# link both levels
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
if {[catch {link_design -hier sf_top} message]} {
  lappend problems "link failed: $message"
  finish
}

# The linker names each copy of a module after its instance (sf_slice_u_slice1).
set slices [get_cells -quiet -filter "is_hierarchical == 1" *]
set slice_names [lmap slice $slices {get_full_name $slice}]
if {[llength $slices] != 8} {
  lappend problems "[llength $slices] instances of sf_slice, not 8"
}
foreach slice $slices {
  set name [get_full_name $slice]
  if {![string match sf_slice* [get_property $slice ref_name]]} {
    lappend problems "$name is a [get_property $slice ref_name], not a slice"
  }
  set srams [get_cells -quiet -filter "ref_name == fakeram_256x64" $name/*]
  if {[llength $srams] != 8} {
    lappend problems "$name holds [llength $srams] SRAMs, not 8"
  }
}

# A cell without a timing view breaks every path through it. Only fill, decap and tap cells may lack one.
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set cell [$master getName]
    if {[llength [get_lib_cells -quiet */$cell]]} continue
    set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $cell" *]]
    if {$count} {
      lappend problems "$count instances of $cell, which has no Liberty view"
    }
  }
}
if {[llength $problems]} {
  finish
}

# parasitics: the top's, then one copy of the slice's for each instance
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  lappend problems "$::env(TOP_SPEF) not read: $message"
  finish
}
foreach name $slice_names {
  if {[catch {read_spef -path $name $::env(SLICE_SPEF)} message]} {
    lappend problems "$::env(SLICE_SPEF) not read for $name: $message"
    finish
  }
}

# Port budgets count from the mean clock arrival at the top's own registers, as in the top's
# sign-off, where each slice is a macro. The slice clocks are cut while the constraints are
# read, so that this mean leaves the slices' registers out.
set slice_clock_loads {}
foreach name $slice_names {
  foreach pin [get_fanout -from [get_nets $name/clk] -pin_levels 1] {
    if {[get_property $pin direction] eq "input"} {
      lappend slice_clock_loads $pin
    }
  }
}
if {[llength $slice_clock_loads] < [llength $slices]} {
  lappend problems "the clock of some slice reaches no cell"
  finish
}
set_disable_timing $slice_clock_loads

# constraints of the mode, then any extra file
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
unset_disable_timing $slice_clock_loads

# Every driver must be annotated. One whose pin reaches no load has no net to extract, so it
# is counted and left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open ${prefix}_parasitics.rpt w]
puts $file $annotation
close $file
set kind ""
set unloaded [dict create top 0 slices 0]
set bare {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> part]} {
    set kind [expr {$part eq "" ? "bare" : "partial"}]
    continue
  }
  set driver [string trim $line]
  if {$driver eq ""} continue
  if {$kind eq ""} {
    lappend problems "unread line of the annotation report: $driver"
    continue
  }
  set pin [get_pins -quiet $driver]
  if {![llength $pin]} {
    set pin [get_ports -quiet $driver]
  }
  if {![llength $pin]} {
    lappend problems "annotation report names $driver, which is not found"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || ![llength [get_fanout -from $net -pin_levels 1]]} {
    dict incr unloaded [expr {[lindex [split $driver /] 0] in $slice_names ? "slices" : "top"}]
  } elseif {$kind eq "partial"} {
    lappend partial $driver
  } else {
    lappend bare $driver
  }
}
if {[llength $bare]} {
  lappend problems "[llength $bare] drivers without parasitics, first [lrange $bare 0 4]"
}
if {[llength $partial]} {
  lappend problems "[llength $partial] drivers with part of their net unannotated, first [lrange $partial 0 4]"
}
if {$kind eq ""} {
  lappend problems "annotation report not understood"
}
lappend summary "$mode $corner unloaded_drivers_top [dict get $unloaded top]"
lappend summary "$mode $corner unloaded_drivers_slices [dict get $unloaded slices]"
lappend summary "$mode $corner partly_annotated_drivers [llength $partial]"

# worst paths, over the whole design and across the slice edges
set edges [get_pins -of_objects $slices]
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${prefix}_$check.rpt
  report_checks -path_delay $delay -through $edges -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${prefix}_${check}_cross.rpt
  foreach {name through} [list $check {} ${check}_cross $edges] {
    set options [list -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $through]} {
      lappend options -through $through
    }
    set ends [find_timing_paths {*}$options]
    if {![llength $ends]} {
      lappend summary "$mode $corner $name none"
      if {$name ne "${check}_cross" || $mode ni $::env(CROSS_FREE_MODES)} {
        lappend problems "no $name path"
      }
      continue
    }
    set worst [lindex $ends 0]
    set slack [get_property $worst slack]
    lappend summary [format "%s %s %s %.1f %s" $mode $corner $name $slack [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} {
      lappend problems [format "%s slack %.1f" $name $slack]
    }
  }
}
finish
