Specification
=============

Kettledrum-SF is the back-invalidate snoop filter of a multi-logical-device
CXL memory expander. It keeps an inclusive record of every HDM-DB line that a
host caches, for up to 16 logical devices (LDs), and sends a back-invalidate
snoop (BISnp) to the owning host when a line must leave the filter. It takes
two lookups per cycle at 900 MHz on ASAP7. The filter is built from eight
identical slices (``sf_slice``) around a common top (``sf_top``). The slices are
hardened partitions on the switched supply VDD_SF, and the top is on VDD.

Ports, words, registers, the order of results and the behaviour of each reset
are defined in the Interface chapter. The protocol models and their results are
in the Models chapter.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 14

   * - level
     - instances
     - size
     - supply
   * - ``sf_top``
     - one
     - about 24,000 placed instances (run r23: 23,793), ceiling 30,000
     - VDD
   * - ``sf_slice``
     - ``u_slice0`` to ``u_slice7``, written out
     - about 33,000 placed instances (run r22: 33,308), ceiling 50,000, and
       eight SRAMs
     - VDD_SF

The first size estimates were made before any RTL was written, and they were
low. The design was neither cut nor padded to meet them, and the outlines were
set from the placed sizes (see Slice area).

============ ========= ================================= ========== =========
level        estimate  at synthesis                      placed     run
============ ========= ================================= ========== =========
slice        25,000    28,863 cells, 6,374 registers     33,308     r22
top          15,000    16,510 cells, 3,810 registers     23,793     r23
filter       215,000   247,326 in sign-off's count       290,257    r22, r23
============ ========= ================================= ========== =========

Port buffers, the clock tree and timing repair in the layout add the difference
between the synthesized and the placed count, about 4,400 cells in a slice and
7,300 in the top. Sign-off's count over both levels takes the synthesized cells of the top
and of eight slices without buffers and ties. The placed figure for the filter
is 23,793 + 8 x 33,308, and it holds 64 SRAMs besides.

Every SRAM, clock gate, synchronizer and clamp is instantiated through a
wrapper: ``sf_sram`` (``fakeram_256x64`` with its own clock gate),
``sf_clock_gate``, ``sf_sync``, ``sf_reset_sync`` and ``sf_clamp``. The sizing
parameter ``TRACKER_DEPTH`` and every field position are in ``sf_pkg``.

``TRACKER_DEPTH`` stays at 36, because the eviction storm needs it: 34 entries
gave 79 evictions per 1,000 cycles against the target of 80 (run r07). The depth
moves the slice's size little. On one RTL, 48 entries gave 29,869 cells and 36
gave 27,555 (run r01), about 190 cells an entry or 0.6% of a placed slice, so a
smaller tracker would save little and lose throughput. The count of run r07
(29,162 cells at depth 36) is not comparable with run r01's at depth 48,
because the RTL took its timing fixes between the two runs.

Function
--------

A memory request is looked up in exactly one slice, chosen by its address, and
gets one result on the result stream that matches its request stream. A hit for
the owning LD updates the entry. A miss that asks for a cached state takes a way
of its set, evicting a victim when the set is full. The victim's line takes a
tracker entry, and a BISnp is sent to its owning LD. Requests to a line whose
BISnp is outstanding wait in the slice's replay queue until the host's BIRsp
returns. Configuration packets travel in band on either request stream and are
answered by the top. The outcome of every case at the ports is tabled in the
Interface chapter.

Before power-off the sweeper of each slice sends a BISnp for every valid entry,
and after power-up it clears every set. A march test (BIST) of the eight SRAMs
of every slice runs on command.

Entries and sets
----------------

A line is named by a[42:6], so the filter covers 8 TiB of device memory. The
filter tag is a[42:18]. The slice and the set are XOR folds of the line address
with the tag, as given in the Interface chapter. Each field inverts on its own,
consecutive lines go to consecutive slices, and the address of a BISnp is
rebuilt from slice, set and tag.

.. list-table:: Entry
   :header-rows: 1
   :widths: 20 10 40

   * - field
     - bits
     - content
   * - tag
     - 24:0
     - a[42:18]
   * - host state
     - 26:25
     - I, S or A
   * - owning LD
     - 30:27
     - LD-ID
   * - recently used
     - 31
     - set on a lookup that hits or allocates

A slice holds 512 sets of eight ways (4,096 entries), and the filter 32,768.
Eight 32-bit entries make a 256-bit set, stored as four 64-bit words. Set bit 0
selects the bank and set bits [8:1] the row. Way w lies in SRAM 4 x bank + w / 2
(integer division), in the half given by w mod 2.

=========== ===== =====
SRAM        bank  ways
=========== ===== =====
0           0     0, 1
1           0     2, 3
2           0     4, 5
3           0     6, 7
4           1     0, 1
5           1     2, 3
6           1     4, 5
7           1     6, 7
=========== ===== =====

A lookup reads the four SRAMs of its bank in one cycle. The macro has no write
mask, so an update writes whole words, built from the set that the lookup read.

The kit's simulation model of ``fakeram_256x64`` ORs a write into the old word.
Every simulation, and sign-off, uses the project's own model instead. It
replaces the word on a write, starts with unknown contents and drives an unknown
output in any cycle without a read. Read data is therefore captured in the cycle
after its read, and no stall may come between a read and its read-data register.

Each SRAM's clock passes its own ``sf_clock_gate``, enabled by the chip enable
and forced on by ``test_mode``. This is needed because the kit's Liberty charges
1.345 pJ on every clock edge whether the macro is enabled or not, and an ungated
macro would draw 2.55 mW at all times.

Lookup pipeline
---------------

The request is on the input port in cycle 0. The table gives the clock edge of
the register that ends each stage.

==== ===== ===============================================================
edge level stage
==== ===== ===============================================================
1    top   input port register
2    top   ingress decode (configuration or request, LD enable, address
           check, slice select) and spine wire into the slice's request queue
3    slice slice input register, a replay ahead of a new request
4    slice set hash, set interlock, SRAM address and enables
5    slice SRAM access, with the tracker match and hold decision beside it
6    slice read-data registers beside each bank
7    slice way compare, hit way
8    slice victim selection, quota, new entry, write-back started
9    slice slice output register
10   top   clamp, spine wire and result merge into the output port register
==== ===== ===============================================================

The result is valid on the output port in cycle 10. The limit is 12, and the
two spare cycles are kept for a spine stage or a read-data stage if placement
needs one.

