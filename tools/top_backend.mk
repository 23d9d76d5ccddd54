# tree builder options for the top's clock tree

# skew bound (ps), as for the slice
TOP_CTS_ARGS ?= -max_skew 20
