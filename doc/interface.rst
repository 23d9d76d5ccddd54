Interface
=========

This chapter defines what is seen at the ports of ``sf_top`` and at the
internal boundary of each ``sf_slice``. It is complete enough to verify the
filter from its ports alone. Field positions and codes are also given in
``rtl/sf_pkg.sv``, which the RTL and the testbench share.

Ports of sf_top
---------------

Every transfer uses a valid and ready pair and takes place on a rising edge of
``clk_core`` where both are high. A valid, once raised, is held with its data
until the transfer.

================== ===== ====== =========================================
port               dir   width  description
================== ===== ====== =========================================
clk_core           in    1      core clock, 900 MHz
clk_pm             in    1      power-manager clock, 100 MHz, asynchronous
rst_core_n         in    1      clk_core domain reset, asynchronous, low
rst_pm_n           in    1      clk_pm domain reset, asynchronous, low
m2s_req0_valid     in    1      M2S Req stream 0
m2s_req0_data      in    96     request word
m2s_req0_ready     out   1
m2s_req1_*         \     \      M2S Req stream 1, as stream 0
mc_res0_valid      out   1      results of stream 0
mc_res0_data       out   64     result word
mc_res0_ready      in    1
mc_res1_*          \     \      results of stream 1, as stream 0
s2m_bisnp_valid    out   1      S2M BISnp
s2m_bisnp_data     out   80     BISnp word
s2m_bisnp_ready    in    1
m2s_birsp_valid    in    1      M2S BIRsp
m2s_birsp_data     in    48     BIRsp word
m2s_birsp_ready    out   1      low only while clk_core logic is in reset
pm_slice_on_req    in    1      level request for slice power, clk_pm
pm_slice_on_ack    out   1      level acknowledgement, clk_pm
test_mode          in    1      test mode: clock gates on, clamps open
scan_en            in    1      scan shift enable
scan_in            in    36     scan chain inputs (32 in the slices, 4 in the top)
scan_out           out   36     scan chain outputs, low while test_mode is low
================== ===== ====== =========================================

Request word
~~~~~~~~~~~~

============ ========================================================
bits         field
============ ========================================================
3:0          opcode: ``4'hF`` configuration, any other value a memory request
5:4          requested host state (MetaValue): ``00`` I, ``10`` A, ``11`` S; ``01`` is taken as I
21:6         CXL tag, returned in the result
25:22        LD-ID
71:26        address a[51:6]
95:72        reserved, ignored
============ ========================================================

A line is identified by a[42:6]. A memory request with any of a[51:43] set
gets an ``ERR_ADDR`` result and changes nothing.

A configuration packet uses the same word:

============ ========================================================
bits         field
============ ========================================================
3:0          ``4'hF``
5:4          ``00`` read, ``01`` write; ``10`` and ``11`` get ``CFG_ERR``
21:6         CXL tag, returned in the result
33:26        register address
65:34        write data
============ ========================================================

Result word
~~~~~~~~~~~

============ ========================================================
bits         field
============ ========================================================
15:0         CXL tag of the request
19:16        LD-ID of the request (zero for configuration)
23:20        result code
25:24        host state granted, MetaValue encoding (``00`` unless the code is ``GRANT``)
31:26        zero
63:32        configuration read data for ``CFG_DATA``, zero otherwise
============ ========================================================

=========== ===== ==============================================================
code        value meaning
=========== ===== ==============================================================
GRANT       0     looked up; the line is now tracked for the LD in the granted
                  state, or is no longer tracked for it when I was requested
UNTRACKED   1     answered by the top while the slices are off, during BIST, or
                  before the power-on sequence has finished; the host must not cache
DENIED      2     a miss that needed an allocation while allocation was stopped
                  (LD disabled or power-off sweep running); the host must not cache
ERR_ADDR    3     a[51:43] not zero; given in every state, the slices off too
ERR_OWNER   4     the line is tracked for another LD; the entry is unchanged
CFG_ACK     5     configuration write done
CFG_DATA    6     configuration read, data in bits 63:32
CFG_ERR     7     configuration packet refused; nothing changed
=========== ===== ==============================================================

BISnp word
~~~~~~~~~~