The request queue of each slice stands in the spine beside the slice. It has
four entries and takes two writes and one read a cycle. A full queue stalls the
request stream that addresses it.

The set interlock stalls a lookup at edge 4 while an older lookup to the same
set has not written back, or has not yet left for the replay queue. Accesses of
the sweeper (drain and clear) take part in the interlock in both directions, so
a lookup never writes back a set that the sweeper has since read, and the
sweeper never reads a set with a lookup's write-back pending. There is no data
bypass. A write-back wins its bank over a read, which then waits one cycle.

Tracker, replay and order
-------------------------

The tracker holds ``TRACKER_DEPTH`` entries (36). An entry holds the victim's
line, its owning LD and whether its BISnp has left. Its index is the entry field
of the BITag, whose six bits allow up to 64 entries. When the tracker is full, a
lookup that needs an entry stalls at edge 8 until a BIRsp frees one.

The hold decision is made at edge 5, in one cycle, against three sources:

.. list-table::
   :header-rows: 1
   :widths: 50 18 18

   * - source of a match
     - new request
     - replay
   * - tracker entry whose BISnp is outstanding
     - held
     - held
   * - request waiting in the replay queue (16 entries)
     - held
     - not matched
   * - replayed request ahead of its write-back in the pipeline
     - held
     - not matched

Held requests wait in the replay queue in arrival order. A held request
releases the set interlock as it leaves for the queue. A BIRsp frees its
tracker entry at once, and the requests for that line then replay in order,
ahead of new requests, each with a replay flag. The flag waives only the queue
and pipeline matches. A replay keeps its queue slot until it has passed the hold
decision, and the next replay for the same line waits until then. If the line
was evicted again in the meantime, the replay meets the new tracker entry, is
held again and keeps its place in the queue.

The slice takes a new request only while its free replay slots outnumber the
requests between its input register and the hold decision. A held request
therefore always finds a slot, and replays always reach the input register.

A BIRsp is never refused while clk_core logic is out of reset. The cases in
which it is dropped and counted are listed in the Interface chapter. After a
clk_core reset no tracker entry is allocated for 1,024 cycles, and a BIRsp for
a BISnp sent before the reset arrives within that time (Interface, Host
obligations), so a late BIRsp finds its entry free and is dropped.

A victim's BISnp leaves the top only after every earlier result of its slice
has been accepted at a result port. Otherwise a BISnp could pass a waiting
result that grants the same line, and the host would answer for a line it does
not yet hold.

Results for one line leave a stream in the order of their requests. Order
between the two streams is free, even for one line. When both streams present
a request to the same line in the same cycle, stream 0 is looked up first.
Results for different lines leave in any order and are matched by CXL tag.

An LD whose occupancy in the slice has reached its quota evicts one of its own
lines in the set. If it holds none there, the normal victim is taken and its
count passes the quota. An LD's enable controls allocation only. Lookups, holds
and releases go on for every LD while the slices are on.

BISnp wait in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 holds a BISnp in ``sf_bisnp_arb`` until every result of its slice
that is in the top when the BISnp first appears there has been accepted at a
result port. The slice offers a BISnp only after its earlier results have
entered the top, but the BISnp can first appear many cycles later: it waits in
the tracker for its turn, and behind the slice's previous BISnp in the output
register and its skid entry. Results of later lookups enter the top meanwhile
and are counted against it. Release 1.1 changes this by an ECO so that a BISnp
waits for its earlier results alone, which are the results already in the
slice's result queue when its victim was chosen (Interface, Host obligations).
The rule seen at the ports is unchanged.

The top cannot tell earlier from later results with the slice's ports as they
are. Neither the result word nor the BISnp word carries any order between the
two, and the moment a victim is chosen is known only inside the slice. The
change therefore covers both levels, and the slice passes the top a count of
the later results. Three other schemes were set aside:

* Holding a slice's later results until its BISnp reaches the port makes
  results wait for the BISnp port. With ``s2m_bisnp_ready`` low, results would
  then stop long before the tracker is full, which release 1.0 never does.
* A count field in the slice's BISnp word changes the slice's pins, the top's
  wiring to them, and the clamps and isolation list of the slice outputs.
* A mark in a spare bit of the slice's result word cannot tell which of several
  waiting BISnps a result follows, because several entries can pass their
  earlier results before the first of them reaches the port.

At allocation an entry's ``entry_ahead`` takes the results already in the
slice's result queue, less the one whose take is counted in that cycle. A
result written in the allocating cycle is later: it is the allocating lookup's
own, or beside a sweeper's allocation another lookup's. Each tracker entry
keeps counting in ``entry_ahead`` after its earlier results have gone. While a
new flag ``entry_gone`` is clear, the four bits count the earlier results down
as before. Once they reach zero, every result that the top
takes from the slice is a later one, and the same bits count it: bits 1:0 for
stream 0 and bits 3:2 for stream 1, each held at 3 once it gets there. The
flag is set with the first later result, and is cleared when the entry is
allocated. An entry is offered for its BISnp when it is pending and its earlier
count is zero or its flag is set.

Offered entries are loaded oldest first. An older entry has counted every
later result that a newer one has, and more unless both counts are full, so
the offered entry with the largest sum of its two counts is the oldest, and
ties go to the lowest index. A newer BISnp then never stands in front of an
older one, which would make the older wait for results that are later for it.
When both counts are full (3 each), the newer BISnp waits for nothing, because
the top holds no more than 3 results of the slice on a stream. The oldest
entries are found a cycle ahead and registered, and the entry chosen among them
is registered too and held until it is loaded, so that neither the age
comparison nor the output's skid flag lies on the path of the choice. An entry
offered since the age was found is newer than every entry found, so it cannot
be passed over.

``sf_out`` carries the two counts with the BISnp in its output register and
skid entry, and adds each result taken until the BISnp first shows at the port.
The tracker's count lags the result taken a cycle earlier and the one taken in
the load cycle, and both are added when the BISnp is loaded. In its first cycle
at the port, the BISnp word carries the counts in place of entry bits 3:0, and
a new flag ``bisnp_first`` selects them. From the second cycle the word is
whole. A BISnp's first cycle is a cycle in which ``bisnp_valid`` is high and in
the cycle before it was low or the BISnp then present was taken. The slice sets
``bisnp_first`` in exactly those cycles, and the arbiter finds them with its
registered ``waiting`` flag, so two BISnps back to back each have a first cycle.

