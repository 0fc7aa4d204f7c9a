Release 1.2: the release runs
=============================

Release 1.2 is not yet signed off. Two release runs were made in this session, each in a fresh
clone with an empty build folder, with the command below, which rebuilds every level to GDS and
signs each one off, proves the base top's netlist equal to its RTL, runs the narrow outline's
equivalence proof and the pin comparison, and runs the project's own checks::

    make signoff SIGNOFF_FLAGS=--release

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
                                       The narrow outline's ECO kept all 61,881 base grid shapes west
                                       of 373.95 um. Stopped at 17:22 during the narrow outline's
                                       sign-off, to give the machine to whole runs of the mended
                                       layouts.
======================  =============  ================================================================

The first failure was mended by writing the gated registers as packed arrays (the netlist is the
same but for the registers' names; the placement moved with them, so the top was built and its
figures recorded again). The second came from the limits ECO: it resized 11 drivers, then
re-routed their nets and a via that the router had left too close, and the new route of one net
(``net10052``, from ``load_slew10554`` to ``load_slew8936``, 114 um) gave its load a 289 ps edge in
the flow's extraction and 263 ps in the sign-off's. The stage printed the pin but went on. Commit
1ce297a takes the limits again after each re-route, for at most three rounds, and stops on a pin
still over one; two rounds clear it at both outlines, with 17 drivers resized. On its layouts the
sign-off's partial runs (design, bench, size, placement, routing, power, slack, electrical, clocks,
constrained and exceptions, ``--record``) passed every check that they ran at both outlines (11 of 11); their figures are those recorded
in ``runs/signoff.csv``.

On 1ce297a's layouts in the working build, whole runs of ``signoff run ... --release`` then passed
30 of 31 checks at ``hau_top`` and 31 of 32 at ``hau_top_narrow``. The one failure in each is
``levels``: "build/signoff/hau_slice/report.json says PASS, but changed since:
rtl/hau_merger.sv, rtl/hau_launcher.sv, rtl/hau_coalescer.sv", since that build's slice run predates
the packed registers; a release run signs the slice off first, as the run of b8cc277 did, where
``levels`` passed. Among the checks that passed: ``electrical`` (worst data edge 233 ps and 246 ps),
``record``, ``rtl``, ``drc`` (no violation in 190 of 946 and 172 of 858 windows), ``ir`` (0.75% on
VDD at both outlines), ``frozen`` at the narrow outline, the mutants and coverage. ``make
check-ir-split`` then passed: 1.06% on VDD and 1.01% on VSS over slice and top, at both outlines.

The release run of the mended commit takes about two and a half hours and is the next step; until
it passes, release 1.1 stays the current release.

In the run of b8cc277 the top's other 29 checks passed: among them ``rtl`` (5 of 22,419 compare
points rest on 20,000 random cycles, ``u_merger.lookup_room``, as in release 1.1), ``record``,
``drc`` (no violation in 190 of 946 windows), ``ir`` (0.75% on VDD, 0.71% on VSS), the mutants (29
of 30 and 19 of 20 caught) and coverage (99.3% of lines, 98.7% of branches). ``make
equivalence-top`` then proved the netlist equal to its RTL, 2,524 of 2,524 compare points decided.
The slice's 28 checks passed as in release 1.1.

Before and after
----------------

Release 1.1 figures are from its release run; release 1.2 figures are from commit 1ce297a's layouts
(the sign-off's whole runs in the working build) and the project's own checks. Sign-off figures are the sign-off command's, at SS for setup and slew and at FF for hold;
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

``make check-own-bad`` ran on commit 0e4383b's layouts in the working build, and every bad input
was refused: reset, launcher reset, SLVT, scan, flat timing, floorplan, IR split, register-file
clock pins and clock groups; it was not run again on 1ce297a's layouts. On 1ce297a's layouts in the
working build every own check passed (reset on the RTL and the three netlists, launcher reset, SLVT
at 0.62% and 0.63%, scan on 6 and 28 chains, flat timing, clock groups, floorplan, and the IR split
after the whole runs), and so did ``make equivalence-top`` (2,524 of 2,524 points), ``make
equivalence-narrow`` and ``make check-pins``. ``make handoff`` was not run on these layouts.

DRC is sampled as in every release: 36 of 150, 190 of 946 and 172 of 858 windows were judged on the
new layouts, none with a violation.
The top's mutant survivors 21 and 103 are those of every earlier release, in the slice's
scoreboard, and the locked testbench gets no new test for them.
