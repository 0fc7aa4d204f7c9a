Narrow outline: kept grid, and the channel against the base
=============================================================

The narrow outline's grid stage used to destroy the base's whole supply grid and run the grid
script again on the placed narrow database. The grid was then missing shapes that the base had.
Release 1.0 listed this as six VDD stubs. The channel report had also read the base's placed
database and the narrow outline's final one, which are not the same stage. This record covers the
new grid stage and the channel report on the same stage of both outlines. Runs: ``make
narrow-final``, ``make narrow-grid-bad`` and ``make channel-top`` in the working checkout, on the
layouts of the release 1.0.1 commit.

Grid
----

``eco/grid.tcl`` now keeps every supply shape and M9 pin of the base that lies wholly west of the
changed region. That region starts at the first new row end in the east region or at a bin's west
edge, whichever is further west (373.950 um). East of it the grid script draws the grid, as in the
base's flow. A base wire that crosses the boundary keeps its west end and takes its east end from
the script's wire on the same track. Putting the places clear before legalisation would not have
been enough, because the script, run again on the routed design, also left out stubs and vias far
from any cell that legalisation moved.

``eco/compare_grid.tcl`` reads the base's final database and the new grid, and runs inside the
grid stage, which keeps its database only on a pass. Every base shape west of the boundary must
be in the narrow grid with the same net, layer and box, and every base shape across it must keep
its west end. On the old grid (release 1.0's ``eco_3_grid.odb``) it found 138 shapes missing, on
VDD and VSS both, far more than the six stubs that release 1.0 listed:

==============  ============  =================  ================
Layer           Base shapes   Missing, old grid  Missing, now
==============  ============  =================  ================
M1, M2, V1      82 each       0                  0
V2, M3, V3, V4  12,906 each   24 each            0
M5              374           14                 0
V5              3,328         24                 0
M6              96            4                  0
V6 to M9        as the base   0                  0
All             61,881        138                0
==============  ============  =================  ================

The missing shapes were the M5 stubs at both ends of the column channel and at the slices' east
edge, with their via stacks, M5 to M6 vias and M6 links, and the west ends of four M6 straps. All
4,063 base shapes across the boundary keep their west ends, and the 69 supply pins west of it
match. The grid adds 498 via arrays on the shortened rails' new ends. ``flow/check_supply.tcl``
finds every shape of VDD and VSS connected. ``make narrow-grid-bad`` removes the longest VDD M7
strap from a copy of the grid, and the comparison refuses it by name. The drop figures are in the
release 1.0.1 record.

Channel report
--------------

``make channel-top`` now runs a global route from scratch on the final database of each outline,
with the signal wires and the fillers left out, and on the base's placed database as before. The
report counts the overflow by area as well as by layer. The narrow outline's route puts its east
region where the base had it.

=========================  ==============  =======================  =========================
Overflow (tracks)          Base, placed    Base, final              Narrow, final
=========================  ==============  =======================  =========================
M2 / M4 / M6 (horizontal)  1 / 4 / 1       171 / 221 / 41           134 / 218 / 43
M3 / M5 / M7 (vertical)    0 / 0 / 0       2 / 2 / 769              1 / 3 / 872
Total                      6               1,206                    1,271
Row channel (H / V)        6 / 0           416 / 49                 372 / 77
Over the slices (H / V)    0 / 0           16 / 711                 18 / 794
East region                0               0                        0
=========================  ==============  =======================  =========================

The narrow outline is 65 tracks tighter than the base at the same stage, 5%. Its horizontal layers
are no worse. The difference is on M7 over the two east slices, between x = 225 and 275 um: 277
against 221 tracks over ``u_slice3`` and 154 against 120 over ``u_slice1``. M7 is the only vertical
layer that the top has over the slices. The narrow east region is 85.7 um wide against 128.9 um,
with the same logic, so more of the vertical routes between the row channel and the north and
south pins go over the slices. Both outlines' detailed routes end with no violation. The global
route from scratch gives a margin to compare, not the routed result.

Release 1.0's figures, 13 tracks on the placed base and 466 on the final narrow outline, were not
comparable. The final databases now hold more buffers and hold cells than release 1.0's, from the
routed repair, so both final figures are higher than 466.