In that first cycle ``sf_bisnp_arb`` sets, for each stream, the results that
the BISnp must wait for to the slice's results then in the top less the later
count, or zero. The results then in the top are those counted in ``in_top``
less the ones accepted in the cycle before, which ``in_top`` takes off only in
the next cycle. The arbiter never takes a BISnp in its first cycle, but it may
grant it then, so that the BISnp can be taken in its second cycle. A grant that
the BISnp cannot use then passes to another slice in the next cycle, once in
each BISnp's life. The later
results are the newest of the slice's results on a stream, and one slice's
results on one stream leave in order, so the oldest of them are exactly the
earlier ones. A slice's results on one stream occupy at most three registers of
the top (the merge's holding register, the port register and its skid entry),
so a count held at 3 still covers every later result that the top holds. A
result taken in the BISnp's first cycle is later, and the top counts it in the
next cycle.

A BISnp taken while the arbiter's staging register and skid entry are empty,
and the port register is empty or leaving, goes straight to the port register,
with a[8:6] rebuilt from the slice and the tag in that cycle. Otherwise it
waits in the staging register as before, so BISnps leave the port in the order
in which they were taken.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - behaviour
   * - ``rst_core_n``
     - Clears the tracker, ``sf_out``, the top's counts and the arbiter.
   * - slice reset by the sequencer
     - Comes only after the drain, with no result of the slice in the top. It
       clears the entry states, ``bisnp_first`` and the output and skid valid
       flags. The counts and ``entry_gone`` have no reset and are written at
       allocation and at load.
   * - ``rst_pm_n``
     - No effect on either count.
   * - power-off sweep
     - The sweeper's entries count as a lookup's do. Lookups during the sweep
       become later results of the sweep's BISnps once their earlier results
       have gone, and no longer hold them.
   * - slices off, clamps closed
     - A closed clamp holds ``bisnp_valid`` low, so no BISnp first appears.
   * - BIST
     - Starts only with every tracker empty, and answers come from the top,
       so no entry counts.
   * - one result port stalled
     - A slice's results leave through one queue, so a result waiting for
       the stalled port holds that slice's later results on the other stream
       behind it. Those that entered the top before it are counted as later
       up to 3 and do not hold the BISnp, which waits for its earlier results
       alone.
   * - BISnp port stalled
     - Entries keep counting, held at 3. Results never wait for a BISnp
       while tracker entries are free.

The first cycle costs one cycle a BISnp at the slice boundary, so a slice
passes at most one BISnp every two cycles. The port still takes one a cycle
from all slices, so the pace changes only where one slice sweeps alone with a
fast host: a full slice then needs at least 8,192 cycles for its 4,096 BISnps.
In the power-off bound, the BISnp's wait at the arbiter now starts no sooner
than 5 cycles after its last earlier result entered the top (one cycle for the
slice to count it, one for the age, one for the registered choice, one for the
load and one in the output register), and its first cycle is never a take.

The README's goal for release 1.1 is that a BISnp leaves at most 6 cycles after
its last earlier result is accepted. It is longest when earlier results are
still in the slice's queue as the victim is chosen: the last of them reaches
its port sooner than the BISnp that follows it. From the cycle the entry's
earlier count reaches zero, the BISnp takes the age, the choice, the load into
the output register, its first cycle at the arbiter, in which it is granted,
its take in the second cycle, and the port register. Test=stray measures 6
cycles there, on either stream, with the own result on either stream, stalled
or open, and 3 cycles while every earlier result is already in the top when
the victim is chosen.

The ECO adds 36
flags to the tracker and ten registers to ``sf_out`` (two counts of four bits,
``bisnp_first`` and the stream of the result last taken), the oldest-first
choice with its 36 registers to the tracker's BISnp pick, and changes the
arbiter's logic only.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 18 22 50

   * - unit
     - module
     - function
   * - ingress
     - ``sf_ingress`` (two)
     - port registers, configuration decode, address check, slice select
   * - distribution
     - ``sf_dist``
     - per-slice request queues in the spine, stream stall on a full queue
   * - configuration
     - ``sf_cfg``
     - quota and enable registers, BIST command, occupancy gather, status
       and counters
   * - result merge
     - ``sf_merge``
     - eight slices, untracked answers and configuration results into two
       result streams, round robin per stream
   * - BISnp arbiter
     - ``sf_bisnp_arb``
     - eight slices into one BISnp stream, round robin, behind earlier results
   * - BIRsp router
     - ``sf_birsp_route``
     - routes by BITag[8:6]
   * - power sequencer
     - ``sf_seq``
     - clk_core side of the power handshake, drain, clamps, slice clock gates
       and resets, clear, BIST, in-flight count
   * - power-manager interface
     - ``sf_pm_if``
     - clk_pm handshake registers and synchronizers
   * - clamps
     - ``sf_clamp`` (one per slice)
     - an AND or OR gate on VDD for every slice output

Slice units
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 14 54

   * - unit
     - module
     - function
   * - set-hash input pipeline
     - ``sf_hash``
     - input register, set hash, set interlock, bank arbitration, replay entry
   * - tag path
     - ``sf_tag``
     - eight ``sf_sram``, bank read, read-data registers, 8-way compare
   * - victim selection
     - ``sf_victim``
     - invalid way first, then not recently used, occupancy counters and
       quotas, write-back words
   * - back-invalidate tracker
     - ``sf_tracker``
     - tracker entries, hold match, BISnp send, BIRsp release, replay queue
   * - sweeper
     - ``sf_sweep``
     - drain before power-off, clear after power-up and after BIST
   * - SRAM BIST
     - ``sf_bist``
     - march test of the eight SRAMs, a pass or fail for each
   * - output
     - ``sf_out``
     - result and BISnp output registers and queues

Clocks, resets and modes
------------------------

============ ======== ========================================================
clock        period   clocks
============ ======== ========================================================
clk_core     1.111 ns the top, and each slice through its own ``sf_clock_gate``
                      in the top
clk_pm       10 ns    ``sf_pm_if`` only, asynchronous to clk_core
============ ======== ========================================================

Clock uncertainty is 33 ps for setup and 8 ps for hold. The only crossing
between the clocks is the power handshake, a level request and a level
acknowledgement, each through ``sf_sync``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 46

   * - reset
     - synchronized to
     - effect
   * - ``rst_core_n``
     - clk_core (``sf_reset_sync``)
     - clears the whole filter, and the sequencer starts from off
   * - ``rst_pm_n``
     - clk_pm, and clk_core through a second ``sf_reset_sync``
     - resets ``sf_pm_if`` except the acknowledgement's synchronizer and
       output register; the sequencer keeps its last request level until the
       request has been sampled once after the release
   * - slice ``rst_n``
     - synchronous, from ``sf_seq``
     - held while a slice is off and at the start of power-on

The acknowledgement path is kept out of ``rst_pm_n`` because a reset value of 0
with the request low would signal power-off complete in the middle of a drain.
In scan shift the reset synchronizers are bypassed, so the reset inputs drive
the flops directly.

.. list-table::
   :header-rows: 1
   :widths: 14 50 24

   * - mode
     - case analysis in sign-off
     - clocks
   * - func
     - test_mode 0, scan_en 0
     - clk_core 1.111 ns, clk_pm 10 ns
   * - slices_off
     - as func, clamps closed, slice clock gates off (top only)
     - as func
   * - shift
     - test_mode 1, scan_en 1
     - both 10 ns
   * - bist
     - as func, and at the slice BIST owns the SRAM ports
     - as func

The flow's own SDC leaves ``test_mode``, ``scan_en`` and the clock-gate enables
free. OpenSTA passes no clock edge through an ICG whose enable is held at 1, so
setting them in the flow would leave the gated registers and the slice boundary
untimed. The clamp enables and the slice clock-gate enables switch in every
power sequence, so func and bist leave them free too, and their paths and the
clock-gating checks are timed there. Only slices_off holds them, at the values
of the steady off state.

Power domains and sequencing
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 64

   * - domain
     - supply
     - contents
   * - top
     - VDD
     - ``sf_top`` with the clamps, the request queues, the slice clock gates,
       the sequencer and ``sf_pm_if``
   * - slices
     - VDD_SF
     - ``u_slice0`` to ``u_slice7`` with their SRAMs

VSS is common. VDD_SF is switched at the board regulator, so the design has no
switch cell. Both domains run at the same voltage, so there are no level
shifters, and no state is retained while the slices are off. The UPF describes
both domains and names the clamps as the isolation of every slice output. A
closed clamp drives the value that its output holds in slice reset, so opening
the clamps after the reset changes nothing at the top.

=========== ===== ====== ===================================================
state       VDD   VDD_SF requests answered by
=========== ===== ====== ===================================================
on          on    on     the slices
slices off  on    off    the top (``UNTRACKED``)
off         off   off    none
=========== ===== ====== ===================================================

The sequencer finishes a running sequence (power-on, clear, BIST, power-off)
before it acts on a new level of the request. Its steps are as follows.

Power-off, when the request falls with the slices on:

#. Allocation stops and every sweeper starts (``sweep_start``). Traffic goes
   on.
#. Every slice reports ``sweep_done``, with its tracker and replay queue empty.
#. Both request ports are held not ready until the in-flight count (requests
   sent to the slices less their results accepted at the result ports) is zero.
