Protocol models
===============

The replay and ordering protocol of a slice is checked with two Murphi models
before its RTL is written. ``model/sf_messages.m`` follows the messages between
the hosts, one slice and the memory controller, with each lookup taken as one
step. ``model/sf_pipeline.m`` follows the slice pipeline one clk_core cycle at a
time, with the set, the tracker, the replay queue and the accesses in flight.
Both are checked with rumur. ``make model`` generates each verifier, compiles it
with ``-O2 -mcx16 -pthread``, runs it for at most five minutes on three threads
and fails on any error, counterexample or time-out. It runs outside CI, and its
output stays in ``build/model/``.

Properties
----------

Both models check the same properties.

============== ==================================================================
property       check
============== ==================================================================
inclusion      a line that a host holds is in the set or has a tracker entry whose
               BIRsp has not returned
data           no lookup of a memory request is made while its line has a tracker
               entry, because the host's write-back of a dirty copy is known to
               be in memory only when the BIRsp returns
order          when a result is accepted at ``mc_res``, every earlier request of
               the same stream to the same line already has its result accepted
messages       a result for a request with none outstanding, an eviction without
               a free tracker entry and a held request without a replay slot
               are errors
progress       from every state, a state is reachable in which every request has
               its result, every tracker entry is free and a started sweep is done
deadlock       every state but the final one has a successor (rumur ``stuck``)
wait           in the step in which a BISnp first shows at the arbiter, the wait
               set for each stream equals the BISnp's earlier results then in the
               top
============== ==================================================================

The pipeline model also checks that a finished sweep leaves no valid way. The
order check covers one stream only. Order between the streams is free.

Message model
-------------

Each line belongs to one LD, and that LD's host cache is modeled per line. A
request asks for
a cached state (S and A are not told apart) or for I. The slice has one set and
its tracker, its replay queue, one BISnp output and one result FIFO per stream.
The memory controller accepts results in any interleaving of the streams. A
granted line enters the host cache when its result is accepted, and a BISnp
invalidates the host's copy before its BIRsp is sent. BISnps and BIRsps travel
in any order. A lookup that must evict while the tracker is full waits for a
BIRsp, and a new request that would be held is taken only while a replay slot
is free. Results and BISnps pass to the memory controller and the host as
described under BISnp hold below.

======================== =====
size                     value
======================== =====
lines                    3
ways                     1
tracker entries          2
replay queue entries     3
streams                  2
requests in a run        4
======================== =====

Line 0 is cached and in the set at the start, which saves one request. With
the hold in the top, five requests take the model past five minutes (see
Left out).

Pipeline model
--------------

The pipeline is reduced to five registers: the slice input register (edge 3),
set hash and set interlock (edge 4), SRAM read with tracker match and hold
decision (edge 5), read data and compare (edges 6 and 7 as one stage), and
write-back with victim selection and tracker allocation (edge 8). Each access
carries the copy of the set that it read, and the write-back writes that copy
as changed by the lookup, as the SRAM has no write mask. The result then goes
to the slice's result queue, which stands for edge 9 and the output queue, and
from there into the top. Requests arrive in a spine queue of two entries.

Only the stalls and bypasses of the specification are modeled:

* the set interlock at edge 4, which a held request releases as it leaves for
  the replay queue, and which covers sweeper accesses in both directions;
* the write-back, which takes the bank, so that the read at edge 5 waits one
  cycle;
* the stall at edge 8 while the tracker is full;
* a replay, which takes the input register ahead of a new request;
* the replay flag, which waives the replay-queue and in-pipeline matches but
  not the tracker match;
* the replay-slot reserve (design review R4): a new request is taken only while
  the free replay slots exceed the new requests at edges 3 and 4.

Power-off can start in any cycle. It stops allocation and sends one sweeper
access through the pipeline, which evicts the valid way. When a request and the
sweeper want edge 4 in the same cycle, either can win.

======================== =====
size                     value
======================== =====
lines                    2
sets, ways               1, 1
tracker entries          2
replay queue entries     2
spine queue entries      2
streams                  2
requests in a run        4
======================== =====

One set is enough for every collision on a line, because the set interlock
lets only one lookup of a set be between edge 4 and its write-back.

BISnp hold
----------

Both models hold a BISnp as release 1.1 builds it when ``BISNP_HOLD_IN_TOP``
is 1, which is the default. The result queue and the BISnp output move as
separate steps, in any interleaving with the other rules, and are not tied to
the pipeline model's clock.

