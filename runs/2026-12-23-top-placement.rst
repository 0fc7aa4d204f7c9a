=====================
Top global placement
=====================

The top's die follows from the slice group: two slice columns of 147.3 um with a 4.3 um column
channel and two rows of 98.3 um with an 11.9 um row channel give a 299.0 x 208.4 um group, which
fills the west 70% of a 429.8 x 214.9 um die (2:1). The slices are placed R0, MY, MX and R180, so
every pin edge faces the row channel and the four clock pins meet at the group's centre. The top
logic and the four bin register files fill the east region, and the east strip of 43 um is a hard
blockage.

Placed at the slow corner on the placed slice's timing view, the top's worst setup slack was
-42.9 ps (one failing endpoint), inside the 62 ps target. The paths:

=======  ======  =======  ==================================================================
slack    levels  wire     path
=======  ======  =======  ==================================================================
-42.9    14      387 um   ``u_slice1/result_valid`` to ``u_result_arbiter.held_record[1]``
+35.7    14      362 um   ``u_slice3/body_pop`` to ``u_intake.ready``
+36.5    13      587 um   ``u_top_reset`` to ``u_registers.events_held``
+56.0    34      46 um    ``u_registers`` counter increment
+56.2    18      490 um   ``u_merger.in_key`` to ``compare_match``
=======  ======  =======  ==================================================================

The worst path is the result arbiter's input buffer enable. It took ``slice_valid & slice_ready``,
so the valid from a slice crossed the channel and then fanned out to 104 enables spread between
the slice pins and the output mux. The buffer is empty whenever its ready is high, so it now loads
on ready alone and the slice's valid drives only the held bit. The placement has not been rerun on
that change.

A trial global route of this placement ended with 27,170 tracks of overflow, almost all
horizontal, in the east half of the row channel and on M7 over the slices next to it. The channel
rows are 37.5% full (1,073 of 2,863 um2), mostly repair buffers on the long channel nets (5,308
buffers and inverters), the intake, link and arbiter registers. This is the design review's R8
case, and it is not closed: the top cannot be routed on this floorplan yet. Coarser M6 and M7
straps over the slices halved the overflow in one trial, which points at the top grid taking the
layers that the channel's wires need to leave the channel.
