set_thread_count $::env(THREADS)
source $::env(LOAD_TCL)
read_db $::env(RESULTS)/2_place.odb
set block [ord::get_db_block]
source flow/$::env(LEVEL)/place.tcl

# A chain may take a new flop while it is at most this many flops longer than the shortest
# chain of its clock.
set chain_slack 2

# clock of a flop: the clock port that its tree starts from
proc clock_port {net} {
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $::clock_ports [$net getName]]} {
      set port [dict get $::clock_ports [$net getName]]
      dict set ::clock_ports [$start getName] $port
      return $port
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        dict set ::clock_ports [$start getName] [$port getName]
        return [$port getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input NULL
    foreach name {CLK A} {
      if {[$driver findITerm $name] ne "NULL"} {
        set input [$driver findITerm $name]
        break
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "chains: clock net [$start getName] does not reach a clock port"
}
set clock_ports [dict create]

# next flop of a chain from a net: its scan input, reached directly or through the buffers and
# inverter pairs that repair put on the way, or none at the chain's scan output buffer or gate
# (top) or port
proc chain_sink {start} {
  set sinks {}
  set ends 0
  set nets [list $start]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          incr ends
        }
      }
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set pin_name [[$pin getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && $pin_name eq "SI"} {
          lappend sinks $pin
        } elseif {[regexp {^scan_out_(buffer|gate)_[0-9]+$} [$inst getName]] && $pin_name eq "A"} {
          incr ends
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin_name eq "A" && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $sinks] + $ends != 1} {
    error "chains: net [$start getName] reaches [llength $sinks] scan inputs and $ends scan outputs"
  }
  return [lindex $sinks 0]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create $::block [$inst getName]_scan]
  }
  return [$pin getNet]
}

# chains as they are
proc trace_chains {} {
  set lengths [dict create]
  dict for {clock chains} $::scan_chains {
    foreach chain $chains {
      set net [[$::block findBTerm scan_in\[$chain\]] getNet]
      set length 0
      while {[set sink [chain_sink $net]] ne ""} {
        set inst [$sink getInst]
        if {[dict exists $::chain_of [$inst getName]] && [dict get $::chain_of [$inst getName]] ne $chain} {
          error "chains: [$inst getName] is on chains [dict get $::chain_of [$inst getName]] and $chain"
        }
        dict set ::chain_of [$inst getName] $chain
        set net [output_net $inst]
        incr length
      }
      dict set lengths $chain $length
    }
  }
  return $lengths
}
set chain_of [dict create]
set lengths [trace_chains]
set before $lengths

set new {}
set old {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend new $inst
  } elseif {[dict exists $chain_of [$inst getName]]} {
    lappend old $inst
  } else {
    error "chains: [$inst getName] is on no chain"
  }
}
set new [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new]

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set touched [dict create]
proc connect {pin net} {
  foreach old_net [list [$pin getNet] $net] {
    if {$old_net ne "NULL"} {
      dict set ::touched [$old_net getName] 1
    }
  }
  $pin disconnect
  $pin connect $net
}

# each new flop goes in ahead of its nearest flop of the same clock on a chain that is not too long
foreach inst $new {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $clock]} {
    error "chains: [$inst getName] is clocked from $clock, which has no chain"
  }
  set chains [dict get $scan_chains $clock]
  set shortest [tcl::mathfunc::min {*}[lmap chain $chains {dict get $lengths $chain}]]

  set candidates {}
  foreach flop $old {
    if {[lsearch -exact $chains [dict get $chain_of [$flop getName]]] >= 0} {
      lappend candidates [list $flop [distance $inst $flop]]
    }
  }
  set neighbour NULL
  foreach candidate [lsort -integer -index 1 $candidates] {
    set flop [lindex $candidate 0]
    set chain [dict get $chain_of [$flop getName]]
    if {$neighbour eq "NULL"} {
      set enable_net [[$flop findITerm SE] getNet]
    }
    if {[dict get $lengths $chain] <= $shortest + $chain_slack} {
      set neighbour $flop
      break
    }
  }
  if {$neighbour eq "NULL"} {
    error "chains: no chain of $clock for [$inst getName]"
  }
  if {[clock_port [[$neighbour findITerm CLK] getNet]] ne $clock} {
    error "chains: [$neighbour getName] on chain $chain is not clocked from $clock"
  }

  # scan enable of the nearest flop of that clock
  connect [$inst findITerm SE] $enable_net

  connect [$inst findITerm SI] [[$neighbour findITerm SI] getNet]
  connect [$neighbour findITerm SI] [output_net $inst]
  dict set chain_of [$inst getName] $chain
  dict incr lengths $chain
  puts "chains: [$inst getName] ahead of [$neighbour getName] on chain $chain"
}

set after [trace_chains]
dict for {clock chains} $scan_chains {
  set figures [lmap chain $chains {dict get $after $chain}]
  puts "chains: $clock chains [join $chains {, }] of [join [lmap chain $chains {dict get $before $chain}] {, }] flops before, [join $figures {, }] after"
  set spread_before [expr {[tcl::mathfunc::max {*}[lmap chain $chains {dict get $before $chain}]] \
    - [tcl::mathfunc::min {*}[lmap chain $chains {dict get $before $chain}]]}]
  set allowed [expr {max($spread_before, $chain_slack + 1)}]
  if {[tcl::mathfunc::max {*}$figures] - [tcl::mathfunc::min {*}$figures] > $allowed} {
    error "chains: the chains of $clock differ by more than $allowed flops"
  }
}
dict for {chain length} $after {
  if {$length != [dict get $lengths $chain]} {
    error "chains: chain $chain traces to $length flops, not [dict get $lengths $chain]"
  }
}

set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "chains: [llength $new] new scan flops stitched, $unrouted nets lose their wires"

write_db $::env(RESULTS)/3_chains.odb
