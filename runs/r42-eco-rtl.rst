r42: the release 1.1 RTL and bench
==================================

Release 1.1 holds a BISnp at the top's arbiter for the earlier results of its
slice alone (Specification, BISnp wait in release 1.1). The change stands as
patches in ``eco/`` that ``make eco-src`` applies to copies of ``rtl/``,
``tb/`` and ``tests/``. This run checked the patched RTL before any layout:
the protocol models, the bench with the design review's cases, the power-off
bound and the sign-off command's function checks. The RTL patch is that of
commit 875443b; the bench patch is that of commit 26ec9f2.

Protocol models
---------------

``make model`` with every rule on, three threads, on the models of commit
70449f9 (the slice's one result queue, the top's three results a stream, the
later counts and the assertion that a BISnp's wait equals its earlier results
in the top):

.. code-block:: text

   model sf_messages
           2854925 states, 9933328 rules fired in 104s.
   model sf_pipeline
           1862313 states, 8167526 rules fired in 87s.

Bench
-----

``make eco-bench`` runs ``test=stray`` on the patched sources. It holds
BISnps behind later results of their slice (which fails on release 1.0's RTL),
the cases of review rows U1 to U3 and a check of every tracker entry's later
counts, and prints the wait that the Specification bounds:

.. code-block:: text

   FIGURE bisnp_wait_cycles 6
   FIGURE cycles 15322

Each review case was seen to fail on the RTL with its fault, a one-line edit
in ``tests/cases`` that the targets apply to a copy:

================================ =========================================== =================================================
target                           fault                                       bench
================================ =========================================== =================================================
``eco-bench-fault-present``      the arbiter counts results accepted in the  1 BISnp missing after 40 cycles (step 13 of U1)
                                 cycle before as still in the top
``eco-bench-fault-age``          offered entries loaded by index             6 of 7 BISnps left, the older held behind the
                                                                             newer at stalled port 1 (U2)
``eco-bench-fault-first``        the first cycle found by a rising edge of   the second BISnp taken in its first cycle, with a
                                 ``bisnp_valid``                             wrong BITag and ahead of an earlier result (U3)
================================ =========================================== =================================================

Row U1 names a BISnp with no earlier results. With none, the lagging count
can never pass the later count (at most 3 a stream), so the fault cannot show
there; it shows when the last earlier result is accepted in the cycle just
before the BISnp first appears, and the case steps that release across that
cycle. This is argued from the RTL, not measured.

Power-off bound
---------------

``make power-off-bound BOUND_SOURCE=build/eco/src/ BOUND=build/eco/power_bound``
ran the fifteen power-offs on the patched RTL, and ``make power-off-bound`` on
release 1.0's for comparison (1 min 48 s and 1 min 35 s). Every run met its
bound. The Specification's table (Power domains and sequencing) gives the
fifteen times; the waits are:

============================================ ============ ============
figure                                       release 1.0  release 1.1
============================================ ============ ============
longest BISnp wait at the arbiter (cycles)   9            5
arbiter allowance in the bound (cycles)      11           7
bound, full filter, H = 400                  92,929       76,545
one full slice, random lookups, H = 4        14,137       8,282
one full slice, order run, H = 4             19,478       8,291
one full slice, no lookups, H = 4            6,196        8,255
============================================ ============ ============

Sign-off function checks and mutants
------------------------------------

The sign-off command's lock, design, bench and mutants checks ran on both ECO
configurations (``--only``, four jobs) while the bench grew. With the first
release 1.1 bench, the slice kept mutants 18 (a later count's bit 0 inverted
at load) and 102 (a later-count branch stuck at 0) alive, and the top kept 1,
16, 99 and 102 beside release 1.0's survivors. Each got a case in
``test=stray`` that fails on it, each case was seen to fail on an edit of the
RTL copy that emulates the mutant, and the checks ran again:

======== ===================== ==================== ===========================================
level    all modules           control logic        survivors
======== ===================== ==================== ===========================================
slice    29 of 30 -> 30 of 30  17 of 20 -> 18 of 20 93, 94
top      26 of 30 -> 28 of 30  15 of 20 -> 17 of 20 8, 31, 92, 93, 100
======== ===================== ==================== ===========================================

The survivors left are release 1.0's edits with the proofs of ``make
mutant-proofs``: slice 93 and 94, and top 8, 31, 92 and 93 as in run r35.
Top 100 is release 1.0's top 97 (``port_lookup[0]`` kept on a sweep grant of
bank 0, in slice 3), whose proof ``make mutant-proof-top97`` passes on the
current tree; the other proofs were not run again for this draw. The cases
added for the top:

======== =================================================================================
mutant   case in ``test=stray``
======== =================================================================================
1        slice 7's 36 entries all freed with LD 3, one then held behind six results at a
         stalled port, and a BIRsp with LD 3 to every entry: all 36 dropped and counted
16       five BISnps of slice 7 at a stalled BISnp port, the last in the skid behind an
         earlier result at stalled port 0: exactly four leave when the port opens
99       six BISnps of slice 4 at a stalled BISnp port while stream 1 flows, then port 1
         stalled at steps 0 to 5: all six leave with port 1 stalled
102      slice 2 allocates all 36 entries in turn, each BISnp behind one result at stalled
         port 0: none leaves before the port opens
======== =================================================================================

The case for 99 found the mutant only at steps 1 to 3 of its sweep, so a
change of the RTL's pacing may need a wider sweep. A later draw of the
slice's check on the same patches (run r43) left mutant 111 alive, in the
ECO's logic; the draws differ between runs, so this table does not cover every
mutant that a draw can make.

Not checked here
----------------

The bench's 30 and 12-cycle limits in the new scenarios are its own choices,
BISnps of the sweeper are not checked against earlier results, and streams
that mix both result ports are judged only by the order rule. The models were
cut to four requests to finish within five minutes.
