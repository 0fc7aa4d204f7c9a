Narrow outline: ECO on the routed top
=====================================

The late change takes a strip along the whole east edge of the top. A tenth of the base width is
42.984 um, which we round up to the die grid of two rows (1.08 um), so the strip is 43.2 um and the
narrow die 386.64 x 214.92 um. The ECO starts from the base's routed database
(``build/hau_top/results/6_final.odb``) and runs the stages in ``eco/`` (``make narrow-final``),
each of which saves its database in ``build/hau_top_narrow/results``. This record covers the run with
the scripts of commit 6a3744c, the first that reached the end; the script faults met before it are
noted below.

What lay in the strip
---------------------

The base kept a hard placement blockage from x = 386.856 um to the core edge, so the strip held no
cell. Only the any-hit wires to the 99 east pins and the supply straps crossed it. The rows, though,
ended at 386.856 um, and the four bin register files stood flush against that line (east edge
386.846 um), which lies 1.29 um beyond the narrow core (385.56 um, 1.08 um inside the die).

Stages
------

=============  ==============================================================================
Stage          What it did (from its log)
=============  ==============================================================================
outline        Die and core cut; 75,446 fillers and decaps removed; 788 rows in the east region
               shortened by 24 sites (1.296 um), 793 taps removed and 788 end caps placed again
               at the new row ends; the four bins, their pin keep-outs and M5 pin obstructions
               moved 1.296 um west; 99 east pins moved 43.2 um west with their shapes
place          1,000 cells left off the rows, in the bins' keep-outs or under new end caps;
               1,255 more within 10 um of the row ends free to make room, the rest locked.
               1,181 cells moved, 1.288 um on average, at most 3.888 um (hold9538)
grid           The base's grid script again on the narrow core; the supply check passes
global_route   2,931 nets with a guide or a pin east of 362.95 um lose their wires (31 clock
               nets) and are routed again; no congestion marker left
route          The flow's detailed route: 0 violations, 0 antenna violations
repair         Extracted timing, repair to a hold target of 10 ps (as the base), fillers
final          The flow's final report and GDS
=============  ==============================================================================

Two script faults were found on the way. The first legalisation left five end caps on top of
periodic taps that stood within one tap width of the new row end, and 28 cells moved up to 11 um,
because every neighbour was locked. The outline stage now removes any tap under the new end cap,
and the place stage frees a 10 um band west of the row ends; the largest move fell to 3.9 um.

The new grid equals the old one west of x = 370 um except for six short VDD stubs (M3 to M6) at
the south and north ends of the column channel. The base's grid was drawn before placement, and the
grid generator now leaves them out where repair buffers and taps stand. The supply check and the
drop analysis pass without them.

Repair
------

On extracted wires before repair, the layout tool's own timer gave setup +53.7 ps and hold +1.1 ps at
``u_merger.return_tag[4]``, the base's thinnest path, which the ECO did not touch. Repair added one
buffer and resized two cells (the sign-off counts 1 added, 3 resized) and ended at setup +53.5 ps
and hold +10.6 ps. The sign-off reads hold +10.3 ps, against +5.3 ps in the base.

Sign-off
--------

``signoff run signoff/hau_top_narrow.toml --record`` gave::

    PASS  frozen       2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 172 of the die's 858 windows; --seed draws others
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS hau_top_narrow: 31 passed; not applicable: antenna, faults, record

The frozen check compares the logic and the pin order with the base's final DEF: 0 changes each,
with 1 cell added, 3 resized, 1,185 moved and 2,102 nets rerouted. The equivalence checker proves
the narrow netlist equal to the base's (``make equivalence-narrow``), and the pin comparison passes
(``make check-pins``): north, south and west pins identical, east pins moved by -43.200 um.

============================  =======================  =======================
Figure                        Base (route-top-2)       Narrow (narrow-1)
============================  =======================  =======================
Die                           429.84 x 214.92 um       386.64 x 214.92 um
Die area                      92,381 um2               83,097 um2
Setup WNS (sign-off)          +71.6 ps                 +71.7 ps
TNS                           0                        0
Hold (sign-off, FF)           +5.3 ps                  +10.3 ps
Flat clk_core insertion, SS   474.1 ps                 474.1 ps
Flat clk_core skew, SS        40.4 ps                  40.7 ps
Flat hold, FF (func)          +8.3 ps                  +8.8 ps
IR drop VDD / VSS             0.78% / 0.70%            0.78% / 0.70%
Global route overflow         none left                none left
Router violations             0                        0
DRC markers judged            0 (190 of 946 windows)   0 (172 of 858 windows)
Placed cells                  42,363                   42,364
Power (TT, workload)          188.0 mW                 187.96 mW
============================  =======================  =======================

Flat timing, scan shift through the 28 chains, the SLVT share (0.05%), the floorplan and channel
check and the IR split (1.43% of 3% on VDD) pass on both outlines (``make check-own``). The
release run (``make signoff`` from a clean checkout, with the sign-off's release bars) rebuilt this
layout bit for bit and passed again; see the record of release 1.0.

The channel report (``make channel-top``) drops every signal wire and routes the whole design
again from scratch, as a congestion map and not as the route that was built. On the base it reads
the placed database and ends with 13 tracks of overflow on 13 gcell edges. On the narrow outline it
reads the final database, repair buffers included. Its first runs took the east region's reserve on
M6 and M7 from 0.7 of the narrow die's width, 43 um west of where the base's global route had it,
and read an overflow of 3,265. With the region where the base had it (commit 3169d39) it ends
with 466 tracks on 465 edges (321 on M7, 81 on M4, 52 on M2, 12 on the other layers), against none
at the end of the ECO's own incremental global route, which kept the wires of every net outside the
changed area.
