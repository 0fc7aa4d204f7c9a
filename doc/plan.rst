=================
Kokand-HAU plan
=================

The hit arbitration unit (HAU) decides, for every ray of a ray-tracing core, which triangle hit is
the closest opaque one and which hits need an any-hit shader. It takes two candidates a cycle from
the intersection units, fetches one opacity micromap block per triangle block from memory, merges
the requests of candidates that share a block, and retires each ray's candidates in arrival order.
The unit sits once in each core and closes at 800 MHz on ASAP7 in the slow corner (SS, 0.63 V,
100 C). The ports, registers and every rule seen at them are in the interface document. This plan
gives the structure, the floorplan and the clocking, and derives the sizes and margins.

We build the unit on two levels. ``hau_slice`` is a hardened partition holding the ray contexts,
placed four times as ``u_slice0`` to ``u_slice3`` (slice number ray[1:0]). ``hau_top`` holds
everything shared: intake, request merger, slice link, any-hit coalescer and launcher, result
arbiter, registers, clock divider and reset pipelines.

Units and data flow
===================

==========================  ====================  =========  ==============================================
Unit                        Module                Level      Place
==========================  ====================  =========  ==============================================
Intake                      hau_intake            top        skids at the west pins, the rest in the channel
Request merger              hau_merger            top        east region, north end
Slice link                  hau_slice_link        top        fork at the centre of the slice group
Ray slice                   hau_slice             slice      2x2 group in the west 70%
Any-hit coalescer           hau_coalescer         top        east region, with the four bin SRAMs
Launcher                    hau_launcher          top        east region, just west of the east strip
Result arbiter              hau_result_arbiter    top        east region, south end
Registers and counters      hau_registers         top        east region, south end
Clock divider               hau_clock_divider     top        east region, south end
Reset pipelines             hau_reset_pipe        top        beside the reset pins, then local stages
==========================  ====================  =========  ==============================================

A candidate enters on the west edge through a skid register. The intake drops a beat whose context
is not below ``RAYS_PER_SLICE``, puts two beats of one ray into the order the interface requires,
and drives the two candidate buses. Of two end beats of one ray in one cycle it drops the second,
because a slice would judge it only once it has its tag, by which time the first end may have
released the context. The buses run once along the horizontal channel between the slice rows, and
each slice taps them with its own valid bit. In the same cycle the candidate's 40-bit key goes east
to the merger.

The merger holds 32 entries, one per 5-bit tag, each with key, state (free, pending, returned),
slice mask, mergeable bit and reference count. It compares two lookups a cycle against the pending
entries. A hit merges and a miss allocates and queues a request for the north port. The count rises
for every candidate that takes the tag and falls for every retirement or drop that a slice reports.
It is 11 bits wide, enough for every candidate that can hold a tag at once (four slices of 256 slots
and 16 queued bodies, 1,088 in all). A pending entry is either queued or sent, one state bit,
because a return is accepted only for a sent entry. An entry is freed when its count is zero and its
return has been accepted. A lookup that was compared against an entry whose return is accepted
before the lookup resolves must allocate, since only the cycle of acceptance itself joins the
return's fan-out.

The slice link carries, every cycle, up to two tag assignments, up to two allocation clears and one
returned block with its slice mask, and every slice applies them in that order. Assignments, clears
and blocks for one slice travel one path in merger order, so a clear always lands before the
assignment that reuses its tag and an assignment before the block that answers it. A clear is
applied before the block of the same link word, so a returned block must go out on the link in an
earlier word than the clear of its tag's next allocation. An entry freed in the cycle its return is
accepted is therefore not allocated again until its block has left the merger. The 128-bit block
runs as one copy to the centre of the slice group and splits there into four branch registers, each
of which loads only when its slice is in the mask. The block is thus replicated only at the last
fork toward the slices that wait on it, as in "A General Packet Replication Scheme for Multicasting
in Interconnection Networks", section II.B.

A slice holds ``RAYS_PER_SLICE`` ray contexts (24 in this build) of eight slots each. Its body queue
takes up to two beats a cycle, which take consecutive positions from a running sum of the two valid
bits, as the buffer-address running adder of "A General Expansion Architecture for Large-Scale
Multicast ATM Switches", section II.B does. Its tag queue takes the link's assignments in the same
order. The head body and, for a candidate, the head tag enter a slot together, one a cycle. A block
store of 32 entries of 128 flops, one per tag with an arrived bit, is written by the link. The slice
retires one slot a cycle, chosen round robin among rays whose head slot is ready, and sends any-hits
to the coalescer and results to the arbiter.

