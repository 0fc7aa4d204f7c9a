===========================================================
Release 1.3: spare cells and a metal-only change
===========================================================

Release 1.3 puts spare cell clusters into the base layers of every level, rebuilds the slice, the
base top and the narrow outline with them, and makes one late change, the any-hit bins' idle
timeout, in the metal layers of the narrow outline as a level of its own, ``hau_top_metal``. The
plan's sections Spare cells and Metal-only change give the design; this record gives the runs.

Spare cells
===========

``flow/spare_cells.tcl`` places the clusters after global placement, ahead of the scan stitch,
from ``flow/spare_cells.plan``, and ``flow/spare_lock.tcl`` sets them FIRM after the first
legalization and lists their places. ``make spare-cells`` on the routed levels:

=================  ========  ========  =========  ===========  ==============  ===========
Level              Clusters  Spares    Area       Share        Farthest cell   Reach bar
=================  ========  ========  =========  ===========  ==============  ===========
hau_slice          24        310       36.4 um2   0.55%        26.1 um         30 um
hau_top            49        618       68.8 um2   1.24%        32.8 um         36 um
hau_top_narrow     49        618       68.8 um2   1.24%        32.8 um         36 um
hau_top_metal      41 full   618       68.8 um2   1.24%        32.8 um         not judged
=================  ========  ========  =========  ===========  ==============  ===========

::

   hau_slice: 24 clusters (24 full), 310 spares, 36.363 um2 (0.55% of standard cells), farthest cell 26.053 um from a full cluster (reach 30 um), 0 open and 0 retied inputs, 0 in use, 0 changed: PASS
   hau_top: 49 clusters (49 full), 618 spares, 68.803 um2 (1.24% of standard cells), farthest cell 32.784 um from a full cluster (reach 36 um), 0 open and 0 retied inputs, 0 in use, 0 changed: PASS
   hau_top_metal: 49 clusters (41 full), 618 spares, 68.803 um2 (1.24% of standard cells), farthest cell 32.784 um from a full cluster (reach 36 um, not judged), 0 open and 60 retied inputs, 41 in use, 0 changed: PASS

The slice has 22 spare flops and the top 29, on the scan chains. The first placement of the top
gave every cluster a flop, also the nine in the strip under the slices, and the east group's clock
tree then reached across the die to them: its mean came out at 534.6 ps at SS against a target of
458.0 ps, and the core skew at 125.9 ps. With flops only where at least four registers lie within
half a pitch, the group came out at 448.1 ps and the skew at 39.1 ps. The top's share of 1.24% is
above the aim of 1%: the eight clusters beside the bins' timers, and the column that the east
keep-out moves to its edge, add 15 clusters to the grid's 34. ``make spare-cells-bad`` refuses a
spare gate with an open input and a slice without one cluster.

The top's cell area report counts the spares with their kinds (the flops as registers, the gates as
logic, the buffers and inverters with the other buffers and inverters, the ties as ties).

The metal-only change
=====================

The RTL patch (``eco/idle_timeout.rtl.patch``) adds a bin's write decode to the timer's reload and
takes it out of the timer's expiry. Synthesized, the patched top has 29,101 cells against 29,063.
The testbench patch (``eco/idle_timeout.tb.patch``) adds ``+test=idle`` with eight directed cases.
On the frozen RTL that run fails in seven of them (for example, "stream at BIN_TIMEOUT 1: batches of
2, expected 32"), and on the patched RTL all eleven runs pass in both simulators; the unpatched
testbench also passes on the patched RTL. Two writers into two different open bins in one cycle,
and a ninth shader or a cleared coalescing while the idle timer runs, have no case of their own.

Finding the nets
----------------

No tool computes the patch. The write decode of each bin, the allocate net and its complement with
the timer-only pins on them, and the expiry term in the bin state logic were found on the routed
netlist of the narrow outline by comparing candidate nets with the patched RTL over random register
states, then proved with Yosys's SAT solver with the registers cut, in a scratch folder: the
rewired netlist equals the patched RTL in every ``bin_state``, ``bin_timer``, ``bin_key``,
``bin_count`` and ``opened_before`` register, and each negative (a pin left unmoved, the frozen RTL)
fails. None of that is in the project; the sign-off's ``equiv`` and ``rtl`` checks prove the
result. Five pins on the timers' enable gates need not move (a write into a bin implies that the
bin is open or allocated) and stay where they were.

