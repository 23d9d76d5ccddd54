# tree builder options for the top's clock tree

# skew bound (ps), as for the slice
TOP_CTS_ARGS ?= -max_skew 20

# hold repair on routed wires pads only the ends that miss the margin, as for the slice
TOP_ECO_HOLD_ARGS ?= -hold_missed_only