The coalescer takes at most two any-hits a cycle from the four slices, round robin, into eight bins
keyed by shader record. The second any-hit of a cycle is taken only when it writes the other SRAM
pair and stays inside its bin. The launcher drains a launching bin one entry a cycle onto the east
port. The result arbiter takes slice results round robin to the south port.

Pipeline
========

The tables give the stages that fix latencies between the units. Stage counts inside a unit are
left to its RTL, since only the bounds here are seen at the ports.

Candidate path

=====  ======================================================  =========================
Cycle  Stage                                                   Place
=====  ======================================================  =========================
1      Skid register                                           west pins
2      Range check, order, slice steering, bus register        channel, west end
3      Slice input register                                    slice, channel edge
4      Body queue write                                        slice
5      Slot entry, once the head body has its tag              slice
=====  ======================================================  =========================

Lookup path. The key leaves the intake in cycle 2, crosses about 370 um to the merger in two
register stages, and takes a compare stage, an allocate-or-merge stage with the same-cycle and
back-to-back bypasses, and a link stage. With the fork and branch registers and the slice's input
register, a tag assignment reaches a slice's tag queue about eight cycles after the key left the
intake. A body waits at the head of its queue for its tag, so this adds latency but not loss of
rate.

Return path. The requirements allow six cycles from the north port to the block store write.

=====  ======================================================  =========================
Cycle  Stage                                                   Place
=====  ======================================================  =========================
1      Port register                                           north pins
2      Tag and key check, fan-out mask                         merger
3      Fork register                                           centre of the slice group
4      Branch register, loaded only for slices in the mask     channel, at each slice
5      Slice input register                                    slice
6      Block store write, arrived bit set                      slice
=====  ======================================================  =========================

Retirement in a slice takes five stages: pick a ray, read the record SRAM, the micro-triangle SRAM
and the block store entry, select the 2-bit state, decide against the closest distance, and
register the outputs. The decision stage reads the ray's closest distance through a 32-entry mux,
compares 32 bits and writes the distance back in the same cycle, so back-to-back retirements of one
ray commit at full rate. When the retired slot ends its ray, the result takes a free retirement
cycle to read the 32x46 record, with a bypass when the ray's last update is still being written.

Memories
========

The memories are ASAP7 platform two-port register files, each behind a wrapper
(``hau_sram_128x64``, ``hau_sram_64x64``, ``hau_sram_32x46``) with a synchronous read: data is valid
the cycle after the read and holds until the next. A read and a write of one address in one cycle
give unknown data, so the RTL never does that and delays or bypasses instead.

=======  ====================  =====  ===========================  ====================  ==================================================
Level    Macro                 Count  Holds                        Address               Word
=======  ====================  =====  ===========================  ====================  ==================================================
slice    fakeregfile_128x64    2      candidate records, contexts  {context[3:0],        [31:0] distance, [53:32] primitive,
                                      0 to 15 and 16 to 31         slot[2:0]}            [61:54] geometry, [63:62] unused
slice    fakeregfile_64x64     1      micro-triangle indices       {context, slot[2]}    four 16-bit lanes, lane slot[1:0], masked writes
slice    fakeregfile_32x46     1      closest-hit records          context               the ``chit_record`` layout
top      fakeregfile_128x64    4      any-hit bin entries          {bin, position[4:1]}  two pairs of 128 bits, [87:0] an any-hit beat
=======  ====================  =====  ===========================  ====================  ==================================================

A bin's entry at position p lies in pair p mod 2, so two consecutive entries of one bin can be
written in one cycle. The bin's shader and fill count are flops. With ``RAYS_PER_SLICE`` below 32
the upper record macro is only partly used.

Clocks
======

==========  ===========  ======  ====================================================
Clock       Source       Period  Use
==========  ===========  ======  ====================================================
clk_core    port clk     1.25    every register in functional mode
clk_axi     divider      2.5     AXI4-Lite slave and the register block's AXI side
clk_scan    port clk     10      every register in shift mode
==========  ===========  ======  ====================================================

