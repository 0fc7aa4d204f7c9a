==================================
Top hold at FF: ``opret_tag[4]``
==================================

The thinnest figure of the top's sign-off (route-top-2) is hold in the functional mode at the
fast corner, +5.3 ps from the input port ``opret_tag[4]`` to ``u_merger.return_tag[4]``. This
record reads the path from the sign-off's FF hold report of that run, with the top's functional
constraints and the flow's logs and reports of the same layout. Nothing was run for it.

Launch and capture
==================

The opacity return inputs have an input delay of 625 ps max and 0 ps min against ``clk_core``,
counted from the mean clock arrival at the registers. The sign-off puts that arrival at a
reference register's clock pin, ``u_result_arbiter.chit_ray[6]``, so the min delay launches the
data when that pin sees the early clock. The capture register's pin sees the late clock:

=====================================  ================  ================
clock path (ps)                        launch, early     capture, late
=====================================  ================  ================
port ``clk``                           2.3               3.0
trunk to ``clk_top_buffer``            130.1             148.0
top tree, four levels                  236.2             264.6
=====================================  ================  ================

The two paths share the trunk up to ``clk_top_buffer``, where the early and late derates already
differ by 17.9 ps, and the report takes none of it back (clock reconvergence pessimism 0.0). The
other 10.5 ps come from the two branches of the top's tree below it, which end in
``clkbuf_leaf_320`` at the launch reference and ``clkbuf_leaf_158`` at the merger.

Data path
=========

The pin sits on the north edge at x = 306.2 um. Its input buffer stands 63 um south of it, next
to the merger register at (315.8, 140.1 um), and the wire from the pin runs down on M7.

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
                      0.0157    0.0007    0.2362 ^ u_result_arbiter.chit_ray[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0000    0.2362 v input external delay
        1    9.5017    0.0197    0.0102    0.2464 v opret_tag[4] (in)
        1    2.3898    0.0103    0.0191    0.2655 v input375/Y (BUFx2_ASAP7_75t_R)
        1    1.1381    0.0090    0.0161    0.2816 v _43842_/Y (AO32x1_ASAP7_75t_R)
                      0.0090    0.0002    0.2817 v u_merger.return_tag[4]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_L)
                                          0.2817   data arrival time
                      0.0167    0.0008    0.2646 ^ u_merger.return_tag[4]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
                                0.0080    0.2726   clock uncertainty
                                0.0000    0.2726   clock reconvergence pessimism
                                0.0039    0.2765   library hold time
                                          0.0053   slack (MET)

The data take 45.5 ps from the reference clock: 10.2 ps on the port's wire, 19.1 ps in the input
buffer and 16.1 ps in the AO32 that loads the tag register. The register needs 276.5 ps (capture
clock, 8 ps of hold uncertainty and 3.9 ps of library hold), which leaves 5.3 ps.

=========================  ==============  =====================================
mode and corner            hold slack      worst path
=========================  ==============  =====================================
func, SS                   +12.8 ps
func, TT                   +11.0 ps
func, FF                   +5.3 ps         ``opret_tag[4]`` to ``return_tag[4]``
func, FF, next path        +9.4 ps         ``chit_record[21]`` to ``held_distance[1][15]``
shift, FF                  +6.1 ps
=========================  ==============  =====================================

Where repair stopped
====================

The flow repairs hold to a margin of 10 ps (``HOLD_SLACK_MARGIN`` in ``flow/hau_top/config.mk``).
The repair after the clock tree inserted 1,499 hold buffers and ended at +10.0 ps, and the one
after global routing inserted 1,966 more and ended at +10.2 ps, both by the flow's own estimate.
No hold repair runs after detailed routing. This path has no hold buffer, only the port's input
buffer and the gate that loads the register, so by the flow's estimate it held at least 10 ps.
The extracted layout at FF gives it 5.3 ps.

The 4.7 ps between the two were not split into their causes. The flow's reports list no path from
``opret_tag[4]``, and no timing session was run on the routed database for this record. The
candidates are the extracted wire against the global route's estimate, and the clock tree after
detailed routing.

Narrow outline
==============

The narrow outline's repair will use a hold target at least that of the base (10 ps). The pin, the
input buffer and the merger register all lie west of x = 318 um and do not move, but the ECO
routes the top again and the sign-off computes the mean clock arrival again. This path must not
fall below +5.3 ps in the narrow outline's sign-off.
