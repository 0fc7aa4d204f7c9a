===================================
Top row channel: routing overflow
===================================

The first placement of the top (place-3) left 27,170 tracks of global-route overflow, almost all
horizontal, in the east half of the row channel and on M7 over the slices next to it. Counting
the nets that cross vertical cuts of the channel in the placed database gave about 1,400 at
x = 230 to 260 um that stay within 25 um of the channel:

==============================================  =====
source                                          nets
==============================================  =====
any-hit data and shader, four slices            360
slice results and the arbiter's input buffers   370
candidate buses                                 191
link block data                                 128
retire tags                                     40
lookup keys                                     32
link branches to the east slices                21
==============================================  =====

Inside the 11.88 um channel, M2 holds 264 tracks, M4 247 and M6 161 beside the straps, about 500
at the flow's 0.25 adjustment. So at least 900 nets must climb to M6 over the slices, and they do
it on M7. The top grid then took 14% of M6 and 17% of M7 over the slices, and an M7 cell next to
the channel had 6 tracks left.

The fix put every change we could justify into one run. The slices get no M6 or M7 straps: their
M5 straps rise to M8 through via stacks, so M6 and M7 over a slice carry only the via pads. The
top's own M6 and M7 straps are at 10.8 and 21.6 um pitches, with one M6 pair and one M8 pair
inside the channel. M6 and M7 take a 0.10 adjustment over the slices and the channel, where they
carry only long straight wires. Soft blockages keep cells out of the narrow strips beside the
slice group, which could only be reached over a whole slice.

=========================================  ===================  =============
run                                        overflow (tracks)    WNS, SS
=========================================  ===================  =============
place-3, stock grid                        27,170               -42.9 ps
same placement, new grid                   10,431               -
same placement, new grid and adjustments   818                  -
re-placed with every change                32                   -35.4 ps
=========================================  ===================  =============

A rough hand estimate puts the top's IR drop at about 1.1% in the east region and 0.6% on the way
to each slice, inside its 2% share; no analysis has run on the top yet.

A clock trunk was then built from the southwest corner to one buffer beside each slice's clock
pin at the group's centre and on to the east region: top registers at 416 to 465 ps and
``clk_axi`` at 507 to 596 ps at the slow corner. The slice views used then came from the placed
slice (no tree inside), so the slices' own arrival and every timing figure across the boundary
from that trial are not usable, and the tree must be balanced again on the routed slice's views.

Cutting the channel's wire count is the lasting fix, and the RTL can do it: merging the two
slices of each column into one any-hit and one result path inside the channel, and sharing one
link branch register per column, would take about 500 wires out of the channel's east half. It is
not done yet.
