==================
Kokand-HAU history
==================

Kokand-HAU has had six releases. Each one is a commit of main from which ``make signoff``, run in
a fresh clone with an empty build folder, rebuilt every level to GDS. Releases 1.0 to 1.2 ran it
with ``SIGNOFF_FLAGS=--release`` and passed at every level. Releases 1.3 and 1.4 ran it without,
because items are open: the held masks of the metal-only change, and in release 1.4 the slice's
retirement rate. The README gives the current release with its targets.

Releases
========

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Release
     - Commit
     - What changed
   * - 1.4
     - 5d34df7
     - The any-hit bins of ``hau_top_metal`` also close the oldest bin when all eight are open and
       busy (eight spare flops and their gates), which takes the eight-shader run from 1,821 to
       1,991 candidates per 1,000 cycles. ``scan_en`` is timed in the shift mode, and the
       coalescer's overrun and same-row assertions are back. The slice's 957 candidates per 1,000
       cycles against 990 stays open. A first release run of 6115043 failed the slew check at
       ``hau_top_metal`` on the core reset net that the busy flags' clear gates loaded; from
       025c485 they take the buffered reset, and the release run of 5d34df7 gave SIGNOFF PASS at
       the slice and SIGNOFF OPEN at the three top levels, open only on the slice's rate and the
       held masks. Record:
       `Release 1.4: busy bins, timed scan enable, restored coalescer checks <../runs/2026-12-26-release-1.4.rst>`_.
   * - 1.3
     - bd13743
     - Spare cell clusters in the base layers of every level, and the any-hit bins' idle timeout
       made in the metal layers of the narrow outline as the level ``hau_top_metal``, from 41
       spares. SIGNOFF PASS at the slice, the base top and the narrow outline, SIGNOFF OPEN at
       ``hau_top_metal`` (masks from V4 up change on nine nets). The run's IR split check refused the
       OPEN report and was fixed in b869a5d. Record:
       `Release 1.3: spare cells and a metal-only change <../runs/2026-12-26-release-1.3.rst>`_.
   * - 1.2
     - 8a78627
     - The top's clock is distributed by groups of sinks, each with a root fed from the nearest
       trunk point through repeaters and padded to a target against the slices' registers, and a
       clock ECO pads the groups again on the routed wires. The top's feedback-enable registers
       load through 50 clock gates. Hold is repaired after the tree and after detailed routing, not
       at the global route. Record:
       `Release 1.2: make signoff from a clean checkout <../runs/2026-12-25-release-1.2.rst>`_.
   * - 1.1
     - 5c202dd
     - Each register file's write and read clock is gated by its own enable. The hold margins of
       3 ps are derived in the plan. The top is placed by wire and routability alone, and the
       register-file gates are sized and placed beside their pins in the layout. Record:
       `Release 1.1: make signoff from a clean checkout <../runs/2026-12-25-release-1.1.rst>`_.
   * - 1.0.1
     - 76a3e4d
     - The design rules (250 ps data transition, fanout 32) are in every SDC. Hold, setup and the
       design rules are repaired on the routed database of both levels. The narrow outline keeps
       the base's grid, the top netlist is proved equal to its RTL, and the reset check runs on
       both routed top netlists. Record:
       `Release 1.0.1: make signoff from a clean checkout <../runs/2026-12-25-release-1.0.1.rst>`_.
   * - 1.0
     - ba8f0e0
     - First release of both outlines. Record:
       `Release 1.0: make signoff from a clean checkout <../runs/2026-12-24-release-1.0.rst>`_.

Release 1.0.1's figures are in its record, and the record of release 1.1 sets the figures of both
releases side by side.

Release 1.2
===========