``clk_axi`` is made in the east region by a clock gate (the ICG wrapper ``hau_clock_gate`` inside
``hau_clock_divider``). Its enable is the inverse of ``axi_phase`` registered at the pin, so the gate
passes every second ``clk`` edge, the ones on which the AXI master's clock rises. The interface
document gives the cycle-by-cycle phase. The register and the gate have no reset, so ``clk_axi``
runs through both resets. The constraints declare ``clk_axi`` as a clock generated at the gate's
output from ``clk`` with that phase, so the AXI ports are timed against the master's edges. The two
clocks are synchronous and every crossing between them is timed as a path of one core cycle, which
is why the AXI registers are balanced with the core registers in one tree.

Resets
======

Both resets are synchronous and active low. ``rst_n`` passes two ``clk`` register stages beside its
pin and is then fanned out through local stages. Each slice adds two stages of its own, and the
top's own logic takes two matching stages, so that a slice and the intake's body-queue credits leave
reset in the same cycle. ``s_axi_aresetn`` passes two ``clk_axi``
stages beside the AXI pins. No synchronizer is needed, because both resets are synchronous to the
clock that samples them.

Scan and modes
==============

We use full scan with muxed scan flops and clock gates whose test enable is ``scan_en``. There are
28 chains, four in the top (0 to 3) and six per slice (4+6s to 9+6s for slice s), stitched by
location after the first global placement. With the flop counts below, a slice chain holds 1,300
to 1,800 flops and a top chain about 1,150. The SRAMs are not on the chains.

======  ========  =============================  ==========================================
Mode    scan_en   Clocks                         Purpose
======  ========  =============================  ==========================================
func    0         clk_core, clk_axi              operation and capture
shift   1         clk_scan                       scan shift, every clock gate open
======  ========  =============================  ==========================================

Sizes
=====

The first part of this section is the first estimate. The sizes the layout uses follow from the
first synthesis, below it.

Slice area
----------

The architecture's first estimate counts about 8,000 flops per slice. An ASAP7 scan flop
(SDFHx1) is 0.3645 um2, so the flops take 8,000 x 0.3645 = 2,916 um2, about 2,900 um2. With the
logic, about 4,600 um2 of cells remain after repair. The SRAMs add 898 um2 (table below). At 52%
utilization the slice needs (4,600 + 898) / 0.52 = 10,573 um2, which we round up to 11,000 um2 for
the halos and the tap-free rows beside the macros. At an aspect of 1.5:1 the height is
sqrt(11,000 / 1.5) = 86 um and the width 128 um.

==================  =====================  =====  ==========  ==============
Macro               Size (um)              Count  Area (um2)  Level
==================  =====================  =====  ==========  ==============
fakeregfile_128x64  8.36 x 33.6 = 280.9    2      561.8       slice
fakeregfile_64x64   8.36 x 28.0 = 234.1    1      234.1       slice
fakeregfile_32x46   6.08 x 16.8 = 102.1    1      102.1       slice
fakeregfile_128x64  8.36 x 33.6 = 280.9    4      1,123.6     top
==================  =====================  =====  ==========  ==============

A count of the storage that this plan now places in a slice comes out higher than the first
estimate, mainly because the body queue moved into the slice.

=========================================  ================  ========
Storage                                    Size              Flops
=========================================  ================  ========
Block store and arrived bits               32 x (128 + 1)    4,128
Closest distances                          32 x 32           1,024
Slot state, end flag and tag               256 x 8           2,048
Per-ray pointers, ray tag, state, count    32 x 30           960
Body queue and tag queue                   16 x 96 + 16 x 5  1,616
Input registers (buses and link)                             356
Output registers and retirement pipeline                     516
Total                                                        10,648
=========================================  ================  ========

With 10,648 flops the cell area grows to about 5,600 um2, the slice to (5,600 + 898) / 0.52 =
12,500 um2 and its outline to about 137 x 91 um. The slice cells were expected near 25,000, and the
top's own near 15,000, so the unit would come to about 115,000 cells with four slices.
``RAYS_PER_SLICE`` is set once from the first synthesis to come nearest that total.

From the first synthesis
------------------------

