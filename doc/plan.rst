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

Each wrapper passes the macro's write clock and read clock through a clock gate of their own
(``hau_clock_gate``), enabled by the port's own ``write_enable`` or ``read_enable``, with ``scan_en``
as the test enable. In the platform's Liberty every edge on ``wclk`` or ``rclk`` costs 1.345 pJ
whatever the enables are, 2.15 mW a pin at 800 MHz: 86 mW on the 40 pins in release 1.0.1, 46% of
the unit. Gated, a pin keeps only its port's duty in the workload (from 3.7% on the closest-hit
file's read port to 45% on the micro-index file's ports). The enables keep their macro pins, so a
disabled port on an enabled edge behaves as before, and a read and a write of one address still
never meet in one cycle (the register-file model returns unknown data if they do, and every bench
run passes). The RTL instantiates the gates' ``ICGx1``; the floorplan hook sizes each one that
drives a macro pin to ``ICGx8DC_ASAP7_75t_L``, a cell of the same function, as the scan swap does for
the flops, so the RTL and both proofs stay as they are.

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
location after the first global placement. The slice's 10,809 flops give chains of 1,801 and
1,802 flops, and the top's 6,720 give four chains of 1,680 (the flow's stitching reports of the
signed-off layouts). The SRAMs are not on the chains.

======  ========  =============================  ==========================================
Mode    scan_en   Clocks                         Purpose
======  ========  =============================  ==========================================
func    0         clk_core, clk_axi              operation and capture
shift   1, timed  clk_scan                       scan shift, every clock gate open
======  ========  =============================  ==========================================

In the shift mode the register files' clock gates are open like the others, so their clocks run on
every shift edge and the macros take whatever their enables carry, as they did with free clocks.
The macros are on no chain, so the chains shift as before. The gates' ``SE`` pins sit on the
``scan_en`` tree. The functional mode holds ``scan_en`` low, and the shift mode times it as data on
``clk_scan`` from its port budget (4,000 ps at the top and 7,000 ps at the slice, after the mean
clock arrival) to the ``SE`` pin of every scan flop and clock gate, so the switch between shift and
capture is bounded within the 10 ns shift cycle. The clock-gating check of the gates' functional
enables is timed in the functional mode at SS with the 40 ps setup uncertainty, as every other endpoint. The slice's timing
view is written from the functional constraints and has no arc from ``scan_en``, so the top's
sign-off times the enable to its own ``SE`` pins and the flat check times it into the slices.

Sizes
=====

First estimate
--------------

The architecture's first estimate counted about 8,000 flops in a slice. Once the body queue moved
into the slice, a count of its storage at 32 rays came to 10,648 flops. The slice's cells were
expected near 25,000 and the top's own near 15,000, so the unit would come to about 115,000 cells
with four slices. ``RAYS_PER_SLICE`` is set once from the first synthesis to come nearest that
total.

From the first synthesis
------------------------

The first synthesis (runs/2026-12-23-first-synthesis) gave 34,941 cells and 11,969 registers a slice
at 32 rays, 29,682 cells and 10,809 registers at 24, and 31,482 cells of the top's own. The unit
comes to 171,246 cells at 32 rays and 150,210 at 24, so we set ``RAYS_PER_SLICE`` to 24, the value
nearest 115,000 and the lowest that the architecture accepts. The 150,210 cells are the corrected
estimate, not a miss. The top is twice its estimate because the merger (3,149 registers and two
40-bit compares against all 32 entries) and the coalescer's slice buffers were not in it.

The register files are the platform's macros:

==================  =====================  =====  ==========  ==============
Macro               Size (um)              Count  Area (um2)  Level
==================  =====================  =====  ==========  ==============
fakeregfile_128x64  8.36 x 33.6 = 280.9    2      561.8       slice
fakeregfile_64x64   8.36 x 28.0 = 234.1    1      234.1       slice
fakeregfile_32x46   6.08 x 16.8 = 102.1    1      102.1       slice
fakeregfile_128x64  8.36 x 33.6 = 280.9    4      1,123.6     top
==================  =====================  =====  ==========  ==============

The layout sizes each level from its netlist. Flops are counted as their scan replacements, and 6%
is added for repair. The die's height is a whole number of row pairs (1.08 um), and its width
twice that.

=========================================  ======================================  ================
Item                                       Derivation                              Result
=========================================  ======================================  ================
Slice outline                              cells and macros at 52%, 1.5:1          147.3 x 98.3 um
Row channel and column channel             on the slices' pin and track grids      11.9 um, 4.3 um
Slice group                                2 x 147.3 + 4.3, 2 x 98.3 + 11.9        299.0 x 208.4 um
Die width                                  (1.08 + 299.0) / 0.70                   428.6 um
Top logic and bin register files           (4,922 x 1.06 + 1,124) / 0.50           12,680 um2
Die width the top logic alone would need   sqrt(12,680 x 2 / 0.20)                 356.1 um
Die                                        slice group decides, 2:1, on 1.08 um    429.8 x 214.9 um
Core                                       1.08 um inside the die                  427.7 x 212.8 um
East region                                x from 300.9 (70% of the width) to      86.0 um wide
                                           386.9 um
