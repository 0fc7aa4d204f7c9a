Release 1.1: make signoff from a clean checkout
=================================================

Release 1.1 is commit 5c202dd. In a fresh clone of it, with an empty build folder, the command
below rebuilt every level to GDS and signed each one off: the slice, the base top on the slice's
views, and the narrow outline's ECO on the base's routed top. It then proved the base top's netlist
equal to its RTL, ran the narrow outline's equivalence proof and the pin comparison, and ran the
project's own checks::

    make signoff SIGNOFF_FLAGS=--release

It started at 08:18:40 UTC on 2026-12-25 and ended at 10:21:18 UTC, after 7,358 s (2 h 3 min).
Sign-off ran with four jobs and the layout tool with its pinned thread counts. ``make handoff``
then ran in the same clone and took 67 s. Before the run, ``runs/signoff.csv`` was recorded on the
same layouts: by a whole slice run (SIGNOFF PASS, 28 checks), then at both top outlines by
``signoff run ... --only design,placement,routing,power,slack,constrained,exceptions --record``,
because the top counts the slices' power from the slice's own passing run.

Verdicts
--------

=================  ==============  ===========================================================
Level              Ended (UTC)     Last line of ``signoff run ... --release``
=================  ==============  ===========================================================
hau_slice          about 08:40     SIGNOFF PASS hau_slice: 28 passed; not applicable: lock,
                                   frozen, antenna, rebuilt, levels, faults
hau_top            about 09:27     SIGNOFF PASS hau_top: 30 passed; not applicable: lock, frozen,
                                   antenna, faults
hau_top_narrow     about 10:20     SIGNOFF PASS hau_top_narrow: 31 passed; not applicable: lock,
                                   antenna, faults
=================  ==============  ===========================================================

The clone does not stand beside the lock folder, so ``lock`` had nothing to compare there.
``signoff run --only lock`` in the working checkout, whose ``tb/`` and limits are those of the
release commit, passed at all three levels. ``record`` passed at every level: every figure within
2% of ``runs/signoff.csv``. The DEF, netlist and SPEF of all three levels have the same SHA-256 as
those on which the figures were recorded (the GDS files differ only in what their writer stamps).

The goals: power 22.63 mW against at most 26.0 mW in the slice, 120.44 mW against at most 130.0 mW
in the top and 120.43 mW in the narrow outline, which takes the top's goal; the die goals as
before.

The rest of ``make signoff`` in the same run:

- ``make equivalence-top``: EQUIVALENT in 5 s, 2,374 of 2,374 compare points decided (295 outputs,
  2,052 box pins, 27 register inputs), 6,729 registers a side. The gates that the layout sized to
  ``ICGx8DC_ASAP7_75t_L`` took no equivalence setting: both cells are the platform's latch-based
  gate (``latch_posedge_precontrol`` in their Liberty), and the proof passed without one.
- ``make equivalence-narrow``: EQUIVALENT, register by register.
- ``make check-pins``: 222 north, 275 south and 200 west pins identical, 99 east pins moved by
  -43.200 um.
- ``make check-own``: the reset check on the RTL, the slice netlist and both top netlists; the
  SLVT share (0.02% of 36,258 cells, 0.25% of 43,978, 0.25% of 43,978); scan shift through 6 and
  28 chains; flat timing in both modes at both corners on both outlines, with every register-file
  clock pin; the floorplan check of all three; the IR split (1.20% on VDD, 1.16% on VSS, of 3%).
  All passed.
- The narrow ECO's grid comparison: all 61,881 base shapes west of 373.950 um kept.

Notes that the sign-off reports give: the top's mutant check drew 30 and 20 mutants and caught 29
and 19; its survivors 21 and 103 are those of every earlier release, and the prover that would try
them for equivalence was stopped (``-9``) in this run. The sign-off's own equivalence check in the
top rests 5 of 22,419 points (``u_merger.lookup_room``) on 20,000 random cycles, as before;
``make equivalence-top`` decides all of its points.

Before and after
----------------

Release 1.0.1 figures are from its release run, release 1.1 figures from this run. Sign-off
figures are the sign-off command's, at SS for setup and slew and at FF for hold; flat figures are
``make check-flat``'s. Hold buffers are counted in each final DEF by the repair's ``hold`` names.

=============================  =================  =================  =================
Figure (1.0.1 / 1.1)           Slice              Base top           Narrow top
=============================  =================  =================  =================
Power, workload at TT          35.85 / 22.63 mW   188.62 / 120.44    188.61 / 120.43
Register files' clock pins     17.77 / 4.70 mW    17.77 / 2.73 mW    the base's
Setup, sign-off                +46.2 / +33.9 ps   +53.3 / +49.4 ps   +53.2 / +49.4 ps
Hold at FF, sign-off           +16.3 / +5.7 ps    +11.2 / +11.1 ps   +11.2 / +11.1 ps
Setup, flat (SS)               -                  +31.2 / +37.0 ps   +30.1 / +35.3 ps
Hold at FF, flat               -                  +11.3 / +6.3 ps    +11.3 / +6.3 ps
clk_core insertion, flat SS    -                  502.5 / 509.0 ps   502.5 / 509.0 ps
clk_core skew, flat SS         -                  64.1 / 81.0 ps     64.2 / 81.6 ps
clk_axi insertion, flat SS     -                  582.2 / 564.8 ps   582.2 / 564.8 ps
Port skew, clk_core (62.5)     12.6 / 11.5 ps     40.2 / 48.3 ps     40.2 / 48.2 ps
Clock slew (60 ps)             27.0 / 26.7 ps     29.5 / 27.3 ps     29.5 / 27.3 ps
Worst data slew (250 ps)       167 / 155 ps       241 / 232 ps       237 / 232 ps
Worst fanout (32)              32 / 32            32 / 32            32 / 32
Static IR, VDD                 0.65 / 0.31%       0.81 / 0.89%       0.81 / 0.89%
Placed cells                   39,452 / 36,258    44,261 / 43,978    44,341 / 43,978
Cell area                      6,830 / 6,616 um2  6,161 / 6,108 um2  6,165 / 6,108 um2
Hold buffers                   5,221 / 2,075      4,750 / 5,621      4,750 / 5,621
Routed wire                    247,317 / 241,781  722,323 / 622,036  718,583 / 617,944
Branch coverage                98.9 / 96.7%       99.0 / 98.4%       99.0 / 98.4%
DRC, windows judged            36 of 150          190 of 946         172 of 858
DRC stock markers not judged   16,295 / 15,985    129,198 / 125,430  117,221 / 116,125
=============================  =================  =================  =================

The top's port skew is set in both releases by the intake's skid registers at the west pins, the
latest sinks of the clock; the sign-off's bar is 62.5 ps.

The register files' clock gates give the power; the power record says which change gave how
much, and why the top's hold buffers and flat skew grew.

Bad inputs after the run
------------------------

``make signoff`` does not run the own checks' bad inputs. Run afterwards on the same layouts, every
one was refused except the IR split's: its bad top report carried 2.5% on VDD, which with the
slice's 0.31% of release 1.1 no longer sums over 3%, so the check passed it. The input now carries
2.9% (commit ed33a48) and is refused; the check itself is unchanged. ``make check-own-bad`` (reset,
SLVT, scan, flat timing, floorplan, IR split, register-file clock pins), ``make narrow-grid-bad``,
``make check-pins-bad``, ``make equivalence-top-bad`` (a difference at ``chit_valid``, 2,374 points
decided) and ``make equivalence-narrow-bad`` then refused their inputs.
