=======================
Kokand-HAU integration
=======================

The HAU is one hard macro per ray-tracing core, ``hau_top``, with four copies of the hardened slice
``hau_slice`` inside it. It runs on the core clock at 800 MHz with an AXI4-Lite slave at half that
rate, and it is delivered in two outlines: the base and a narrow one for the late change. The ports
and their rules are in the interface document, and the floorplan and budgets in the plan. This note
lists what a chip integrator needs to place and connect the block.

Hand-off views
==============

``make handoff`` builds the views of the base outline from a clean checkout into ``build/handoff``.
The timing views are written one corner a session, from the constraints without their
``set_driving_cell`` lines, so that each corner's view carries its own clock-to-output.

=============  =================================================  ======================
View           Contents                                           Status
=============  =================================================  ======================
GDS            merged layout of the top with its four slices      built, base outline
LEF            abstract with pins, obstructions and power         built, base outline
Liberty        timing model per corner (SS, TT, FF)               built, base outline
Netlist        routed Verilog netlist of the top                  built, base outline
SPEF           parasitics of the top                              built, base outline
SDC            constraints per mode (``func``, ``shift``)         built
Pin files      pin positions of both outlines                     with the late change
Slice views    netlist, SPEF, LEF and Liberty of ``hau_slice``    built
=============  =================================================  ======================

Setup is signed off at SS (0.63 V, 100 C) and hold also at FF. The SRAM views are typical only, so
SRAM timing in every corner is an estimate with a 10% derate.

Clocks and resets
=================

``clk`` enters at the southwest corner of the block. Its insertion delay inside the block is held
to the limits in the plan's clock tree table, so that the block balances with its neighbours.
``axi_phase`` must come from the clock controller that makes the AXI master's clock, high in the
``clk`` cycle before each of that clock's rising edges, and it must toggle from power-up on. The
block makes its own ``clk_axi`` from ``clk`` and ``axi_phase``, so no second clock pin is needed.
Inside, ``clk_axi`` is high for one ``clk`` high phase in each period. The AXI master must run on
the clock that ``axi_phase`` describes.

``rst_n`` is synchronous to ``clk`` and ``s_axi_aresetn`` to the AXI master's clock. Both are
active low and need no synchronizer at the block's edge. Their minimum lengths, and what each does
alone, are in the interface document.

Pins and power
==============

Candidates enter on the west edge, the opacity request and return sit on the north edge at the
boundary of the east region, results and AXI on the south edge, and the any-hit launch on the east
edge. Pins are on M4 (west and east) and M5 (north and south). The plan gives the counts and
positions.

The block is fed from its VDD and VSS straps on M9 (1.6 um every 10.8 um), which are its supply
pins and cover the whole outline. Its own static IR drop, measured from those straps at the
workload's power, is 0.78% in the top and 0.65% inside a slice, within the 3% of 0.63 V per rail
that the plan shares out. The drop of the parent's grid comes on top of that.

Scan
====

The block has 28 scan chains, ``scan_in[i]`` to ``scan_out[i]``, with chains 0 to 3 in the top and
chains 4+6s to 9+6s in slice s. ``scan_en`` high selects shift at up to 100 MHz on ``clk``, and it
also opens every clock gate, so ``clk_axi`` follows ``clk`` in shift. ``scan_en`` must be held low
in functional operation. The chains are stitched in layout, so the RTL has no chains (``scan_out``
is 0 there). The chain lengths and order come with the hand-off views.

Late change
===========

The base outline is a 2:1 rectangle. The narrow outline removes a strip of one tenth of the width
along the east edge. Its north, south and west pins are in exactly the same places, and its east
pins keep their order and spacing, moved west by the width of the strip. The slices are the same
databases in both, and the top netlist of the narrow outline is the base netlist with buffering and
repair only, proved equivalent. Both outlines are delivered signed off, and the integrator takes the
narrow one if the east neighbour's growth is approved.

Building
========

``make`` builds both levels from RTL to GDS and writes the hand-off views, and ``make signoff``
rebuilds every level from a clean checkout, the late change included, and runs the sign-off checks
and the project's own scripts. ``make test`` runs the testbench and ``make model`` the protocol
models. The README of ``tools/`` lists the tool behind each step. These targets are still being
written, so a build does not yet reach GDS.
