# one wrong name of each kind that the reader passes with a warning or not at all: a domain
# element, a strategy's domain, a strategy named for its cells, and a control signal (the RTL's)
s/u_slice6 u_slice7}/u_slice6 u_slice17}/
s/set_isolation iso_scan\$slice -domain PD_SLICE /set_isolation iso_scan$slice -domain PD_SLICES /
s/-strategy iso_slice\$slice /-strategy iso_slices$slice /
s|-isolation_signal u_clamp\$slice\.u_open/Y|-isolation_signal u_clamp$slice/open|
