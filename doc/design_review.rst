Design review
=============

The plan was reviewed against the requirements before design work began. Each
row below is a case that failed in the plan, with its severity, the change now
built into the design (or the reason for none), and the bench run, model run or
physical check that covers it. Rows R1 to R15 come from the first review, and
S1 to S6 from a second review of the revised plan. A serious finding gives a
wrong result, an untracked or lost line, a hang or a missed target. A moderate
one removes a margin or leaves something unchecked. Bench runs are named by
their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slice and set were both XOR folds of the whole line address, and since
       9 is a multiple of 3 the slice was a function of the set. Lines 0x0 and
       0x8040 got the same slice, set and tag, each slice used only 64 of its
       512 sets, and a BISnp address could not be rebuilt.
     - serious
     - The tag is a[42:18]. The slice is a[8:6] XOR a 3-bit fold of the tag
       and the set is a[17:9] XOR a 9-bit fold of it, so each field inverts on
       its own.
     - hash (a sweep of a[17:6] under several tags maps to distinct slice
       and set), storm (BISnp addresses equal the evicted lines)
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
     - hash (eviction and overwrite), bist (passes on the clean model),
       ``make bist-stuck`` (reports exactly the SRAM with a stuck cell),
       ``make fourstate-rtl``, ``make fourstate-netlist`` (final netlists, run
       r19)
   * - R3
     - 32 tracker entries, each living about 408 cycles, sustain 32 / 408 = 78
       evictions per 1,000 cycles per slice in the storm, under the target of
       80.
     - serious
     - ``TRACKER_DEPTH`` is 36, within the accepted 16 to 48. The storm
       measures 85 at 36 and 79 at 34 (run r07), since an entry lives about
       425 cycles. The slice's count (29,162 cells at synthesis) is above its
       25,000 estimate, and the estimate is corrected rather than the design.
     - storm (``slice_evictions_per_kcycle`` at least 80, host answering 400
       cycles after the BISnp leaves the port)
   * - R4
     - With 15 of 16 replay slots taken, requests A, B and C to held lines
       arrive back to back. A takes the last slot and the input closes, but B
       and C are already inside. B finds no slot and stalls the pipeline, and
       C blocks the input that replays need, so the slice deadlocks or loses C.
     - serious
     - A new request is taken only while free replay slots outnumber the
       requests between the input register and the hold decision. Replays take
       the input register ahead of new requests, which wait in the spine queue.
     - replay (replay queue filled at full rate, then the BIRsps returned),
       model: sf_pipeline
   * - R5
     - The BIRsp freed its entry at once, and the hold also matched the replay
       queue. A new request arriving with the BIRsp passed held request R1 to
       the same line. With R1 to R3 held, R1 replayed, matched R3 still in the
       queue and was held again behind it, so the line never completed.
     - serious
     - Replays carry a flag that exempts them from the queue match. A new
       request is also held when it matches a replay ahead of its write-back.
       A held request releases the set interlock as it leaves for the queue.
     - replay (three held requests and a new one in the BIRsp's cycle),
       model: sf_pipeline, model: sf_messages
   * - R6
     - Requests A and B to one line arrive on streams 0 and 1 in the same
       cycle. The merge's round robin or a low ``mc_res0_ready`` let B's result
       leave first, against a promise of per-line order across streams.
     - serious
     - Order is kept within a stream only. Between streams it is free, even
       for one line, as the Interface chapter states, and stream 0 is looked up
       first in the same cycle.
     - replay (per-stream order for each line, any order between streams)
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
     - power (two requests a cycle through power-off, one result each,
       per-stream line order, acknowledgement within the bound)
   * - R8
     - ``rst_pm_n`` alone with the slices on made the synchronized request
       show its reset value, and the sequencer saw a fall and started every
       sweeper (about 200 BISnps). With the slices off and a reset value of 1,
       the slices were released and the clamps opened on an unpowered rail.
     - serious
     - ``rst_pm_n`` reaches clk_core through a reset synchronizer. The
       sequencer keeps its last request level while that reset is asserted and
       until the request has been sampled once after its release.
     - reset_pm (mid-traffic, with the slices on and again off: no BISnp, no
       slice state change, acknowledgement correct within three clk_pm cycles)
   * - R9
     - BIRsps for BISnps sent before a clk_core reset return up to 400 cycles
       later, after allocation has resumed (about 270 cycles), and free a new
       entry of the same number while the host still holds its line.
     - serious
     - No entry is allocated for 1,024 cycles after a clk_core reset. A BIRsp
       for a free entry, for an entry whose BISnp has not left, or from another
       LD is dropped and counted.
     - reset_core (reset in mid-storm with the host still answering, inclusion
       holds), stray (count matches)
   * - R10
     - The kit's Liberty charges 1.345 pJ on every SRAM clock edge, enabled or
       not, which is 2.55 mW per SRAM with leakage and 25 times the plan's
       access-scaled figure. It used up the top's IR share.
     - serious
     - Every SRAM clock passes its own clock gate, enabled by the chip enable.
       Sign-off's 2.69 pJ per clocked cycle is then above the requirements'
       2.0 mW per every-cycle access, so no macro power is added.
     - storm (activity), signoff: power, ir (both levels), ``make sram-power``
       against the requirements' figure (2.73 mW a macro, run r19)
   * - R11
     - The pipeline had registers at edges 1 to 12, so results reached the
       port in cycle 12, exactly at the limit.
     - moderate
     - Ingress decode moved into the spine queue write, and the merge register
       became the output port register at the east end. Results leave in cycle
       10, with two cycles spare.
     - latency (``lookup_latency_cycles`` at most 12, and 10 as specified)
   * - R12
     - 3,900 to 6,000 scan flops, hold buffers at the SRAM inputs and 8 to 24%
       growth in routing put the cells near 3,700 um2, 57% of a 101 x 161 um
       slice, with no room left in the die.
     - moderate
     - The first outline is 105 x 168 um and the die about 470 x 395 um. The
       outline is set at RTL freeze from routed figures at 53%.
     - signoff: early (first placement), cell area and utilization in the run
       table, floorplan check in CI
   * - R13
     - A BIRsp whose entry field was at or above ``TRACKER_DEPTH`` indexed past
       the tracker and read unknown values.
     - moderate
     - Dropped and counted in ``STRAY_COUNT``.
     - stray (out-of-range, free-entry and wrong-LD BIRsps)
   * - R14
     - ``pm_slice_on_req`` fell during the power-up clear, and the sweepers
       read sets not yet cleared. A BIST packet during a drain was cut off by
       the power-off.
     - moderate
     - A running sequence finishes before the sequencer acts on a new request
       level. LD enables and BIST are accepted only while the slices are
       steadily on and cleared.
     - power (request toggled mid-clear and mid-drain), config and bist
       (packets during a drain and while off get ``CFG_ERR``)
   * - R15
     - With an ICG enable or ``test_mode`` held at 1 by case analysis, OpenSTA
       passes no clock edge, so the flow would leave the gated registers and
       the slice boundary untimed while sign-off times them.
     - moderate
     - The flow's SDC leaves ``test_mode``, ``scan_en`` and the gate enables
       free. Sign-off's modes set them.
     - signoff: early, timing (gated registers and slice boundary timed in the
       flow's reports)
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
     - replay (this sequence), model: sf_pipeline
   * - S2
     - A result that grants line A waits on a low ``mc_res0_ready``. A
       stream-1 request evicts A and its BISnp leaves first. The host answers
       invalid, and the waiting result then grants A, so the host caches a line
       that the filter does not track.
     - serious
     - A victim's BISnp leaves only after every earlier result of its slice
       has been accepted at a result port.
     - replay (this sequence), model: sf_messages
   * - S3
     - A clk_pm reset during a drain set the acknowledgement register to its
       reset value 0 while the request was low, which signalled that power-off
       was complete.
     - serious
     - ``rst_pm_n`` does not reset the acknowledgement's synchronizer or its
       output register.
     - reset_pm (reset in mid-drain, acknowledgement stays high until the
       power-off ends)
   * - S4
     - The sweeper's accesses were outside the set interlock, so a lookup's
       write-back could restore a line that the sweep had just swept.
     - serious
     - Sweeper accesses take part in the set interlock in both directions.
     - power (drain under traffic to the swept sets), model: sf_pipeline
   * - S5
     - BIST could start with requests still inside the slices, and the march
       destroyed an entry that one of them had just written.
     - serious
     - The request ports are held until the in-flight count is zero, occupancy
       and every tracker are checked again, and the top answers requests until
       the clear after the march has finished.
     - bist (BIST packet followed by traffic on the other stream)
   * - S6
     - At power-on an untracked answer waiting at a result port was overtaken
       by a slice result for the same line.
     - serious
     - Both request ports are held at power-on until every untracked answer
       has been accepted. The same hold is applied when requests return to the
       slices after BIST.
     - power (result port stalled across power-on)
