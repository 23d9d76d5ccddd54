r32: power-off with lookups during the sweep, and the corrected bound
=====================================================================

Until this run, ``make power-off-bound`` measured power-off only with the
request ports idle during the sweep, and the Specification's allowances for
lookups (the sweeper's lost bank cycles and its waits on the set interlock)
were derived from the RTL and not measured. Ten power-offs with lookups on
both request ports were added. A monitor in the testbench follows every
sweeper by hierarchical reference and measures each set visit and the waits
of tracker entries and BISnps behind earlier results. The RTL did not change.

With the earlier formula three findings stood:

================================== ============= =========================
figure                             allowed       measured
================================== ============= =========================
power-off, one slice full, H = 4,  14,003        14,137
random lookups
bank cycles lost in a row before   1             4
a read
empty set visit                    9 cycles      10 cycles
================================== ============= =========================

The earlier formula took a tracker entry to live H + 10 cycles. The BISnp
arbiter, however, holds every BISnp until every result of its slice then in
the top has been accepted, later results included, and the lookups kept the
result ports busy. In the run above the sweeper waited 7,669 cycles for a free
tracker entry, against none with the ports idle. A lookup that asks for a
cached state also claims its bank for a write-back four cycles after its read,
even when it is then denied, so up to four lookups can take the bank ahead of
the sweeper.

The bound in the Specification (Power domains and sequencing, the bounds
table and the derivation below it) was derived again from the RTL, term by term: each
BISnp of the fullest slice may wait 12 cycles behind its slice's results, an
entry may wait 90 cycles in its slice, a set visit may lose 4 cycles on the
interlock and 4 on its bank. A full filter now has a bound of 92,892 cycles
with H = 400, against 56,884 before. The formula was not fitted to the runs,
and the worst waits it allows were not reached by any run. Three power-offs
with lookups that hold one slice's results behind the other slices' at one
result port were added for the arbiter's term. ``make power-off-bound`` at one
thread (4 min 53 s):

.. code-block:: text

   power_bound: measured 14137 clk_core cycles (15831.0 ns)
   power_bound: corrected bound 63861 cycles, met
   power_bound: one_slice_random ran in 12 s
   power_bound: measured 19478 clk_core cycles (21771.3 ns)
   power_bound: corrected bound 63861 cycles, met
   power_bound: one_slice_order ran in 11 s
   power_bound: every run passed

Every one of the fifteen power-offs is within the corrected bound, the
smallest margin being 24% (a full filter at H = 607, no lookups), and every
measured wait is within its allowance (the table in the Specification). The
main testbench's power test checks the same formula. Each new check was seen
to fail on a bad input: ``make power-off-bound-tight`` (allowances of zero;
``sweeper took 6444 own cycles, over its allowance of 6144``) and ``make
power-off-bound-monitor`` (two sweeper states swapped in the monitor;
``slice 0 state 4 disagrees with the sweeper's outputs``).
``make power-off-bound-short`` still fails on a bound 12 cycles under the
fast host's figure.

What was not checked
--------------------

The structure of the bound (the larger of the BISnp and tracker terms, plus
the sweeper's cycles) is reasoned as before and not proved cycle by cycle. No
run reached the 11-cycle empty set, the 90-cycle wait in the slice or the
11-cycle wait at the arbiter (10, 47 and 9 at most). The same runs built with
Verilator measured 13,966 cycles for one full slice with random lookups and
10,423 for the order lookups at H = 4, against 14,137 and 19,478 here. The
lookups' addresses come from ``$random`` with a seed, and the two simulators
give different sequences for one seed (768, 248, 902 against 331, 222, 321
for seed 1, modulo 1,000), so the two builds offer different lookups. The
clock phases do not explain it: with a clk_core period of 1.110 and of
1.112 ns the simulator of this run measured 19,477 and 19,478 cycles. Only
four cases were built with Verilator, and each measured within the bound
there too. A BISnp that waited only for
results older than its own entry would remove most of the 12-cycle term,
which is an RTL change and was not made.
