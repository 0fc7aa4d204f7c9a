=====================
Kokand-HAU interface
=====================

The hit arbitration unit (HAU) takes triangle hit candidates from the two intersection units of a
ray-tracing core. It asks the memory side for the opacity micromap block of each candidate's
micro-triangle, and for every ray it decides which hit is the closest opaque one and which hits
need an any-hit shader. Closest hits leave one per ray on the result port, and any-hits leave in
batches that share a shader. This document specifies what is seen at the ports and registers of
``hau_top``. The plan describes how the unit is built.

Ports
=====

Every port except the AXI4-Lite slave and the scan chains is synchronous to ``clk`` (the core
clock, ``clk_core``, 1.25 ns). The ``s_axi_*`` ports are synchronous to ``clk_axi``, the 2.5 ns
AXI clock whose phase ``axi_phase`` gives (see Clocks). Widths are in bits.

Clock, reset and test
---------------------

================  =====  =====  ==========================================================
Port              Dir    Width  Description
================  =====  =====  ==========================================================
clk               in     1      Core clock, 800 MHz
axi_phase         in     1      High in the ``clk`` cycle before each rising edge of the AXI master's clock
rst_n             in     1      Core reset, synchronous to ``clk``, active low
s_axi_aresetn     in     1      AXI reset, synchronous to ``clk_axi``, active low
scan_en           in     1      Scan shift enable, low in functional operation
scan_in           in     28     Scan chain inputs
scan_out          out    28     Scan chain outputs
================  =====  =====  ==========================================================

Candidates (two ports, N = 0 and 1)
-----------------------------------

================  =====  =====  ==========================================================
Port              Dir    Width  Description
================  =====  =====  ==========================================================
candN_valid       in     1      A beat is offered
candN_ready       out    1      The unit takes the beat
candN_hit         in     1      1 for a candidate, 0 for a bare end beat
candN_end         in     1      The ray is complete after this beat
candN_data        in     96     Candidate fields (see Data formats)
================  =====  =====  ==========================================================

Opacity request and return
--------------------------

================  =====  =====  ==========================================================
Port              Dir    Width  Description
================  =====  =====  ==========================================================
opreq_valid       out    1      A request is offered
opreq_ready       in     1      The memory side takes the request
opreq_tag         out    5      Tag of the request
opreq_key         out    40     Lookup key of the wanted block
opret_valid       in     1      A return is offered
opret_ready       out    1      The unit takes the return, low only in core reset
opret_tag         in     5      Tag of the request being answered
opret_key         in     40     Key of the request, echoed
opret_data        in     128    Opacity block, 64 states of 2 bits
================  =====  =====  ==========================================================

Any-hit launch
--------------

