=======================
Kokand-HAU integration
=======================

The HAU is one hard macro per ray-tracing core, ``hau_top``, with four copies of the hardened slice
``hau_slice`` inside it. It runs on the core clock at 800 MHz with an AXI4-Lite slave at half that
rate. The ports and their rules are in the interface document, and the floorplan and budgets in the
plan. This note lists what a chip integrator needs to place and connect the block.

Outlines
========

The block comes in two outlines, and the narrow one in two versions. The base is a 2:1 rectangle.
The narrow outline drops a strip of 43.2 um along the east edge, which is a tenth of the base width
(42.984 um) rounded up to the 1.08 um die grid. ``hau_top_metal`` is the narrow outline with the
late change to the any-hit bins made in its metal layers, and it is the layout that ships. Each
top level is signed off but for the slice's retirement rate, which the pending list gives, and
``hau_top_metal`` also but for its held masks (see below).

=============================  ==================  ==================  ==================
Figure                         Base                Narrow              Metal-only change
=============================  ==================  ==================  ==================
Die (um)                       429.84 x 214.92     386.64 x 214.92     386.64 x 214.92
Die area (um2)                 92,381.2            83,096.7            83,096.7
East edge at x (um)            429.84              386.64              386.64
M9 supply strap pairs          40                  36                  36
Setup slack, SS                +55.7 ps            +57.7 ps            +25.1 ps
Hold slack, FF                 +7.6 ps             +7.6 ps             +7.6 ps
Power, workload at TT          117.41 mW           117.40 mW           117.39 mW
Sign-off run                   release 1.4         release 1.4         commit bb17706
=============================  ==================  ==================  ==================

The narrow outline is an ECO on the base's routed database (``make narrow-final``, built in
``build/hau_top_narrow``). The slices are the same databases in both outlines, and the narrow top
netlist is the base netlist with buffering and repair only, proved equivalent to it. The four bin
register files moved 1.296 um west so that they fit the narrow core. About 1,180 cells near the east
edge moved with them, by 1.3 um on average and at most 3.9 um. The ECO's repair works to the top's
hold margin of 3 ps on extracted wires, as the base's routed repair does. The run record
"Narrow outline: ECO on the routed top" gives the details.

The metal-only change
---------------------

``hau_top_metal`` is the narrow outline with one late change to the any-hit bins, made in the metal
layers alone (``make metal-final``, built in ``build/hau_top_metal``). It is the layout that ships.
Its base layers, pins, outline and clock tree are the narrow outline's, and spare gates in the base
layers carry the new logic. The masks from V4 up are not yet held: 12 nets change there, as the
record of the six-busy rule sets out. Nine are the idle timeout's (dead ends above M4 of wire
branches cut on M1 to M4, and two nets that gain a pin and are routed again on M2 to M4), one is the
close net that the busy bins take over, and the router moved two while it fitted the new wires. The
change turns BIN_TIMEOUT into an idle timeout, as the interface specification sets out under Any-hit
batches. Three things that the chip sees change with it:

* An open bin takes a new BIN_TIMEOUT at its next entry, where in the narrow outline it keeps the
  value that it was loaded with.
* When at least six bins are open and busy and none is closed or launching, the oldest closes
  without waiting for a new shader, so batches of a steady stream of many shaders are shorter than
  32 (7.6 beats on average in the eight-shader run) and one or two bins are mostly free.
* An any-hit can wait in a bin for up to 31 times the largest BIN_TIMEOUT in force while the bin is
  open (0 counts as 1), 1,984 core cycles at the reset value of 64, against at most T cycles in the
  narrow outline. A consumer that waits for
  ``chit_anyhits`` any-hits of a result must allow for it.

Hand-off views
==============

``make handoff`` builds one folder per outline and one for the slice under ``build/handoff``:
``hau_top/`` for the base, ``hau_top_narrow/`` for the narrow outline, ``hau_top_metal/`` for the
metal-only change and ``hau_slice/``. The files of the three top folders have the same names, so a
folder can replace another.

=============  ==================================================  ==========================
View           Contents                                            Files
=============  ==================================================  ==========================
Database       routed top                                          ``hau_top.odb``
GDS            merged layout of the top with its four slices       ``hau_top.gds``
LEF            abstract with pins, obstructions and power          ``hau_top.lef``
Liberty        timing model per corner                             ``hau_top_{ss,tt,ff}.lib``
SPEF           parasitics of the top per corner                    ``hau_top_{ss,tt,ff}.spef``
Netlist        routed Verilog netlist of the top                   ``hau_top.v``
SDC            constraints per mode                                ``hau_top.func.sdc``,
                                                                   ``hau_top.shift.sdc``