Mapping
-------

``eco/idle_timeout.tcl`` takes 41 spares from the eight clusters beside the bins' timers
(``spare_c041`` for bin 0 to ``spare_c048``) and moves 377 pins. Four layout buffers that fed only
timer select pins lose their loads and stay in place with their inputs driven.

   =================  ============================  =============================================  =========================
   Spare              Cell                          Inputs                                         Output
   =================  ============================  =============================================  =========================
   spare_c041_or20    OR2x2                         A _25364_, B _25365_                           eco_bin0_write
   spare_c041_buf0    BUFx4f                        A eco_bin0_write                               eco_bin0_written
   spare_c041_inv0    INVx2                         A eco_bin0_write                               eco_bin0_not_written
   spare_c041_inv1    INVx2                         A _29953_                                      eco_bin0_expiry_low
   spare_c041_nor20   NOR2x2                        A eco_bin0_expiry_low, B eco_bin0_write        eco_bin0_expired
   spare_c042_and20   AND2x2                        A _25338_, B _25336_                           eco_bin1_no_write
   spare_c042_inv0    INVx2                         A eco_bin1_no_write                            eco_bin1_written
   spare_c042_buf0    BUFx4f                        A eco_bin1_no_write                            eco_bin1_not_written
   spare_c041_and20   AND2x2                        A _25338_, B _25336_                           eco_bin1_no_write_state
   spare_c044_and20   AND2x2                        A _29926_, B eco_bin1_no_write_state           eco_bin1_expired
   spare_c043_or20    OR2x2                         A _25307_, B _25306_                           eco_bin2_write
   spare_c043_buf0    BUFx4f                        A eco_bin2_write                               eco_bin2_written
   spare_c043_inv0    INVx2                         A eco_bin2_write                               eco_bin2_not_written
   spare_c043_aoi210  AOI21x1 (A2 tied high: NOR2)  A1 _25307_, A2 spare_c043_high, B _25306_      eco_bin2_no_write_state
   spare_c043_and20   AND2x2                        A _30035_, B eco_bin2_no_write_state           eco_bin2_expired
   spare_c044_or20    OR2x2                         A _25278_, B _25276_                           eco_bin3_write
   spare_c044_buf0    BUFx4f                        A eco_bin3_write                               eco_bin3_written
   spare_c044_inv0    INVx2                         A eco_bin3_write                               eco_bin3_not_written
   spare_c044_inv1    INVx2                         A _29972_                                      eco_bin3_expiry_low
   spare_c044_nor20   NOR2x2                        A eco_bin3_expiry_low, B eco_bin3_write        eco_bin3_expired
   spare_c045_buf0    BUFx4f                        A _25250_                                      eco_bin4_written
   spare_c045_inv0    INVx2                         A _25250_                                      eco_bin4_not_written
   spare_c045_inv1    INVx2                         A _29907_                                      eco_bin4_expiry_low
   spare_c045_nor20   NOR2x2                        A eco_bin4_expiry_low, B _25250_               eco_bin4_expired
   spare_c046_and20   AND2x2                        A _25222_, B _25220_                           eco_bin5_no_write
   spare_c046_inv0    INVx2                         A eco_bin5_no_write                            eco_bin5_written
   spare_c046_buf0    BUFx4f                        A eco_bin5_no_write                            eco_bin5_not_written
   spare_c045_and20   AND2x2                        A _30023_, B eco_bin5_no_write                 eco_bin5_expired
   spare_c046_aoi210  AOI21x1 (A2 tied high: NOR2)  B eco_bin5_no_write                            eco_bin5_written_fast
   spare_c047_or20    OR2x2                         A _25189_, B _25188_                           eco_bin6_write
   spare_c047_buf0    BUFx4f                        A eco_bin6_write                               eco_bin6_written
   spare_c047_inv0    INVx2                         A eco_bin6_write                               eco_bin6_not_written
   spare_c047_inv1    INVx2                         A _30062_                                      eco_bin6_expiry_low
   spare_c047_nor20   NOR2x2                        A eco_bin6_expiry_low, B eco_bin6_write        eco_bin6_expired
   spare_c048_or20    OR2x2                         A _25156_, B _25153_                           eco_bin7_write
   spare_c048_buf0    BUFx4f                        A eco_bin7_write                               eco_bin7_written
   spare_c048_inv0    INVx2                         A eco_bin7_write                               eco_bin7_not_written
   spare_c048_inv1    INVx2                         A _29998_                                      eco_bin7_expiry_low
   spare_c045_or20    OR2x2                         A _25156_, B _25153_                           eco_bin7_write_state
   spare_c048_nor20   NOR2x2                        A eco_bin7_expiry_low, B eco_bin7_write_state  eco_bin7_expired
   spare_c048_aoi210  AOI21x1 (A2 tied high: NOR2)  B eco_bin7_write                               eco_bin7_not_written_fast
   =================  ============================  =============================================  =========================