The first synthesis (runs/2026-12-23-first-synthesis) gave 34,941 cells and 11,969 registers a slice
at 32 rays, 29,682 cells and 10,809 registers at 24, and 31,482 cells of the top's own. The unit
comes to 171,246 cells at 32 rays and 150,210 at 24, so we set ``RAYS_PER_SLICE`` to 24, the value
nearest 115,000. The top is twice its estimate because the merger (3,149 registers and two 40-bit
compares against all 32 entries) and the coalescer's slice buffers were not in it.

The layout sizes each level from its netlist. Flops are counted as their scan replacements, and 6%
is added for repair.

=========================================  ======================================  ================
Item                                       Derivation                              Result
=========================================  ======================================  ================
Slice outline                              cells and macros at 52%, 1.5:1          147.3 x 98.3 um
Row channel and column channel             on the slices' pin and track grids      11.9 um, 4.3 um
Slice group                                2 x 147.3 + 4.3, 2 x 98.3 + 11.9        299.0 x 208.4 um
Die width                                  (1.08 + 299.0) / 0.70                   428.6 um
Top logic and bin register files           (4,950 x 1.06 + 1,124) / 0.50           12,740 um2
Die width the top logic alone would need   sqrt(12,740 x 2 / 0.20)                 356.9 um
Die                                        slice group decides, 2:1, on 1.08 um    429.8 x 214.9 um
East region                                x from 300.9 to 386.9 um                86.0 um wide
East strip                                 one tenth of the width                  43.0 um wide
=========================================  ======================================  ================

The tables below keep the first estimate, which placed the same structure in a smaller die.

Die and regions
---------------

=========================  ===========================================================  ===============
Item                       Derivation                                                   Result
=========================  ===========================================================  ===============
Slice group width          2 x 128 + 12 (channel)                                       268 um
Slice group height         2 x 86 + 12 (channel)                                        184 um
Die width                  group in the west 70%, 268 / 0.7 = 383, plus edge margins    395 um
Die height                 2:1 outline, 395 / 2                                         198 um (197.5)
West margins               (0.7 x 395 - 268) / 2 in x, (198 - 184) / 2 in y             4.3 um, 7 um
East region                0.3 x 395                                                    118.5 um wide
East strip                 one tenth of the width, 0.1 x 395                            39.5 um wide
East region for logic      118.5 - 39.5                                                 79 um wide
=========================  ===========================================================  ===============

The channels between the slices are 12 um, the most the requirements allow. The horizontal channel
(268 x 12 = 3,216 um2) holds the candidate skids, the intake's steering and bus registers, the
candidate buses, the link's fork and branch registers, and little else. That is about 1,100 flops
and their logic, near 600 um2 or 19% of the channel. The rest of the top holds about 3,500 flops,
mostly the merger's 32 entries of 58 bits (1,856 flops), the coalescer's slice registers and bin
state (about 650) and the counters (320). With its logic that is near 2,100 um2 of cells, and with
the four bin SRAMs (1,124 um2) it takes about 3,200 um2 of the 79 x 198 = 15,600 um2 east region
west of the strip, about 21%.

The four slices share one abstract and are placed R0, MY, MX and R180, so that every slice's pin
edge faces the horizontal channel and its clock pin sits at the corner nearest the centre of the
group. The east tenth of the die holds no macro and no register in the base outline, because that
strip leaves in the late change. The any-hit port registers sit just west of it, and only buffers
cross it (about 40 um, well inside the 550 ps output budget).

Pins
----

Pins follow the data flow. Pins on the west and east edges are on M4, and pins on the north and
south edges on M5, at a pitch of two tracks (0.096 um).

=================================  =====  ======  =====================================================
Interface                          Edge   Pins    Place
=================================  =====  ======  =====================================================
Candidates (two ports)             west   200     centred on the horizontal channel, 19.2 um
Opacity request and return         north  222     at the boundary of the east region, 21.3 um
Any-hit launch                     east   99      centred on the die height, 9.5 um
Closest-hit result and AXI         south  215     east region, west of the strip, 20.6 um
Clock, resets, test                south  61      ``clk`` at the southwest corner, ``axi_phase`` and
                                                  ``s_axi_aresetn`` with the AXI pins, scan pins
                                                  under the slices and regions their chains run through
=================================  =====  ======  =====================================================

The 200 candidate pins reach 3.6 um beyond each side of the channel, and their wires jog into the
channel through the 4.3 um west margin. No north or south pin lies in the east strip.

