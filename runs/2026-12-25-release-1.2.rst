Release 1.2: make signoff from a clean checkout
===============================================

Release 1.2 is commit 8a78627. In a fresh clone of it, with an empty build folder, the command
below rebuilt every level to GDS and signed each one off: the slice, the base top on the slice's
views, and the narrow outline's ECO on the base's routed top. It then proved the base top's netlist
equal to its RTL, ran the narrow outline's equivalence proof and the pin comparison, and ran the
project's own checks::

    make signoff SIGNOFF_FLAGS=--release

It started at 18:46:21 UTC on 2026-12-25 and ended at 20:48:57 UTC, after 7,356 s (2 h 3 min).
Sign-off ran with four jobs and the layout tool with its pinned thread counts. ``make handoff``
then ran in the same clone and took 74 s. Commit 8a78627 differs from 1ce297a, on whose layouts
``runs/signoff.csv`` was recorded, only in documents and records.

Verdicts
--------

=================  ==============  ===========================================================
Level              Ended (UTC)     Last line of ``signoff run ... --release``
=================  ==============  ===========================================================
hau_slice          19:06:34        SIGNOFF PASS hau_slice: 28 passed; not applicable: lock,
                                   frozen, antenna, rebuilt, levels, faults
hau_top            19:58:27        SIGNOFF PASS hau_top: 30 passed; not applicable: lock, frozen,
                                   antenna, faults
hau_top_narrow     20:47:49        SIGNOFF PASS hau_top_narrow: 31 passed; not applicable: lock,
                                   antenna, faults
=================  ==============  ===========================================================

The times are those of each level's ``report.json``. The clone does not stand beside the lock
folder, so ``lock`` had nothing to compare there. ``signoff run --only lock`` in the working
checkout at 8a78627 passed at all three levels (3, 3 and 2 items). ``record`` passed at every level:
every figure within 2% of ``runs/signoff.csv``. The DEF, netlist and SPEF of the base top and the
narrow outline have the same SHA-256 as those of 1ce297a's layouts in the working build, on which
the figures were recorded, and the slice's DEF and SPEF are those of release 1.1's run. ``levels``
passed at the narrow outline, and the ``rtl`` check at the top (5 of 22,419 compare points rest on
20,000 random cycles, ``u_merger.lookup_room``, as in release 1.1).

The goals: power 22.63 mW against at most 26.0 mW in the slice, 116.94 mW against at most 130.0 mW
in the top and 116.92 mW in the narrow outline; cell area 5,537.5 um2 and 5,539.9 um2 against at
most 5,850 um2; the die goals as before.

The rest of ``make signoff`` in the same run:

- ``make equivalence-top``: EQUIVALENT, 2,524 of 2,524 compare points decided (295 outputs, 2,052
  box pins, 177 register inputs), 6,779 registers a side.
- ``make equivalence-narrow``: EQUIVALENT, register by register.
- ``make check-pins``: 222 north, 275 south and 200 west pins identical, 99 east pins moved by
  -43.200 um.
- ``make check-own``: the reset check on the RTL, the slice netlist and both top netlists, and the
  launcher's reset bench; the SLVT share (0.02% of 36,258 cells, 0.62% of 37,837, 0.63% of
  37,915); scan shift through 6 and 28 chains; flat timing in both modes at both corners on both
  outlines, with every register-file clock pin (setup +25.4 ps and +25.2 ps at SS, hold +6.3 ps at
  FF, clk_core insertion 457.3 ps and skew 33.4 ps at SS, 30.7 ps at FF, clk_axi 438.5 ps); the
  clock groups; the floorplan check of all three; the IR split (1.06% on VDD, 1.01% on VSS, of 3%).
  All passed.
- The narrow ECO's grid comparison: all 61,881 base shapes west of 373.950 um kept.