Timing through the spares
-------------------------

The write decode's sources arrive late (1,160 to 1,300 ps at SS, clock latency included), so every
spare on the way to a register costs slack. The flow's worst setup slack at SS after the ECO, over
four mappings:

=======================================================================  ==========
Mapping                                                                  Worst slack
=======================================================================  ==========
OR2 and NOR2 of the sources, AND2 of the expiry with the NOR2             -52.0 ps
one light OR2, a buffer and an inverter for the selects, NOR2 expiry      -27.9 ps
the same, the layout buffers' loads taken directly                        -15.2 ps
the same, enable pins on the decode, a second decode for bin 7's expiry   -0.2 ps
the same, second decodes for bins 1 and 2 (released)                      +0.6 ps
=======================================================================  ==========

The sign-off's setup slack at SS is positive at ``hau_top_metal`` (see the sign-off table below),
and the flat check passes with +0.6 ps at SS, a thin margin.

Masks
-----

The change was to leave M5 and every layer above it, with the vias from V4 up, as they were. The
frozen check holds them, and three routing schemes were tried:

==================================================================  ===========================
Scheme                                                              Nets changed from V4 up
==================================================================  ===========================
changed nets' wires removed and routed anew on M2 to M4              18 (removals, one neighbour)
changed nets routed on from their wires                              28
branches to the moved pins cut on M1 to M4, gaining nets routed      9 (dead ends removed)
==================================================================  ===========================

The third is released. Its frozen check::

   fail layer/V4: 9 changes: _18881_ (VIA45 gone from 317.772 68.844), _18924_ (VIA45 gone from 313.548 70.572), ...
   fail layer/M5: 9 changes: _18881_ (wire new at 317.772 69.18), ...
   fail layer/V5: 1 changes: _18924_ (VIA56 gone from 313.548 70.544)
   fail layer/M6 ... M7: 1 change each, on _18924_

A net that loses a pin keeps its trunk, but where the cut branch hung from a via up to M5, the
router takes the dead end away. Holding such tails as fixed wire of the net, in a scratch trial,
left 4 to 10 changes a layer, partly from a different drawing of the same shapes. The held masks
stay open in ``signoff/pending``, so ``hau_top_metal`` is SIGNOFF OPEN, and release 1.3 is not signed
off on them.

Against release 1.2
===================

Sign-off figures of the recording runs, which the release run repeats, and the own reports on the
same layouts. The base top's cells by kind count the spares with their kinds (29 flops with the
registers, 343 gates with the logic, 147 buffers and inverters with the other buffers and
inverters, 98 ties with the ties).