================  =====  =====  ==========================================================
Port              Dir    Width  Description
================  =====  =====  ==========================================================
ahit_valid        out    1      An any-hit beat is offered
ahit_ready        in     1      The warp scheduler takes the beat
ahit_last         out    1      Final beat of a batch
ahit_shader       out    8      Shader record of the batch (the candidate's geometry)
ahit_data         out    88     Any-hit fields (see Data formats)
================  =====  =====  ==========================================================

Closest-hit result
------------------

================  =====  =====  ==========================================================
Port              Dir    Width  Description
================  =====  =====  ==========================================================
chit_valid        out    1      A result is offered
chit_ready        in     1      The consumer takes the result
chit_ray          out    18     Ray number
chit_hit          out    1      1 if the ray has an opaque hit
chit_distance     out    32     Closest distance, 0x7F800000 when ``chit_hit`` is 0
chit_record       out    46     Closest-hit record, 0 when ``chit_hit`` is 0
chit_anyhits      out    9      Number of any-hit beats of this ray, modulo 512
================  =====  =====  ==========================================================

Registers (AXI4-Lite slave)
---------------------------

The slave has no ``prot`` signals. Addresses are byte addresses of 12 bits and data is 32 bits.

==============================================================  ==========  =================
Ports                                                           Direction   Channel
==============================================================  ==========  =================
s_axi_awvalid, s_axi_awaddr[11:0]                               in          write address
s_axi_awready                                                   out         write address
s_axi_wvalid, s_axi_wdata[31:0], s_axi_wstrb[3:0]               in          write data
s_axi_wready                                                    out         write data
s_axi_bvalid, s_axi_bresp[1:0]                                  out         write response
s_axi_bready                                                    in          write response
s_axi_arvalid, s_axi_araddr[11:0]                               in          read address
s_axi_arready                                                   out         read address
s_axi_rvalid, s_axi_rdata[31:0], s_axi_rresp[1:0]               out         read data
s_axi_rready                                                    in          read data
==============================================================  ==========  =================

Transfers
=========

Every interface is valid/ready. A transfer takes place on a rising clock edge of its domain where
valid and ready are both high. Once the unit raises a valid, it holds the valid and its data stable
until the transfer, except that a reset withdraws it (see Resets). The environment must do the same
on the unit's inputs. The candidate readies, ``opret_ready``, ``opreq_valid``, ``ahit_valid``,
``chit_valid`` and every AXI valid and ready come straight from registers, so none of them depends
combinationally on an input.

Data formats
============

Bit 0 is the least significant bit. Distances are FP32 values and are compared as unsigned 32-bit
integers. Positive distances therefore order as numbers, and +inf (0x7F800000) is the starting
closest distance of every ray, so NaN and negative values are never nearer than anything.

Candidate (``candN_data``)

=====================  ========  ==========================================================
Field                  Bits      Notes
=====================  ========  ==========================================================
ray                    [17:0]    ray[1:0] slice, ray[6:2] context, ray[17:7] ray tag
distance               [49:18]   FP32
primitive              [71:50]
geometry               [79:72]   Also the shader record of an any-hit
micro-triangle index   [95:80]   micro[15:6] block, micro[5:0] state within the block
=====================  ========  ==========================================================

A bare end beat (``candN_hit`` low) carries only the ray field. The other bits are ignored.

Lookup key (``opreq_key``, ``opret_key``), 40 bits: key[39:32] geometry, key[31:10] primitive,
key[9:0] block (micro[15:6]). For example a candidate with geometry 0x12, primitive 0x000ABC and
micro-triangle index 0x01C5 has block 0x007 and state index 5, and its key is 0x12002AF007.

Opacity block (``opret_data``), 128 bits: state i sits in bits [2i+1:2i], with i = micro[5:0].

=====  ======================  ==========================================
Value  State                   Treated as
=====  ======================  ==========================================
0      transparent             drop
1      opaque                  closest-hit candidate
2      unknown-transparent     any-hit candidate
3      unknown-opaque          any-hit candidate
=====  ======================  ==========================================

Closest-hit record (``chit_record``), 46 bits: [21:0] primitive, [29:22] geometry, [45:30]
micro-triangle index.

Any-hit beat (``ahit_data``), 88 bits: [17:0] ray, [49:18] distance, [71:50] primitive, [87:72]
micro-triangle index. ``ahit_shader`` is the geometry field.

Rays and candidates
===================

A ray is a sequence of beats with one ray number on the candidate ports. Its slice is ray[1:0] and
its context within the slice is ray[6:2]. The unit holds ``RAYS_PER_SLICE`` contexts per slice
(24 in this build, set in the package, legal 24 to 32). Each candidate (``hit`` = 1) looks up its
opacity state, and the unit then retires the ray's candidates one by one in their arrival order.
``end`` marks the last beat of a ray, either on its last candidate or on a bare end beat
(``hit`` = 0), which closes a ray whose last candidate was already sent or that had none. After the
last candidate has retired, the ray's result leaves on the ``chit`` port and the context is free
again. The normal way to close a ray is ``end`` on its last candidate, because a bare end beat takes
a port cycle.

Arrival order is the order of acceptance at the two ports. Within one cycle, port 0 comes before
port 1, with one exception for two beats of the same ray (equal in all 18 bits of the ray field): a
beat with ``end`` set is placed after a beat without ``end``. If both beats carry ``end``, port 0
comes first and the port 1 beat, which would reach a closing context, is dropped at the intake
before any lookup. For example, with a candidate of ray 0x00085 on port 1 and a bare end beat (or an
end-flagged candidate) of the same ray on port 0, the port 1 candidate retires first and the end
closes the ray after it.

Decisions and results
---------------------

Each candidate retires against its ray's closest distance at the time it retires. A candidate is
nearer when its distance is below the closest distance (equal is not nearer).

=====================================  ================================================  ==================
State and distance                     Outcome                                           Counter
=====================================  ================================================  ==================
opaque and nearer                      Becomes the closest hit (distance and record)     CNT_UPDATES
unknown (2 or 3) and nearer            Any-hit beat, the closest distance is unchanged   CNT_ANYHITS
transparent, or not nearer             Dropped                                           CNT_DROPS
=====================================  ================================================  ==================

Every retirement sees every earlier update of its ray. As an example, take one ray whose candidates
arrive in this order.

=====  ===========  =====================  ============================================
Beat   Distance     State                  Outcome
=====  ===========  =====================  ============================================
1      0x40000000   opaque                 update, closest distance 2.0
2      0x40400000   unknown-opaque         drop, 3.0 is not nearer than 2.0
3      0x3F800000   unknown-transparent    any-hit, closest distance stays 2.0
4      0x3FC00000   transparent            drop
5      0x40000000   opaque, with end       drop, equal is not nearer
=====  ===========  =====================  ============================================

Its result has ``chit_hit`` 1, ``chit_distance`` 0x40000000, the record of beat 1 and
``chit_anyhits`` 1. The outcome depends on the order, which is why the order rule above is exact.
A ray closed by a bare end beat with no candidates gives ``chit_hit`` 0, ``chit_distance``
0x7F800000, ``chit_record`` 0 and ``chit_anyhits`` 0, as does a ray whose candidates all dropped.

``chit_ray`` is the full ray number. Results of different rays leave in any order. A ray's result
may leave before its any-hit beats, which can wait in a bin. ``chit_anyhits`` tells the consumer how
many any-hit beats with this ray number to expect in all, counted modulo 512. The count is
unambiguous because fewer than 512 any-hits can be inside the unit at once (eight bins of 32
entries and a few pipeline registers).

Opacity requests and returns
----------------------------

The unit keeps 32 lookup entries, one per tag. An entry is free, queued (its request waits for the
``opreq`` port), sent (its request has been transferred and its return not yet accepted) or
returned. Queued and sent entries are pending. A candidate's lookup either merges into a pending
entry with the same key or allocates a free entry and queues a request with that entry's tag. A
lookup merges only into an entry that is pending, whose key matches, and that was allocated while
request merging was enabled (CONTROL bit 1). With merging disabled every lookup allocates, so every
candidate gives its own request. At most one such mergeable pending entry exists per key, so a
lookup never matches two.

A return is accepted when its tag's entry is sent and ``opret_key`` equals the entry's key. The
block then serves every candidate that looked up on that entry, and merging into it stops. Any other
return is taken at the port (``opret_ready`` is high outside core reset) and dropped, and CNT_STRAY
counts it. This includes a return with the right key for an entry whose request is still queued,
which can only be a copy left from an earlier use of the tag. An entry is freed, and its tag can be
used for a new request, only when its return has been accepted and every candidate on it has retired
or been dropped.

The unit therefore never requests a tag while its own entry for that tag is queued or sent. A copy
of an earlier request or return with that tag may still be outside, though, after a core reset, or
when a duplicated return was accepted in place of the real answer. The memory side must accept a
request for a tag that it still holds, and every answer is matched by its echoed key. A later copy is
then either stray or, with the same key, carries the right block.

Requests leave in the order of allocation. Returns may come in any order and at any latency from
the cycle after the request was transferred.

Any-hit batches
---------------

Any-hits are collected in eight bins, each holding one shader record and up to 32 beats. A bin
launches as one batch when it is full, when its timeout runs out, or when it is closed to make room
for a new shader. A batch is a run of 1 to 32
beats with one ``ahit_shader`` and ``ahit_last`` on its final beat, and no beat of another batch
comes between its first and last beat. The order of beats within a batch and of batches on the port
is not specified, so a consumer must not depend on it. With coalescing disabled (CONTROL bit 2)
every new any-hit is a batch of one.

The timeout depends on the layout level:

==========================================  ===============================================================
Level                                       Timeout of an open bin
==========================================  ===============================================================
``hau_top``, ``hau_top_narrow``             BIN_TIMEOUT core cycles after the bin's first entry
``hau_top_metal`` (the late change)         BIN_TIMEOUT core cycles after the bin's latest entry
==========================================  ===============================================================

With the late change the timeout is an idle timeout. Every any-hit written into a bin loads the
bin's timer again with the current BIN_TIMEOUT (0 acts as 1), and two any-hits written into one bin
in the same cycle load it once. A bin never closes on its timer in a cycle in which it takes an
entry. So an any-hit that arrives exactly BIN_TIMEOUT cycles after the one before keeps the bin
open, and with BIN_TIMEOUT at 1 or 0 a back-to-back stream of one shader fills its bin to 32. A bin
that keeps taking entries fills within 32 of them, so progress still never depends on the timeout.
The longest an any-hit can wait in a bin grows from T to 31 times the largest BIN_TIMEOUT in force
while the bin is open (0 counts as 1), 1,984 core cycles at the reset value of 64.

Because the idle timeout keeps every bin of a steady stream open, ``hau_top_metal`` also closes
bins that are busy. A bin becomes busy when it takes an entry in a later cycle than its first, and
stays busy until it is allocated again. When at least six bins are open and busy and no bin is
closed or launching, the oldest open bin closes without waiting for a new shader, whether it is busy
or not, and no other bin closes this way until that one is free again. Under steady traffic of eight
shaders one or two bins are then free or draining, so a shader whose bin closes, full or busy, finds
a bin free for its next any-hit in most cycles. When none is free it waits for a bin to drain, up to
about 33 cycles. Bins that hold only their first entries, or fewer than six busy bins beside them,
never close this way and wait for a ninth shader as below.

Registers
=========

The register block is an AXI4-Lite slave on ``clk_axi``. It takes one read and one write at a time,
accepts a write whose address and data arrive in different cycles, and always answers OKAY (0) on
``bresp`` and ``rresp``. Address bits [1:0] are ignored. Writes honour ``wstrb``. Reads of any
offset not listed return 0, writes to them change nothing, and writes to the counters are
ignored. Bits not listed read 0.

=======  ==================  ======  ========  ======================================================
Offset   Name                Access  Reset     Meaning
=======  ==================  ======  ========  ======================================================
0x000    CONTROL             RW      0x7       [0] intake enable, [1] request merging enable, [2] coalescing enable
0x004    BIN_TIMEOUT         RW      0x40      [15:0] core cycles from a bin's first entry (latest entry at ``hau_top_metal``) until it launches, 0 acts as 1
0x100    CNT_CANDIDATES      RO      0         Beats with ``hit`` = 1 accepted on either candidate port
0x104    CNT_REQUESTS        RO      0         Requests transferred on ``opreq``
0x108    CNT_MERGES          RO      0         Lookups that merged into a pending entry
0x10C    CNT_UPDATES         RO      0         Retirements that updated a closest hit
0x110    CNT_ANYHITS         RO      0         Any-hit beats transferred on ``ahit``
0x114    CNT_DROPS           RO      0         Retirements decided as drop
0x118    CNT_RESULTS         RO      0         Results transferred on ``chit``
0x11C    CNT_BATCHES         RO      0         Beats with ``ahit_last`` transferred
0x120    CNT_STRAY           RO      0         Returns dropped by the tag and key check
0x124    CNT_DROPPED_BEATS   RO      0         Beats dropped at intake or in a slice
=======  ==================  ======  ========  ======================================================

A register change takes effect at the earliest in the core cycle after its write response is first
offered, whatever ``bready`` does, and at the latest 16 core cycles after the response has been
transferred. An open bin keeps the BIN_TIMEOUT that it was loaded with (at ``hau_top_metal`` until
its next entry), and coalescing applies to each any-hit as it reaches the bins, whenever its
candidate was accepted. Clearing the intake enable makes both candidate readies fall and stay low.
Clearing coalescing closes every open bin, which then launches as it stands, and every later any-hit
is a batch of one. A lookup made while merging is being switched may see either setting.

Counters
--------

The counters are 32 bits wide, wrap, run in the core domain and are cleared by the core reset only.
A counter includes an event at most 8 core cycles after it happened, so exact values are read once
the unit is idle. CNT_CANDIDATES counts every beat with ``hit`` = 1, also one that is dropped later.
CNT_DROPPED_BEATS counts the beats dropped at the intake (an out-of-range context, ``hit`` and
``end`` both low, or the second of two end beats of one ray in one cycle) and the beats dropped in a
slice by the ownership or closing rule, with or without ``hit``.

When the unit is idle, these sums hold and the testbench checks them:

* CNT_UPDATES + CNT_DROPS + CNT_ANYHITS equals CNT_CANDIDATES less the dropped beats that had
  ``hit`` = 1.
* CNT_REQUESTS + CNT_MERGES equals the candidates that were looked up. These are all beats with
  ``hit`` = 1 whose context is in range, except the second of two end beats of one ray in one cycle.
  With merging disabled CNT_MERGES stays 0.
* CNT_RESULTS equals the number of rays closed, and CNT_BATCHES the number of batches.

Clocks
======

``clk`` runs at 800 MHz. The AXI master's clock runs at half that rate and comes from the same clock
controller, which also drives ``axi_phase`` high in the ``clk`` cycle before each rising edge of the
master's clock. The unit registers ``axi_phase`` and uses the inverted register as the enable of the
clock gate that makes ``clk_axi``. With the master's edges at E, E+2, E+4 (in ``clk`` cycles) the
register is high in the cycle after E, so the enable is high in the cycle before E+2, and the gate
passes the ``clk`` edges E, E+2 and so on. ``clk_axi`` therefore rises on the same edges as the
master's clock. The AXI inputs are sampled, and the AXI outputs launched, on those edges.

==================  ==========  ==========  ==========
Cycle               E-1 to E    E to E+1    E+1 to E+2
==================  ==========  ==========  ==========
axi_phase           1           0           1
registered phase    0           1           0
gate enable         1           0           1
clk_axi edge        E           none        E+2
==================  ==========  ==========  ==========

The gate samples its enable in the cycle before an edge, so the last row gives the edge that ends
each cycle. ``axi_phase`` must toggle this way from power-up on, through both resets, because the
divider has no reset and ``clk_axi`` runs through both. ``clk_axi`` is high for the high phase of one
``clk`` cycle in each period.

Resets
======

Both resets are synchronous and active low. Each passes two register stages in its own domain and
further local stages on its way to its registers. A reset therefore acts a few cycles after its port
goes low, and ends a few cycles after the port goes high.

==========================  =============================================================================
Reset                       Effect
==========================  =============================================================================
``rst_n`` alone             Clears every ray context, lookup entry, request, bin, result and counter. Work in
                            flight is discarded. CONTROL and BIN_TIMEOUT keep their values and the AXI port
                            keeps working, reading counters as 0 while they are held in reset.
``s_axi_aresetn`` alone     Restores CONTROL and BIN_TIMEOUT to their reset values and abandons an AXI
                            transaction in progress. Candidates, lookups and results carry on, under the
                            default settings from then on.
both                        Both effects. The two may start and end in any order.
==========================  =============================================================================

No port accepts a transfer while the logic behind it is in reset. The candidate readies and
``opret_ready`` fall, and ``opreq_valid``, ``ahit_valid`` and ``chit_valid`` are withdrawn, no later
than 6 ``clk`` cycles after ``rst_n`` is first sampled low. The AXI readies and valids fall no later
than 4 ``clk_axi`` cycles after ``s_axi_aresetn`` is first sampled low. A transfer accepted between
the port falling and that point is discarded with the rest of the work. After a reset ends, the
ports of its domain stay closed until its registers are out of reset and open within 16 cycles of
their clock after the reset port is first sampled high. An access that the environment offers in the
first cycle after a reset ends is held by the valid rule and taken once the port opens.

A consumer sees a core reset as follows. A batch cut short by the reset has no ``ahit_last``, and
its beats must be discarded. Results and any-hits of rays that were open are never sent. A return
held outside across the reset is checked like any other. It is dropped as stray unless its tag has
since been allocated again for the same key and that new request has been transferred, in which case
it serves that entry (its block is the right one, see Environment) and the later return for that
entry is dropped as stray. A copy taken in the cycle of that request's transfer also serves it. A
request that has not been transferred when the reset acts is withdrawn and never sent.

A counter read near a core reset returns the value before the reset or a count from 0. A register
write near an AXI reset either takes effect and is then overwritten by the reset value, or is
abandoned without a response.

Minimum lengths
---------------

``rst_n`` must stay low for at least 8 ``clk`` cycles, and ``s_axi_aresetn`` for at least 4
``clk_axi`` cycles. The local stages delay both edges of a reset alike, so every register sees the
full length. A register needs one cycle of asserted reset. A register behind a clock gate needs two,
because the gate's enable is forced open during reset and its latch passes that one cycle later.
The AXI domain has no gated registers, and its settings reach the core through one more ``clk``
stage. Eight and four cycles cover these needs with margin, and they also keep the ports closed long
enough for a transfer between the two clocks (a settings update or a counter read) to finish or be
abandoned before traffic starts again.

Scan
====

``scan_en`` high selects shift mode, in which ``clk`` carries the 100 MHz scan clock, every clock
gate is open (``clk_axi`` then follows ``clk``) and the 28 chains shift one bit per cycle. Chains 0
to 3 lie in the top and chains 4+6s to 9+6s in slice s. The chains are stitched in layout, so in the
RTL ``scan_out`` is 0 and ``scan_in`` is unused. ``scan_en`` must be low in functional operation.

Ownership of a context
======================

A context (slice ray[1:0], context ray[6:2]) is owned by the ray tag ray[17:7] of its first beat.
It stays owned until the ray's result leaves its slice, which happens a few cycles before the result
is transferred on ``chit``. A bare end beat on a free context owns it and closes it at once, which
gives the empty result above. While a ray owns its context, these beats are dropped and counted in
CNT_DROPPED_BEATS without any other effect:

* a beat with another ray tag (a second ray on a live context), while the owner has not yet sent its
  end,
* a beat of the owner sent after its end beat (a beat to a closing context).

A beat with another ray tag placed after the owner's end beat in the same cycle is dropped as a beat
to a closing context. A dropped candidate has already looked up its block, so its request may go out
and must be answered as usual. Its lookup entry is released, and the live ray carries on normally. A
beat with context ray[6:2] at or above ``RAYS_PER_SLICE`` is dropped at the intake before any
lookup, sends no request and gives no result. With ``RAYS_PER_SLICE`` of 28, for example, ray
0x0007C (context 31) is dropped. A beat with ``hit`` and ``end`` both low is accepted, ignored and
counted as dropped, and takes no context.

A beat sent on a context in a later cycle than its owner's end beat, and before the owner's result
is transferred on ``chit``, is therefore either dropped as a beat to a closing context or taken as
the first beat of a new ray. Which of the two happens depends on timing and is not specified. A beat
sent after the ``chit`` transfer always finds the context free. Beats sent up to and including the
cycle of the owner's end beat are judged in arrival order, so their outcome is exact.

Environment
===========

The unit relies on these rules of its environment.

* Every request is answered, in any order and at any latency. Extra returns (duplicate, stale or
  with an unknown tag) are allowed and are dropped.
* A request for a tag that the memory side still holds from an earlier use is accepted and answered
  (see Opacity requests and returns).
* The block for a key does not change while the unit runs, because one return serves every
  candidate merged on its entry and a return held across a reset may serve a later request.
* After a ray's end beat, no beat is sent on its context until the ray's result has been transferred
  (otherwise the outcome is as described under Ownership). A ray number is reused only after its
  result and ``chit_anyhits`` any-hit beats have been received.
* ``axi_phase`` toggles from power-up, and the resets keep their minimum lengths.
* ``scan_en`` is low outside scan shift.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one entry, address or resource. Cases
marked C1 to C5 are the second review's cases, as the design review records them.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Case
     - Outcome
     - Example
   * - A lookup in the cycle its entry's return is accepted
     - The lookup merges, and its slice joins that return's fan-out. No second request is sent. A
       lookup that reaches the merger after the acceptance allocates. Seen at the ports, which of
       the two a candidate arriving close to its entry's return meets depends on the pipeline, so
       only the sum CNT_REQUESTS + CNT_MERGES is exact. The candidate's outcome is the same.
     - Tag 7 sent for K, its return and a lookup of K in one cycle give one request.
   * - Two lookups with one key in one cycle (both ports)
     - The first in arrival order allocates or merges, and the second merges into the same entry
       through a bypass. With merging disabled, each allocates and two requests with one key go out.
     - Port 0 and port 1 both carry K, and only tag 3 is requested.
   * - Back-to-back lookups of one key
     - A lookup in the cycle after (or any cycle after) an allocation for the same key merges into
       that entry while it is pending and mergeable.
     - K allocates tag 3 in cycle t, K in t+1 merges into tag 3.
   * - Merging switched on with entries pending (C2)
     - Entries allocated while merging was off never take merges. A lookup allocates a new,
       mergeable entry even if unmergeable pending entries hold its key. An AXI reset alone, which
       switches merging on, behaves the same.
     - Tags 4 and 5 pending for K while off, merging on, the next K allocates tag 6 and a fourth
       K merges into tag 6.
   * - A candidate reaches its slot after its block arrived
     - The slot is ready at once and retires with the block of its own key. A slot written in the
       cycle its block arrives is ready too.
     - A candidate that merged in the return's cycle but waited in its slice's queue.
   * - A tag reused while an old block is still in a slice
     - An entry is reused only when free, and before the reuse every slice marks the tag's old block
       as absent. A candidate on the new use never sees the old block.
     - Tag 3 freed after K1, allocated for K2, K2's candidates wait for K2's block.
   * - Drops while a request is queued or outstanding (C5)
     - When every candidate of an entry is dropped before its return, the request still goes out,
       and the entry is freed only after its return has been accepted, so the tag is not requested
       twice while outstanding.
     - A second ray's candidates on tag 9 dropped with ``opreq_ready`` low.
   * - Stray, duplicate and stale returns
     - A return whose tag's entry is not sent (free, queued or returned), or whose key differs from
       the entry's key, is taken and dropped, and CNT_STRAY counts it. A duplicate of an accepted
       return finds its entry returned or free. A stale return for an earlier use of the tag fails
       the key check, or finds the new request still queued.
     - Tag 0 sent for K1 at a core reset, reallocated for K2, the held K1 return is stray. Tag 0
       reallocated for K1 with ``opreq_ready`` low, the held K1 return is stray, and tag 0 with K1
       is then requested exactly once.
   * - A held copy of a return and a reissued tag
     - A copy with the right key that arrives while the reissued tag's entry is sent serves that
       entry, and the real answer then counts as stray. Any other copy is stray.
     - Return (3, K) duplicated and one copy held, tag 3 freed and reissued for K, the held copy
       released first.
   * - A read and a write of one SRAM address in one cycle
     - Never happens. The design delays the write or bypasses the read (a micro-triangle word
       shared by four slots, the closest-hit record read for a result while the last update is
       being written, a slot reused in the cycle it retires, a bin entry). Seen from the ports,
       every retirement sees all earlier updates of its ray.
     - A result read right after the ray's last update returns that update.
   * - Eight slots of one ray in use
     - The ray's next beat waits at the head of its slice's queue until a slot frees. Beats behind
       it in that slice wait too, and the candidate readies fall when the queue is full. Nothing is
       lost and the order is kept.
     - Nine candidates of one ray whose blocks are all late.
   * - Two any-hits for one SRAM pair, or past a bin's end
     - The second any-hit of a cycle is taken only if it writes the other pair and stays inside its
       bin, otherwise it waits one cycle. A bin never holds more than 32 beats, and a full bin
       launches.
     - Bins at 4 and 6 entries both write pair 0, so one waits. A bin at 31 with two writers takes
       one and launches.
   * - All bins open and a ninth shader
     - While no bin is closed or launching, the oldest open bin (the one opened earliest) is closed
       and launches. Otherwise no bin is closed. Either way the new shader waits until a bin is
       free, and progress never depends on the timeout. At ``hau_top_metal`` the oldest bin may
       already have closed because six bins were busy.
     - Shaders 0 to 7 open, an any-hit of shader 8.
   * - A context outside ``RAYS_PER_SLICE``, or a second ray on a live context
     - Dropped and counted as set out under Ownership. The live ray's result is unaffected.
     - See Ownership.
   * - A bare end beat, or an end-flagged candidate, beside a candidate of its ray (C4, and the
       review's R7)
     - The beat without ``end`` goes first, and the end closes the ray after it.
     - Port 0 end of ray R, port 1 candidate of R.
   * - Downstream ports held not ready
     - ``ahit_ready`` or ``chit_ready`` low stops retirements that need the port, the slots and
       queues fill and the candidate readies fall. The intake counts every lookup that it has taken,
       or may take before its readies fall, as an allocation, so the candidate readies fall before
       the entries run out and stay low while fewer than two are free. With ``opreq_ready`` held
       low, one port's stream of distinct keys queues 31 requests (32 when the last two come as a
       pair), and then every beat waits until an entry frees. ``opret_ready`` never falls outside
       core reset. Work resumes when the port opens, with nothing lost or repeated.
     - ``ahit_ready`` low for 500 cycles during the workload.
   * - A result that leaves before its any-hits (C3)
     - ``chit_anyhits`` gives the number to wait for, as set out under Decisions and results.
     - An any-hit held in a bin by its timeout.
   * - The AXI clock's phase at the boundary (C1)
     - ``clk_axi`` rises on the master's edges, as set out under Clocks.
     - A write followed by a read returns the written data.
   * - A reset of one domain in mid-traffic
     - As set out under Resets.
     - ``s_axi_aresetn`` low during a burst of candidates.
