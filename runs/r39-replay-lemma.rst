r39: the replay lemma proved, and the clear-order proof in make signoff
========================================================================

In run r37 the proof of the clear's order in the slice failed on one lemma:
once reset, the tracker offers no replay while its replay queue is empty.
``pdr`` found no invariant for it in 1,200 s. A counterexample to 1-induction
showed why. In an unreachable state every replay slot was valid, a new request
held at stage 4 took slot 0 (the index that the free-slot search gives when
none is free) and overwrote the state of a replay in flight. The tracker's own
assertion says that a held request always finds a free slot, which the hash
ensures by counting spare slots before it accepts a request.

A checker bound into ``sf_slice`` (``tests/proofs/slice_replay_check.sv``)
states the invariants that make the lemma inductive:

- a replay in the hash's replay register or at stage 4 names a valid slot in
  flight, and the two never name the same slot;
- a replay offer names a valid ready slot;
- the hash's spare count plus its new requests ahead of the hold decision
  (input buffer and stage 4) equals the tracker's free slots, and the hash is
  ready only with a spare slot and room in its input buffer;
- its record of a reset matches the lemma's.

With the tracker and hash kept and the rest of the slice cut, 1-induction
proves these together with the lemma in 8 s. The property script gained
``--also``, which proves a second checker in the same run. The RTL did not
change.

``make mutant-proof-clear-order`` now passes, so it joined ``make
mutant-proofs``, and its nine bad inputs joined the steps of ``make signoff``
that must fail. Lines from ``make mutant-proofs`` and the bad targets on commit
bb35ab4 (default four threads, beside two DRC draws; the whole target took
7 min 26 s):

.. code-block:: text

   clear_order/slice: Property proved.  Time =     0.06 sec
   clear_order/sequencer: Property proved.  Time =     0.55 sec
   clear_order/replay: ##   0:00:08  Temporal induction successful.
   clear_order/replay: SBY  4:53:00 [build/mutants/clear_order/replay/sby] DONE (PASS, rc=0)
   bad_replay/proof: Output 9 of miter "model/design_aiger" was asserted in frame 7.  Time =    10.24 sec
   bad_spare/proof: Output 5 of miter "model/design_aiger" was asserted in frame 5.  Time =    10.54 sec

=========================================== ========================================= ==========================
target                                      bad input                                 result
=========================================== ========================================= ==========================
``mutant-proof-replay-bad``                 one slot left out of ``replay_empty``     asserted in frame 7
``mutant-proof-spare-bad``                  a spare slot given back by a held request asserted in frame 5
``mutant-proof-quiet-hash-bad``             as in run r37                             fails at step 1
``mutant-proof-quiet-tag-bad``              as in run r37                             fails at step 0
``mutant-proof-write-bad``                  as in run r37                             fails at step 0
``mutant-proof-bist-bad``                   as in run r37                             fails at step 1
``mutant-proof-clear-start-bad``            as in run r37                             fails at step 1
``mutant-proof-quiet-bad``                  as in run r37                             fails at step 10
``mutant-proof-clear-sequencer-bad``        as in run r37                             fails at step 50
=========================================== ========================================= ==========================

The two replay bad inputs run ``pdr``, which finds a trace from power-up,
where 1-induction would only report a step that it could not prove. Their
frame varied between runs (7 to 9 for the replay input). After each trace,
SymbiYosys stopped with an error in its trace writer (rc 16), so the failing
assertion is named only by its miter output.

What stays unproved
-------------------

The condition of slice survivor 30 now rests on two parts that are read from
the RTL: the request rule (no request reaches a slice from a reset or a BIST
start to the end of the next clear, and none in the two cycles before a BIST
start, which rests on the sequencer's count of requests outstanding) and the
top's wiring of ``bist_start``, ``clear_start``, ``idle`` and the done signals
between the sequencer, the clamps and the slice ports, which the sequencer
proof models for slice 0 only. Run r36, the last whole ``make signoff``, was
made before these ten steps were added; they ran on their own here.
