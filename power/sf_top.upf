upf_version 2.1
set_design_top sf_top

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_SF -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SF
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SF -ports VDD_SF
connect_supply_net VSS -ports VSS
create_supply_set ss_top -function {power VDD} -function {ground VSS}
create_supply_set ss_slice -function {power VDD_SF} -function {ground VSS}

# domains
create_power_domain PD_TOP -include_scope -supply {primary ss_top}
create_power_domain PD_SLICE -elements {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} \
  -supply {primary ss_slice}
foreach slice {0 1 2 3 4 5 6 7} {
  connect_supply_net VDD_SF -ports u_slice$slice/VDD
  connect_supply_net VSS -ports u_slice$slice/VSS
}

# VDD_SF is switched at the board regulator, so the block has no switch cell
add_power_state ss_top -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}}
add_power_state ss_slice -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}} \
  -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}
add_power_state PD_TOP -state RUN {-logic_expr {ss_top == ON}}
add_power_state PD_SLICE -state RUN {-logic_expr {ss_slice == ON && PD_TOP == RUN}} \
  -state OFF {-logic_expr {ss_slice == OFF && PD_TOP == RUN}}

# isolation
# The clamps are kit AND2 cells of the RTL (sf_clamp), one for each slice output, on VDD in the
# parent. Each clamp's own enable register drives them through u_open, which test_mode forces
# high, and the gates of the scan outputs take test_mode alone. The strategies name those cells,
# so that no tool inserts another isolation cell. The controls are pins of the flat netlist,
# because the RTL's net u_clamp*/open does not survive synthesis.
foreach slice {0 1 2 3 4 5 6 7} {
  set_isolation iso_slice$slice -domain PD_SLICE -elements u_slice$slice -applies_to outputs \
    -isolation_supply ss_top -clamp_value 0 -location parent \
    -isolation_signal u_clamp$slice.u_open/Y -isolation_sense low
  use_interface_cell iso_slice$slice -strategy iso_slice$slice -domain PD_SLICE \
    -lib_cells AND2x2_ASAP7_75t_R

  set scan_outputs {}
  foreach chain {0 1 2 3} {
    lappend scan_outputs "u_slice$slice/scan_out\[$chain\]"
  }
  set_isolation iso_scan$slice -domain PD_SLICE -elements $scan_outputs -applies_to outputs \
    -isolation_supply ss_top -clamp_value 0 -location parent \
    -isolation_signal test_mode -isolation_sense low
  use_interface_cell iso_scan$slice -strategy iso_scan$slice -domain PD_SLICE \
    -lib_cells AND2x2_ASAP7_75t_R
}

# slice inputs are driven from VDD and need no isolation; both rails are 0.7 V, so no level shifter
set_level_shifter no_shift -domain PD_SLICE -applies_to both -rule both -no_shift