Pin file       pin positions and supply straps of the outline      ``hau_top.pins``
=============  ==================================================  ==========================

The slice folder holds its GDS, netlist, LEF, three Liberty files and three SPEF files.

The Liberty files and the LEF are written by ``flow/write_routed_views.tcl``, one corner a session,
because with several corners loaded every view takes the slow clock-to-output. Each session reads
the routed database and the constraints without their ``set_driving_cell`` lines, extracts the
wires and writes that corner's SPEF and Liberty. The LEF comes from the SS session. One set of RC
rules serves every corner, so the three SPEF files of an outline carry the same wires.

Setup is signed off at SS (0.63 V, 100 C) and hold also at FF.

Clocks and resets
=================

``clk`` enters at the southwest corner of the block (x = 2.0 um) in both outlines. ``axi_phase``
must come from the clock controller that makes the AXI master's clock, high in the ``clk`` cycle
before each of that clock's rising edges, and it must toggle from power-up on. The block makes its
own ``clk_axi`` from ``clk`` and ``axi_phase``, so no second clock pin is needed. Inside,
``clk_axi`` is high for one ``clk`` high phase in each period. The AXI master must run on the clock
that ``axi_phase`` describes.

The parent should expect the following insertion delay from the ``clk`` pin to the block's
registers, so that it can balance the block with its neighbours. The figures are the earliest and
latest sink in flat timing of the functional mode (``make check-flat``) in the release run of
release 1.4 (commit 5d34df7). The three outlines share the clock tree, and the narrow outline's
latest core sink is 0.1 ps later, with a skew of 42.3 ps at SS.

=================  ======  ==========================  ==========
Clock              Corner  Base, narrow, metal (ps)    Limit (ps)
=================  ======  ==========================  ==========
clk_core arrival   SS      437.6 to 479.8              595
clk_core arrival   FF      264.7 to 305.7              595
clk_core skew      SS      42.1                        100
clk_core skew      FF      41.0                        100
clk_axi arrival    SS      455.9 to 457.4              715
clk_axi arrival    FF      276.9 to 278.6              715
clk_axi skew       SS, FF  1.5, 1.7                    100
=================  ======  ==========================  ==========

The earliest core sinks are a slice's and the intake's registers at the west pins, which the plan
puts about 20 ps ahead of the rest of the top so that the candidate inputs meet hold.

``rst_n`` is synchronous to ``clk`` and ``s_axi_aresetn`` to the AXI master's clock. Both are
active low and need no synchronizer at the block's edge. Their minimum lengths, and what each does
alone, are in the interface document.

Pins and power
==============

Candidates enter on the west edge and the any-hit launch leaves on the east edge. The opacity
request and return sit on the north edge at the boundary of the east region, and the results, AXI,
clock, resets and scan on the south edge. Pins alternate between two layers on each edge. The north,
south and west pins are identical in both outlines. The 99 east pins keep their order, layers,
widths and spacing and move exactly 43.2 um west in the narrow outline.

=====  =======================================  ====  ========  ========================================
Edge   Interface                                Pins  Layers    Position
=====  =======================================  ====  ========  ========================================
West   candidates (two ports)                   200   M4, M6    y from 102.1 to 112.8 um
North  opacity request and return               222   M5, M7    x from 301.9 to 319.6 um
South  closest-hit result, AXI, clock, resets,  275   M5, M7    ``clk`` at x = 2.0 um, scan from 148.3
       scan                                                     to 152.8 um, the rest from 302.0 to
                                                                319.2 um
East   any-hit launch                           99    M4, M6    y from 103.5 to 111.4 um, at x = 429.84
                                                                um (base) or 386.64 um (narrow)
=====  =======================================  ====  ========  ========================================

The pin files ``views/hau_top.pins`` and ``views/hau_top_narrow.pins`` are written from the final
layouts by ``signoff/write_pins.tcl`` and committed. ``make check-pins`` compares the two outlines
pin by pin and fails if a committed file differs from the one built.