``make check-own-bad`` then ran in the working build on the same layouts, and refused every bad
input: the reset check (RTL and netlist), the launcher reset bench, the SLVT share, scan (cut chain
and dead flop), flat timing (slow clock wires), the floorplan (moved pin, narrow die a grid step too
wide), the IR split (2.9% on the top's VDD), the register-file clock pins (ICGx1 gate) and the
clock groups (a BUFx2 intake root).

Release runs before this one
----------------------------

Two earlier release runs of release 1.2 failed, each in a fresh clone with an empty build folder:

======================  =============  ================================================================
Commit                  Started (UTC)  Outcome
======================  =============  ================================================================
0e4383b                 13:38:07       ``hau_slice`` SIGNOFF PASS (28 checks). ``hau_top`` SIGNOFF FAIL
                                       on ``rtl`` alone (29 passed): the sign-off's RTL reader took the
                                       gated registers, unpacked arrays loaded under several gated
                                       clocks, for memories with several clocks. Stopped during the
                                       narrow outline's sign-off.
b8cc277                 15:46:15       ``hau_slice`` SIGNOFF PASS (28 checks). ``hau_top`` SIGNOFF FAIL
                                       on ``electrical`` alone: 29 passed; the one pin
                                       ``load_slew8936/A`` had a 263 ps edge at SS against 250 ps.
                                       Stopped at 17:22 during the narrow outline's sign-off.
8a78627                 18:46:21       SIGNOFF PASS at every level (above).
======================  =============  ================================================================

The first failure was mended by writing the gated registers as packed arrays (the netlist is the
same but for the registers' names; the placement moved with them, so the top was built and its
figures recorded again). The second came from the limits ECO: it resized 11 drivers, then
re-routed their nets and a via that the router had left too close, and the new route of one net
(``net10052``, from ``load_slew10554`` to ``load_slew8936``, 114 um) gave its load a 289 ps edge in
the flow's extraction and 263 ps in the sign-off's. The stage printed the pin but went on. Commit
1ce297a takes the limits again after each re-route, for at most three rounds, and stops on a pin
still over one; two rounds clear it at both outlines, with 17 drivers resized. Its layouts are
those of the release.

Before and after
----------------

Release 1.1 figures are from its release run; release 1.2 figures are from the release run of
8a78627 and the project's own checks on its layouts. Sign-off figures are the sign-off command's, at SS for setup and slew and at FF for hold;
flat figures are ``make check-flat``'s. The slice is unchanged, so its column is release 1.1's.

===========================  ==========  ===================  ===================
Figure (1.1 / 1.2)           Slice       Base top             Narrow top
===========================  ==========  ===================  ===================
Power, workload at TT        22.63 mW    120.44 / 116.94 mW   120.43 / 116.92 mW
Setup, sign-off              +33.9 ps    +49.4 / +49.9 ps     +49.4 / +50.0 ps
Hold at FF, sign-off         +5.7 ps     +11.1 / +9.5 ps      +11.1 / +10.7 ps
Setup, flat (SS)             -           +37.0 / +25.4 ps     +35.3 / +25.2 ps
Hold at FF, flat             -           +6.3 / +6.3 ps       +6.3 / +6.3 ps
clk_core insertion, flat SS  -           509.0 / 457.3 ps     509.0 / 457.3 ps
clk_core skew, flat SS       -           81.0 / 33.4 ps       81.6 / 33.4 ps
clk_core skew, flat FF       -           75.7 / 30.7 ps       75.9 / 30.7 ps
clk_axi insertion, flat SS   -           564.8 / 438.5 ps     564.8 / 438.5 ps
Port skew, clk_core, SS      11.5 ps     48.3 / 13.4 ps       48.2 / 13.5 ps
Clock slew (60 ps)           26.7 ps     27.3 / 32.2 ps       27.3 / 32.2 ps
Worst data slew (250 ps)     155 ps      232 / 233 ps         232 / 246 ps
Static IR, VDD               0.31%       0.89% / 0.75%        0.89% / 0.75%
Cell area                    6,616 um2   6,108 / 5,537.5 um2  6,108 / 5,539.9 um2
Hold buffers                 2,075       5,621 / 1,560        5,621 / 1,638
Registers behind a gate      59.2%       1.5 / 45.3%          the base's
Routed wire                  241,781 um  622,036 / 629,111    617,944 / 625,057
===========================  ==========  ===================  ===================

Port skew at the other corners: 10.7 ps at TT and 11.0 ps at FF (narrow 10.7 and 11.1 ps), every
port register within the sign-off's 62.5 ps.

Clock arrival by group
~~~~~~~~~~~~~~~~~~~~~~

Mean late arrival at SS on extracted wires (``make clock-groups``; release 1.1's groups by place,
since its tree had no roots of its own). The slices' registers are the reference: 429.0 to
460.0 ps in release 1.2, by their pins plus the slice's own tree.

==================================  ==================  ==================
Group                               1.1 (ps)            1.2 (ps)
==================================  ==================  ==================
candidate skids                     505.0               429.0
rest of the intake                  499.4               428.9
row channel                         485.5               447.4
slice link branches (gated)         in the channel      442.9
east region                         441.8               450.2
merger, coalescer, launcher, gated  in the east         435.9
AXI registers                       564.1               437.9
slices' clock pins                  221.4               209.6
skids against the top's mean        -50.5               +13.7 (FF +12.1)
==================================  ==================  ==================

Hold buffers by stage
~~~~~~~~~~~~~~~~~~~~~

``make hold-buffers`` on both builds. The global route now repairs setup only (see the plan's
hold margins), and the groups' leads took most of the candidates' hold chains away.

======================  ==============  ==============  ===================
Top, endpoint group     1.1 final       1.2 final       1.2 by stage
======================  ==============  ==============  ===================
candidate skids         2,452           303             tree 269, routed 34
other intake            33              30              tree 15, routed 15
merger                  477             740             tree 541, routed 197
slice link              211             119             tree 53, routed 63
coalescer and launcher  72              111             tree 37, routed 74
result arbiter          1,691           42              tree 22, routed 20
registers               46              80              tree 16, routed 64
AXI                     447             78              tree 68, routed 10
register files          180             38              tree 23, routed 15
other                   12              19              tree 12, routed 7
all                     5,621           1,560           tree 1,056, global 5, routed 499
======================  ==============  ==============  ===================

In release 1.1 the tree repair placed 1,543, the global route 4,067 and the routed repair 11. The
slice keeps its 2,075 (tree 1,636, global route 439, no endpoint behind more than four). In the top
eight endpoints take more than four buffers: four AXI read-select registers behind an input port
whose minimum delay is timed at the mean clock arrival (five or six buffers shared by the address
decode, one or two on any one path), three scan shift paths into the register block's counters
(five each), and one AXI data register whose five sit on other inputs. The narrow outline's own
repair adds 78, for 1,638.

Cell area by kind
~~~~~~~~~~~~~~~~~

``make cell-area``; the totals equal the sign-off's ``cell_area_um2``.

===========================  ================  ================
Kind                         1.1 cells, um2    1.2 cells, um2
===========================  ================  ================
registers                    6,720  2,471.7    6,720  2,458.8
logic                        17,857 2,190.9    15,459 1,906.2
clock tree                   258    68.8       352    101.2
clock gates                  9      5.9        59     40.9
hold buffers                 5,621  465.2      1,560  111.2
other buffers and inverters  13,139 889.1      13,305 902.7
tie cells                    374    16.4       382    16.7
all                          43,978 6,108.0    37,837 5,537.5
===========================  ================  ================

The feedback multiplexers left with the gates (logic -285 um2), the hold buffers fell by 354 um2,
and the gates, their leaf drivers and the groups' roots, repeaters and padding added 67 um2. The
other buffers and inverters stand at 13,305, above the 13,000 of the area plan: the clock tree
record gives where they sit, what drives them and the synthesis run that tested the main cause.

Power by kind
~~~~~~~~~~~~~

The top's own instances in the sign-off's ``power/instances.tsv`` (``tools/power/power_groups.py``;
the slices count at their own run's 22.63 mW and the register files at their configured power):

===========================  ==================  ==================
Kind                         1.1 cells, mW       1.2 cells, mW
===========================  ==================  ==================
register files               4      2.73         4      2.73
clock gates                  9      0.02         59     0.09
clock tree buffers           258    3.22         352    2.61
hold buffers                 5,621  0.66         1,560  0.11
registers                    6,720  6.99         6,720  4.54
other buffers and inverters  13,139 3.47         13,305 3.52
logic                        18,231 0.84         15,841 0.83
all                          118,339 17.93       114,013 14.43
===========================  ==================  ==================

The gates take 2.45 mW off the registers, against about 2.8 mW that the power record of release
1.1 put on their feedback enables, and the shorter tree and fewer hold buffers another 1.2 mW. Every gate's
enable meets its setup check at SS with the 40 ps uncertainty of the SDC, in a session of the layout
tool on the routed database's extracted wires with the committed SDC: the thinnest is the
launcher's queue entry 1, +41.9 ps from the ``ahit_ready`` input, then the coalescer's tail gates at
+107.5 to +152.4 ps, and the merger's at +208.1 ps or more. The sign-off's worst setup path of the
shift mode ends at the same gate.

What was not run or is open
---------------------------

DRC is sampled as in every release: 36 of 150, 190 of 946 and 172 of 858 windows were judged on the
new layouts, none with a violation.

The top's mutant survivors 21 and 103 are those of every earlier release, in the slice's
scoreboard, and the locked testbench gets no new test for them.

The top's other buffers and inverters stand at 13,305, above the 13,000 of the area plan, while the
cell area goal is met; the clock tree record gives where they sit, what drives them and the
synthesis run that tested the main cause.

Where a divided clock is timed with both corners loaded in one session, the layout tool can give it
the slow corner's latency up to its divider at the fast corner too, and the flow would then repair
hold misses that the sign-off, one corner at a time, does not see. A session of the layout tool on
the top's final database with extracted wires read ``clk_axi``'s arrival at the fast corner with
the slow and fast corners loaded and with the fast corner alone: the same figures in both (the
divider's gate 190.0 to 218.0 ps, the AXI registers from 227.8 ps, the worst ``clk_axi`` hold
+7.8 ps), so the AXI group's 78 hold buffers do not come from that. The session was a scratch
script and is not part of the flow.