East strip                                 one tenth of the width, 42.984 um, on   43.0 um wide
                                           the 0.054 um site grid
=========================================  ======================================  ================

In the floorplan of route-top-2 the base die is 429.84 x 214.92 um (92,381.2 um2). The slice
group spans x from 1.104 to 300.072 um, the east region starts at 300.888 um (70% of the width),
and the strip starts at 386.856 um, the die's east edge less 42.984 um.

Narrow outline
--------------

The late change gives away at least one tenth of the base width, 42.984 um. We round it up to the
die grid, which gives 43.2 um (40 x 1.08 um). That is also a whole number of M4 and M5 tracks
(900 x 0.048 um) and of sites (800 x 0.054 um), so every track and row end of the base stays on its
grid.

=========================================  ======================================  =======================
Item                                       Derivation                              Result
=========================================  ======================================  =======================
Die                                        429.84 - 43.2 by 214.92                 386.64 x 214.92 um,
                                                                                   83,096.7 um2
Core east edge                             386.64 - 1.08                           385.56 um
Row ends in the east region                386.856 - 24 x 0.054                    385.56 um
East region                                300.888 to 385.56 um                    84.7 um wide
                                                                                   (86.0 um in the base)
Bin register files                         east edge 386.846 - 1.296               385.550 um
East pins                                  moved west by the strip                 43.2 um
=========================================  ======================================  =======================

The base already keeps the strip free of cells. Its rows stop at 386.856 um and a placement
blockage covers the rest of the core, so only wires (the any-hit nets to the east pins) and the
supply grid cross it. The narrow outline therefore loses no logic area apart from the 1.296 um
between the old row ends and the new core edge.

Floorplan
---------

The channels between the slices come from the slices' pin and track grids: the row channel is
11.9 um, just under the 12 um that the requirements allow, and the column channel 4.3 um. The row
channel runs the 299.0 um width of the group. It holds the candidate skids, the intake's steering
and bus registers, the candidate buses, the link's fork and branch registers, and little else. The
column channel holds no cells. The rest of the top and the four bin register files take the east
region, 86.0 x 212.8 um of core (18,290 um2). The top's cells and register files, 6,340 um2 in the
sizes table, would fill it to about 35% if all of them stood there.

The four slices share one abstract and are placed R0, MY, MX and R180, so that every slice's pin
edge faces the horizontal channel and its clock pin sits at the corner nearest the centre of the
group. The east tenth of the die holds no cell in the base outline, because that strip leaves in
the late change. The any-hit port registers sit just west of it, and only their wires cross it
(43.0 um, well inside the 550 ps output budget).

Pins
----

Pins follow the data flow. Pins on the west and east edges alternate between M4 and M6, and pins
on the north and south edges between M5 and M7, each on a track of its layer. An interface takes
0.08 um of edge per pin, except the candidates, which share the row channel's height at about
0.054 um per pin.

=================================  =====  ======  =====================================================
Interface                          Edge   Pins    Place
=================================  =====  ======  =====================================================
Candidates (two ports)             west   200     within the row channel, y from 102.1 to 112.8 um
Opacity request and return         north  222     from the boundary of the east region, x from 301.9
                                                  to 319.6 um
