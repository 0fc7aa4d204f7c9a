=====================================================
Second pass: pin access, top grid, clock balance
=====================================================

The first full sign-off left the slice with eight routing markers and the top with IR drop, DRC
and a shift-mode hold miss. This pass fixed each at its cause, wrote the flat timing script, and
ran both levels again from the floorplan. The RTL did not change.

Slice pin access
================

The router reported the same kind of marker in every run, at changing pins: two shared write-data
pins of the record files (``wdata_in[30]`` and ``wdata_in[53]`` in the last run) were entered by a
via dropped straight from M5, and the via's metal, or the patch that the router added for M4's
minimum area, broke end-of-line and corner spacing to the end of the file's own M4 supply pin 48 nm
away:

.. code-block:: text

   Violations left: 7 Metal Spacing on M4, 2 Corner Spacing on M4, 2 Lef58EolKeepOut on M4,
   2 Lef58SpacingEndOfLine on M4, 1 Short on M4.
     5 at ( 47.25 14.98 ) - ( 47.32 15.05 ): pins or wires hemmed in by obstructions or supply wires

Every other pin of the files was entered by an M4 stub that leaves the macro before it rises, and
those were clean. Keeping vias inside the pins and routing the two nets first changed nothing. An
M5 routing obstruction 120 nm either side of each pin edge leaves the router only the M4 stub, and
the macro pairs now move by up to half a strap pitch so that those bands stay 1.26 um or more from
the M5 supply straps. Detailed routing then closed with no marker, and setup improved a little:

=========================  ==================  ==================
figure                     route-2             route-3
=========================  ==================  ==================
router markers left        8                   0
setup, SS (sign-off)       +24.6 ps            +37.0 ps
hold, FF (sign-off)        +12.8 ps            +12.5 ps
=========================  ==================  ==================

Top supply grid
===============

The top's drop read 4.68% against its 2%, at the four slices and at the four bin register files.
The drop analysis draws a hardened block's current at the middle of each of its supply pins, which
for a slice is one line across its centre. The top joined the slices' M5 pins only through via
stacks under its M8 rows, up to 10 um from that line, so the current ran along 0.12 um M5 straps
(3.9 ohm per um) to reach them: 0.8 mA per strap over about 10 um, about 30 mV. The register files
had the same shape of problem along their M4 pins. The stacks' M6 pads were also wider than M6
allows, which gave the 162 DRC markers.

The new grid gives each slice an M6 pair on its centre line and M7 straps every 5.4 um, chooses
the M8 pitch (11.016 um) so that a pair lies on both rows' centre lines and the channel, makes M8
and M9 denser since they carry no signals, and gives the register files M5 to M7 straps of their
own. There are no stacks left.

================  ==================  ==================
drop (static)     route-top-1         route-top-2
================  ==================  ==================
VDD               4.68% (32.8 mV)     0.78% (5.4 mV)
VSS               4.66% (32.6 mV)     0.70% (4.9 mV)
================  ==================  ==================

A first check of the drop alone, on the layout before the clock change below, read 0.86% and
0.76%. The worst cells are now clock and hold buffers at the west end of the row channel.

The new straps take 12% of M6 and 16% of M7 over the slices. With the crosstalk repair off, the top
still routes: global route ends 35 tracks over the adjusted capacity, all on edges with free
tracks, and detailed routing with no marker.

Flat timing and the clock balance
=================================

The flat timing script (``make check-flat``) reads both final netlists and both SPEFs, one per
corner and mode. Its first run on the new layout failed:

.. code-block:: text

   func slow: clk_core: insertion 526.8 ps, skew 91.6 ps
     top      435.2 to 488.3 ps
     u_slice0 505.4 to 523.0 ps
   func fast: hold: worst slack -11.3 ps, 97 endpoints below 0

The skew was within 100 ps only after registers of ``clk_axi`` were kept out of the core clock's
sinks; the first count included them and read 145.9 ps. The hold misses were output ports of the
top in both modes at the fast corner: in a flat session the port budgets count from the mean of
all registers, 43,000 of them in the slices, which arrived about 55 ps after the top's. Sign-off
at the top, which counts only the top's own registers, did not see them. The six buffers that the
trunk added before each slice had been set on estimates, so three were taken out:

=======================================  ==================  ==================
flat, slow corner                        six buffers         three buffers
=======================================  ==================  ==================
clk_core insertion                       526.8 ps            474.1 ps
clk_core skew, slices and top            91.6 ps             40.4 ps
clk_axi insertion                        581.1 ps            582.0 ps
setup / hold, func                       +26.4 / +26.7 ps    +50.7 / +12.5 ps
hold, func and shift, fast corner        -11.3 ps            +8.3 ps
=======================================  ==================  ==================

The script also fails, as it must, on a slice SPEF whose clock wires have eight times their
resistance (``make check-flat-bad``): insertion 731.5 ps, skew 297.8 ps.

Scan
====

The routed top's chain 0 now traces and shifts in full (1,680 flops), as do the other 27 chains,
so the earlier stop behind a repair inverter was a property of that layout. It was not analysed
further.

Sign-off
========

Both levels were then run in full with ``--record``, the slice first, with nothing pending:

.. code-block:: text

   SIGNOFF PASS hau_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record
   setup_slack_ns 0.036989  hold_slack_ns 0.012538  power_mw 35.83  ir_drop_pct 0.65
   clock_latency_ns 0.235  clock_skew_ns 0.019  lines 99.3%  branches 98.9%  mutants 100%

   SIGNOFF PASS hau_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup_slack_ns 0.071636  hold_slack_ns 0.005251  power_mw 187.97  ir_drop_pct 0.78
   clock_latency_ns 0.540  clock_skew_ns 0.135  lines 99.0%  branches 99.0%  mutants 29/30, 18/20
   drc: the deck ran on 190 of the die's 946 windows; 0 markers outside the stock blocks' rules

The top's hold slack, 5.3 ps at the fast corner on the return tag input ``opret_tag[4]``, is the
thinnest figure; the flow's repair kept 10 ps against its own estimate. The sign-off's
``clock_skew_ns`` of 135 ps counts only the top's own registers, from the early channel registers
to the AXI registers behind the divider, and is not the requirement's skew across slices and top,
which flat timing measures at 40.4 ps. The DRC deck runs on a sample of windows, so a marker in
the other 756 is not excluded.

The own checks ran on the same layouts (``make check-own``, all passed) and each refused its bad
input (``make check-own-bad``).

Surviving mutants
=================

The top's mutant draw left three survivors. Each was looked up in the mutated netlist that the
sign-off command writes, because its own proof gives up on a design of this size.

Mutant 92 keeps the coalescer from marking a second waiting slice valid in one step of its
round-robin search. It only lowers the coalescer's intake, which no run measured. The any-hit run
now fills one bin of 32 any-hits from slice 0 alone, then from each pair of slices and from all
four, and times each from the block's return to the first beat of the full batch. The run fails
unless a fill from two or more slices is at least 12 cycles faster than from one. The design reads
45 cycles against 29 for every pair, and the run catches mutant 92 (``test=anyhit``).

Mutants 21 and 103 cannot change an output. Each forces one enable of a register's clear, in a
block where the register's own update is written after the clear:

.. code-block:: text

   mutant 21, slot_ready of slot 4, context 4, slice 0
     if (_28746_) slot_ready[4][4] <= 1'h0;        // _28746_ = reset_n & (free_here | mutant)
     if (_28743_) slot_ready[4][4] <= _20702_;     // _28743_ = reset_n & !free_here
   mutant 103, tail of context 6, slice 3
     if (_14292_) tail[6] <= 3'h0;                 // _14292_ = !(reset_n & !mutant)
     if (_22154_) tail[6] <= _14300_;              // _22154_ = reset_n

Outside reset, whenever the forced clear is new, the second line assigns the register its normal
value, so both mutants equal the design. Before this was seen, the slice run gained a case in
which every slot of every context in each slice holds a block that arrives while an earlier slot
of its ray waits (before, only context 0 did). It passes, and it stays as the only test of that
for contexts 1 to 23. Both survivors are left in the draw, as the command counts them: 29 of 30 and
19 of 20 caught.

Clean rebuild
=============

A fresh clone, whose build folder started empty, ran CI and then ``make final-slice views-slice
final-top`` at commit 981854f. Its layouts, netlists and slice views came out identical to the
signed-off ones (same SHA-256). At commit 8898fd5, with the new bench and the same flow, ``make
signoff`` then ran there: both levels gave SIGNOFF PASS with their recorded figures, and every
own check passed, in 83 minutes on this machine:

.. code-block:: text

   SIGNOFF PASS hau_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS hau_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   Flat timing passed in both modes at both corners
   Own checks passed
   Sign-off passed at both levels, with the own checks