Release 1.2 rebuilds the top's clock distribution from its floorplan and gates the top's registers
that held their values through feedback multiplexers. Against release 1.1, the flat skew across
slices and top fell from 81.0 to 33.4 ps at SS and from 75.7 to 30.7 ps at FF, the sign-off's port
skew from 48.3 to 13.4 ps, the top's hold buffers from 5,621 to 1,560, its cell area from
6,107.98 to 5,537.5 um2 (the new goal is 5,850 um2) and the unit's power from 120.44 to 116.94 mW.
The gated share of the top's registers rose from 1.5% to 45.3%. The record
`Top clock tree by sink groups, and its gates <../runs/2026-12-25-clock-tree.rst>`_ gives the runs
behind the release, and the plan's clock tree section the groups, targets and hold leads.

In a fresh clone of 8a78627, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every level to GDS
and gave SIGNOFF PASS for ``hau_slice`` (28 checks), ``hau_top`` (30) and ``hau_top_narrow`` (31),
with nothing pending; both proofs, the pin comparison and every own check passed, and ``make
handoff`` took 74 s. The run took 2 h 3 min (7,356 s). Two release runs before it failed: that of
commit 0e4383b the sign-off's RTL check at the top, because the gated registers, written as
unpacked arrays loaded under several gated clocks, read as memories with several clocks (they are
now packed arrays); that of commit b8cc277 the top's electrical check, on one pin's 263 ps edge
(limit 250 ps) that the limits ECO's re-route had left (commit 1ce297a takes the limits again after
each re-route). The release record gives all three.

Still open after release 1.2: the top's other buffers and inverters are 13,305, above the area
plan's 13,000, mostly synthesis's inverters behind the scan flops' QN outputs and repair buffers on
the row channel's buses; the clock ECO can pad a routed group but not make one earlier; and the
items of release 1.1 below that release 1.2 did not change (DRC sampled, register-file estimates,
the reset check's reach, mutant survivors 21 and 103).

Release 1.1
===========

Release 1.1 cuts the unit's power on the workload at TT from 188.62 mW to 120.44 mW (goal: at most
130 mW) and a slice's from 35.85 mW to 22.63 mW (goal: at most 26 mW), with every target of
release 1.0.1 kept. The narrow outline's unit power went from 188.61 mW to 120.43 mW.

In a fresh clone of 5c202dd, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every level to GDS:
the slice, the base top and the narrow outline's ECO. ``signoff run --release`` gave SIGNOFF PASS
for ``hau_slice`` (28 checks), ``hau_top`` (30) and ``hau_top_narrow`` (31, the levels and the
frozen table among them), with nothing pending. The base top's netlist was proved equal to its RTL
with every compare point decided, and the narrow netlist's equivalence proof, the pin comparison
and every own check passed. ``make handoff`` then built every hand-off view in 67 s. The layouts
are equal, bit for bit, to those on which ``runs/signoff.csv`` was recorded, and the sign-off's
record check found every main figure within 2% of them. The run took 2 h 3 min (7,358 s).

``make signoff`` does not run the own checks' bad inputs, so they were run afterwards. The IR
split's bad input had to be raised from 2.5% to 2.9% on the top's VDD (commit ed33a48), because
with the slice's lower drop it no longer summed over 3%. The record
`Power recovery: register-file clock gates, hold margins, top placement
<../runs/2026-12-25-power-recovery.rst>`_ gives the runs behind the release.

Where the power went
--------------------

The platform charges every edge at a register file's clock pins whatever its enables are, about
86 mW on the unit's 40 pins. Gated by their own enables, those pins take 4.70 mW in a slice (17.77
before) and 2.73 mW at the four bins (17.77). The gates are the RTL's ``hau_clock_gate``. The
floorplan hook sizes each one to ``ICGx8DC_ASAP7_75t_L`` and keeps its net from the tree builder,
and the placement hook puts it beside its pin. Each level's flow prints every register-file clock
pin's arrival and slew after the clock tree and stops above the 60 ps clock slew bar
(``make clock-pins``, which refuses a gate swapped back to ``ICGx1`` in ``make clock-pins-bad``).

