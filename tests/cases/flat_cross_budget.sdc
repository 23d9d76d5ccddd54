# A bound of 280 ps on every result path through a slice edge, far below what the layout
# gives, since the launching clock alone arrives after about 400 ps. Flat timing must fail.
set_max_delay 280 -through [get_pins u_slice*/res_valid]