#. New requests go to the top's untracked answer, the clamps close, the slice
   clock gates stop and the slice reset is asserted.
#. The request ports reopen and the acknowledgement falls.

Power-on, when the request rises with the slices off:

#. The slice clock gates open with the slice reset held for at least 16
   cycles.
#. The slice reset is released, and the clamps open once the slice outputs
   hold their reset values.
#. Every slice clears its sets (``clear_start``, 2,048 cycles). The eight
   SRAMs take turns at each row, so that one SRAM is written in a cycle.
#. Both request ports are held not ready until every untracked answer has been
   accepted at a result port.
#. Requests return to the slices and the acknowledgement rises.

BIST, on a configuration write with the slices steadily on, every LD disabled
and zero occupancy:

#. Both request ports are held not ready until the in-flight count is zero.
#. Occupancy and every tracker are checked again (``occupancy_nonzero``,
   ``idle``). If either is not clear, BIST is refused and the ports reopen.
#. Requests go to the top's untracked answer and the ports reopen.
#. The march runs in every slice, and then the clear. The eight SRAMs take
   turns at each row, so the march takes 20,480 cycles.
#. Both request ports are held not ready until every untracked answer has been
   accepted, and requests return to the slices.

The hold in the last step of power-on and of BIST keeps a waiting untracked
answer from being overtaken by a slice result for the same line. The hold in
the first step of BIST keeps a request already inside a slice from writing an
entry that the march then destroys.

The acknowledgement follows within these bounds, with ``s2m_bisnp_ready`` and
both ``mc_res*_ready`` held high:

.. list-table::
   :header-rows: 1
   :widths: 18 72

   * - sequence
     - bound from the request edge to the acknowledgement edge
   * - power-on
     - 2,304 clk_core cycles and 4 clk_pm cycles, and no earlier than 1,024
       clk_core cycles after a clk_core reset ends
   * - power-off
     - max(N + 12V + H + 100, ceil(V / 36) x (H + 112) + 720) + V + 6,376
       clk_core cycles and 4 clk_pm cycles, where V is the largest count of
       valid entries in one slice and N the count in all slices when the
       request falls, and H is the host's longest BIRsp delay in cycles

