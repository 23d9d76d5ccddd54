r35: proofs of the remaining survivors
======================================

After runs r26 and r33, six mutants that survive the sign-off command's
mutants check still had only written reasons: top 8, 31, 92 and 93 and slice
30 and 93. Commit 3c1188c adds a proof for each to ``make mutant-proofs``.
Each variant is a copy of the RTL edited where the text matches
(``tests/mutants``), so the design did not change. A condition that a proof
needs is either proved as a property of its own or listed below as argued.

Proofs
------

=========== ============================================== ==================================
survivor    proof                                          condition
=========== ============================================== ==================================
top 8       ``sf_clamp`` equal with the slice's scan       proved in ``sf_top`` with the
            outputs low (equivalence checker)              slices kept: every clamp sees
                                                           them low (0.02 s)
top 31      ``sf_victim`` equal at its ports when a        both proved: the sweeper gives a
            release is seen only while allocation is off   release only after a start
            or in reset, and its write-back words and      (0.07 s), and the slice only
            tracker entry only while valid (invariant,     while allocation is off (0.04 s,
            48 s); the slice reads those words only while  with the r33 chain as a lemma)
            valid, with either victim selection
            (equivalence checker, twice)
top 92      ``sf_victim`` equal when an invalid victim's   argued: every invalid entry in
            LD field is 0 (equivalence checker)            the SRAMs is all zeros
slice 30    ``sf_tag`` equal at its ports when each        argued: a clear follows a cycle
            SRAM's write data is seen only while it        without BIST that cleared or
            writes (register correspondence)               gave bank 1 no write-back
slice 93    ``sf_slice`` equal at its ports, with the      argued: the sequencer reads
            rest of the slice cut, when ``idle`` is seen   ``idle`` only after the drain
            only if no result waited in the output stage
            a cycle before (invariant, 0.16 s)
top 93      not a kill: the clear writes every step (row   the design's order of steps, a
            and SRAM) at most once, and exactly once in a  lemma of each checker
            clear that runs to its end, for the design
            and for the mutant (k-induction, depth 12)
=========== ============================================== ==================================

Top survivor 93 changes the order in which the clear visits its steps. The
Specification does not define that order and no port shows it, so the proof
of the clear's coverage stands in place of a kill. The ABC ``pdr`` engine
found no invariant for those claims in 600 s, and k-induction proves them
once each checker states its design's order as a lemma.

The invariant script (``scripts/mutant_invariant.sh``) gained ``--ports``,
which compares the two variants at their ports alone, and ``--keep``. It now
fails when the reduced miter is empty, since that means the outputs were lost
rather than proved equal.

The lines below are from a repeat of ``make mutant-proofs`` with two threads
on commit 7f411ce, whose proofs are those of 3c1188c. The whole target, with
the proofs of runs r26 and r33, took 5 min 49 s.

.. code-block:: text

   top8/scan: Property proved.  Time =     0.02 sec
   build/mutants/top31/victim/miter: i/o =  871/    1  lat =  909  and =  24420  lev = 67
   Property proved.  Time =    48.12 sec
   top31/release: Property proved.  Time =     0.07 sec
   top31/stopped: Property proved.  Time =     0.04 sec
   build/mutants/slice30/tag/miter: i/o = 1702/    1  lat = 3683  and =  32767  lev = 47
   Proved by register correspondence: the miter output is constant 0.
   build/mutants/slice93/slice/miter: i/o = 2544/    1  lat =  310  and =   2037  lev = 14
   Property proved.  Time =     0.16 sec
   top93/clear: ##   0:00:00  Temporal induction successful.
   top93/clear_mutant: ##   0:00:00  Temporal induction successful.

Bad inputs
----------

Each new proof was seen to fail on a bad input from ``tests/cases``, in the
same repeat:

=================================== ============================================ ==================================================
target                              bad input                                    result
=================================== ============================================ ==================================================
``mutant-proof-scan-bad``           a slice whose scan outputs follow its scan   ``scan_outputs_low`` fails at frame 0
                                    inputs
``mutant-proof-over-bad``           a quota step of one that leaves the LD over  the miter asserted in frame 3 (19 s)
                                    its quota, under survivor 31's conditions
``mutant-proof-release-bad``        the sweeper's state kept through a reset     ``release_after_start`` fails at step 3
``mutant-proof-stopped-bad``        one slice's victim selection always allowed  ``release_while_stopped`` fails at step 2
                                    to allocate
``mutant-proof-loss-bad``           a gain counted for LD 11 when it replaces    not equivalent, difference at ``alloc_key[15]``
                                    its own line                                 in frame 16
``mutant-proof-clear-data-bad``     bank 1's clear data held without the         the miter asserted in frame 3
                                    zeroing
``mutant-proof-idle-bad``           the output stage not busy while a BISnp      the miter asserted in frame 2
                                    waits in its output register
``mutant-proof-clear-steps-bad``    a clear of one bank only                     ``in_order`` fails at step 5
=================================== ============================================ ==================================================

The bad targets of runs r26 and r33 were repeated after the script changes and
fail as before.

What was not proved
-------------------

- The three conditions marked argued above are read from the RTL. The proofs
  of top 92, slice 30 and slice 93 hold only under them.
- The invariant proofs start with every register at 0, not from any
  power-up state.
- Top survivor 8 is equal at the RTL's ports because the slice RTL ties its
  scan outputs low, since scan is inserted at synthesis. In a netlist with
  scan, the mutant would block chain 2 of slice 5 in test mode. The mutants
  check runs on the RTL, so no test there can see it; the scan shift run of
  the final netlists (``make scan-shift-top``) shifts through every chain but
  is not run on mutants.
