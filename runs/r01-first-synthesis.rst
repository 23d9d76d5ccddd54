r01: first synthesis and the tracker depth
==========================================

The first count of the slice was read from a private stand-in used to test
the flow scripts, which had the slice's ports and SRAMs but little of its
logic: 11,706 cells. On that figure ``TRACKER_DEPTH`` was raised from the
planned 36 to 48, the largest accepted value. The real RTL gave 29,869 cells
with 6,357 registers at depth 48, and 27,555 cells at depth 36 (scratch
synthesis), both above the 25,000-instance estimate.

The depth was then set from the eviction storm (run r07 onwards), see the
record of the depth sweep. The planned slice size in the specification is an
estimate, and the documents now state the measured counts beside it.
