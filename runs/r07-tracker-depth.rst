r07: tracker depth from the eviction storm
==========================================

With the BISnp arbiter waiting only for results that were ahead of each BISnp
(commit 0b1dad7), the storm run was repeated at several depths, every other
run of the bench passing at each:

===== ======================================
depth ``FIGURE slice_evictions_per_kcycle``
===== ======================================
34    79 (fails the target of 80)
36    85
38    87
48    109
===== ======================================

An entry lives about 425 cycles in the storm: 400 at the host and the
filter's own BISnp and BIRsp path. Depth 36 is the smallest that meets the
target and so the one nearest the 25,000-instance estimate. The slice then
synthesized to 29,162 cells with 6,359 registers (run r07 in the table).

Before the arbiter change, the storm gave 84 at depth 48 and 68 once the
merge had its holding registers: the arbiter held a slice's BISnps while any
result of that slice waited at a port, later ones included.