Results leave the slice through its one result queue in the order of their
lookups. The top takes the head of the queue while it holds fewer than three of
the slice's results on that stream, and each stream's results are accepted in
order. At allocation a tracker entry takes the number of results in the queue
and counts them down as the top takes them. Every result that the top takes
after them is later, and the entry counts it for its stream, held at 3. An
entry whose earlier results have all entered the top can be loaded into the
output register, or into its skid entry behind the BISnp there, and goes on
counting. In the step in which a BISnp first shows at the arbiter, the top
sets its wait on each stream to the slice's results then in the top less the
later count, or zero. Each result accepted on the stream counts the wait down,
and the arbiter takes the BISnp in a later step once both waits are zero.

The wait check compares the wait with a count that has no register: the
results of the slice on each stream that were not yet accepted when the victim
was chosen, counted down as they are accepted. With ``BISNP_HOLD_IN_TOP`` at 0
a model keeps only that count, results go straight to one queue per stream, and
a BISnp leaves when the count is zero, as the rule in "Tracker, replay and
order" states it.

======================================== =====
size                                     value
======================================== =====
slice results per stream in the top      3
BISnps in the output register and skid   2
later count limit                        3
======================================== =====

Results
-------

The rules of the interface chapter's "Where requests meet" table, and the
tracker match for replays, are constants at the top of each model. With the
constant at 0, a model follows the architecture's "Tracker, replay and order"
section as it stood before that rule. Each rule was switched off alone, with
the hold in the top, and each run gave the result below. Every counterexample
is a bench test. With two threads the count of states explored before a
failure changes from run to run.

========================================= ========= ==================================
rule switched off                         model     first failure, states explored
========================================= ========= ==================================
replays match the tracker                 messages  none (2,854,925 states), and data,
                                                    837,881, with five requests and
                                                    ``BISNP_HOLD_IN_TOP`` at 0
replay keeps its slot to the hold point   pipeline  order, 20,992
BISnp after every earlier result          messages  inclusion, 34,501
BISnp after every earlier result          pipeline  inclusion, 255,842
lookups wait for the sweeper              pipeline  sweep leaves a valid way, 3,959
sweeper waits for lookups                 pipeline  none (2,070,192 states)
all of them                               pipeline  data, 568
========================================= ========= ==================================

The hold was also broken in copies of both models. Each copy gave a
counterexample, shown as the first failure and the states explored.

===================================== ================== ==================
fault                                 messages           pipeline
===================================== ================== ==================
wait of release 1.0, all in the top   wait, 1,142        wait, 11,520
wait set to zero                      wait, 5,955        wait, 9,956
wait set to zero, wait check removed  inclusion, 10,914  inclusion, 229,211
later count held at 2                 wait, 41,153       wait, 37,879
===================================== ================== ==================

With every rule applied and the hold in the top, the last ``make model`` run,
on two threads, gave:

============ ============ ============ ========
model        states       rules fired  time
============ ============ ============ ========
messages     2,854,925    9,933,328    89 s
pipeline     1,862,313    8,167,526    74 s
============ ============ ============ ========

Most of each model's time goes to the progress check, which rumur does on one
thread after the search (about 60 s of each).

Counterexamples as tests
------------------------

In the bench, one set of one way is built by setting the LD's quota to one, so
that each allocation evicts that LD's own line in the set. Lines X, W and Y map
to one set and belong to one LD. X is cached at the start.

BISnp overtakes a grant
  Request A for X on stream 1 hits and is granted. Request B for W on stream 0
  misses and evicts X, and the BISnp for X is queued. With ``mc_res1_ready``
  held low, the BISnp leaves, the host answers, the entry is freed, and A's
  result is then accepted: the host holds X and nothing tracks it. The test
  holds ``mc_res1_ready`` low for 50 cycles after B and checks that no BISnp
  for X leaves before A's result is accepted.

Replay while its line is evicted again
  W on stream 1 evicts X, and Y on stream 0 evicts W. A second W on stream 0
  is held. The host answers the BISnp for X, then sends X twice on stream 0
  (X1, X2), and both are held. The BIRsp for X arrives. X1 replays, misses and
  evicts Y. The BIRsps for Y and W return, and the held W replays and evicts X
  again. X2 must now be held again in its place and be looked up only after
  the second BIRsp for X. Without the tracker match X2 reads memory while the
  host's write-back of X may still be on its way. The test answers the second
  BISnp for X with a write-back and checks that X2's result leaves after that
  BIRsp.

