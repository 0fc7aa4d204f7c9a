Release 1.0.1: make signoff from a clean checkout
===================================================

Release 1.0.1 is commit 76a3e4d. In a fresh clone of it, with an empty build folder, the command
below rebuilt every level to GDS and signed each one off: the slice, the base top on the slice's
views, and the narrow outline's ECO on the base's routed top. It then proved the base top's netlist
equal to its RTL, ran the narrow outline's equivalence proof and the pin comparison, and ran the
project's own checks::

    make signoff SIGNOFF_FLAGS=--release

It started at 02:39:34 UTC on 2026-12-25 and ended at 05:09:11 UTC, after 8,977 s (2 h 30 min).
Sign-off ran with four jobs and the layout tool with its pinned thread counts. ``make handoff``
then ran in the same clone and took 83 s. Before the run, ``runs/signoff.csv`` was recorded on the
same layouts with ``signoff run --only ... --record`` for the checks that give its figures, after
a whole slice run (SIGNOFF PASS, 29 checks), because the top counts the slices' power from the
slice's own passing run.

Verdicts
--------

=================  ==============  ===========================================================
Level              Ended (UTC)     Last line of ``signoff run ... --release``
=================  ==============  ===========================================================
hau_slice          03:05           SIGNOFF PASS hau_slice: 28 passed; not applicable: lock,
                                   frozen, antenna, rebuilt, levels, faults
hau_top            04:10           SIGNOFF PASS hau_top: 30 passed; not applicable: lock, frozen,
                                   antenna, faults
hau_top_narrow     05:08           SIGNOFF PASS hau_top_narrow: 31 passed; not applicable: lock,
                                   antenna, faults
=================  ==============  ===========================================================

The clone does not stand beside the lock folder, so ``lock`` had nothing to compare there.
``signoff run --only lock`` at the same commit, in the working checkout, passed at all three
levels. ``record`` passed at every level. The DEF, netlist and SPEF of all three levels have the
same SHA-256 as those on which the figures were recorded.

The rest of ``make signoff`` in the same run:

- ``make equivalence-top``: EQUIVALENT, 2,350 of 2,350 compare points decided (295 outputs, 2,052
  box pins, 3 register inputs), 6,721 registers a side.
- ``make equivalence-narrow``: EQUIVALENT, register by register.
- ``make check-pins``: 222 north, 275 south and 200 west pins identical, 99 east pins moved by
  -43.200 um.
- ``make check-own``: the reset check on the RTL, the slice netlist and both top netlists; the
  SLVT share (0.05%, 0.48%, 0.48%); scan shift through 6 and 28 chains; flat timing in both modes
  at both corners on both outlines (skew 64.1 and 64.2 ps at SS, insertion 502.5 ps); the floorplan
  check of all three; the IR split (1.46% on VDD). All passed.
- The narrow ECO's grid comparison: all 61,881 base shapes west of 373.950 um kept.

Before and after
----------------

Release 1.0 figures are from its release run (``runs/2026-12-24-release-1.0.rst``), release
1.0.1 figures from this run. Sign-off figures are the sign-off command's, at SS for setup and
slew and at FF for hold. Buffers and inverters are counted in each final netlist, hold buffers
among them by the repair's ``hold`` names.

=============================  =================  =================  =================
Figure (1.0 / 1.0.1)           Slice              Base top           Narrow top
=============================  =================  =================  =================
Setup, SS                      +37.0 / +46.2 ps   +71.6 / +53.3 ps   +71.7 / +53.2 ps
Hold, FF                       +12.5 / +16.3 ps   +5.3 / +11.2 ps    +10.3 / +11.2 ps
Worst data transition, SS      196 / 167 ps       312 / 241 ps       312 / 237 ps
Data transition limit          320 / 250 ps       320 / 250 ps       320 / 250 ps
Worst fanout (limit)           64 (none) / 32     70 (none) / 32     70 (none) / 32
Placed cells                   36,756 / 39,452    42,363 / 44,261    42,364 / 44,341
Cell area                      6,656 / 6,830 um2  5,884 / 6,161 um2  5,884 / 6,165 um2
Buffers (hold buffers among)   6,399 (3,653) /    9,326 (3,465) /    9,327 (3,466) /
                               8,671 (5,221)      10,843 (4,750)     10,923 (4,828)
Inverters                      4,762 / 5,183      8,200 / 8,729      8,200 / 8,729
Static IR drop, VDD            0.65 / 0.65%       0.78 / 0.81%       0.78 / 0.81%
Power (workload, TT)           35.8 / 35.8 mW     188.0 / 188.6 mW   188.0 / 188.6 mW
DRC windows judged             36 of 150, 0 / 0   190 of 946, 0 / 0  172 of 858, 0 / 0
Stock markers not judged       16,576 / 16,295    126,748 / 129,198  115,433 / 117,221
=============================  =================  =================  =================

The worst fanout of release 1.0 comes from the final netlists; its sign-off judged none. The
buffers and inverters count every instance of those cells in the final netlist, clock tree and
repair included.

What the release closes
-----------------------

- The base top's thinnest hold moved from +5.3 ps on ``opret_tag[4]`` to +11.2 ps in both outlines (its worst path now runs between two intake registers), after the
  repair on the routed, extracted database. The split of the old loss is in the record of the
  routed repair.
- Every mode's constraints of both levels set a data transition limit of 250 ps and a fanout limit
  of 32, and sign-off's electrical check judges both (it judged no fanout before).
- The narrow outline keeps every supply shape of the base west of the changed region. The
  comparison in its grid stage passed in this run.
- The four-state reset check ran on both outlines' routed top netlists with the routed slice
  netlist (``make check-own``).
- ``make equivalence-top`` proved the base top's netlist equal to its RTL: every one of 2,350 compare points decided, with the slices and register files as boxes.
- The channel report runs on the final database of both outlines.

Not run or not judged
---------------------

- DRC ran on a sample of windows at each level (36 of 150, 190 of 946, 172 of 858), as in
  release 1.0. Markers in the rules that stock blocks also break were not judged.
- Paths, power and IR drop through the register files are estimates, since their views are
  typical only.
- The sign-off's own equivalence check of the top still rests 5 of its points on random cycles.
  ``make equivalence-top`` is the proof that covers them.
- Local CI (``.ci/run``) was not run on this commit. Its slice proof, ``make equivalence-slice`` on
  the new placed slice netlist, passed in the working checkout.