Any-hit launch                     east   99      centred on the row channel (the die's middle), y
                                                  from 103.5 to 111.4 um
Closest-hit result and AXI         south  214     from the boundary of the east region, x from 302.1
                                                  to 319.2 um
Clock, resets, test                south  61      ``clk`` at the southwest corner (x 2.0 um),
                                                  ``rst_n``, ``axi_phase`` and ``s_axi_aresetn`` at
                                                  the west end of the result and AXI pins, the 57
                                                  scan pins below the column channel
=================================  =====  ======  =====================================================

The positions are those of route-top-2's final layout. The candidate pins lie within the row
channel's height, so their wires run straight into the channel. No north or south pin lies in the
east strip, the farthest east being at 319.6 um.

Each slice has 589 signal pins on its channel-facing edge (the north edge in R0), on M5 at a pitch
of four tracks (0.192 um) with eight free tracks between interfaces. They take x from 2.0 to
117.4 um of its 147.3 um. They are grouped by interface in data-flow order: candidate buses and the
link toward the intake and the fork, retirement reports, any-hits and results toward the east. The
clock pin is at the inner corner of that edge.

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

A slice output drives the top's wire up to the top's first cell. In the top's layout of release 1.0
that wire ran up to 154 um, and 88 um or less for 95% of the 888 slice outputs, because it detours
round the crowded east end of the row channel. The slice sizes its output drivers for 20 fF, about
110 um of wire at 0.17 fF per um and a pin, so that the top need not place repeaters right at the
slice pins, where its channel is most crowded.

=================================  ============  =============  =====================
Slice ports                        Input delay   Output delay   Mode
=================================  ============  =============  =====================
every signal port, max             875 ps        875 ps         func
every signal port, min             0 ps          0 ps           func
every signal port, max             7,000 ps      7,000 ps       shift
=================================  ============  =============  =====================

The top's longest path to a slice pin is the candidate bus, about 300 um from the bus registers at
the west end to the far taps, since the bus pins of the two east slices lie 260 to 298 um from the
west edge. At about 1 ps per um of repeated M4 and M5 wire in the slow corner (a planning figure
until the placement reports replace it) and 50 ps of clock-to-output, it takes about 350 ps of the
top's 875 ps. The paths from the slice pins to the coalescer and the arbiter in the east region are
of the same length.

Clock tree
----------

``clk`` enters at the southwest corner. A trunk of ``BUFx12f`` buffers on M6 and M7, at twice the
stock width and spacing, runs along the south strip and up the column channel to the centre of the
slice group. There one buffer feeds a driver beside each slice's clock pin, and the trunk goes on
east along the row channel through a middle buffer to a channel buffer at 228 um. Every group of the
top's sinks has a root driver of its own at the middle of its sinks, fed from the trunk point
nearest to it through repeaters at most 45 um apart, and the tree builder grows a tree below each
root. The slices' own trees are fixed once they are routed, so their registers are the reference,
and the top's groups are brought to them.

===============  ==============================================  =====  ================  ===========
Group            Sinks and place                                 Count  Fed from          Root
===============  ==============================================  =====  ================  ===========
intake           candidate skids at the west pins, and the       418    centre            ``clk_intake_buffer``
                 intake's registers west of the column channel
                 that they load (the bus and port registers)
channel          the rest of the row channel: the slice link's   827    centre            ``clk_row_buffer``
                 fork, the result arbiter, and the intake's
                 control registers placed further east
link             the slice link's four block gates and the       532    centre            ``clk_link_buffer``
                 branch registers behind them
east             the east region: merger, coalescer, launcher,   2,430  channel buffer    ``clk_top_buffer``
                 registers and reset pipelines, and the gates
                 of the four register files
gates            the 46 register gates of the merger,            2,411  channel buffer    ``clk_gates_buffer``
                 coalescer and launcher, and the registers
                 behind them
axi              the AXI divider's gate and the 102 registers    102    channel buffer    ``clk_axi_buffer``
                 behind it
slices           the four slice clock pins                       4      centre, through   ``clk_u_slice*_buffer``
                                                                        one buffer
===============  ==============================================  =====  ================  ===========

A register-file gate drives its one macro pin directly, sized to ``ICGx8DC_ASAP7_75t_L`` and
placed beside the pin (see Memories), and the tree builder taps its clock pin earlier by the
gate's delay. A register gate of the merger, coalescer, launcher or slice link is sized to
``ICGx4_ASAP7_75t_L`` and drives its registers through ``BUFx16f`` leaf drivers of its own, one for
every 24 registers or fewer at the middle of their cluster. Left to the tree builder, each gate's
registers got three levels of tree, 150 ps at SS behind the gate's clock pin, and the gated
registers landed 100 to 250 ps behind the rest; with one level they sit about 70 ps behind the
gate, and the two gate groups are fed early enough to make that up. The tree builder does not
balance a gated branch against the rest of a net's tree, so the gates are groups of their own.

Targets
~~~~~~~

The slices' registers lie 31 ps apart at SS (22 ps at FF) from their own trees, and the skew across
slices and top must stay within 60 ps at both corners. Each group is padded to a target against the
mean of the slices' registers: the skids and the registers they load a little ahead, the rest on
it. Flat timing of the routed levels finds the slices' registers 13.5 ps (SS) and 11.0 ps (FF) later
than the slice's own report does, which times them from an ideal edge at its pin, and the flow adds
that offset to the slice's figures.

=========  ===============  ===============  =============================================
Group      SS target        FF target        Tolerance on the group's mean, SS / FF
=========  ===============  ===============  =============================================
east       -4 ps            -4 ps            15 / 15 ps
channel    -4 ps            -4 ps            15 / 15 ps
link       -4 ps            -4 ps            15 / 15 ps
gates      -4 ps            -4 ps            15 / 15 ps
axi        -4 ps            -4 ps            15 / 15 ps
intake     -24 ps           -16 ps           12 / 12 ps
=========  ===============  ===============  =============================================

The skids must also lead the mean of the top's own registers by at least 10 ps at SS and 8 ps at
FF (see the hold leads below).

Padding goes in as ``BUFx12f`` buffers just ahead of a group's root driver, beside it, until the
group's mean at SS is within half a buffer (9 ps) of its target. The padding's drift from SS to FF
is small here: a padding buffer scales by 0.60 from SS to FF and the trunk with its repeaters by
0.61 to 0.62, so six buffers of padding (105 ps at SS) land about 2 ps early at FF against an
unpadded group. The FF targets are the SS ones scaled by the 0.61 of the slices' registers, less
that drift, rounded. On release 1.2's first routed tree the groups' FF to SS ratios came out at
0.604 (axi, 2 buffers) to 0.616 (slices), all within 5 ps of the FF targets.

The tree is built and padded on placement estimates, which see the tree builder's trees lighter
than extraction does. Each group carries an allowance, the gain of its mean from the estimate to
the routed, extracted wires, measured on the first routed tree with the repeaters: slices +1.8 ps,
east +24.1, channel +34.2, axi +21.6 and intake +17.3 ps at SS. On the next layout the estimates
with their allowances then foretold every group's routed mean within 3.2 ps. Before the repeaters,
the 100 um unbuffered feeds moved by 15 to 40 ps between estimate and extraction, and from one
layout to the next.

Routing still moves a group's mean by up to 15 ps either way from what the estimates with their
allowances foretell, most in the row channel, whose trees share the tracks with the candidate
buses. So the tree is padded 10 ps short of each target, and a clock ECO on the detailed-routed
database (``flow/hau_top/clock_eco.tcl``) pads each group again on extracted wires, with the buffers
that it still lacks beside the ones it has, and routes the few nets that this changes before the
routed repair. On release 1.2's top it added one buffer each to the intake and channel groups and
routed four nets.

After the tree's repair the flow prints each group's arrival range at both corners on the
estimates with their allowances (``4_cts_clock_groups.txt``), and stops before routing when a group
is off its target by more than its tolerance, the skew with the slices' registers is over 60 ps,
or the skids lead by too little. ``make clock-groups`` prints the same on each routed outline's
extracted wires and fails on the same rules. ``make check-flat`` times every sink flat, against the
requirement's bar of 100 ps for the skew and the limits of 595 ps (``clk_core``) and 715 ps
(``clk_axi``) for insertion.

Hold leads
~~~~~~~~~~

Where two groups meet, hold asks the launching side to be no earlier than the capturing side less
what the data path covers. The lead that a boundary needs is the 8 ps hold uncertainty, the 3 ps
hold margin, and the 5% derates on the clock path that the two sides do not share, against the
launching register's clock-to-output and the path. The figures are at FF, where hold binds.

=================================  ==========================  ===========================================
Boundary                           Which side is earlier       Lead needed at FF
=================================  ==========================  ===========================================
ports to skids                     skids, by 6 ps at least     8 + 3 + 26 (5% of both full clock paths,
                                                               about 270 ps each, since the port's reference
                                                               register earns no reconvergence credit)
                                                               + 7 (hold time) - 38 (input buffer and
                                                               enable mux) = 6 ps
skids to the intake's registers    neither                     8 + 3 + 2 (the last leaf stage) = 13 ps,
                                                               within the 25 ps clock-to-output alone
skids and intake to the merger     intake, by 16 ps            8 + 3 + 18 (from the centre on) + 16 = 45 ps,
                                                               against 25 ps of clock-to-output and the
                                                               300 um path east
slices to arbiter and coalescer    slices' pins, by 140 ps     the slices' outputs change at least 176 ps
                                                               after their pin, against 8 + 3 + 15 + 7 ps
                                                               past the capture
top to slices                      top, by 125 ps              the slices' inputs hold up to 120 ps past
                                                               their pin, so the launch needs 8 + 3 + 11
                                                               + 120 - 25 ps = 117 ps after the pin
clk_core to clk_axi                neither                     8 + 3 + 15 (from the channel buffer on)
                                                               = 26 ps, within clock-to-output and path
=================================  ==========================  ===========================================

The minimum input delay stays at the port budget's 0, and the skids' clock meets it: the skids'
target of 24 ps ahead of the slices put them 13.8 ps ahead of the top's mean at SS and 12.2 ps at FF
on release 1.2's routed wires, where the top's mean sits 2.5 ps under the slices' at SS.

Two means
~~~~~~~~~

The flow and the top's sign-off time the inputs from the mean arrival of the top's own registers,
which the east region sets. ``make check-flat`` times them from the mean of all registers, which the
slices' 43,000 set. On the first routed tree the two means lay 0.4 ps apart at SS and 1.7 ps at FF,
and the skids led them by 26.6 and 27.0 ps at SS and by 16.7 and 18.4 ps at FF. The flow repairs the
inputs' hold from the earlier of the two means at FF, on the tree's estimates and again on the
routed database's extracted wires. The register gates move the top's mean by where their subtrees
land, so both means are taken again once the gates are in (see Status).

Design rules
------------

Both levels limit the data transition to 250 ps and the fanout to 32, in every mode's constraints.
Sign-off judges them. The slice's repairs work to them from placement on. The top's repairs of
slew before routing work to the cells' own 320 ps, because its row channel cannot take the buffers
that 250 ps asks for on estimated wires, and the repairs after routing meet 250 ps on extracted
wires, 5% under the limit. Synthesis leaves both rules to the layout.

The data transition is held to a fifth of the 1,250 ps cycle. A slower edge spends a growing share
of the stage delay in the receiving cell and makes the delay less certain. The SS Liberty also
characterizes its cells only up to 320 ps of input transition, so 250 ps keeps every edge inside its
tables with room to spare. Clock pins are not covered by this limit. Their slew is held far lower by
the clock tree settings and by sign-off's own limit on clock-pin slew.

The fanout limit follows from the transition limit. ``BUFx2``, the smallest buffer that the repair
stages place, reaches 250 ps of output transition at about 35 fF in the SS corner (its rising edge
grows about 7.1 ps per fF). A sink adds about 0.55 fF of pin and about 3 um of wire at 0.17 fF per
um, about 1.1 fF in all, so 35 fF is about 32 sinks. The clock tree builder fills its leaf clusters
up to the same limit.

===============  ====================================  ======  ====================
Rule             Constraint                            Limit   Levels and modes
===============  ====================================  ======  ====================
Data transition  ``set_max_transition -data_path``     250 ps  both, func and shift
Fanout           ``set_max_fanout``                    32      both, func and shift
===============  ====================================  ======  ====================

Hold margins
------------

Every hold repair of the flow, from the tree to the routed database and the narrow outline's ECO,
works to the level's ``HOLD_SLACK_MARGIN``. The last of them repairs the routed, extracted database,
so the margin needs to cover only what lies between that extraction and the sign-off's. On release
1.0.1's databases the flow's last hold figure at FF and the sign-off's were:

=======  ==================  ==================  =======  ======  ========================
Level    Flow, last repair   Sign-off            Gap      Margin  Margin in release 1.0.1
=======  ==================  ==================  =======  ======  ========================
slice    +16.9 ps            +16.3 ps            0.6 ps   3 ps    15 ps
top      +11.3 ps            +11.2 ps            0.1 ps   3 ps    10 ps
=======  ==================  ==================  =======  ======  ========================

The margin is the gap rounded up to 1 ps, plus 2 ps for what another layout may move between the
two extractions. The margins before routing no longer need to foresee the detailed route, because
the routed repair mends what it takes.

At the top, hold is repaired after the tree on placement estimates and after detailed routing on
extracted wires, and not at the global route. The global route's estimates price the upper nets of
the top's trees high (``clk_top_buffer_out`` at 33.7 fF against 19.6 fF extracted in release 1.1),
so they put the capture clock a median 61.5 ps late and the data only 22.3 ps. On release 1.1's
top, 537 endpoints missed the hold margin on those estimates and 206 on extracted wires, and the
global route's repair placed 4,067 of the 5,621 hold buffers, 1,686 of them at the result arbiter,
which extracted wires find clean without them (the hold buffer record of release 1.1). Where launch
and capture both hang on the top's own tree (merger, coalescer, register files, slice link and AXI)
the two agree within 6 ps, and the tree's estimates and the extraction agree within the groups'
allowances. The global route now repairs setup and design rules only.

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

At most 28% of the cells at each level may be SLVT, about 8,300 of the slice's 29,682 cells and
8,800 of the top's 31,482. Synthesis maps to RVT and LVT and uses SLVT only where a path fails
otherwise, such as the distance loop and the merger's compare, and the share is measured at each
level.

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
evenly, each slice receives half a beat a cycle on average. A slice retires one slot a cycle, but a
ray's result takes a retirement cycle of its own, so it takes L candidates in L + 1 cycles on rays
of L candidates (957 per 1,000 cycles on the burst's rays of 24, against the one a cycle that the
specification asks for). At half a beat a cycle it still runs at about half load. Its body queue of 16 absorbs the cycles in which both ports carry beats for it. The
return port carries one block a cycle, so two candidates a cycle need at least two candidates per
lookup on average. The workload shares each block among about four candidates, so the merger sends
about half a request a cycle. With returns after 8 to 24 cycles and a few cycles more until the
candidates on a tag retire, about 18 of the 32 tags are in use.

The locked goal is at least 1,950 candidates per 1,000 cycles, 97.5% of the port rate, in two runs
of the testbench: the workload, and the eight-shader run, which spreads its any-hits over one
shader record per bin. In both, each port offers a beat every cycle to rays in all four slices, four
candidates share each block and returns come after 8 to 24 cycles. The workload's figure is counted
over 2,000 cycles after the first 500. The eight-shader run keeps its stimulus for twenty
consecutive windows of 2,000 cycles after the first 500, and its figure is the lowest window.

==================================  ===============  ================
Setting                             Workload         Eight-shader run
==================================  ===============  ================
Opaque states                       40%              35%
Unknown states, half of each kind   30%              40%
Transparent states                  30%              25%
Candidates per ray                  10 to 14         2 to 10
Shader records (geometries)         6                8
Goal, candidates per 1,000 cycles   1,950            1,950
==================================  ===============  ================

The missing 2.5% allows for short runs of cycles in which one slice receives more than it drains and
its credits stop the intake. Bare end beats take port cycles, so a workload that closed every ray
with one would reach only 2,000 N / (N + 1) per 1,000 cycles for rays of N candidates, and 1,950
would need 39 candidates per ray. Both runs therefore close each ray with ``end`` on its last
candidate.

Late change
===========

After the base signs off, a strip along the whole east edge leaves the outline. We take 43.2 um,
the tenth of the width rounded up to the die grid, which gives the narrow die of 386.64 x 214.92 um
derived under Sizes. The base was laid out for this. No cell stands in its strip, and the bin
register files, the any-hit registers and their port buffers stand against the strip's west edge.
No north or south pin lies east of 319.7 um in the base's final layout, so none of them has to
move.

The narrow outline will be an ECO on the base's routed top database, with its scripts in ``eco/``
and its own build folder ``build/hau_top_narrow``. The base's RTL, scripts and database stay as they
are, so make still rebuilds the base. The ECO will do the following, in this order:

1. Cut the die at x = 386.64 um and the core at 385.56 um, and end the rows of the east region 24
   sites earlier, at the new core edge. Filler cells are taken out first and put back after
   routing.
2. Move the four bin register files west by 1.296 um (24 sites), so that their east edge at
   385.550 um lies inside the narrow core, and move their west keep-outs and their own supply
   straps with them. The launcher's any-hit registers and port buffers next to them are legalised
   west by the same small amount.
3. Move the east pins west by exactly 43.2 um, keeping their order, layers, widths and spacing.
   The north, south and west pins stay where they are.
4. Draw the supply grid again on the narrow core with the base's grid script. It derives every
   pitch and offset from the slices and the core's southwest corner, which do not move, so west of
   the strip the new grid lies on the old one. The four VDD and four VSS straps on M9 east of
   385.56 um go with the strip, which leaves 36 of each as supply pins.
5. Route the top again from global routing on, in the flow's own stages. The any-hit nets become
   about 43 um shorter.
6. Repair timing with buffering and sizing only, with a hold target at least that of the base
   (10 ps in the flow's settings), and write the final database, netlist, parasitics and GDS.

The top netlist stays frozen apart from buffering and repair, and it will be proved equivalent to
the base's final netlist. The slice databases and views are reused unchanged. The narrow outline
gets its own sign-off configuration, ``signoff/hau_top_narrow.toml``, with the same limits and a
``[frozen]`` table that keeps the logic and the pin order. A pin comparison of the two outlines
must show the north, south and west pins identical and every east pin moved by exactly 43.2 um.

Spare cells
===========

Every level carries spare gates and flops in its base layers, so that a fix after tape-out can be
made by rewiring them in the metal layers. They are grouped in clusters. A cluster holds what the
fixes that this design is likely to need take: an inverted or gated enable, a changed compare, a
new load condition for a register word, or a signal delayed by a cycle. A spare often has to take
over the select of a whole register word, 16 to 32 pins, and a metal-only change can neither resize
a cell nor add a buffer, so the common gates come in their x2 versions and each cluster has one
strong buffer.

=====================  ==============  =====  ===========================================
Cell                   Library cell    Count  Use
=====================  ==============  =====  ===========================================
Inverter               INVx2 (LVT)     2      inverted enable, polarity of a select
Buffer                 BUFx4f (LVT)    1      drive for a select of a whole word
NAND2, NOR2            x2 (LVT)        1 + 1  gated enable, decode term
AND2, OR2              x2 (LVT)        1 + 1  load condition, gated close condition
AOI21, OAI21           x1 (LVT)        1 + 1  two-level condition in one cell
XNOR2                  XNOR2x2 (LVT)   1      changed compare, one bit a cell
Scan flop              SDFHx1 (RVT)    1      a signal delayed by a cycle
Tie low, tie high      TIELOx1/TIEHIx1 1 + 1  tie every input of the cluster
=====================  ==============  =====  ===========================================

A cluster is 13 cells, 5.7 um of one row and 1.545 um2 (1.181 um2 without its flop). NAND2 and AND2
inputs are tied high and all others low, so one input of a NAND2 taken from its tie makes an
inverter of it. Outputs are left open. The flop's D is tied low, its clock is the core clock and
its scan enable is ``scan_en``, and the scan stitch puts it on a chain like any other flop, so the
checks see no unclocked register and no flop off a chain, and a flop that a fix takes into use is
already scanned. A cluster takes its flop only where at least four registers lie within half a
pitch. Under the top's slices the rows hold only the slices' port and feed buffers, and a flop
there pulled the east group's clock tree across the die (its mean came out 77 ps late at SS in the
first placement with spares).

Reach
-----

A spare connection adds wire from the signal to the spare and from the spare to its loads, about
twice the distance to the cluster. On M2 to M4 a wire has 0.15 to 0.19 fF per um and 20 to 46 ohm
per um. An x2 spare pays about 2.6 ps per fF at SS (LVT, from the kit's slow Liberty), 0.47 ps per
um of its output wire, and an x1 driver of the signal about 4.9 ps per fF, 0.9 ps per um. The wire's
own RC adds 0.004 to 0.009 ps per um squared. We give a fix 50 ps of added wire delay, which is
about 1.4 ps per um of distance, so a full cluster must lie within 36 um of every standard cell of
the top. The slice closes with less setup slack (about 34 ps at sign-off against 50 ps at the top),
so its bar is 30 um. A square grid of pitch p reaches about p, so the slice's grid is 24 um and the
top's 30 um. A grid column that falls into the top's east keep-out moves to its edge, which keeps
the cells along the narrow outline's new edge in reach.

============  ========  ========  ========  ===============  ==================
Level         Pitch     Reach     Clusters  Spare area       Share of cells
============  ========  ========  ========  ===============  ==================
hau_slice     24 um     30 um     24        36.4 um2         0.55%
hau_top       30 um     36 um     49        68.8 um2         1.24%
============  ========  ========  ========  ===============  ==================

The top also gets one cluster at the centre of each bin's timer registers, eight in all, because
the coalescer is where the late change below goes. On the narrow outline of release 1.2 the paths
that it touches had these setup slacks at SS: 83 to 181 ps on the nets that decode a write into a
bin, 111 to 189 ps on the bins' allocate nets, 115 to 219 ps at the timer registers and 70 to 109 ps
at the bin state registers. The new select of a timer word drives 16 to 19 pins, about 11 fF and
its wire, where a spare x2 gate takes 45 to 70 ps. That margin is thin for the bins whose second
writer decides late, so each bin has a cluster of its own beside its timer registers. These eight
clusters put the top above the 1% of standard-cell area that we aim at.

Spares in the flow
------------------

The spares are placed after global placement, ahead of the scan stitch, and legalized with the
rest. Right after that the flow sets them FIRM, so no later legalization moves them. The gates,
the ties and the tie nets are dont_touch, so no repair removes, resizes or buffers them. The flops
are not dont_touch, because the tree builder stops on a dont_touch sink. The spares count as cells
everywhere: in the cell area goal, in power (leakage, and the flops' clock pins), in utilization
(the slice's die is sized before the spares and stays at its released outline), and in the SLVT
share, which they lower since none is SLVT. ``make spare-cells`` reports each routed level's
clusters, the farthest standard cell from a full cluster and any spare that is open, retied or
changed.

Metal-only change
=================

The narrow outline ships with one late change, made in the metal layers alone as its own level,
``hau_top_metal``. BIN_TIMEOUT becomes an idle timeout (interface specification, Any-hit batches).
In the RTL it is two conditions in the coalescer, given as a patch in ``eco/``: a bin's timer loads
again on every write into the bin, not only when it is allocated, and its timer closes an open bin
only in a cycle with no write into it. The idle timeout keeps every bin of a steady stream open, and
with all eight bins in use a shader whose bin closes finds no bin until one has drained, while its
waiting any-hit holds up its slice and then the intake. The patch therefore also keeps a busy flag
per bin, set by an entry in a later cycle than the bin's first and cleared when the bin is
allocated, and closes the oldest open bin when at least six bins are open and busy and none is
closed or launching. Bins then close while one or two are still free, so the shader of a closing bin
mostly finds a free bin for its next any-hit. The eight-shader run's lowest window gives 1,985 at
seed 1 and 1,978 to 1,990 over seeds 1 to 40, with a mean batch of 7.6 beats at seed 1 (5.5 with the
first-entry timeout, whose lowest windows are 1,982 to 1,989). The testbench's patch adds the
directed tests of the idle timeout and the busy bins. Make applies both to copies and synthesizes
the patched RTL, whose netlist the sign-off's equivalence check compares with the ECO's.

The ECO starts from the narrow outline's final database and changes connections only. Per bin it
decodes the write into the bin in one spare gate (an OR2, or an AND2 of the complements where the
decode terms exist only inverted), drives the timer's select pins from a spare buffer and inverter
of it, and gates the timer's expiry with it in a NOR2 or AND2. Each bin's busy flag is a spare flop
of a nearby cluster, loaded through an AOI21 of its own output and the write decode, whose clear
input is the allocate net ORed with the core reset. The change taps, for each function, a net
without wires above M4 where one exists, because a net that gains a pin is routed again on M2 to M4
alone. Spare gates AND each flag with its bin's open decode, find whether at least six of the eight
are set (over four pairs of bins, with cluster c013 south of the bins' clusters for the gates that
those have no more of), AND that with the launch-pending net's complement and OR the result into the
close of the oldest bin, taking that net over from its AND3. A net that loses a pin loses only the
wire branch that led to it, cut on M1 to M4, and the nets that gain a pin are routed on M2 to M4. No
cell is added, moved or resized. The sign-off's frozen check holds the base layers, the pins, the
outline and the clock tree to the narrow outline's, and the layers from V4 up as well. These are not
held yet: where a cut branch hung from a via up to M5, the router takes away the dead end above M4,
as the integration notes list, and that item stands open in the pending list.

Status
======

The RTL was frozen at commit ef0cf10. Both levels had been synthesized, placed, routed and run
through the full sign-off with it, and a later RTL change needs a reason from a report, a review
finding or a failing test, and is recorded with it. One change has been made since, in commit
da2e5a5 for release 1.1: the three register-file wrappers gate the macro's write and read clocks by
the port's own enable, and the coalescer takes ``scan_en`` for the bins' gates. The report that
called for it is release 1.0.1's sign-off power report: 188.6 mW for the unit on the workload at TT,
of which about 86 mW is at the 40 register-file clock pins, charged on every edge whatever the
enables are. The release 1.1 commit then moved the two gates into one module, ``hau_regfile_clock_gates``,
that all three wrappers use; the synthesized netlist is the same apart from instance names. Nothing
else in ``rtl/`` changed, and the RTL is frozen again at the release 1.1 commit. The late change above is built as an ECO in ``eco/`` and signed off (SIGNOFF PASS for
``hau_top_narrow``, with its netlist proved equal to the base's and the pin comparison passing).

A further change comes with release 1.2: the top's registers that held their value through a
feedback multiplexer now load through clock gates. The reason is the power recovery record of
release 1.1 (section "The rest, by cause"), which found about 2.8 mW in these registers of the
top: the merger's entry keys, the coalescer's slice buffers, the slice link's block branches and
the launcher. Each register group gets one ``hau_clock_gate``, enabled by the signal that selected
its multiplexer and with ``scan_en`` as the test enable, so every register loads in exactly the
cycles it did before. That gives 32 gates in the merger (the key and mergeable bit of each entry),
eight in the coalescer (the head and tail of each slice buffer), four in the slice link and six in
the launcher, 50 gates for 2,943 registers. Registers with a synchronous reset keep their enables
in logic, because a reset behind a closed gate would not reach them (with ``ahit_ready`` held low,
the launcher's queue would keep ``ahit_valid`` through the reset). The gated registers are written
as packed arrays: as unpacked arrays loaded under several gated clocks, the sign-off's RTL reader
took them for memories with several clocks, which no library maps, and its RTL check failed. The
slice's files are unchanged.

Release 1.2 is commit 8a78627 (its layouts are those of commit 1ce297a); release 1.1 was commit
5c202dd, release 1.0.1 commit 76a3e4d and release 1.0 commit ba8f0e0. The RTL is frozen again at
the release 1.2 commit. Release 1.2 builds the top's clock
tree by the groups above, gates the top's feedback-enable registers, repairs hold after the tree
and after detailed routing, and meets the top's cell area goal of 5,850 um2 with 5,537.5 um2, with
every target of release 1.1 kept on its layouts. There the two means of the clock tree section lay
2.1 ps apart at SS (442.8 ps for the top's registers, 444.9 ps for all) and 0.8 ps at FF (273.5
and 272.7 ps), and the skids led them by 13.8 and 15.9 ps at SS and by 12.2 and 11.4 ps at FF. The
sizes and margins above are the plan's, and the measured figures stand in the README and in
``runs/``.

Release 1.3 is commit bd13743. It adds the spare cells above to every level and the metal-only
change as the level ``hau_top_metal``. The frozen RTL and testbench are unchanged: the late change
lives in ``eco/`` as patches, which make applies to copies for that level alone. The masks from V4
up are not yet held at ``hau_top_metal`` (nine nets lose dead ends of their upper wires), which
stays open. Commit b869a5d fixes the IR split check, which refused the OPEN report of that level in
the release run.

Release 1.4 changes ``rtl/`` only in the coalescer's assertions, which come back armed by the first
reset; the synthesized netlist is the same. Its design change is in the metal-only level: the busy
bins in ``eco/idle_timeout.rtl.patch`` and the change script, and the shift mode's timing of
``scan_en`` in the constraints.

After release 1.4 the metal-only level's busy rule changed, in its RTL patch, its testbench patch
and its change script alone: the oldest open bin closes once at least six bins are open and busy
and none is closed or launching (commit 0d7fcb8). ``rtl/`` is unchanged, and the other levels keep
their layouts.
