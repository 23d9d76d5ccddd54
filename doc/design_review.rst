Design review
=============

The plan was reviewed against the requirements before design work began. Each
row below is a case that failed in the plan, with its severity, the change now
built into the design (or the reason for none), and the test or run that covers
it now. Rows R1 to R15 come from the first review, and S1 to S6 from a second
review of the revised plan. A serious finding gives a wrong result, an untracked
or lost line, a hang or a missed target. A moderate one removes a margin or
leaves something unchecked.

Bench tests are named by their plusarg (test=NAME). Every one of them ran in the
sign-off runs r22 (slice) and r23 (top), on the RTL and on the synthesized and
final netlists. Four cases joined the bench after those runs: a request held
behind an older one in a higher replay slot and a held request to the line of
every tracker entry (both in test=replay), a clk_core reset during the
power-off sweep (test=reset_core), and BIST with stuck cells in every SRAM
(test=bist). They ran on the RTL in the top's mutants check of that bench, which
caught 28 of 30 (run r23's record), and not yet on the netlists. The protocol
models run by ``make model``, outside CI, and the project's own checks on the
final netlists of runs r17 and r18 make up run r19. A row reads covered where
the named tests and runs do all that the review asked, and otherwise says what
is left.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Slice and set were both XOR folds of the whole line address, and since
       9 is a multiple of 3 the slice was a function of the set. Lines 0x0 and
       0x8040 got the same slice, set and tag, each slice used only 64 of its
       512 sets, and a BISnp address could not be rebuilt.
     - serious
     - The tag is a[42:18]. The slice is a[8:6] XOR a 3-bit fold of the tag
       and the set is a[17:9] XOR a 9-bit fold of it, so each field inverts on
       its own.
     - test=hash (a[17:6] swept under five tags, every line at its own slice and
       set and rebuilt from them, and the lines 0x0 and 0x8040), and every bench
       run, whose reference model checks each BISnp address against the evicted
       line (runs r22 and r23). Covered.
   * - R2
     - The kit's SRAM model ORs a write into the old word. A replaced victim
       way held the old tag ORed with the new one, the clear left every entry
       unknown, BIST failed every SRAM, and the unknown output in a cycle
       without a read lost the set whenever a stall came before the read-data
       register.
     - serious
     - The project's own SRAM model, with a replacing write, unknown contents
       at start and an unknown output when not read, is used in every
       simulation and as the macro's model in sign-off. Read data is captured
       only in the cycle after its read.
     - test=hash (ways replaced past the eighth line and looked up again) and
       test=bist on the clean model (runs r22 and r23). test=bist now also
       plants stuck cells in one SRAM of every slice and then in the other 56,
       so that every fail bit is seen set and clear, and a copy of the model
       that ignores planted cells must fail ``make bist-stuck`` (bench of
       commit e33af85, after run r23). ``make fourstate-netlist`` (drain,
       power-off, traffic with the slices off, power-up, clear and lookups
       after it, no top output unknown) ran on the netlists of runs r17 and
       r18 (run r19). The project's model is the macro's model in sign-off.
       Covered.
   * - R3
     - 32 tracker entries, each living about 408 cycles, sustain 32 / 408 = 78
       evictions per 1,000 cycles per slice in the storm, under the target of
       80.
     - serious
     - ``TRACKER_DEPTH`` is 36, within the accepted 16 to 48. The storm
       measures 85 at 36 and 79 at 34 (run r07), since an entry lives about
       425 cycles. The slice's count (29,162 cells at synthesis) is above its
       25,000 estimate, and the estimate is corrected rather than the design.
     - test=storm, 85 evictions per 1,000 cycles per slice with the host
       answering 400 cycles after each BISnp leaves the port, in runs r22 and
       r23, and held to at least 80 by sign-off's goal in run r23. Covered.
   * - R4
     - With 15 of 16 replay slots taken, requests A, B and C to held lines
       arrive back to back. A takes the last slot and the input closes, but B
       and C are already inside. B finds no slot and stalls the pipeline, and
       C blocks the input that replays need, so the slice deadlocks or loses C.
     - serious
     - A new request is taken only while free replay slots outnumber the
       requests between the input register and the hold decision. Replays take
       the input register ahead of new requests, which wait in the spine queue.
     - test=replay (24 requests to one held line at full rate on both streams,
       then the BIRsp) (runs r22 and r23), and since commit e33af85 a held
       request to the line of every tracker entry of every slice, twelve
       entries at a time, and the pipeline model, which checks deadlock with a
       replay queue of two entries and the slot reserve (``make model``).
       Covered.
   * - R5
     - The BIRsp freed its entry at once, and the hold also matched the replay
       queue. A new request arriving with the BIRsp passed held request R1 to
       the same line. With R1 to R3 held, R1 replayed, matched R3 still in the
       queue and was held again behind it, so the line never completed.
     - serious
     - Replays carry a flag that exempts them from the queue match. A new
       request is also held when it matches a replay ahead of its write-back.
       A held request releases the set interlock as it leaves for the queue.
     - test=replay (three held requests and a new one presented with the BIRsp,
       across both streams and on one) (runs r22 and r23), and since commit
       8357192 a request held behind an older one for its line in a higher
       replay slot, which catches slice survivor 23 of run r22 (the queue match
       of slot 1 lost). The pipeline and message models check order and
       progress (``make model``). Covered.
   * - R6
     - Requests A and B to one line arrive on streams 0 and 1 in the same
       cycle. The merge's round robin or a low ``mc_res0_ready`` let B's result
       leave first, against a promise of per-line order across streams.
     - serious
     - Order is kept within a stream only. Between streams it is free, even
       for one line, as the Interface chapter states, and stream 0 is looked up
       first in the same cycle.
     - Every bench run, whose reference model checks the order of each line's
       results within a stream and takes any order between streams, and
       test=replay (one line on both streams in one cycle, each result port held
       in turn) (runs r22 and r23). Covered. One branch of the same-cycle
       pairing in ``sf_top`` (line 223) is never taken in the bench (coverage of
       run r23).
   * - R7
     - Power-off waited for all eight slice pipelines to be empty in the same
       cycle under traffic, which happens in about 1e-7 of cycles, so the
       acknowledgement could hang. When it did occur, requests still in the
       spine queues entered the slices as the clamps closed, and a later
       untracked answer overtook an earlier result for the same line.
     - serious
     - After the sweep both request ports are held not ready until the
       in-flight count is zero. Only then do requests switch to the untracked
       answer, the clamps close and the ports reopen. The Specification bounds
       the time to the acknowledgement.
     - test=power (power-off under two requests a cycle, with one result for
       each request, per-stream line order and the acknowledgement within the
       Specification's bound) (runs r22 and r23), and ``make power-off-bound``
       (five fills with the request ports idle and ten power-offs with
       lookups during the sweep, each within the bound). The bound was
       corrected after a power-off with lookups exceeded the earlier one, and
       both benches check the corrected bound. Covered.
   * - R8
     - ``rst_pm_n`` alone with the slices on made the synchronized request
       show its reset value, and the sequencer saw a fall and started every
       sweeper (about 200 BISnps). With the slices off and a reset value of 1,
       the slices were released and the clamps opened on an unpowered rail.
     - serious
     - ``rst_pm_n`` reaches clk_core through a reset synchronizer. The
       sequencer keeps its last request level while that reset is asserted and
       until the request has been sampled once after its release.
     - test=reset_pm (clk_pm reset in mid-traffic with the slices on and again
       off, a request at once after it, no BISnp, STATUS unchanged, and the
       acknowledgement checked at every clk_pm edge) (runs r22 and r23).
       Covered. A reset shorter than the crossing of the sampled flag is not
       reached (coverage of run r23, ``sf_seq`` line 119).
   * - R9
     - BIRsps for BISnps sent before a clk_core reset return up to 400 cycles
       later, after allocation has resumed (about 270 cycles), and free a new
       entry of the same number while the host still holds its line.
     - serious
     - No entry is allocated for 1,024 cycles after a clk_core reset. A BIRsp
       for a free entry, for an entry whose BISnp has not left, or from another
       LD is dropped and counted.
     - test=reset_core (clk_core reset in mid-storm with the host still
       answering, STRAY_COUNT checked against the reference model, power-on no
       earlier than 1,024 cycles after the reset, and a second reset with
       requests waiting at the ports) (runs r22 and r23). Since commit 4457e4b
       it also resets clk_core during the power-off sweep and then powers on,
       which fails a sweeper without a reset. Slice survivor 94 of run r22, the
       reset of the sweeper's set counter lost, is proved to change no output
       of the slice (run r26). Covered.
   * - R10
     - The kit's Liberty charges 1.345 pJ on every SRAM clock edge, enabled or
       not, which is 2.55 mW per SRAM with leakage and 25 times the plan's
       access-scaled figure. It used up the top's IR share.
     - serious
     - Every SRAM clock passes its own clock gate, enabled by the chip enable.
       Sign-off's 2.69 pJ per clocked cycle is then above the requirements'
       2.0 mW per every-cycle access, so no macro power is added. The clear
       and the BIST march take a slice's eight SRAMs in turn, one a cycle, and
       in them the two levels' drops on each rail must add up to at most 3%.
     - Sign-off's power and ir checks on the storm at both levels (run r22:
       13.31 mW, 0.357%; run r23: 113.5 mW, 1.533% on VDD_SF), and
       ``make sram-power`` (2.73 mW a macro at one access a cycle against 2.0
       mW, run r19). The march and clear with every SRAM busy summed to 4.46%
       on VDD_SF (run r21). Taking the SRAMs in turn, a slice draws 15.7 mW and
       the sum is 2.32% on VDD_SF and 1.75% on VSS (run r24,
       ``make march-ir``). Left: the kit's view leaves out the address and
       data pins' internal energy (about 0.8 mW a macro).
   * - R11
     - The pipeline had registers at edges 1 to 12, so results reached the
       port in cycle 12, exactly at the limit.
     - moderate
     - Ingress decode moved into the spine queue write, and the merge register
       became the output port register at the east end. Results leave in cycle
       10, with two cycles spare.
     - test=latency (10 cycles on every slice and stream, the Specification's
       value, held to at most 12 by sign-off's goal in run r23) (runs r22 and
       r23). Covered.
   * - R12
     - 3,900 to 6,000 scan flops, hold buffers at the SRAM inputs and 8 to 24%
       growth in routing put the cells near 3,700 um2, 57% of a 101 x 161 um
       slice, with no room left in the die.
     - moderate
     - The first outline is 105 x 168 um and the die about 470 x 395 um. The
       outline is set at RTL freeze from routed figures at 53%.
     - Runs r01 and r02 (first synthesis, 29,869 cells; first placement, 5,068
       um2 of cells at 51.1%) and run r17 (routed, 5,057.6 um2 at 51.5%). The
       outline was set again from run r17's routed area at 53%: 112.482 x
       180.09 um, routed at 52.6% with 4,966.6 um2 of cells (run r22), and a
       die of 500.418 x 419.31 um (run r23). Both meet the die-area goals of
       the limits (20,257 against 20,300 um2, and 209,830 against 210,000
       um2), and the floorplan check of CI holds the utilization. Covered.
   * - R13
     - A BIRsp whose entry field was at or above ``TRACKER_DEPTH`` indexed past
       the tracker and read unknown values.
     - moderate
     - Dropped and counted in ``STRAY_COUNT``.
     - test=stray (entries at and above TRACKER_DEPTH, entry 63, free entries, a
       wrong LD and a nonzero BITag[11:9] against a live entry, and strays in
       every cycle beside requests, with STRAY_COUNT checked against the
       reference model) (runs r22 and r23). Covered.
   * - R14
     - ``pm_slice_on_req`` fell during the power-up clear, and the sweepers
       read sets not yet cleared. A BIST packet during a drain was cut off by
       the power-off.
     - moderate
     - A running sequence finishes before the sequencer acts on a new request
       level. LD enables and BIST are accepted only while the slices are
       steadily on and cleared.
     - test=power (request toggled during the drain and during the clear,
       LD_ENABLE and BIST writes during a drain and while off, and an LD_ENABLE
       write during the clear, each answered ``CFG_ERR``) (runs r22 and r23).
       Covered.
   * - R15
     - With an ICG enable or ``test_mode`` held at 1 by case analysis, OpenSTA
       passes no clock edge, so the flow would leave the gated registers and
       the slice boundary untimed while sign-off times them.
     - moderate
     - The flow's SDC leaves ``test_mode``, ``scan_en`` and the gate enables
       free. Sign-off's modes set ``test_mode`` and ``scan_en``, and only
       slices_off holds the gate enables.
     - ``signoff run --early`` at both levels in CI (run r20), sign-off's
       constrained check with no unconstrained endpoint in any mode (runs r22
       and r23), and flat timing through the slice pins (run r19, on the
       layouts of runs r17 and r18). Covered.
   * - S1
     - LD 0 is at quota and owns only line C of a set whose lines A and B have
       BISnps outstanding. The replay queue holds A1, B1 and A2, and the BIRsps
       for A and B come in consecutive cycles. B1 evicts A again, and A2, which
       skipped the tracker match, is granted A while the host may still hold A
       modified.
     - serious
     - Replays are matched against the tracker. The replay flag waives only the
       queue and pipeline matches. A replay keeps its queue slot until it has
       passed the hold decision, and the next replay for its line waits until
       then.
     - test=held_again (a replay held again, with B answered one to four cycles
       after A, three cases) and test=replay (replays of two lines with LD 0 at
       its quota) (runs r22 and r23), and the message model with five
       requests, which fails on the data property with the tracker match
       switched off. Since the hold in the top joined the model, ``make model``
       runs four requests, at which that failure does not appear, so the five
       request case now needs the hold switched off (Models chapter). Left:
       the slot that a replay keeps until the hold decision is checked by the
       pipeline model only. The bench test that the Models chapter gives for it,
       with the BIRsp stepped through the five cycles around the hold decision,
       is not in the testbench.
   * - S2
     - A result that grants line A waits on a low ``mc_res0_ready``. A
       stream-1 request evicts A and its BISnp leaves first. The host answers
       invalid, and the waiting result then grants A, so the host caches a line
       that the filter does not track.
     - serious
     - A victim's BISnp leaves only after every earlier result of its slice
       has been accepted at a result port.
     - test=replay (a waiting grant and a later eviction of its line, in every
       slice and on both streams, where the reference model fails a BISnp for a
       line that the host does not yet hold) (runs r22 and r23), and the message
       and pipeline models (inclusion, ``make model``). Covered.
   * - S3
     - A clk_pm reset during a drain set the acknowledgement register to its
       reset value 0 while the request was low, which signalled that power-off
       was complete.
     - serious
     - ``rst_pm_n`` does not reset the acknowledgement's synchronizer or its
       output register.
     - test=reset_pm (clk_pm reset 200 cycles into a drain while lines are still
       tracked, where an early fall of the acknowledgement fails the reference
       model's power-off check) (runs r22 and r23). Covered.
   * - S4
     - The sweeper's accesses were outside the set interlock, so a lookup's
       write-back could restore a line that the sweep had just swept.
     - serious
     - Sweeper accesses take part in the set interlock in both directions.
     - test=power (requests to one set in six rounds during the power-off sweep,
       where the reference model fails a power-off that leaves a line tracked)
       (runs r22 and r23), and the pipeline model (``make model``). Left: the
       bench does not offer lookups in each cycle around the sweeper's access to
       the set, as the Models chapter describes, so that timing rests on the
       pipeline model.
   * - S5
     - BIST could start with requests still inside the slices, and the march
       destroyed an entry that one of them had just written.
     - serious
     - The request ports are held until the in-flight count is zero, occupancy
       and every tracker are checked again, and the top answers requests until
       the clear after the march has finished.
     - test=bist (a BIST packet right behind a cached read and an LD-disable
       write on one stream, and traffic on both streams during the march) (runs
       r22 and r23). Left: the refusal at the second check never occurs in the
       bench (coverage of run r23, ``sf_seq`` line 306).
   * - S6
     - At power-on an untracked answer waiting at a result port was overtaken
       by a slice result for the same line.
     - serious
     - Both request ports are held at power-on until every untracked answer
       has been accepted. The same hold is applied when requests return to the
       slices after BIST.
     - test=power (a result port held across power-on with an untracked answer
       waiting, then a request to the same line) (runs r22 and r23). Left: no
       test holds a result port across the end of a BIST, where the same hold
       applies.

Release 1.1
-----------

The change that holds a BISnp for its earlier results alone (Specification,
BISnp wait in release 1.1) was reviewed in the same way before its RTL patch
was final. Rows U1 to U4 are that review's findings. Rows U5 to U7 were found
after release 1.1 was first signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 28

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - U1
     - A BISnp with no earlier results first shows while later results of its
       slice stream through one port with ``mc_res0_ready`` high. The plan
       took the top's count of the slice's results, which takes an accepted
       result off only two cycles later, so it could read 4 or 5 against a
       later count held at 3, and the BISnp would wait for results that had
       already left.
     - serious
     - None needed in the design: the arbiter's count at the first cycle is
       ``in_top`` less the results accepted in the cycle before, which is
       exactly the results held in the top (at most 3 a stream). The plan now
       says so.
     - test=stray (a BISnp whose last earlier result is accepted in the
       cycle before it first shows, with later results streaming through the
       other port, which fails with that subtraction left out; with no
       earlier results at all, as the failing case puts it, the lagging count
       cannot pass the later count and the fault cannot show; run r42).
   * - U2
     - Two entries of one slice offered while the output is full: the newer
       entry, loaded first by its lower index, waits for a result that is
       later for the older one behind it, so the older BISnp is held for the
       whole of a result port's stall.
     - serious
     - Offered entries are loaded oldest first: the entry with the largest
       sum of later counts goes first, found a cycle ahead and registered.
     - test=stray (the older BISnp leaves while the port stays stalled, which
       fails with loading by index).
   * - U3
     - The plan did not say how the arbiter finds a BISnp's first cycle. Two
       BISnps back to back keep ``bisnp_valid`` high, and an arbiter that
       looks for a rising edge would take the second in its first cycle, with
       its counts in the entry bits, ahead of an earlier result and with a
       wrong BITag.
     - serious
     - The first cycle is a cycle with ``bisnp_valid`` high after a cycle in
       which it was low or the BISnp was taken. The slice sets
       ``bisnp_first`` on exactly those cycles, the arbiter's ``waiting``
       flag finds them, and the slice port table gives the first-cycle word.
     - test=stray (two BISnps back to back with an earlier result of the
       second held at a stalled port, which fails when the first cycle is
       missed).
   * - U4
     - A slice passes at most one BISnp every two cycles, so one full slice
       sweeping alone with a fast host needs at least 8,192 cycles, and the
       figures of run r32 for that case no longer hold.
     - moderate
     - The bound still holds. The power-off figures were measured again on
       the ECO's RTL.
     - ``make power-off-bound`` on the patched RTL (run r42).
   * - U5
     - An entry took the slice's pending results in its allocating cycle,
       which included the result written in that cycle: the allocating
       lookup's own, or beside a sweeper's allocation another lookup's. The
       BISnp then waited for its own lookup's result as an earlier one, for as
       long as that result's port was stalled.
     - serious
     - The entry takes the results already queued, less the one whose take
       is counted in that cycle.
     - test=stray (a BISnp behind an earlier hit of another LD on the other
       stream, whose own result is held at its port; the case fails on the
       unmended RTL), and ``make eco-bench-fault-own``, which restores the
       old count and must fail (run r50).
   * - U6
     - The BISnp wait goal of at most 6 cycles was measured only with every
       earlier result already in the top when the victim is chosen. With
       earlier results still in the slice's queue, the BISnp's own steps after
       the entry's count reaches zero outlast the last result's way to its
       port.
     - moderate
     - The arbiter may grant a BISnp in its first cycle, so that it can be
       taken in its second, and a BISnp taken while the staging register, its
       skid entry and the port register are free goes straight to the port
       register. Both take a cycle off the BISnp's way through the top.
     - test=stray (earlier results in the slice on either stream, the own
       result on either stream, stalled or open, on two slices): up to 8
       cycles before the change (run r50), 6 after it (run r54).
   * - U7
     - The functional and BIST modes held the clamp enables and the slice
       clock-gate enables by case analysis, although both switch in every
       power sequence, so sign-off never timed them.
     - moderate
     - Func and bist hold only ``test_mode`` and ``scan_en``.
     - Sign-off's timing at ``sf_top`` and ``sf_top_eco`` (run r52) and flat
       timing of both releases (run r50).
