set_thread_count $::env(THREADS)
source $::env(LOAD_TCL)
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set patch [exec python3 flow/eco/patch_tcl.py $::env(ECO_PATCH)]
if {[dict get $patch level] ne $::env(DESIGN)} {
  error "edit: the patch is for [dict get $patch level], not $::env(DESIGN)"
}
foreach key {add_nets reconnect remove_instances rename_instances add_instances remove_nets} {
  if {![dict exists $patch $key]} {
    dict set patch $key {}
  }
}

# fill comes back after routing
remove_fillers

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "edit: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "edit: no net $name"
  }
  return $net
}

proc find_pin {inst name} {
  set pin [$inst findITerm $name]
  if {$pin eq "NULL"} {
    error "edit: [$inst getName] ([[$inst getMaster] getName]) has no pin $name"
  }
  return $pin
}

# every net whose pins change loses its wires and is routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

# new nets
foreach name [dict get $patch add_nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "edit: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# kept pins on other nets
foreach change [dict get $patch reconnect] {
  set pin [find_pin [find_inst [dict get $change instance]] [dict get $change pin]]
  set net [find_net [dict get $change net]]
  touch [$pin getNet]
  $pin disconnect
  $pin connect $net
  touch $net
}

# removed cells
foreach name [dict get $patch remove_instances] {
  set inst [find_inst $name]
  foreach pin [$inst getITerms] {
    touch [$pin getNet]
  }
  odb::dbInst_destroy $inst
}

# registers whose synthesis suffix changed
foreach change [dict get $patch rename_instances] {
  set inst [find_inst [dict get $change from]]
  if {[$block findInst [dict get $change to]] ne "NULL"} {
    error "edit: instance [dict get $change to] exists already"
  }
  $inst rename [dict get $change to]
}

# new cells; new registers become their scan twins, whose scan pins the chain step connects
set registers 0
foreach spec [dict get $patch add_instances] {
  set name [dict get $spec name]
  set master_name [dict get $spec master]
  if {[dict get $spec register]} {
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} {
      error "edit: register $name has master $master_name, which has no scan twin"
    }
    set master_name SDF${edge}x${size}_${suffix}
    incr registers
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "edit: no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "edit: instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin_name net_name} [dict get $spec connections] {
    set net [find_net $net_name]
    [find_pin $inst $pin_name] connect $net
    touch $net
  }
}

# nets left without pins
foreach name [dict get $patch remove_nets] {
  set net [find_net $name]
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] > 0} {
    error "edit: net $name still has [llength $pins] pins"
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}

set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
global_connect

puts [format "edit: %d nets added, %d pins reconnected, %d cells removed, %d registers renamed, %d cells added (%d scan flops), %d nets removed, %d nets lose their wires" \
  [llength [dict get $patch add_nets]] [llength [dict get $patch reconnect]] \
  [llength [dict get $patch remove_instances]] [llength [dict get $patch rename_instances]] \
  [llength [dict get $patch add_instances]] $registers [llength [dict get $patch remove_nets]] $unrouted]

write_db $::env(RESULTS)/1_edit.odb