Each slice has 589 signal pins on its channel-facing edge (the north edge in R0), on M5 at the same
pitch, which take 57 of its 128 um. They are grouped by interface in data-flow order: candidate buses
and the link toward the intake and the fork, retirement reports, any-hits and results toward the
east. The clock pin is at the inner corner of that edge.

Timing budgets
==============

Cycle
-----

A core cycle of 1,250 ps loses 40 ps to setup uncertainty and about 25 ps to the capture register's
setup. The remaining 1,185 ps carry the 5% late derate, so a path can hold 1,185 / 1.05 = 1,128 ps,
about 1,130 ps, of cells and wire. At about 50 ps per ASAP7 gate in the slow corner that is 20 to 25
gate levels, which is the depth every pipeline stage is cut to. The SRAMs have only a typical view.
Their 218 ps clock-to-output plus the 10% derate of typical-only views gives 240 ps, leaving about
890 ps in the cycle of a read. SRAM inputs need about 50 ps of hold, so their pins are kept clear
for hold buffers.

The one-cycle distance loop is the slice's critical path. We estimate 50 ps of clock-to-output,
250 ps for the 32-entry read mux (five levels), 300 ps for the 32-bit compare and 100 ps for the
write enable and its fan-out to 32 registers, about 700 ps against 1,130 ps.

Ports of the top
----------------

The requirements fix the port budgets, and the locked limits hold them.

=======================  ==========================  ===================
Interface                Ports                       Budget (each way)
=======================  ==========================  ===================
Candidates               ``cand*``                   500 ps
Opacity return           ``opret_*``                 625 ps
Opacity request          ``opreq_*``                 625 ps
Any-hit launch           ``ahit_*``                  550 ps
Closest-hit result       ``chit_*``                  500 ps
AXI4-Lite                ``s_axi_*``                 1,125 ps (clk_axi)
Other ports, func        ``*``                       625 ps
Every port, shift        ``*``                       4,000 ps
=======================  ==========================  ===================

Each budget holds in both directions, so a ready that returns on an input interface has the same
budget as its data. Port budgets count from the mean clock arrival at the registers.

Slice boundary
--------------

Every slice port has its register inside the slice, next to its pin. Inside the slice a port path
is one register and a buffered wire of at most about 30 um. An input needs about 60 ps of buffer and
wire and 25 ps of setup, and an output about 50 ps of clock-to-output and 60 ps of buffers. We give
the slice about twice that, 335 ps after the 40 ps of uncertainty, so the top owns 875 ps, 70% of
the cycle, on every path that crosses the slice boundary.

=================================  ============  =============  =====================
Slice ports                        Input delay   Output delay   Mode
=================================  ============  =============  =====================
every signal port, max             875 ps        875 ps         func
every signal port, min             0 ps          0 ps           func
every signal port, max             4,000 ps      4,000 ps       shift
=================================  ============  =============  =====================

The top's longest path to a slice pin is the candidate bus, about 270 um from the bus registers at
the west end to the far taps. At about 1 ps per um of repeated M4 and M5 wire in the slow corner (a
planning figure until the placement reports replace it) and 50 ps of clock-to-output, it takes
about 320 ps of the top's 875 ps. The paths from the slice pins to the coalescer and the arbiter
in the east region are of the same length.

Clock tree
----------

``clk`` enters at the southwest corner. The trunk runs on M6 and M7 with strong buffers to the
centre of the slice group, feeds the four slice clock pins there, and continues east to the top
region and the AXI divider. The farthest top register, at the northeast corner of the area west of
the strip, is about 355 + 195 = 550 um of route from the clock pin. At about 0.65 ps per um for the
buffered trunk in the slow corner (again a planning figure) the trunk takes about 360 ps, and three
buffer levels of local distribution about 120 ps, so that register is reached in 460 to 540 ps
against the 595 ps limit. The margin is thin and is watched from the first clock tree on.

=====================================  ================  ===============
Sink                                   Insertion target  Limit
=====================================  ================  ===============
every clk_core register and macro      about 500 ps      595 ps
every clk_axi register                 about 500 ps      715 ps
skew across slices and top             within 100 ps     100 ps
=====================================  ================  ===============

We balance every sink to about 500 ps, so that all of them fall within 450 to 550 ps and the skew
stays within 100 ps. A slice's own tree is kept near 250 ps, and the trunk reaches the slice clock
pins at about 250 ps. Short branches, such as the candidate skids about 100 um from the clock pin,
are padded. The AXI registers are balanced into the same window, since every crossing between the
two clocks is timed in one core cycle. That leaves 215 ps under the 715 ps limit of ``clk_axi``.

