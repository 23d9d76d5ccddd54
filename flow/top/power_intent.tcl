set faults {}

# reader warnings
# The reader only warns on a name that it cannot find (an element, strategy, domain or supply
# pin) and goes on without it, so each of its warnings is a fault, except those expected.
foreach line [split $intent_messages "\n"] {
  if {[regexp {^\[WARNING (UPF-[0-9]+)\]} $line -> code] && $code ni $::env(UPF_EXPECTED_WARNINGS)
      && $line ni $faults} {
    lappend faults $line
  }
}

# isolation controls
# The reader keeps a control signal as text and never looks it up.
foreach isolation [$block getIsolations] {
  set signal [$isolation getIsolationSignal]
  if {[get_ports -quiet $signal] eq "" && [get_nets -quiet $signal] eq "" && [get_pins -quiet $signal] eq ""} {
    lappend faults "isolation [$isolation getName]: the control $signal is no port, net or pin"
  }
}
foreach domain [$block getPowerDomains] {
  if {![$domain isTop] && [llength [$domain getIsolations]] == 0} {
    lappend faults "domain [$domain getName] has no isolation"
  }
}

# supplies as the domains left them
# The grid takes the slices on VDD_SF and every other cell on VDD.
set wrong_supplies 0
foreach inst [$block getInsts] {
  set power [expr {[[$inst getMaster] getType] eq "BLOCK" ? "VDD_SF" : "VDD"}]
  foreach {pin net} [list VDD $power VSS VSS] {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      continue
    }
    set found [expr {[$term getNet] eq "NULL" ? "no net" : [[$term getNet] getName]}]
    if {$found ne $net} {
      if {[incr wrong_supplies] <= 10} {
        lappend faults "[$inst getName]/$pin is on $found, not $net"
      }
    }
  }
}
if {$wrong_supplies > 10} {
  lappend faults "[expr {$wrong_supplies - 10}] more supply pins on the wrong net"
}

foreach fault [lrange $faults 0 39] {
  puts "power intent: $fault"
}
if {[llength $faults] > 40} {
  puts "power intent: [expr {[llength $faults] - 40}] more faults"
}
if {[llength $faults] > 0} {
  error "power intent of $::env(UPF_FILE) does not match the netlist: [llength $faults] faults"
}
puts [format "power intent: %d domains, %d isolation strategies, supplies of %d cells as the netlist needs" \
  [llength [$block getPowerDomains]] [llength [$block getIsolations]] [llength [$block getInsts]]]
