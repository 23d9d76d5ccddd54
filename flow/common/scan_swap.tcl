# every flop becomes its scan twin of the same size and threshold, with its
# scan enable on the port; the scan inputs are stitched after placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge size suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_${suffix}]
  if {$twin eq "NULL"} {
    error "no scan twin for [$inst getName] ($master)"
  }
  # the twin has more pins, so the instance is made anew under its own name
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
      lappend connections [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}

# a flop that is left without a twin would break the chains, except the
# reset synchronizers' flops with an asynchronous clear, which no scan flop
# of the kit has; test mode bypasses those synchronizers
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master]} {
    incr kept
    continue
  }
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}
global_connect
puts "scan swap: $swapped flops, $kept asynchronous-clear flops left out"