============ ========================================================
bits         field
============ ========================================================
11:0         BITag: [11:9] zero, [8:6] slice, [5:0] tracker entry
15:12        LD-ID that owns the line
61:16        address a[51:6]; a[51:43] are zero
63:62        ``00`` BISnpInv, the only snoop sent
79:64        zero
============ ========================================================

BIRsp word
~~~~~~~~~~

============ ========================================================
bits         field
============ ========================================================
11:0         BITag of the BISnp answered
15:12        LD-ID
17:16        response opcode; every value releases the entry
47:18        ignored
============ ========================================================

A BIRsp is dropped, and counted in ``STRAY_COUNT``, when BITag[11:9] is not
zero, when its entry field is at or above ``TRACKER_DEPTH`` (36), when the
entry is free or has not yet sent its BISnp, when its LD-ID differs from the
entry's, or when the slices are off.

Address mapping
---------------

The filter tag is a[42:18]. fold3 is the XOR of the tag's 3-bit groups (the tag
padded with two zero bits at the top) and fold9 the XOR of its 9-bit groups,
padded the same way.

* slice = a[8:6] XOR fold3(tag)
* set = a[17:9] XOR fold9(tag)

Each field inverts on its own, so every line has exactly one (slice, set, tag)
and a BISnp's address is rebuilt from them. Set bit 0 selects the SRAM bank.

Lookup outcome
--------------

A memory request is looked up in the set of its line. The outcome depends on
the entry found and the requested state:

================================= ==================== ============================
case                              result               entry
================================= ==================== ============================
hit, same LD, state S or A asked  GRANT, state asked   state set, recently used
hit, same LD, I asked             GRANT, state I       invalidated with its
                                                       recently-used bit, LD count
                                                       -1
hit, other LD                     ERR_OWNER            unchanged
miss, I asked                     GRANT, state I       none
miss, S or A asked, allocation on GRANT, state asked   allocated, LD count +1
miss, S or A asked, allocation    DENIED               none
stopped
================================= ==================== ============================

Allocation needs the LD's enable and is stopped during the power-off sweep.
The way taken is the first invalid way, else the first way that is not
recently used. When every way is recently used, the recently-used bits of the
other ways are cleared. An LD whose count has reached its quota takes the first
of its own ways in the set instead, if it has one; otherwise the normal victim
is taken and its count passes the quota. A valid victim leaves its LD's count
at once, takes a tracker entry, and a BISnp is sent to its owning LD. The new line takes the victim's way at
once. When the tracker is full, the lookup waits for a BIRsp.

Configuration registers
-----------------------

Registers are 32 bits. Unused bits read as zero.

=========== =============== ==== ========== =================================================
address     name            type reset      description
=========== =============== ==== ========== =================================================
0x00-0x0F   QUOTA[ld]       rw   4096       lines that the LD may hold in each slice, 13 bits
0x10        LD_ENABLE       rw   0          bit n enables allocation for LD n
0x11        BIST            rw   0          write bit 0 as 1 to start; read: bit 0 running,
                                            bit 1 done, bit 2 passed, bit 3 refused
0x12        BIST_FAIL_LO    r    0          failing SRAMs of slices 0 to 3, 8 bits a slice
0x13        BIST_FAIL_HI    r    0          failing SRAMs of slices 4 to 7
0x14        STATUS          r               bit 0 slices on and cleared (state 5), bit 1
                                            power-off sweep running (state 6), bits 7:4
                                            sequencer state
0x15        STRAY_COUNT     r    0          dropped BIRsps, 16 bits, saturating
0x16        ERROR_COUNT     r    0          ERR_ADDR and ERR_OWNER results, 16 bits, saturating
0x20-0x2F   OCCUPANCY[ld]   r    0          lines held by the LD, summed over the slices
=========== =============== ==== ========== =================================================

The BIST register reads running (1) from an accepted start until the clear
that follows the march has finished, then done with passed if no SRAM failed
(0x6) or done alone (0x2). A start refused at the second check reads done and
refused (0xA). The value stays until the next start. A write of 0 does nothing.
It gets ``CFG_ACK`` while the slices are steadily on and cleared and ``CFG_ERR``
otherwise. A start also gets ``CFG_ERR`` while any LD is enabled or any
occupancy is not zero.

