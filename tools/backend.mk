# router options that OpenROAD lacks, for the stages after placement

# the tree builder spends skew on data paths unless it is bounded (ps)
CTS_ARGS ?= -max_skew 20

# Hold repair on routed wires pads only the ends that miss the margin. By default it pads
# ends that meet it as well, which took 821 buffers at the slice where 14 served.
ECO_HOLD_ARGS ?= -hold_missed_only
