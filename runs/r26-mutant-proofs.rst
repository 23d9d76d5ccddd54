r26: proofs of the two survivors recorded as equivalent
=======================================================

Runs r15 to r18 left two survivors of the mutants check that their records
called equivalent to the design without a proof: slice survivor 95 in the
sweeper's reset and top survivor 97 in the tag path's port registers (numbered
94 and 98 in the draws of runs r22 and r23, whose RTL added lines above them). Both are
now proved, on the RTL of commit 9440f41, by ``make mutant-proofs`` (3 min 3 s
on four threads). Each proof compares two copies of the RTL in the build
folder, edited by ``scripts/mutate.py``, which finds every edit by the text
that it changes and stops where that text no longer matches once. No test was
added to the testbench, because neither mutant changes anything that the
testbench can see at the top's ports.

Slice survivor 95
-----------------

The sign-off report names the mutated pin ``u_bist.rst_n``, which is one name
of the slice's reset net. The same net resets ``u_sweep``, and the mutated
netlist of the check changes only the reset multiplexer of ``u_sweep.set``.
In reset, ``set`` therefore takes the value of the sweeper's other branch
instead of 0, and it is unknown after the reset until the next sweep start.

The sweeper loads ``set`` with 0 at every sweep start and reads it only
outside the states IDLE and CLEAR. Its output ``sweep_set`` still differs
after a reset, so ``sf_sweep`` alone is not equal at its ports. The slice reads
``sweep_set`` only while ``sweep_lock`` is high (the set interlock of
``sf_hash``), or with a sweep request, which implies the lock (the bank port
of ``sf_tag``). The proof is split there:

#. ``sf_sweep``, with ``sweep_set`` shown only while ``sweep_lock`` is high,
   is equal with and without the mutant.
#. ``sf_slice`` is equal to the slice with that sweeper, for the original
   sweeper and for the mutant one.

So the mutant changes no output of ``sf_slice`` and no SRAM pin. The only
assumption is that ``rst_n`` is asserted for at least one cycle at the start.
Registers without a reset may power up differently in the two copies, and an
x of the RTL must be matched whatever it holds, except in the slice steps.
These take the flow's own RTL-to-netlist claim, under which the golden's
registers without a reset are chosen after the reset, and its x (a read past
the end of the output queue of ``sf_out``) may take any value.

Top survivor 97
---------------

The mutant drops the write of 0 into ``port_lookup[0]`` when the sweeper is
granted bank 0, so the register keeps its value. It is not equal at the ports
of ``sf_tag``. A lookup read of bank 0, a sweep grant of bank 0 in the next
cycle and a stall in the cycle after that turn off the chip enable of the
sweep's SRAM access (``u_sram0``), so the sweep reads nothing or loses its
invalidating write. The slice passes such a stall whenever its
``alloc_enable`` input is high during a sweep.

No bench run can produce that sequence. A stall needs ``alloc_enable_q`` in
``sf_victim``, which is ``alloc_enable`` one cycle late and 0 in reset. The
sequencer lowers ``alloc_enable`` on the edge that raises ``sweep_start`` and
raises it again only on entering ON, after START_CLOCK has held the slice in
reset with its clock running. The proof therefore takes that rule as its
condition:

#. ``sf_tag``, with its stall input held low in the cycle after a sweep
   grant, is equal with and without the mutant.
#. ``sf_sweep`` requests a bank only after a sweep start since its last
   reset.
#. Read from the RTL, not proved: a sweep grant implies a sweep request
   (``sf_tag``), and a stall in a cycle implies ``alloc_enable`` and
   ``rst_n`` high in the cycle before (``sf_victim``). With step 2 and the
   sequencer's rule, no stall follows a sweep grant in any slice of the top,
   which is the condition of step 1.

The equivalence checker gave no answer on step 1 (after 349 s, and after
99 s on an extract of the 29 port registers alone), because the proof needs an
invariant between registers that differ in reachable states. Yosys and ABC's
``pdr`` proved it instead, from a start with every register at 0 in both
copies, as the sign-off's own mutant proofs start, and with every input free
in every cycle, ``rst_n`` included:

.. code-block:: text

   miter: i/o = 1440/    1  lat = 3684  and =  30914  lev = 47
   Invariant F[4] : 3628 clauses with 0 flops (out of 3684) (cex = 0, ave = 2.13)
   Property proved.  Time =    46.88 sec

Without the condition the same search finds the difference at once
(``Output 0 of miter was asserted in frame 2``).

Results
-------

================ =========== =============================================== ========== ========
step             module      claim                                           result     time
================ =========== =============================================== ========== ========
95, sweeper      sf_sweep    mutant equal, ``sweep_set`` seen under the lock equal      63 s
95, slice        sf_slice    the slice reads ``sweep_set`` under the lock    equal      23 s
95, slice        sf_slice    the same with the mutant sweeper                equal      20 s
97, tag path     sf_tag      mutant equal, no stall after a sweep grant      proved     47 s
97, sweeper      sf_sweep    requests only after a sweep start               equal      20 s
================ =========== =============================================== ========== ========

The times are those of the proofs, with the synthesis check of each
candidate copy. The checker's own result lines are kept in the Tools page,
section Mutant proofs. Each kind of proof was seen to fail on a bad input
from ``tests/cases``:

=========================== ============================================== ==================================
target                      bad input                                      result
=========================== ============================================== ==================================
``mutant-proof-reset-bad``  the sweeper's whole reset stuck off            differs at ``clear_row[0]``, frame 3
``mutant-proof-mask-bad``   ``sweep_set`` seen only with a sweep request   differs at ``req_ready``, frame 28
``mutant-proof-branch-bad`` the sweep branch of the port registers stuck   asserted in frame 1
                            off, under the condition of step 1
=========================== ============================================== ==================================

What was not checked
--------------------

The sequencer's rule and the step through ``sf_victim`` were read from the
RTL, not proved. Proofs of whole slices did not finish: the equivalence
checker gave no answer on ``sf_slice`` even for two unchanged copies (600 s),
and the invariant search none on the slice with the sequencer's rule written
into a copy (600 s). The tag path's proof starts from registers at 0 rather
than from any power-up. The mutants check of the sign-off command still counts
both as survivors, because its own proof stops after about a minute. The bars
are met with both left as survivors (slice 28 of 30 and 17 of 20, top 28 of 30
and 18 of 20).