All eight slices share the one BISnp port, which sends one BISnp a cycle, so
with a fast host the port sets the pace. Lookups during the sweep slow it
further, because no BISnp leaves ahead of an earlier result of its own slice.
With a slow host the 36 tracker entries of the fullest slice set the pace
instead. The sweeper's own cycles are added in full, because they overlap these
waits only in part. Each term has its reason in the RTL:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - term
     - cycles
     - reason
   * - result at the head of the merge
     - 10
     - A result waits in its slice's holding register (``sf_merge``) until
       the round-robin grant of its result port (``sf_result_port``) reaches
       it. Each port has ten sources (eight slices, the top's answers and
       configuration), and its skid entry stays empty while ``mc_res*_ready``
       is high.
   * - entry's wait in the slice
     - 90
     - A tracker entry offers its BISnp only when the results pending in its
       slice at allocation have been taken by the top (``entry_ahead`` in
       ``sf_tracker``). These are at most 8, the result credits of
       ``sf_hash``, and they follow the one in the holding register through
       the head of the merge.
   * - BISnp's wait at the arbiter
     - 11
     - A BISnp new at ``sf_bisnp_arb`` waits for every result of its slice
       then in the top (``in_top``). The last of them entered a cycle earlier,
       so it is taken within 9 more cycles, and the port counts it as left 2
       cycles after that.
   * - BISnp term
     - N + 12V + 90 + H + 10
     - The port sends N BISnps. Each BISnp of the fullest slice adds its
       arbiter wait and one cycle for the registered round-robin grant, its
       first entry waits in the slice, and the last BIRsp returns H + 10
       cycles after its BISnp.
   * - tracker term
     - ceil(V / 36) x (H + 112) + 720
     - An entry is allocated again after its wait in the slice, its arbiter
       wait and grant, and H + 10 cycles for the BISnp and the BIRsp. The
       first round of every slice waits up to 288 cycles at the port, and up
       to 36 x 12 behind its own slice's arbiter waits.
   * - set interlock
     - 4
     - One lookup to the sweeper's next set can stand in stages 4 to 7 when
       the sweeper moves to it. ``sf_hash`` keeps one lookup a set in the
       pipeline and the sweeper's lock stops the rest, and no stall occurs
       during the sweep because allocation is stopped.
   * - bank lost before the read
     - 4
     - Every lookup that asks for a cached state claims its bank in stage 7,
       4 cycles after its read, even when it is then denied (``sf_victim``),
       and the claim beats the sweeper (``sf_tag``). Once the sweeper requests
       the bank no lookup reads it, so at most the 4 lookups issued before
       can claim it. This includes the case where the sweeper waited on the
       interlock behind a lookup that claims no bank (a miss asking for state
       I, or a hit of another LD), because it does not request the bank while
       it waits.
   * - bank lost before the write-back
     - 1
     - Lookups to the bank issue while the sweeper reads and captures the
       set, and their claims fall after its write-back. Only a lookup issued
       in the cycle before a read granted at once claims the bank in the
       write-back's first cycle.
   * - sweeper term
     - 11 x 512 + occupied sets + V
     - An empty set visit is 3 cycles, 4 on the interlock and 4 lost before
       the read. An occupied set adds 1 for its write-back, whose lost cycle
       excludes any lost before the read, and each valid entry adds 1 for its
       tracker entry.
   * - sequencer and drain
     - 232
     - The sequencer's own steps take under 32 cycles. When the request ports
       are held, one slice has at most 20 requests in flight (2 in each
       ingress, 4 in its spine queue, 2 at its set-hash input, 8 credited in
       its pipeline, 2 past its output register), and their results leave its
       holding register one at a time, each within 10 cycles.

With every set occupied the sweeper term and the constant give V + 6,376. A
full filter (V = 4,096, N = 32,768) gives 92,892 cycles (about 103 us) with
H = 400 and 92,496 cycles with H = 4, where the BISnp term is the larger. The
tracker term is the larger above H = 606 for a full filter, and above H = 352
with one full slice.

When the request ports are idle, ``s2m_bisnp_ready`` is high and only one
slice holds valid entries, too few to fill its tracker, neither the BISnp port
nor the tracker holds the sweeper back. The acknowledgement then falls within
that slice's sweeper cycles, plus H + 10 cycles for the BIRsp of its last
entry, 128 cycles and 4 clk_pm cycles. With one line in every other set of one
slice and H = 40, this is 3 x 512 + 256 + 256 + 50 + 128 = 2,226 clk_core
cycles and 4 clk_pm cycles, which the testbench's power run checks.

``make power-off-bound`` fills the filter and measures the power-off time
against this bound, first with the request ports idle during the sweep and
then with lookups offered on both ports from the start of the sweep until the
acknowledgement falls. Random lookups go to any slice and set, hit a filled
line three times in four, and ask for any state on a miss. Aimed lookups ask
for state A in the set after the one that the sweeper of their slice is
visiting, or in another set of that set's bank, so that the sweeper finds its
next set still in the pipeline and its bank claimed by write-backs. Order
lookups are misses asking for state A. Stream 0 turns through every slice and
stream 1 through every slice but slice 0, so that slice 0's results wait at
result port 0 behind the other slices' results while its BISnps wait for them.
The figures come from ``make power-off-bound`` in run r32.

===================== =========================== ====== ====== ===== ========== ========
fill                  lookups                     V      N      H     measured   bound
===================== =========================== ====== ====== ===== ========== ========
every slice full      none                        4,096  32,768 4     32,824     92,533
every slice full      none                        4,096  32,768 400   47,122     92,929
every slice full      none                        4,096  32,768 607   70,719     93,195
one slice full        none                        4,096  4,096  4     6,196      63,861
one line in every set none                        512    4,096  4     4,155      17,269
every slice full      random                      4,096  32,768 4     32,887     92,533
every slice full      random                      4,096  32,768 400   48,867     92,929
every slice full      aimed at slice 0            4,096  32,768 4     32,860     92,533
every slice full      aimed at each slice in turn 4,096  32,768 400   47,374     92,929
one slice full        random                      4,096  4,096  4     14,137     63,861
one slice full        aimed at slice 3 (empty)    4,096  4,096  4     6,232      63,861
one line in every set aimed at slice 3            512    4,096  4     4,191      17,269
one slice full        order                       4,096  4,096  4     19,478     63,861
one slice full        order                       4,096  4,096  400   47,545     69,597
every slice full      order                       4,096  32,768 4     32,851     92,533
===================== =========================== ====== ====== ===== ========== ========

The measured and bound figures count the 4 clk_pm cycles as 37 clk_core
cycles. At H = 607 the tracker term of a full filter first exceeds its BISnp
term. The lookups' addresses come from ``$random`` with a seed, whose sequence
differs between simulators, so a build of these runs with Verilator offers
other lookups. It measures 13,966 cycles for one full slice with random
lookups, 10,423 with order lookups and H = 4, 47,482 with order lookups and
H = 400, and 70,710 for H = 607, all within the bound. The smallest margin of
any run is 24% (H = 607).

The testbench follows every sweeper's state and measures each set visit: the
cycles on the set interlock, the bank cycles lost in a row before the read and
before the write-back, and the visit's own cycles, which leave out the waits
for a free tracker entry. It also measures the waits behind earlier results:
how long a tracker entry waits for the results ahead of it in its slice, and
how long a BISnp waits at the arbiter. The largest figures of any slice are:

============================ ========= ======= =========== ========= =============== ========= =========
lookups and fill             interlock lost    lost before empty set occupied set    entry's   BISnp's
                             wait      before  write-back  visit     visit beyond    wait in   wait at
                                       read                          its entries     the slice arbiter
