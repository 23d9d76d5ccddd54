upf_version 2.1
set_design_top sf_slice

# one domain on the switched rail, which the parent names VDD_SF; the parent isolates every output
create_supply_port VDD -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
create_supply_set ss_slice -function {power VDD} -function {ground VSS}
create_power_domain PD_SLICE -include_scope -supply {primary ss_slice}

add_power_state ss_slice -state ON {-supply_expr {power == {FULL_ON 0.7} && ground == {FULL_ON 0.0}}} \
  -state OFF {-supply_expr {power == OFF && ground == {FULL_ON 0.0}}}
