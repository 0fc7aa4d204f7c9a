Release 1.0: make signoff from a clean checkout
=================================================

Release 1.0 is commit ba8f0e0. In a fresh clone of it, with an empty build folder, the command
below rebuilt every level to GDS and signed each one off. It built the slice, the base top on the
slice's views, and the narrow outline's ECO on the base's routed top, and ran the sign-off
command's release bars on all three. It then ran the narrow outline's equivalence proof, the pin
comparison and the project's own checks::

    make signoff SIGNOFF_FLAGS=--release

It started at 17:13:38 UTC on 2026-12-24 and ended at 19:41:51 UTC, after 8,893 s (2 h 28 min). Sign-off ran
with four jobs (``SIGNOFF_JOBS``) and the layout tool with its pinned thread counts. ``make
handoff`` then ran in the same clone and took 108 s.

An earlier attempt, at commit 3169d39, passed the slice and the base top and then stopped. The
narrow ECO's stage stamps hashed their input databases before the stage that writes them had run.
The build had always been incremental until then, so this never showed. Commit 428aaf4 makes each
stamp wait for its input. The ECO then built from nothing in 49 s, with the same DEF, netlist and
SPEF as the signed-off ones (SHA-256 equal). The release run started again from a new clone.

Verdicts
--------

=================  ==============  ===========================================================
Level              Started (UTC)   Last line of ``signoff run ... --release``
=================  ==============  ===========================================================
hau_slice          17:15           SIGNOFF PASS hau_slice: 28 passed; not applicable: lock,
                                   frozen, antenna, rebuilt, levels, faults
hau_top            17:43           SIGNOFF PASS hau_top: 30 passed; not applicable: lock, frozen,
                                   antenna, faults
hau_top_narrow     18:43           SIGNOFF PASS hau_top_narrow: 31 passed; not applicable: lock,
                                   antenna, faults
=================  ==============  ===========================================================

The clone does not stand beside the lock folder, so ``lock`` had nothing to compare there (N/A).
``signoff run --only lock`` at the same commit, in the working checkout, passed at all three
levels. ``record`` passed at every level: each main figure lay within 2% of ``runs/signoff.csv``.
The layouts were rebuilt bit for bit: the DEF and netlist of the slice and of the base top, and
the narrow outline's DEF, netlist and SPEF, have the same SHA-256 as those of the recorded runs,
which are kept on the build machine.

Figures of the run
------------------

Read from each level's ``report.json`` in the clone. They equal the recorded figures.

==============================  ==================  ==================  ==================
Figure                          hau_slice           hau_top             hau_top_narrow
==============================  ==================  ==================  ==================
Die                             147.312 x 98.28 um  429.84 x 214.92 um  386.64 x 214.92 um
Die area (goal)                 14,478 (14,500)     92,381 (92,400)     83,097 (83,100)
Setup WNS, func SS              +37.0 ps            +71.6 ps            +71.7 ps
Hold, worst corner (FF)         +12.5 ps            +5.3 ps             +10.3 ps
Shift setup, SS                 +2,662 ps           +5,273 ps           +5,274 ps
Timed endpoints                 44,536              30,814              30,814
IR drop (VDD)                   0.65%               0.78%               0.78%
DRC markers judged              0 (36 of 150)       0 (190 of 946)      0 (172 of 858)
Power, TT workload              35.8 mW             188.0 mW            188.0 mW
Placed cells                    36,756              42,363              42,364
Frozen against the base         n/a                 n/a                 0 changes
==============================  ==================  ==================  ==================

The narrow outline's frozen check counts 1 cell added, 3 resized, 1,185 moved and 2,102 nets
rerouted against the base's final DEF, with 0 changes in logic and pin order.

The top's hold figure of +5.3 ps is on ``opret_tag[4]`` at FF (see the record of that path). The
narrow outline's repair aimed at 10 ps there.

Own checks and the narrow outline's extras
-------------------------------------------

From the same ``make signoff``, after the three sign-off runs:

- ``make equivalence-narrow``: the equivalence checker's verdict was EQUIVALENT. It compared the
  narrow final netlist with the base's, register by register, with the slices as boxes.
- ``make check-pins``: 222 north, 275 south and 200 west pins identical. The 99 east pins moved by
  -43.200 um with order, layer, width and spacing kept. The committed pin files equal the built
  ones.
- Four-state reset check on the RTL and on the routed slice netlist: no unknown control output.
- SLVT share: 0.03% of 36,756 cells (slice), 0.05% of 42,363 (base top) and of 42,364 (narrow).
- Scan shift: 6 chains in the slice, and 28 chains through the routed netlists of both outlines.
- Flat timing, both outlines, both modes, SS and FF, with both slice netlists and parasitics:

  ============================  ================  ================
  Figure                        Base              Narrow
  ============================  ================  ================
  func setup, SS                +50.7 ps          +50.7 ps
  func hold, SS / FF            +12.5 / +8.3 ps   +33.1 / +8.8 ps
  shift hold, FF                +8.3 ps           +8.9 ps
  clk_core insertion, SS        474.1 ps          474.1 ps
  clk_core skew, SS / FF        40.4 / 42.5 ps    40.7 / 42.6 ps
  clk_axi insertion, SS         582.0 ps          582.0 ps
  ============================  ================  ================

- Floorplan: slice utilization 51.4% placed. Both top outlines keep row channels of 11.880 um and
  column channels of 4.344 um. The top's utilization is 78.7% (base) and 79.5% (narrow), macros
  included.
- IR split, VDD: slice 0.650% plus top 0.776%, 1.426% against 3%, on both outlines. VSS: 1.350%.

``make handoff`` then built, for each outline in ``build/handoff/``, the database, GDS, LEF,
netlist, pin file, the SDC of both modes, and Liberty and SPEF for SS, TT and FF. It also built
the slice's LEF, GDS, netlist, and Liberty and SPEF for each corner.

What was not run or is not covered
----------------------------------

- DRC is sampled: 36 of 150 windows in the slice, 190 of 946 in the base top, 172 of 858 in the
  narrow top. A marker in the other windows is not excluded.
- Paths through the register files are estimates, since their views are typical only. The same
  holds for power and IR drop, where a register file counts only with what its Liberty gives.
- ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device.
- The narrow grid leaves out six short VDD stubs at the ends of the column channel (see the narrow
  outline's record). The supply check and the drop analysis pass without them.