============================ ========= ======= =========== ========= =============== ========= =========
allowance                    4         4       1           11        12              90        11
none, every fill             0         0       0           3         4               0         0
random, every slice full     0 and 4   3 and 4 1           \-        7 and 8         38 and 47 9
aimed, every slice full      4         3 and 2 1           \-        10 and 9        3 and 30  2 and 8
random, one slice full       4         4       1           7         8               45        9
aimed at the empty slice 3   4         3       0           10        4               0         0
aimed, one line in every set 4         3       1           \-        10              3         2
order, one slice full        4         2       1           7         5               15 and 17 9
order, every slice full      4         4       1           \-        10              31        9
============================ ========= ======= =========== ========= =============== ========= =========

Where a row stands for two runs, its figures are given for H = 4 and H = 400
in that order. Every figure is within its allowance, and every run passes. An
empty set of 11 cycles and an occupied set 12 cycles beyond its entries need
4 lookups to the sweeper's bank behind an interlocking lookup that claims no
bank, which no run reached. In the order run with one full slice and H = 4,
slice 0's BISnps waited 15,279 cycles in all at the arbiter, 3.7 cycles a
BISnp against the 11 allowed, and its sweeper waited 12,977 cycles for a free
tracker entry.

The earlier bound, max(N + H + 10, ceil(V / 36) x (H + 10) + 288) + V +
5,760, took the tracker entry's life to be H + 10, and allowed 5 cycles on
the interlock, 1 lost bank cycle in a row, 9 cycles for an empty set and 11
beyond its entries for an occupied set. With one slice full and random
lookups the power-off took 14,137 cycles against its 14,003 (13,966 in a
build of the same run with Verilator). The sweeper's own cycles stayed within
the term for them, but it waited 7,669 cycles for a free tracker entry,
because every BISnp waited for earlier results of its slice, so an entry
outlived H + 10 cycles. Runs with lookups also lost 4 bank cycles in a row
before a read and took 10 cycles for an empty set. The bound and the
allowances above were corrected for these findings from the RTL.

In release 1.1 a BISnp waits at the arbiter for its earlier results alone
(BISnp wait in release 1.1). The last of them entered the top at least 5
cycles before the BISnp first shows there, so it is taken within 5 more cycles
and counted as left 2 cycles after that, and the allowance for the arbiter
wait falls from 11 to 7 cycles. The first cycle, which is never a take, lies
within those 7. The BISnp term becomes N + 8V + 90 + H + 10 and the tracker
term ceil(V / 36) x (H + 108) + 576, so the power-off bound is

    max(N + 8V + H + 100, ceil(V / 36) x (H + 108) + 576) + V + 6,376

clk_core cycles and 4 clk_pm cycles. A full filter gives 76,545 cycles with
H = 400 (92,929 in release 1.0), and the tracker term is the larger above
H = 466. ``make power-off-bound`` runs the same fifteen power-offs on the
patched RTL with this bound and allowance (run r42):

===================== =========================== ====== ============ ============
fill                  lookups                     H      release 1.0  release 1.1
===================== =========================== ====== ============ ============
every slice full      none                        4      32,824       32,833
every slice full      none                        400    47,122       47,347
every slice full      none                        607    70,719       70,953
one slice full        none                        4      6,196        8,255
one line in every set none                        4      4,155        4,155
every slice full      random                      4      32,887       32,887
every slice full      random                      400    48,867       48,696
every slice full      aimed at slice 0            4      32,860       32,860
every slice full      aimed at each slice in turn 400    47,374       47,545
one slice full        random                      4      14,137       8,282
one slice full        aimed at slice 3 (empty)    4      6,232        8,282
one line in every set aimed at slice 3            4      4,191        4,182
one slice full        order                       4      19,478       8,291
one slice full        order                       400    47,545       47,455
every slice full      order                       4      32,851       32,851
===================== =========================== ====== ============ ============

Every run meets the new bound (the smallest margin is 23%, at H = 607), and no
BISnp waited more than 5 cycles at the arbiter. Where one slice sweeps alone,
release 1.1 pays a cycle a BISnp at the slice boundary, so the sweep without
lookups takes 8,255 cycles where release 1.0 took 6,196. With lookups the
later results no longer hold the sweep's BISnps, and one full slice powers off
in about 8,290 cycles where it took 14,137 and 19,478.

The top's floorplan reads the UPF through the router's reader before the rows
are made. The reader makes VDD, VDD_SF and VSS with their ports, joins the
supply pins of every cell as the domains say, and keeps the isolation
strategies. The floorplan stops on any name that the netlist lacks: a domain or
strategy element, a strategy's domain, a strategy named for its cells, a supply
net or pin, the design top, and each control signal. The controls are given as
the flat netlist names them (``u_clamp3.u_open/Y`` for slice 3, ``test_mode``
for the scan outputs), because the RTL's net ``u_clamp3/open`` does not survive
synthesis. The reader does not serve the following:

.. list-table::
   :header-rows: 1
   :widths: 22 42 26

   * - UPF
     - not served
     - stands for it
   * - ``create_power_domain``
     - no area for the slice domain, which spans two rows while the reader
       takes one rectangle a domain, and no region for the top domain
     - the floorplan draws the supply regions of the grid (both slice rows and
       the spine)
   * - ``set_isolation``, ``use_interface_cell``
     - the clamps are plain kit AND2 cells, which the reader takes for no
       isolation, so it finds all 840 slice outputs unisolated and inserts
       nothing
     - the clamp check (``make check-clamps``) on the netlist
   * - the slice's own UPF
     - read by no tool
     - the slice is one domain

Floorplan
---------

Coordinates are in um from the lower-left corner of the die. Slices sit in two
mirrored rows of four on either side of a horizontal spine that holds the top
logic. The slice abstract has its pin edge at the bottom, so the upper row is
placed R0 and the lower row MX, and every pin edge faces the spine.

.. figure:: images/sf_slice_routed.png
   :width: 40%

   The routed slice of release 1.0 (``make picture-slice-routed``, run r27): the
   SRAM banks at the far edge, the pins on the spine edge.

============= ====== ================== ===================
region        orient x (um)             y (um)
============= ====== ================== ===================
die                  0 to 500.418       0 to 419.310
lower row     MX     7.344 to 493.074   4.590 to 184.680
spine                0 to 500.418       184.680 to 234.672
upper row     R0     7.344 to 493.074   234.672 to 414.762
============= ====== ================== ===================