The sequencer state in STATUS bits 7:4 is one of:

===== ============================ ===== ============================
value state                        value state
===== ============================ ===== ============================
0     off                          7     drain (ports held)
1     clock start, reset held      8     close clamps
2     reset release                9     stop clock, reset
3     clear                        10    BIST drain (ports held)
4     wait for untracked answers   11    BIST second check
5     on                           12    BIST march
6     power-off sweep              13    clear after BIST
===== ============================ ===== ============================

A write to a read-only or unused address, a read of an unused address, and a
write to LD_ENABLE or BIST while the slices are not steadily on and cleared get
``CFG_ERR``. A configuration write takes effect for every request behind it
on the same stream. The write waits until every earlier request of its stream
has left the slices, and the requests behind it wait in the top meanwhile.

Latency
-------

A request on an unloaded filter gets its result on the output port 10 cycles
after it is presented: presented in cycle 0, the result is valid in cycle 10.
Configuration results other than OCCUPANCY reads, ERR_ADDR results and
untracked answers come from the top and are faster. An OCCUPANCY read takes 15
cycles.

Where requests meet
-------------------

============================================== ===========================================
case                                           outcome
============================================== ===========================================
two requests on one stream                     results for one line leave in request order;
                                               results for different lines may leave in any
                                               order; an ERR_ADDR result has no line and may
                                               leave ahead of earlier results
requests to one line on both streams           order between the streams is free, even for one
                                               line; in the same cycle, stream 0 is looked up first
request to a line with a BISnp outstanding     held in the slice's replay queue until the BIRsp
                                               returns, then looked up in arrival order
held request and a new request, same line      the held one is looked up first
replay after a BIRsp whose line is evicted     the next replay for that line waits until the
again                                          replay ahead of it has passed the hold decision;
                                               a replay that finds a new BISnp outstanding
                                               for its line is held again, keeping its place
BISnp for a victim and an earlier result       the BISnp leaves only after every earlier result
granting that line                             of the slice has been accepted at its mc_res port
a stalled result port and the other stream     one slice's results leave through one queue, so
                                               a result waiting for a stalled port holds that
                                               slice's later results on the other stream
configuration write and later requests,        the write takes effect first; the write waits
same stream                                    until every earlier request of its stream has
                                               left the slices, and the requests behind it
                                               wait in the top meanwhile
configuration and the other stream             free
BIRsp and a request in the same cycle          the BIRsp is taken; BIRsps are never refused
                                               while clk_core logic is out of reset
two BISnps                                     round robin between slices; order is free
sweep and a lookup to one set                  the set interlock orders them; a lookup that
                                               follows the sweep's read of its set sees the
                                               swept set
============================================== ===========================================

Host obligations
----------------

The filter relies on the following behaviour of the host and the memory
controller. The protocol models assume it, and the testbench keeps to it.

* A request for state I is the host's only request in flight for that line.
  The filter cannot order the two streams, so an I request that crosses a
  cached request for the same line on the other stream could leave the line
  cached and untracked.
* A result accepted at an ``mc_res`` port reaches the host before any BISnp
  that leaves ``s2m_bisnp`` later.
* Every BISnp is answered by exactly one BIRsp with the same BITag and LD-ID.
* A BIRsp for a BISnp sent before a clk_core reset arrives within 1,024 cycles
  of the end of that reset.

A BISnp counts as outstanding from the cycle its tracker entry is allocated
until its BIRsp is taken, including the cycles in which it waits behind
earlier results of its slice. The earlier results that it waits for are those
already in the slice's result queue, or taken from it by the top and not yet
accepted at a result port, when the victim is chosen; the evicting lookup's own
result is not among them. Release 1.0 also holds a BISnp behind
later results of its slice that reached the top before the BISnp did. Release
1.1 holds it behind its earlier results alone.

Resets
------

