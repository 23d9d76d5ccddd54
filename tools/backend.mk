# router options that OpenROAD lacks, for the stages after placement

# the tree builder spends skew on data paths unless it is bounded (ps)
CTS_ARGS ?= -max_skew 20
