r33: the condition of the tag-path proof, proved
=================================================

Run r26 proved top survivor 98 (the sweep branch of ``port_lookup[0]`` in
``sf_tag``) equal at the tag path under one condition: no stall follows a
sweep grant. Two links of that condition were read from the RTL and not
proved. ``make mutant-proofs`` now also runs ``make mutant-proof-links``,
which proves the whole condition as properties, with SymbiYosys and ABC's
``pdr``. Checkers under ``tests/proofs`` are bound into the RTL, which did not
change.

Four properties are proved on their own modules, each from any power-up state
with every input free in every cycle, ``rst_n`` included:

============== ========================================================= =========
module         property                                                  pdr time
============== ========================================================= =========
``sf_tag``     a sweep grant implies a sweep request                     0.02 s
``sf_victim``  from the second cycle, a stall implies ``alloc_enable``   0.08 s
               and ``rst_n`` high in the cycle before
``sf_sweep``   once a reset has been seen, a sweep request implies a     0.05 s
               sweep start since the last reset
``sf_seq``     with each slice clocked and reset as the top connects     0.20 s
               it, a slice's sweep start since its last reset is never
               high with ``alloc_enable`` and its reset released, and
               its first clock edge resets it (``rst_n`` low in the
               first cycle assumed)
============== ========================================================= =========

Two proofs join them. In ``sf_slice``, with the first three as assumptions and
every other cell of the slice cut, no stall reaches ``u_tag`` in the cycle
after a sweep grant (0.03 s). In ``sf_top``, with ``sf_top`` and ``sf_seq``
kept, the slices' contents, the rest of the top and the reset synchronizers
cut, and both clocks free, every slice's ports receive what the slice proof
assumes, through the top's wiring and clock gates (5.28 s). The only
assumption there is the core reset asserted at the first ``clk_core`` edge.
The whole target took 6 min 5 s with the earlier proofs of r26, which still
pass:

.. code-block:: text

   links/sequencer: Property proved.  Time =     0.20 sec
   links/sequencer: DONE (PASS, rc=0)
   links/chain: Property proved.  Time =     0.03 sec
   links/chain: DONE (PASS, rc=0)
   links/wiring: Property proved.  Time =     5.28 sec
   links/wiring: DONE (PASS, rc=0)

Each proof was seen to fail on a bad input from ``tests/cases``:

============================== ================================================ =================================
target                         bad input                                        result
============================== ================================================ =================================
``mutant-proof-grant-bad``     a sweep grant without a request                  ``grant_requested`` fails
``mutant-proof-stall-bad``     ``alloc_enable_q`` loads in reset                ``stall_enabled``, step 1
``mutant-proof-start-bad``     the sweeper's state kept through a reset         ``request_after_start``, step 1
``mutant-proof-sequencer-bad`` no slice reset after power-off (reset timer      ``no_allocation_after_start``,
                               cut to 4 cycles to reach it sooner)              step 71
``mutant-proof-chain-bad``     one slice's victim selection always enabled      ``no_stall_after_grant``, step 3
``mutant-proof-wiring-bad``    the slice reset taken from the core reset alone  ``first_edge_resets``, step 1
============================== ================================================ =================================

What was not proved
-------------------

The top proof reads the clock gate as a latch open while the clock is low,
gating the clock with its output, as the kit's Liberty describes
``ICGx1_ASAP7_75t_R``; that model stands in for the cell. The tag-path
equivalence of run r26 still starts with every register at 0, not from any
power-up state.
