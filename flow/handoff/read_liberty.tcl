# a timer session with nothing but the shipped Liberty
read_liberty $::env(VIEW_LIB)

set cells [get_lib_cells */*]
set out [open $::env(OUT) w]
set pins 0
set arcs 0
set roles {}
foreach cell $cells {
  puts $out "cell\t[get_name $cell]"

  # arc sets by the pins at their ends, arcs by role
  set ends {}
  foreach arc_set [$cell timing_arc_sets] {
    set count [llength [$arc_set timing_arcs]]
    incr arcs $count
    dict incr roles [$arc_set role] $count
    foreach end [list [$arc_set from] [$arc_set to]] {
      if {$end ne "NULL"} {
        dict incr ends [$end name]
      }
    }
  }

  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} {
      continue
    }
    incr pins
    set name [get_name $pin]
    set sets [expr {[dict exists $ends $name] ? [dict get $ends $name] : 0}]
    puts $out "pin\t$name\t[get_property $pin direction]\t$sets"
  }
}
close $out

set by_role [join [lmap {role count} $roles {format "%s %d" $role $count}] ", "]
puts "liberty: [file tail $::env(VIEW_LIB)]: [llength $cells] cells ([join [lmap cell $cells {get_name $cell}]]),\
  $pins pins, $arcs arcs ($by_role)"
