r37: the clear's order in the slice, proved in part
===================================================

Slice survivor 30 (bank 1's write data held through a clear) is proved equal
at the tag path's ports under one condition (run r35): a clear reaches
``u_tag`` only after a cycle without BIST that either cleared or gave bank 1
no write-back. ``make mutant-proof-clear-order`` tries to prove that condition
in the slice, in the manner of run r33: a property on each module, then the
slice with those properties as lemmas and the rest of the slice cut, then the
sequencer. The RTL did not change.

The slice proof assumes this order at the slice's ports: a reset in the first
cycle, no request from a reset or a BIST start to the end of the next clear, a
BIST start only in the cycle after ``idle`` with no request in that cycle or
the two before it, and a clear start only while closed and after any BIST has
finished.

========================= ============================================== ============================
proof                     claim                                          result (two threads)
========================= ============================================== ============================
``sf_hash``               quiet, with no arrival and no replay offer,    proved, 0.02 s
                          stays quiet; stage 4 implies ``busy``
``sf_tag``                quiet with no stage 4 stays quiet;             proved, 0.02 s
                          ``r7_valid`` implies ``busy``
``sf_victim``             ``write_valid`` implies ``r7_valid``           proved, 0.04 s
``sf_bist``               active only after a start or while active,     proved, 0.02 s
                          never done while active once reset
``sf_sweep``              ``clear_write`` only after ``clear_start`` or  proved, 0.04 s
                          while clearing, never done while clearing
``sf_slice``              the condition of survivor 30, with the five    proved, 0.05 s
                          above and the replay lemma as lemmas, under
                          the port order above
``sf_seq``                slice 0, clocked and reset as the top          proved, 0.59 s
                          connects it, gets the port order above, apart
                          from the request rule
``sf_slice`` (replay)     once reset, no replay offer while the replay   **undecided**: pdr timed
                          queue is empty, and an empty queue with no     out at 600 s
                          stage 4 stays empty (tracker and hash kept)
========================= ============================================== ============================

The target therefore fails (10 min 33 s):

.. code-block:: text

   clear_order/slice: Property proved.  Time =     0.05 sec
   clear_order/sequencer: Property proved.  Time =     0.59 sec
   clear_order/replay: SBY  3:41:02 [build/mutants/clear_order/replay/sby] DONE (TIMEOUT, rc=8)

The replay lemma is false on the tracker alone, where the replay at stage 4 is
a free input. In the slice it needs an invariant that ties the hash's replay
register and stage 4 to the tracker's slot states (a replay in flight names a
valid slot in flight). ``pdr`` found none in 600 s, nor in an earlier run of
1,200 s. Because one proof of the chain is undecided, the target is not part
of ``make mutant-proofs`` and ``make signoff``, and the condition of survivor
30 stays argued.

Bad inputs
----------

Each proof was seen to fail on a bad input from ``tests/cases``:

===================================== ========================================= =======================================
target                                bad input                                 result
===================================== ========================================= =======================================
``mutant-proof-quiet-hash-bad``       hash ``busy`` without its replay register ``quiet_without_arrivals`` fails
``mutant-proof-quiet-tag-bad``        tag path ``busy`` without ``r7_valid``    ``compare_busy`` fails
``mutant-proof-write-bad``            a write-back while stalled                ``write_from_compare`` fails
``mutant-proof-replay-bad``           one slot left out of ``replay_empty``     asserted in frame 9, then SBY ends
                                                                                with ERROR (rc 16) in its trace writer
``mutant-proof-bist-bad``             BIST's flush state kept through a reset   ``active_after_start`` fails at step 1
``mutant-proof-clear-start-bad``      a clear state entered from a sweep        ``clear_after_start`` fails at step 1
``mutant-proof-quiet-bad``            slice ``idle`` without the tag path       ``clear_after_quiet`` fails at step 10
``mutant-proof-clear-sequencer-bad``  a clear started before BIST is done       ``clear_while_closed`` fails at step 50
                                      (reset timer cut to 4 cycles)
===================================== ========================================= =======================================

These targets are not in ``make signoff``, since the proof they guard is not.

What stays unproved
-------------------

- The replay lemma (above).
- The request rule: that no request reaches a slice from a reset or a BIST
  start to the end of the next clear, and none in the two cycles before a
  BIST start. The sequencer waits for its count of requests outstanding to
  reach zero, and that this count covers every queue between the ports and
  the slices is read from the RTL.
- The top's wiring of ``bist_start``, ``clear_start``, ``idle`` and the done
  signals between the sequencer, the clamps and the slice ports is modelled
  in the sequencer proof for slice 0 (``idle`` and the done signals read
  through the clamps' AND gates), not proved through ``sf_top`` as in run
  r33.

Run r39 proved the replay lemma with the invariants that make it inductive,
and the target passes since.
