# chains by location, one clock domain at a time: the core is cut into bands
# of rows, walked in a serpentine, and each domain's walk is split into equal
# chains. The level's place.tcl names the chains of each clock net in
# scan_chains, and may set scan_band_height (um) where its flops fill only
# part of the core.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set clock [expr {$clock eq "NULL" ? "" : [$clock getName]}]
  if {![dict exists $scan_chains $clock]} {
    error "[$inst getName] is clocked by '$clock', which has no scan chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list [$inst getName] $x $y]
}

proc serpentine {flops core band_count band_height} {
  set walk {}
  for {set band 0} {$band < $band_count} {incr band} {
    set members {}
    foreach flop $flops {
      set index [expr {int(([lindex $flop 2] - [$core yMin]) / $band_height)}]
      if {min($index, $band_count - 1) == $band} {
        lappend members $flop
      }
    }
    set order [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $order -index 1 $members] {
      lappend walk [lindex $flop 0]
    }
  }
  return $walk
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
dict for {clock chains} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock '$clock'"
  }
  set flops [dict get $domains $clock]
  if {[info exists scan_band_height]} {
    set band_height [expr {$scan_band_height * [$block getDbUnitsPerMicron]}]
    set band_count [expr {int(ceil([$core dy] / $band_height))}]
  } else {
    set band_count [expr {4 * [llength $chains]}]
    set band_height [expr {double([$core dy]) / $band_count}]
  }
  set walk [serpentine $flops $core $band_count $band_height]

  set length [expr {int(ceil(double([llength $walk]) / [llength $chains]))}]
  foreach chain $chains {
    set members [lrange $walk 0 [expr {$length - 1}]]
    set walk [lrange $walk $length end]

    # never end a chain on the first stage of a synchronizer
    set last [lindex $members end]
    if {[regexp {stage1} $last] && [llength $members] > 1} {
      set members [lreplace $members end-1 end $last [lindex $members end-1]]
    }

    set previous [port_net $block scan_in\[$chain\]]
    foreach name $members {
      set inst [$block findInst $name]
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # the scan output gets a buffer of its own, after any constant driver is removed
    set out_net [port_net $block scan_out\[$chain\]]
    foreach pin [$out_net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        $pin disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
          set connected 0
          foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
              incr connected
            }
          }
          if {$connected == 0} {
            odb::dbInst_destroy $driver
          }
        }
      }
    }
    set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    lassign [[$block findInst [lindex $members end]] getLocation] x y
    $out_buffer setLocation $x $y
    $out_buffer setPlacementStatus PLACED
    puts "scan chain $chain ($clock): [llength $members] flops"
  }
}
global_connect