New request passes a replay at the slice input
  W on stream 1 evicts X, and a second W hits. X1 and X2 follow on stream 1.
  X1 reaches the hold decision and is held. An older access to the set (the
  sweeper's, in the trace, with power-off starting in that cycle) keeps X2 at
  edge 4. The BIRsp for X arrives while that access is between its read and
  its write-back, so X1 enters the input register in the cycle in which X2
  passes edge 4. X1 no longer has its slot, no match sees it, and X2's result
  (``DENIED``) leaves before X1's. The test sends X1 and X2 back to back behind
  a lookup to the same set and returns the BIRsp in each of the five cycles
  around X2's edge 4, and checks the order of the two results.

BISnp behind later results
  V, of another LD, is cached in another set of the same slice. With
  ``mc_res1_ready`` held low, a hit on V on stream 1 is granted, and a miss in
  V's set on stream 0 evicts V, whose BISnp then waits at the arbiter for that
  grant. Once the miss's own result is accepted, ``mc_res0_ready`` is held low,
  W on stream 0 evicts X, and two hits on W follow on stream 0. The BISnp for X
  waits in the skid entry while their three results fill the stream's registers
  in the top. When ``mc_res1_ready`` rises, the BISnp for V leaves, and the
  BISnp for X must follow with stream 0 still held. Release 1.0 holds it until
  the three results are accepted, and a later count held at 2 holds it for one
  of them.

Lookup reads a set that the sweeper is emptying
  With X cached, power-off starts. The sweeper reads the set, and in the next
  cycle a request for W to the same set passes edge 4 and reads the set with X
  still valid. The sweeper writes back an empty set and takes a tracker entry
  for X. W gets ``DENIED`` and writes back the copy it read, so X is valid
  again after ``sweep_done``, and is also in the tracker. The test starts
  power-off with one line cached, offers requests to that set in each of the
  first eight cycles of the sweep, and checks that occupancy is zero at
  ``sweep_done`` and that exactly one BISnp was sent.

Decisions
---------

These points were open and were fixed as follows to build the models.

* A request for state I must be the only request of its host in flight for
  that line. The first run of the message model failed on a cached request
  crossing an I request on the other stream: the I lookup invalidated the entry
  and the earlier grant then reached the host. The filter cannot order the
  streams, so this is a rule for the host.
* A queued request becomes ready when the BIRsp of its line frees the entry,
  or at once if it was held only by the queue or pipeline match. It replays
  when it is ready and no older request for its line is queued. Among lines,
  the oldest such request goes first.
* A tracker entry counts as "BISnp outstanding" from its allocation at edge 8
  until its BIRsp, including the cycles in which its BISnp waits for earlier
  results.
* The earlier results that a BISnp waits for are those already written to the
  slice output when its victim was evicted, on both streams. The evicting
  lookup's own result is not among them. The models assume that a result
  accepted at ``mc_res`` reaches the host before a BISnp that leaves later.
* Earlier results already in the top when the victim is chosen count as
  earlier too. The top's wait covers them without a count of their own,
  because on their stream they are older than every later result.
* The slice's result queue is one queue for both streams. The top takes its
  head only while that stream has fewer than three of the slice's results in
  the top, so a stalled stream also stops the other stream's results queued
  behind it.
* When several entries have their earlier results in the top, the order in
  which they are loaded into the output register is free.
* Allocation is enabled or stopped at edge 8. A lookup that writes back after
  power-off has started does not allocate, so a sweeper access that overtook
  an older lookup to its set found no fault at these sizes. The sweeper still
  waits for older lookups, because a sampling point earlier in the pipeline
  would lose that lookup's new line.
* The order of a new request and a sweeper access at edge 4 is free.
* The replay-slot reserve counts new requests at edges 3 and 4 only. A replay
  keeps its own slot until the hold decision, so it needs none.

Left out
--------

The models leave out several sets and banks (so bank conflicts between
different sets are not checked), quotas and occupancy counts, the ``ERR_OWNER``,
``ERR_ADDR`` and configuration paths, LD enables other than the power-off stop,
resets and stray BIRsps (design review R9), power-on, clear and BIST, the
merge of eight slices, and host data values. S and A are one cached state. The
tracker match for replays has a counterexample only in the message model. The
pipeline model at its size has no run with three held lines, which that case
needs, and passes with the match switched off.

With the hold in the top, the message model runs four requests. The replay of
a line that is evicted again needs five, so its counterexample is found only
with ``BISNP_HOLD_IN_TOP`` at 0 and ``REQUESTS`` at 5, which ``make model``
does not run. At five requests with the hold, one run explored 50,817,751
states and found no error, in 2,465 s on two threads, of which about 590 s was
the search.

The hold leaves out the cycle in which the tracker's later count lags a result
taken and its addition at the load, the BISnp word whose first cycle carries
the counts in place of entry bits 3:0, the slice's eight result credits, the
results and BISnps of other slices with the round robins of the merge and the
arbiter, and the resets of the counts.