The block is fed from its VDD and VSS straps on M9 (1.6 um every 10.8 um), which are its supply
pins and cover the whole outline. The base has 40 pairs, and the narrow outline 36, because the
four pairs over the strip leave with it. The pin comparison checks the supply pins by name and
layer only.

Budgets between the levels
==========================

The slices are signed off on their own against the port budgets of the slice boundary in the plan
(Timing budgets), and the top is signed off with the slices timed by their Liberty views. The
block's ports toward the chip carry the budgets of the plan's section on ports of the top, which are
in the SDC. Every port delay there counts from the mean clock arrival at the block's own registers
(the slices and register files left out), taken at the register whose arrival lies nearest that
mean. In the release run of release 1.4 the sign-off reads these means at the block's ``clk`` pin:

===========  ============  ============
Clock        SS (ps)       FF (ps)
===========  ============  ============
clk_core     426.0         264.8
clk_axi      425.8         261.8
===========  ============  ============

For ``clk_core`` the narrow outline reads 0.1 ps more at both corners, and the metal-only level
0.2 ps more at SS and 0.1 ps more at FF. So a candidate input with its 500 ps input
delay must be valid 926.0 ps after the rising edge at ``clk`` at SS, and a shift-mode input with
its 4,000 ps, 4,426.0 ps after it. On these layouts the thinnest hold at FF is +7.6 ps in every
outline, between two of the intake's registers on the scan path, and the thinnest at an output is
+55.4 ps at ``s_axi_rdata[28]``. The chip must not drive an input earlier than the minimum input
delay in the SDC.

Both SDCs also set the design rules of the plan: a data transition of at most 250 ps and a fanout
of at most 32. A net that the chip adds at a port is held to the same limits, and each output is
buffered inside the block, so its driver is the block's own.

Static IR drop is limited to 3% of 0.63 V per rail (18.9 mV). The plan shares it as 1% inside a
slice and 2% in the top, because the drops of the two levels add. ``make check-ir-split`` adds the
two levels per rail from the sign-off reports and fails over 3%.

The figures are the sign-off's worst rail of each level in the release run of release 1.4.

=========  ============  ============  ============  ============
Level      Slice         Top           Sum           Limit
=========  ============  ============  ============  ============
Share      1% (6.3 mV)   2% (12.6 mV)                3% (18.9 mV)
Base       0.31%         0.76%         1.07%         3%
Narrow     0.31%         0.76%         1.07%         3%
Metal      0.31%         0.76%         1.07%         3%
=========  ============  ============  ============  ============

The drop of the parent's grid comes on top of these figures.

Estimates
=========

Some figures above rest on models rather than on the layout itself.

=================================  ==========================================================
Figure                             Basis
=================================  ==========================================================
Timing through the register files  typical-only views of the bin register files, with a 10%
                                   derate at every corner
Power and IR drop                  register file power only as their typical-only views give
                                   it, activity from a simulation without cell delays
Top sign-off slack                 slices timed by their Liberty views
Flat timing and clock arrival      netlists and SPEF of the top and the four slices
SS and FF parasitics               one set of RC rules for both corners
=================================  ==========================================================

Scan
====

The block has 28 scan chains, ``scan_in[i]`` to ``scan_out[i]``, with chains 0 to 3 in the top and
chains 4+6s to 9+6s in slice s. ``scan_en`` high selects shift at up to 100 MHz on ``clk``, and it
also opens every clock gate, so ``clk_axi`` follows ``clk`` in shift. ``scan_en`` must be held low
in functional operation. In the shift mode it is timed against ``clk`` at 100 MHz: it must settle
within 4,000 ps after the mean clock arrival at the registers and must not change before that
arrival (input delay -max 4,000 ps and -min 0). Inside the block it takes at most 1,903.8 ps at SS
and at least 139.7 ps at FF from the pin to the ``SE`` pins of the scan flops and clock gates,
slices included, by flat timing of the routed ``hau_top``, ``hau_top_narrow`` and ``hau_top_metal``. The chains are stitched in layout, so the RTL has no chains (``scan_out``
is 0 there). The chain lengths and order come with the hand-off views.

Building
========

``make final-slice views-slice final-top narrow-final`` builds both levels and both outlines from
RTL to GDS, and ``make handoff`` writes the hand-off views. ``make signoff`` builds every level and
runs its sign-off, then checks the narrow outline's equivalence and pins and runs the project's own
checks. ``make test`` runs the testbench and ``make model`` the protocol models. The README of
``tools/`` lists the tool behind each step.