With the new netlist the top no longer routed. Placed timing-driven, it left the row channel's
east half empty and ran the slices' result buses through it, and the first global route overflowed
by 5,351 tracks. Placed by wire and routability alone, it places 18% less wire, and a global route
from scratch of the final databases overflows by 17 tracks in the base and 21 in the narrow outline
(1,206 and 1,271 in release 1.0.1). The power record gives the runs that found this.

Hold buffers in the top
-----------------------

The top's hold buffers rose to 5,621 (4,750 in release 1.0.1), 4,067 of them placed on the global
routes. The slice's fell from 5,221 to 2,075. The cause in the top is the clock, not the margin.
The intake's skid registers at the west pins are the latest sinks (509.0 ps at SS against the
slices' 434.6 to 470.1 ps), the candidate inputs are timed from the clock's mean arrival, and 192
input bits take chains of hold buffers. Three changes to the tree script did not lower the count:
a branch of their own for the skids, the same branch padded, and the slices one buffer later. The
buffers draw about 0.7 mW. The same skids give the top's port skew its 48.3 ps against the
sign-off's 62.5 ps bar, and the flat skew its 81.0 ps against 100 ps (64.1 ps in release 1.0.1).

Registers held by enables
-------------------------

No register of the top is behind a gate but the AXI divider's 102. The merger's keys, the
coalescer's slice buffers, the slice link's block data and the launcher hold by feedback enables,
about 2.8 mW together. Gated, they would need trees balanced into the 100 ps window, which the
top's tree script does not give (review finding P2), and the goal is met without them.

Other notes
-----------

Paths, power and IR drop through the register files are estimates, since their views are typical
only.

The reset check judges control outputs, not registers. A register whose missing reset another
reset register hides one cycle later passes it.

The top's mutant check could not try its two survivors for equivalence in the release run, because
the prover was stopped (``-9``). They are the survivors 21 and 103 of every earlier release,
analysed in the record
`Second pass: pin access, top grid, clock balance <../runs/2026-12-24-second-pass.rst>`_.

``duplicates`` lists the three wrappers' instances of the shared gate module and three short pairs
of the same shape in the scripts. The power record names them.

Outlines, RTL and checks
========================

Both outlines are signed off. The base top is 429.84 x 214.92 um. The narrow outline (386.64 x
214.92 um, with a 43.2 um east strip given away) is a scripted ECO on the base's routed top, in
``eco/`` (record `Narrow outline: ECO on the routed top <../runs/2026-12-24-narrow-outline.rst>`_). It keeps every supply shape of the base
west of the region that the strip changes, which a comparison of the two databases checks in the
ECO (record `Narrow outline: kept grid, and the channel against the base
<../runs/2026-12-25-narrow-grid-and-channel.rst>`_). Its netlist is proved
equal to the base's (``make equivalence-narrow``), and the base's netlist equal to the RTL
(``make equivalence-top``, every compare point decided). The pin comparison shows the north, south
and west pins identical and the east pins moved by exactly the strip (``make check-pins``).

