# the slice's own rail (VDD_SF at the top) and ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins as M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 cuts stand too close for the spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# srams: their M4 rails join M5 straps laid over each macro
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -dont_add_pins

# the M7 straps alone are the supply pins, cut at the outline
set block [ord::get_db_block]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
    $port setIoType INOUT
    $port setSigType [$net getSigType]
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
        [$box xMax] [expr {min([$box yMax], [$die yMax])}]
      $pin setPlacementStatus FIRM
    }
  }
}