============= ========================= ====================
instance      row                       x (um)
============= ========================= ====================
``u_slice0``  lower                     7.344 to 119.826
``u_slice1``  lower                     131.760 to 244.242
``u_slice2``  lower                     256.176 to 368.658
``u_slice3``  lower                     380.592 to 493.074
``u_slice4``  upper                     7.344 to 119.826
``u_slice5``  upper                     131.760 to 244.242
``u_slice6``  upper                     256.176 to 368.658
``u_slice7``  upper                     380.592 to 493.074
============= ========================= ====================

The slice's outline grew from the first 105 x 168 um to 112.482 x 180.090 um
once the routed cell area was known (see Slice area), so the die is 500.418 x
419.310 um (209,830 um2, run r23) rather than the first 470 x 395 um. Slice
origins lie on a 0.432 um grid so that the abstract's pins land on the top's
tracks, and the channels are 11.934 um.

Request, BISnp, BIRsp, power-manager, clock, reset and test pins are on the west
end of the spine, and result pins on the east end beside the merge. The BISnp
arbiter and the ingress stand at the west end. Each slice's clamps, clock gate
and request queue stand in the spine at its pin edge.

Inside a slice, a 12 x 12 um corner at the west end of the pin edge carries a
placement blockage and M1 to M4 routing blockages for the rail's ESD power
clamp. No pin is placed along it. The SRAMs stand in the 86 um away from the
pin edge as two banks of 2 x 2 macros, bank 0 to the west. The two columns of a
bank face a channel of about 14 um that holds the bank's address, write-data
and read-data registers. The west column of each bank is placed MY, so that
every macro's pins (all on one edge, M4) face the channel. The input pipeline,
tracker, compare, victim selection and output registers fill the 82 um next to
the pin edge. The floorplan script refines these positions from the first
placement's data flow.

============ ============================== ===========================
level        signal layers                  supply
============ ============================== ===========================
slice        M1 to M6                       M7 straps, VDD_SF and VSS
top          M1 to M7                       M8 and M9, VDD region over
                                            the spine and VDD_SF region
                                            over the slices, VSS common
============ ============================== ===========================

The slice feeds its cells from its M7 straps over its whole area, and the top's
M8 and M9 grid lands on those straps. Power bumps at a 50 um pitch feed VDD over
the spine and VDD_SF over the slices. They are the sources of the IR analysis.
Their positions are given in the integration notes.

Clocking
--------

``clk_core`` enters at the west end of the spine. The top's tree runs along the
spine and feeds the top's registers and the eight slice clock gates. Each slice
builds its own tree from its clock pin, and the clock pins of its SRAMs are
joined to the register tree rather than a separate macro tree, because an early
SRAM clock would need many hold buffers on the macro inputs. The top's leaves
near each slice are balanced against the routed slice's insertion delay, taken
from its Liberty view, and flat timing across both levels checks the result.
``clk_pm`` has a small tree of its own in ``sf_pm_if`` at the west end. In shift
both clock ports carry the 100 MHz shift clock, ``test_mode`` forces every clock
gate on, and ``scan_en`` is buffered as a tree. Chains end on registers that
have no reset, so every scan output passes an AND2 with ``test_mode`` (in the
clamp for the slices' chains, after stitching for the top's own) and reads low
in the functional modes.

Sizes and margins
-----------------

Figures here are derived from the plan and the kit's views. Cell counts,
utilization, timing, power and IR drop as built are recorded in runs/ (the run
table).

Slice area
~~~~~~~~~~

=========================== ============= ==================================
item                        figure        basis
=========================== ============= ==================================
SRAMs                       5,618 um2     8 x 16.72 x 42 um (kit LEF)
cells and taps, routed      5,142 um2     run r17, the frozen RTL, in
                                          sign-off's count (10,760 um2 with
                                          the SRAMs)
core at 53% utilization     20,300 um2    10,760 / 0.53
outline at 1.6:1            112.5 x 180.1 2,083 sites by 667 rows, 20,258 um2;
                            um            the first plan was 105 x 168 um for
                                          3,700 um2 of cells
routed at that outline      52.6%         run r22 (10,655 um2)
ESD corner                  144 um2       12 x 12 um, no cells
=========================== ============= ==================================

Utilization counts macros and cells against the core. The outline was set at
RTL freeze from the routed figures at 53%, and its area is a goal of the
limits.

Die, spine and channels
~~~~~~~~~~~~~~~~~~~~~~~

========================= ============ ==========================================
item                      figure       basis
========================= ============ ==========================================
channels between slices   12 um        the specification's maximum, no pins on
                                       the side edges
die width                 500.4 um     4 x 112.5 + 3 x 11.9 = 485.7, and 7.3 um each end
spine depth               50 um        one row of bumps, and the bus tracks below
die height                419.3 um     2 x 180.1 + 50 = 410.2, and 4.6 um each edge
spine tracks              about 1,800  M4 (50 / 0.048) and M6 (50 / 0.064)
bus wires at a cut        about 750    estimate, at the middle of the spine
========================= ============ ==========================================

Across the middle of the spine run both request buses to the queues (about
120), the quota and enable buses (224), the BISnp buses of four slices (about
180), the result buses of four slices (about 120), the occupancy gather and
the BIRsp bus. The 1,000 tracks taken for bus wiring are 55% of M4 and M6,
which leaves room for the top's cells below them.

Pins and clamps
~~~~~~~~~~~~~~~

================================ ======= =====================================
item                             figure  basis
================================ ======= =====================================
slice inputs                     314     slice port list, clock and reset
                                         included
slice outputs                    105     slice port list
slice pin sites                  968     93 um of pin edge, M3 and M5 at four
                                         tracks (0.192 um), 43% used
clamps                           840     8 x 105 slice outputs
top pins, west end               408     requests, BISnp, BIRsp, power manager,
                                         clocks, resets, test
top pins, east end               132     both result streams
top pin sites, west end          910     50 um on M4 and M6 at two tracks, 45%
                                         used
================================ ======= =====================================

Scan chains
~~~~~~~~~~~

Chains stay inside one clock domain and one level. The slice has four chains,
one for each of its ``scan_in`` and ``scan_out`` bits, and every one of its
registers is on a chain, so the chain length follows from the register count.
A length of about 1,500 flops was first estimated from the planned register
count. Four balanced chains of the slice's 6,374 registers hold 1,592 to 1,594
flops each, and that is the specified length: no chain may hold more than its
balanced share.

========== ============================= ================================ =====
level      flops on chains               chains, flops each               run
========== ============================= ================================ =====
slice      6,374                         4 on clk_core: 1,594, 1,594,     r22
                                         1,594, 1,592