The RTL was frozen at ef0cf10 and changed twice since, each time for a power finding: the
register-file wrappers gate their clocks (release 1.1), and the top's feedback-enable registers load
through clock gates (release 1.2; see the plan's Status). Both levels are signed off in both modes at
every corner. Both levels repair hold, setup, slew, load and fanout on the routed, extracted
database, and fix what is left over a transition limit by an ECO (record
`Hold after routing, and the design rules <../runs/2026-12-25-routed-repair.rst>`_). The project's own checks pass on the slice and on both top outlines. They are
scan shift through all 28 chains, the four-state reset check on the RTL and on the routed netlists,
flat timing across the hierarchy with clock insertion, skew and every register-file clock pin, the
SLVT share, the floorplan check with slice utilization and channel widths, and the IR split between
the levels. Release 1.2 adds the launcher's reset bench and the clock group report. Each of them fails on its
bad input (``make check-own-bad``).

What a pass covers
==================

A pass does not cover everything to the same depth. The table lists what the sign-off reports of
the release 1.1 run give as sampled, estimated, partial or not applicable, with the reason that
each report states. Two further DRC draws on release 1.0.1's layouts found no violation and raised
the share judged to 84 of 150, 322 of 946 and 292 of 858 windows (record
`DRC beyond the sample: two further draws at each level <../runs/2026-12-25-drc-seeds.rst>`_). The
draws favour dense windows.

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 52

   * - Check
     - Level
     - Extent
     - Reason in the sign-off report
   * - DRC
     - slice
     - sampled, 36 of 150 windows
     - The deck runs on a drawn sample of windows. 15,985 markers in 9 rules that stock blocks also
       break are not judged.
   * - DRC
     - top
     - sampled, 190 of 946 windows
     - As in the slice, with 125,430 markers in 16 such rules not judged. A marker in the other 756
       windows is not excluded.
   * - DRC
     - narrow top
     - sampled, 172 of 858 windows
     - As in the base top, with 116,125 markers in 16 such rules not judged.
   * - antenna
     - all
     - not applicable
     - The kit has no antenna rules.
   * - LVS
     - all
     - wiring only
     - ASAP7 has no LVS deck, so metal and vias are traced to the cells' pins and no device is
       extracted. The register files count as their LEF pins, and the top traces the slices to
       their pins only.
   * - timing
     - all
     - estimate on paths through a register file
     - The register files' timing views are typical only (10% derate). One set of RC rules serves
       the slow and fast corners. The top times the slices through their Liberty views, and the
       flat timing check (``make check-flat``) times them with their netlists and parasitics.
   * - power and IR drop
     - all
     - estimate
     - Register file power is only what Liberty and the configured macro power give. Activity
       comes from a run without cell delays, which leaves out glitch power. The top counts each
       slice at the 22.63 mW of its own run.
   * - equivalence and RTL match
     - all
     - functional mode
     - Compared with ``scan_en`` at 0, and ``scan_out`` is not compared. In the top, the sign-off's
       own check rests 5 of its compare points (``u_merger.lookup_room`` among them) on random
       cycles. ``make equivalence-top`` proves every point of the base top's netlist against the
       RTL, with the slices as boxes.
   * - crossings
     - all
     - functional mode
     - The shift mode only shifts the scan chains and was not searched.
   * - mutants
     - both top outlines
     - survivors not analysed by the command
     - The design is too large for its search for differences that no output uses, and its
       equivalence prover was stopped (``-9``) in this run. The two survivors (21 and 103) were
       analysed in the record of the second pass.
   * - frozen
     - slice, base top
     - not applicable
     - Nothing is frozen there. The narrow top's frozen table holds its logic and pin order to the
       base's final DEF, and passes.
   * - rebuilt
     - slice
     - not applicable
     - The slice lists no committed view. Each top outline holds its committed pin file equal to
       the built one.
   * - faults
     - all
     - not applicable
     - No project-specific fault is listed. The own checks' bad inputs are run by
       ``make check-own-bad``.
   * - lock
     - all, in the release clone
     - not applicable there
     - The clone does not stand beside the lock folder. ``signoff run --only lock`` at the release
       commit in the working checkout passed at all three levels.
   * - levels
     - slice
     - not applicable
     - The slice holds no hardened block.

Estimates
=========

The cell count of 150,210 at the lowest legal ``RAYS_PER_SLICE`` (24) is a corrected estimate, not
a miss. The first estimate of 115,000 left out the top's merger entries with their compares, the
coalescer's slice buffers and the slice's body queue.

The SDC sets no clock-path slew limit, so no clock-pin slew script is needed for the registers.
The sign-off's own clock slew check (at most 60 ps) reads 26.7 ps in the slice and 27.3 ps in the
top in the release 1.1 run. The register files' clock pins, which it does not list, are printed by
the flow after the clock tree and by ``make check-flat`` (at most 35.2 ps). The mutant check leaves
two survivors in the top's draw, which cannot change an output (see the record of the second
pass).
