set corner $::env(CORNER)
set period $::env(PERIOD)
set estimate $::env(ESTIMATE_MW)

foreach name {LIB_FILES MACRO_LIB_FILES NETLIST SPEF} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      puts "sram_power: missing input $file"
      exit 1
    }
  }
}

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design sf_slice
set srams [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
if {![llength $srams]} {
  puts "sram_power: no fakeram_256x64 in the netlist"
  exit 1
}
read_spef $::env(SPEF)

# every SRAM accessed in every cycle at the core clock
create_clock -name clk_core -period $period [get_ports clk]

# The clock reaches each macro through a clock gate that its chip enable opens, so the
# timer would scale the clock by the enable's guessed duty. It is set on the macro pin instead.
set_power_activity -pins [get_pins -of_objects $srams -filter "name == clk"] -activity 2 -duty 0.5 -clock clk_core
set_power_activity -pins [get_pins -of_objects $srams -filter "direction == input && name != clk"] \
  -activity 1 -duty 0.5 -clock clk_core
set_power_activity -pins [get_pins -of_objects $srams -filter "direction == output"] \
  -activity 1 -duty 0.5 -clock clk_core

# The timer charges no internal energy to addr_in and wd_in, whose tables the kit's Liberty
# gives at bus level, so the figure leaves out 72 pins at 0.013 pJ a transition.
with_output_to_variable report {report_power -instances $srams -digits 4}
puts $report

# one line a macro: internal, switching, leakage and total power in watts, then its name
set found 0
set total 0.0
foreach line [split $report \n] {
  if {[scan $line "%g %g %g %g %s" internal switching leakage power name] != 5} continue
  if {[llength [get_cells -quiet -filter "ref_name == fakeram_256x64" $name]] != 1} continue
  incr found
  set milliwatts [expr {$power * 1e3}]
  set total [expr {$total + $milliwatts}]
  puts [format "sram_power: %s %s %.3f mW (internal %.3f, switching %.3f, leakage %.3f), %.2f times the estimate of %.1f mW" \
    $corner $name $milliwatts [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {$milliwatts / $estimate}] $estimate]
}
if {$found != [llength $srams]} {
  puts "sram_power: the report gave $found figures for [llength $srams] SRAMs"
  exit 1
}
puts [format "sram_power: %s mean %.3f mW a macro at %.0f MHz, %.2f times the estimate" \
  $corner [expr {$total / $found}] [expr {1e6 / $period}] [expr {$total / $found / $estimate}]]