top        3,796 of its own 3,810        3 on clk_core: 1,264, 1,264,     r19
                                         1,263, and 1 on clk_pm: 5
========== ============================= ================================ =====

The top's 14 reset synchronizer flops stay off the chains, because the kit's
only flop with an asynchronous clear has no scan version. The SRAMs are not on
the chains and are tested by BIST.

Latency
~~~~~~~

The pipeline has registers at edges 1 to 10, so an unloaded lookup gives its
result in cycle 10, two cycles under the limit of 12. Configuration results
other than OCCUPANCY reads, ERR_ADDR results and untracked answers come from the
top and are faster. An OCCUPANCY read takes 15 cycles.

Tracker depth
~~~~~~~~~~~~~

The host answers 400 cycles after a BISnp leaves the port, and the filter's
own BISnp and BIRsp path adds about 10 cycles, so an entry lives about 410
cycles. The eviction rate of a slice in the storm is TRACKER_DEPTH / 410.

=============== ================ ==================================
depth           rate per 1,000   longest entry life that meets 80
=============== ================ ==================================
32              78               400 cycles
34              83               425 cycles
36 (planned)    88               450 cycles
=============== ================ ==================================

The target is 80 evictions per 1,000 cycles per slice. 36 entries give 88 and
tolerate an entry life 40 cycles longer than planned. The storm measures 85,
with each stream taking the slices in turn. With random slices a full request
queue stalls its stream, and a slice makes about 72 to 78. The depth stays within
the accepted 16 to 48.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% on each supply at 1.25 times the power of the eviction-storm
run. Static drop scales with current, so at the storm's own power the limit is
3% / 1.25 = 2.4%. The drops of the two levels add, and the share is:

============ ========= ====================== =================================
level        share     at 0.7 V nominal       reason
============ ========= ====================== =================================
slice        0.6%      4.2 mV                 M7 straps over the whole slice,
                                              short path to the cells
top          1.8%      12.6 mV                M8 and M9 grid from the bumps
                                              down to the slice straps
total        2.4%      16.8 mV                3% at 1.25 times the storm power
============ ========= ====================== =================================

The clear and the BIST march are the other modes with high SRAM activity. They
take a slice's eight SRAMs in turn, one a cycle, and so draw about 1.2 times
the storm's power (15.7 mW a slice against 13.3 mW). The shares above are set
for the storm, so in the march the criterion is the sum of the two levels'
drops on a rail, at most 3%. ``make march-ir`` checks it from sign-off's power
and IR checks over the first march and its clear, one run at each level.

========================== ============ ============= =========== ==========
march and clear            slice power  slice drop    top drop    sum
========================== ============ ============= =========== ==========
every SRAM each cycle      33.2 mW      0.72%         3.74%       4.46%
(runs r17, r18; run r21)
one SRAM a cycle           15.7 mW      0.51%         1.81%       2.32%
(run r24)
========================== ============ ============= =========== ==========

The drops are on the switched rail, the slice's VDD and the top's VDD_SF. On
the ground the sum is 1.75% (run r24). With every SRAM accessed each cycle the
sum exceeded 3%, and the turn-taking clear
and march came from that measurement. The clear then takes 2,048 cycles and the
march 20,480.

SRAM power
~~~~~~~~~~

The requirements take each SRAM at 2.0 mW when accessed every cycle. Sign-off
takes the kit's 2.69 pJ per clocked cycle, 2.42 mW at 900 MHz, and the kit's
0.129 mW of leakage. Since the kit's figure is above the requirements' figure,
no macro power is added in sign-off. These figures rest on the kit's typical-only
SRAM view and are estimates.

==================================== ============ ==============================
case                                 per slice    basis
==================================== ============ ==============================
storm, accesses per cycle            0.70 at most 0.088 lookups per cycle, four
                                                  reads and up to four writes
                                                  each
storm, dynamic (sign-off basis)      1.7 mW       0.70 x 2.42 mW, estimate
storm, dynamic (requirements basis)  1.4 mW       0.70 x 2.0 mW, estimate
leakage                              1.03 mW      8 x 0.129 mW, estimate
clear or BIST, one SRAM a cycle      3.6 mW       sign-off's macro power over the
                                                  first march and its clear, with
                                                  leakage (run r24)
==================================== ============ ==============================

In the storm the tracker limits each slice to 36 / 410 lookups per cycle, so the
SRAMs are far from busy. The clear and the march take the SRAMs in turn, one a
cycle, so that they draw no more SRAM power than a busy storm (see Static IR
drop).

SLVT share
~~~~~~~~~~

At most 32% of the instances of each level may be SLVT cells, and so at most
32% of the whole.

=============== ===================== ============ ================
level           placed instances      SLVT at most SLVT (run r19)
=============== ===================== ============ ================
slice           33,308 (run r22)      10,658       0
top             23,793 (run r23)      7,613        0
filter          290,257               92,882       0
=============== ===================== ============ ================

Port budgets
~~~~~~~~~~~~

Every top port is registered next to its pins. The time left inside is the
period less the uncertainty (33 ps) and the external delay.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14

   * - ports
     - clock
     - external
     - inside
   * - ``m2s_req*_valid``, ``m2s_req*_data``
     - clk_core
     - 445 ps
     - 633 ps
   * - ``m2s_req*_ready``
     - clk_core
     - 555 ps
     - 523 ps
   * - ``mc_res*_valid``, ``mc_res*_data``, ``mc_res*_ready``
     - clk_core
     - 555 ps
     - 523 ps
   * - ``s2m_bisnp_*``, ``m2s_birsp_*``
     - clk_core
     - 500 ps
     - 578 ps
   * - ``pm_slice_on_req``, ``pm_slice_on_ack``
     - clk_pm
     - 5 ns
     - 4.97 ns

The slice boundary is budgeted for the slice's own run as below, as 35% and
45% of the period (``constraints/sf_slice.sdc``). Every input leaves a top
register, in the request queue beside the slice or up to about 470 um along
the spine. Slice outputs leave registers at the pin edge and cross the clamp
and up to 400 um of spine to the merge or the arbiter. The routed slice's
Liberty view replaces these budgets at the top, and flat timing checks the
joined paths.

=============== ================ ===========
slice ports     external delay   inside
=============== ================ ===========
inputs          389 ps           689 ps
outputs         500 ps           578 ps
=============== ================ ===========

The SRAM's arcs come from its typical view at every corner: 218 ps from clock to
read data, and 50 ps of setup and of hold on its inputs. Slack on those paths is
an estimate.
