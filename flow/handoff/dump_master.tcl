# pins and obstructions of one master, a line per shape in database units, for comparison
# between a LEF read alone and the master that a routed database holds
proc dump_master {master path} {
  set out [open $path w]
  puts $out "units\t[[[ord::get_db] getTech] getDbUnitsPerMicron]"
  puts $out "size\t[$master getWidth]\t[$master getHeight]"
  foreach term [$master getMTerms] {
    set head "pin\t[$term getName]\t[string tolower [$term getIoType]]\t[string tolower [$term getSigType]]"
    set shapes 0
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        puts $out "$head\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
        incr shapes
      }
    }
    if {$shapes == 0} {
      puts $out "$head\t-"
    }
  }
  foreach box [$master getObstructions] {
    puts $out "obs\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
  close $out
}