=============================================  ===================  ===================
Figure                                         Release 1.2          Release 1.3
=============================================  ===================  ===================
top registers                                  6,720, 2,458.8 um2   6,750, 2,470.4 um2
top logic                                      15,459, 1,906.2 um2  15,794, 1,945.9 um2
top clock tree cells                           352, 101.2 um2       393, 108.7 um2
top hold buffers                               1,560, 111.2 um2     1,966, 137.2 um2
top other buffers and inverters                13,305, 902.7 um2    13,213, 880.9 um2
top tie cells                                  382, 16.7 um2        480, 21.0 um2
top cell area (goal 5,850 um2)                 5,537.5 um2          5,604.9 um2
slice cell area                                6,616.5 um2          6,700.0 um2
slice hold buffers (bar 2,200)                 2,075                2,361
unit power, workload at TT                     116.94 mW            117.41 mW
slice power                                    22.63 mW             22.73 mW
flat skew, SS / FF                             33.4 / 30.7 ps       42.1 / 41.0 ps
insertion, clk_core / clk_axi at SS            457.3 / 438.5 ps     479.8 / 457.4 ps
sign-off setup at SS, slice / top              +33.9 / +49.9 ps     +38.8 / +55.7 ps
sign-off hold at FF, slice / top               +5.7 / +9.5 ps       +6.2 / +7.6 ps
narrow outline setup / hold                    +50.0 / +10.7 ps     +57.7 / +7.6 ps
metal-only change setup / hold                 -                    +18.1 / +7.6 ps
flat setup at SS, top / metal                  +25.4 / -            +40.0 / +0.6 ps
=============================================  ===================  ===================

The slice's clock now arrives about 20 ps later (its registers' mean 241.5 ps at SS against 222.1
ps), with less skew (19.6 against 30.1 ps), which moves the top's insertion with it. The slice's
hold buffers rose by 286. A trial in a scratch build with the spare gates but no spare flops gave
2,821, so the count follows the placement and the chains' order rather than the spares themselves,
and the slice misses the bar of 2,200. The top's 1,966 stay under its bar of 2,000.

Release run
===========

A fresh clone of bd13743 with an empty build folder ran ``make signoff`` from 01:15 to 05:03 UTC on
2026-12-26 (13,643 s), without ``--release`` because of the open item above; ``make handoff`` then
took 105 s. The run rebuilt every level to GDS. Its layouts gave the figures of the recording runs.

::

   SIGNOFF PASS hau_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hau_top: 30 passed; not applicable: lock, frozen, antenna, faults
   SIGNOFF PASS hau_top_narrow: 31 passed; not applicable: lock, antenna, faults
   SIGNOFF OPEN hau_top_metal (not signed off): 30 passed; open: frozen; not applicable: lock, antenna, faults
   Verdict: EQUIVALENT (exit 0) ... 2,524 of 2,524 compare points decided    (equivalence-top)
   Verdict: EQUIVALENT (exit 0)                                               (equivalence-narrow)
   Verdict: EQUIVALENT (exit 0) ... 2,524 of 2,524 compare points decided    (equivalence-metal)
   The metal-only change keeps every pin of the narrow outline
   Flat timing passed in both modes at both corners on hau_top hau_top_narrow hau_top_metal
   IR SPLIT FAIL: hau_top_metal: verdict 'OPEN' is not that of a full run
   Own checks failed: check-ir-split

Every other own check passed on all levels: the reset check, SLVT (0.03% in the slice, 0.54% in
each top), scan on 6 and 28 chains, flat timing, clock groups, the floorplan, and the spare cells.
The IR split of the slice with the base and the narrow outline passed. It refused the metal-only
change's report only because its verdict is OPEN, although that report is a full run with its drop
analysis (0.758% in the top, 1.071% with the slice on VDD). Commit b869a5d lets the check take an
OPEN full run. Run from the release clone on the same reports, it then passes::

   VDD        0.313     0.758     1.071      2.19      5.31      7.50      3.0
   VSS        0.306     0.701     1.007      2.15      4.90      7.05      3.0
   IR SPLIT PASS: every rail within 3% over slice and top

The whole release run was not repeated with the fix. ``signoff run --only lock`` passed at all four
levels in the working checkout at bd13743, and the local CI run (``.ci/run`` in a fresh clone with
an empty environment) passed at bd13743 in 1,176 s. At ``hau_top_metal`` the bench ran
``+test=idle`` on the patched RTL, coverage was 99.3% of lines and 98.7% of branches, and the
mutants were caught 29 of 30 and 19 of 20 (the survivors 21 and 103 of every release).

Not done
========

- The upper tails of the nine nets are not held; holding them as fixed wire of the net, in a
  scratch trial, still left 4 to 10 changes a layer.
- The slice's hold buffers were not brought under 2,200.
- DRC is sampled (36, 190, 172 and 172 windows), as in every release.