Power
=====

Static IR drop is limited to 3% of 0.63 V per rail, 18.9 mV. We share it as 1% (6.3 mV) inside a
slice and 2% (12.6 mV) in the top, because the drops of the two levels add. The macros draw 3 mW per
128x64 and 1.5 mW per smaller macro, which gives 2 x 3 + 1.5 + 1.5 = 9 mW per slice, 36 mW for the
four slices and 4 x 3 = 12 mW for the bins, 48 mW in all. The logic's power comes from the
workload run's activity, once it exists.

The slices carry their own grid on M1 to M5 with the power pins on M5. The top's grid runs M5 and
M6 straps over its own rows, M7 every 21.6 um, and M8 and M9 over the whole die, with M9 as the
supply pins. M8 and M9 carry no signals, so they are dense: 1.6 um straps every 10.8 um on M9 and
every 11.016 um on M8. That M8 pitch puts a pair on the centre line of both slice rows and on the
row channel between them. Over each slice the top draws an M6 pair on the same lines, crossing
every M5 supply pin of the slice, and M7 straps every 5.4 um up to M8. The drop analysis draws a
hardened block's current at the middle of each of its supply pins, so those lines decide the
slices' drop at the top. The bin register files get M5 to M7 straps of their own, which keep clear
of their pin edge.

The measured drops add up as planned: 0.65% inside a slice and 0.78% in the top (VDD, static, at
the workload's power), 1.43% of the 3% in all.

Cells and layers
================

At most 28% of the cells at each level may be SLVT, about 7,000 in a slice of 25,000 and 4,200 in
the top. Synthesis maps to RVT and LVT and uses SLVT only where a path fails otherwise, such as the
distance loop and the merger's compare, and the share is measured at each level.

=========  ===============  =======================================
Level      Signal layers    Power
=========  ===============  =======================================
slice      M1 to M5         grid on M1 to M5, pins on M5
top        M1 to M7         grid on M1 to M9, pins on M9
=========  ===============  =======================================

The top routes over the slices on M6 and M7, where its straps take 12% of M6 and 16% of M7.

Throughput
==========

The two candidate ports accept at most two beats a cycle, 2,000 per 1,000 cycles. With rays spread
evenly, each slice receives half a beat a cycle on average and retires one a cycle, so it runs at
half load. Its body queue of 16 absorbs the cycles in which both ports carry beats for it. The
return port carries one block a cycle, so two candidates a cycle need at least two candidates per
lookup on average. The workload shares each block among about four candidates, so the merger sends
about half a request a cycle. With returns after 8 to 24 cycles and a few cycles more until the
candidates on a tag retire, about 18 of the 32 tags are in use.

The locked goal is at least 1,950 candidates per 1,000 cycles in the workload, 97.5% of the port
rate. The missing 2.5% allows for short runs of cycles in which one slice receives more than it
drains and its credits stop the intake. Bare end beats take port cycles, so a workload that closed
every ray with one would reach only 2,000 N / (N + 1) per 1,000 cycles for rays of N candidates, and
1,950 would need 39 candidates per ray. The workload therefore closes each ray with ``end`` on its
last candidate.

Late change
===========

After the base signs off, a strip of 39.5 um (one tenth of the width) leaves along the whole east
edge. The narrow outline is 355.5 x 198 um and its east region 79 um wide, which the base already
uses for all its macros and registers. The slice databases are reused as they are. The top netlist
stays frozen apart from buffering and repair and is proved equivalent to the base. North, south and
west pins keep their exact positions, and east pins keep their order and spacing, shifted west by
39.5 um. Only the buffers between the any-hit registers and the east pins and the power straps in
the strip change. The narrow outline has its own sign-off configuration with the same limits and a
frozen table, and a pin comparison shows the three kept edges identical.

Status
======

The RTL is frozen at commit ef0cf10, the last commit that changed ``rtl/``. Both levels have been
synthesized, placed, routed and run through the full sign-off with it, and no report, review
finding or failing test calls for a further change. A later RTL change needs a reason from one of
those, and is recorded with it. The sizes and margins above are the plan's; the measured figures stand in the README and
in ``runs/``.