``rst_core_n`` alone clears the whole filter: every entry, the tracker,
counters, configuration registers and queues. The host must treat it as loss
of the filter's state. While it is asserted every ready output is low, every
valid output is low, and nothing is accepted. After it ends, the sequencer
starts from off and follows ``pm_slice_on_req``. Requests get ``UNTRACKED``
until the power-on sequence finishes, and that is no earlier than 1,024 cycles
after the reset ends, so a late BIRsp from before the reset finds a free entry.

``rst_pm_n`` alone changes no slice state and sends no BISnp. The sequencer
keeps the last request level that it saw until ``sf_pm_if`` has sampled
``pm_slice_on_req`` once after the reset. The acknowledgement's synchronizer
and output register are not reset by ``rst_pm_n``, so ``pm_slice_on_ack``
keeps following the sequencer state during and after that reset.

Power sequencing
----------------

Power-off starts when ``pm_slice_on_req`` falls while the slices are on.
Allocation stops (misses that need it get ``DENIED``), every slice sweeps its
sets and sends a BISnp for every valid entry, and traffic goes on. When every
slice reports swept with an empty tracker and replay queue, both request ports
are held not ready until every request sent to the slices has had its result
accepted at a result port. Requests then go to the top's untracked answer, the
clamps close, the slice clocks stop, the slice reset is asserted, the request
ports reopen, and ``pm_slice_on_ack`` falls.

Power-on starts when ``pm_slice_on_req`` rises while the slices are off. The
slice clocks start with the reset held, the reset is released, the clamps open,
and every slice clears its sets (2,048 cycles, one SRAM a cycle). Both request ports are then held
not ready until every untracked answer has been accepted at a result port, so
that results for one line keep their order. Requests return to the slices and
``pm_slice_on_ack`` rises.

A running sequence (power-on, clear, BIST, power-off) always finishes before
the sequencer acts on a new level of ``pm_slice_on_req``.

BIST starts only from the steady on state, with every LD disabled and zero
occupancy. The request ports are held not ready until every request sent to
the slices has its result accepted, occupancy and every tracker are checked
again, and the march runs in all slices. Requests get ``UNTRACKED`` during the
march and the clear that follows it. If the second check fails, the BIST
register reads done and refused, and no SRAM is touched.

Slice boundary
--------------

Each ``sf_slice`` has the ports below, on its own gated ``clk_core``. ``rst_n``
is synchronous and driven by the sequencer. Every slice output passes a clamp
(``sf_clamp``) in the top before it reaches top logic.

================= ===== ==== ============================================================
port              dir   bits description
================= ===== ==== ============================================================
req_valid/ready   in    1    request from the spine queue; ready is low in reset
req_data          in    60   {stream, LD-ID, requested state, CXL tag, line a[42:6]}
res_valid/ready   out   1    result to the merge
res_data          out   27   {stream, state, code, LD-ID, CXL tag}
bisnp_valid/ready out   1    BISnp to the arbiter
bisnp_data        out   44   {a[17:9], filter tag, LD-ID, entry}; the top adds a[8:6]. In
                             release 1.1 the first cycle of each BISnp carries, in
                             place of entry bits 3:0, the later results taken on
                             stream 0 (bits 1:0) and stream 1 (bits 3:2), each up
                             to 3, and the top never takes it in that cycle
birsp_valid       in    1    BIRsp routed by BITag[8:6], never refused
birsp_data        in    10   {LD-ID, entry}
birsp_drop        out   1    a BIRsp was dropped
alloc_enable      in    1    allocation allowed
ld_enable         in    16   LD enables
quota             in    208  QUOTA[ld] at bits 13*ld+12:13*ld
sweep_start       in    1    pulse: back-invalidate every valid entry
clear_start       in    1    pulse: clear every set
bist_start        in    1    pulse: march test of the eight SRAMs
sweep_done        out   1    level: sweep finished, tracker and replay queue empty
clear_done        out   1    level: clear finished
bist_done         out   1    level: march finished
bist_fail         out   8    failing SRAMs, valid with bist_done
idle              out   1    no request, replay or tracker entry in the slice
occupancy_select  in    4    LD whose count is shown
occupancy_count   out   13   lines of that LD in the slice
occupancy_nonzero out   1    some LD holds a line in the slice
test_mode         in    1
scan_en           in    1
scan_in/out       \     4    scan chains of the slice
================= ===== ==== ============================================================
