Hold after routing, and the design rules
=========================================

Release 1.0 repaired the top's hold to the flow's 10 ps margin at the clock tree and at the global
route, and never after detailed routing. Its sign-off read +5.3 ps at FF on ``opret_tag[4]`` to
``u_merger.return_tag[4]``. Its constraints also set no fanout limit and held data transition
only to the library's 320 ps, and the top's sign-off read 312 ps at ``rebuffer3658/A``. This record
covers the repair stages that now follow detailed routing on both levels, the design rules that
every mode's constraints now set, and the runs that shaped the top's flow around them. All runs
here are ``make final-slice views-slice``, ``make final-top`` and ``make narrow-final`` in the
working checkout, with logs in ``build/<level>/logs``.

Where the 10 ps went
--------------------

``make hold-path-top`` times one path at the fast corner twice, on the global route's estimates
(``5_1_grt.odb``) and on the extracted wires of the routed database (``5_2_route.odb``), with the
same constraints (``5_1_grt.sdc``, whose port delays count from a register near the mean clock
arrival). Run on release 1.0's databases, which the release rebuilt bit for bit:

===================================================  ============  ===============  ======
Part of the hold check (ps)                          Global route  Extracted wires  Change
===================================================  ============  ===============  ======
Port delay: clock arrival at the reference register  261.1         231.2            -29.9
Data path, port to ``D`` (input buffer, AO32)        51.5          43.3             -8.2
Capture clock arrival at ``return_tag[4]``           287.1         261.3            -25.8
Hold time and uncertainty                            12.1          12.1             0
Slack                                                +13.4         +1.1             -12.3
===================================================  ============  ===============  ======

So 8.2 ps of the loss come from the data wires, which extraction finds lighter than the global
route's estimate (the input port's net 8.2 fF against 10.2 fF). The other 4.1 ps come from the
clock tree after detailed routing. Its wires are faster too, but the reference register's branch
gained 4.1 ps more than the capture register's, and the port delay moves with the reference. The
sign-off's +5.3 ps was read on the final database with its own extraction and a port delay from
the mean arrival itself, and the 4.2 ps between the two sessions were not split further.

Repair after routing
--------------------

Both levels now have two stages of their own between detailed routing and the flow's fill step:

``route_repair`` (``flow/route_repair.tcl``, saves ``5_2_repair.odb``)
   Hold to the flow's margin (15 ps in the slice, 10 ps in the top), setup, and slew, load and
   fanout, on extracted wires, with routing of the changed nets after each round.

``limits_eco`` (``flow/limits_eco.tcl``, saves ``5_2_eco.odb``)
   Every driver that the repair left over a transition limit gets the next larger cell of its
   family (buffers, inverters, scan flops), at most six passes, and the nets of every cell that
   changed or moved are routed again. It then places the fillers and writes the fill step's
   database.

Both aim 5% under each data transition limit (``flow/transition_margin.tcl``). Without that
margin the top's quick sign-off read 250.1 ps at ``u_slice1/link_block_data[45]``, which the flow
had met. The narrow outline's repair runs the same two steps on its own routed database.

Design rules
------------

The plan now derives a data transition limit of 250 ps (a fifth of the period, inside the SS
tables' 320 ps) and a fanout limit of 32 (what a ``BUFx2`` drives within 250 ps at SS, at about
1.1 fF a sink). Both stand in every mode's constraints of both levels. The slice met them at once.
The top took the runs below.

=====  ==============================================================  ===================================
Run    Change                                                          Result
=====  ==============================================================  ===================================
1      Limits in the constraints, synthesis included                   Synthesis buffered for fanout
                                                                       without placement: 32,411 cells
                                                                       against 31,505. Global route
                                                                       failed, 15,950 tracks of overflow
2      Synthesis without the design rules                              First global route 516 tracks,
                                                                       then 1,690 repair buffers and
                                                                       17,089 tracks. Failed
3      Slice outputs sized for 20 fF instead of 5 fF                   First global route 58 tracks.
                                                                       1,615 repair buffers, 14,160.
                                                                       Failed
4      Estimates from the extraction rules                             No better (88, then 15,167).
                                                                       Taken back
5      No slew repair on the global routes                             Routed: setup +42.9 ps, hold
                                                                       +12.0 ps, 16 pins over 250 ps.
                                                                       Flat timing failed: skew
                                                                       136.5 ps, hold -16.2 ps
6      ``limits_eco`` after the repair                                 16 drivers made larger, none left
                                                                       over a limit
7      Slew repair on the global routes to the cells' 320 ps           565 repair buffers, but 3,909
                                                                       hold buffers and 6,515 tracks.
                                                                       Failed
8      Clock trunk on M6 and M7, routed first                          1,767 hold buffers, 5,729 tracks.
                                                                       Failed
9      Placement's slew repair to the cells' 320 ps as well            First global route 11 tracks,
                                                                       routed with 0 violations. Flat
                                                                       skew 61.2 ps, insertion 500.8 ps
10     Repairs 5% under the limits                                     Sign-off's electrical check passes
=====  ==============================================================  ===================================

Synthesis (run 1) had buffered every net over 32 loads with no idea of where its loads would
lie, and the placed top no longer fitted its row channel. The layout repairs fanout anyway, so
synthesis now reads the constraints without the two design rules (``tools/synth/synth.tcl``).

The worst nets after that (run 2) were slice outputs. A slice sized its output drivers for 5 fF,
while the top's wire from a slice pin to its first cell ran up to 154 um (release 1.0), round the
crowded east end of the row channel. The slice now sizes them for 20 fF, and the plan's slice
boundary says why.

The flow's repair on the global routes (runs 3 and 4) found about 1,700 nets at or near the
limit on detoured global routes, 282 of them over it. Its buffers went mostly into the east end of
the row channel, where 2,149 nets then had to cross an edge with 2,039 tracks. Estimates from the
extraction rules did not change this, so the top's global route stage got a hook of its own
(``flow/hau_top/route_timing.tcl``).

Without slew repair on the global routes (run 5) the route closed, but the clock trunk's wire from
``clk_channel_buffer`` to ``clk_top_buffer`` ran 187 um for 76 um of distance, against 102 um in
release 1.0. The top's registers came about 100 ps behind the slices. Hold repair on the global
routes placed 3,987 buffers against 1,966 in release 1.0, and flat timing failed on skew. The trunk
now goes on M6 and M7 and is routed first, as the plan has it (``tools/hooks/hau_top_trunk.tcl``).
That halved the hold buffers (run 8), but the channel still overflowed. Run 9 found the cause at
placement. Buffered to 250 ps on placement estimates, the channel's long wires had taken 2,279
buffers against 712 at 320 ps, and the channel's east end was full before the first route. Both
repairs of slew before routing now work to the cells' own 320 ps
(``flow/hau_top/resize.tcl``, ``flow/hau_top/route_timing.tcl``), and the limits of the
constraints are met on the routed database, on extracted wires.

Results
-------

Flow figures come from each stage's log, sign-off figures from ``signoff run ... --only
electrical,slack,clocks`` on the final layouts (``build/signoff/s5-*``), before the release run.

=========================================  ==================  ==================  ==================
Figure                                     Slice               Base top            Narrow top
=========================================  ==================  ==================  ==================
Hold at FF before and after                +7.4, +16.9 ps      +10.5, +11.3 ps     +11.3, +11.3 ps
``route_repair`` (flow)
Cells added by ``route_repair``            842                 336                 none
Drivers made larger by ``limits_eco``      0                   20                  0
Setup at SS (sign-off)                     +46.2 ps            +53.3 ps            +53.2 ps
Hold at FF (sign-off)                      +16.3 ps            +11.2 ps            +11.2 ps
Worst data transition, SS (sign-off)       167 ps              241 ps              237 ps
Worst fanout (sign-off)                    32                  32                  32
Flat skew at SS (``make check-flat``)      -                   61.2 ps             64.2 ps
=========================================  ==================  ==================  ==================

The release 1.0.1 record gives the release run's figures of the same layouts, which equal these.

Open
----

- The top's hold repair on the global routes still places about 3,150 buffers against 1,966 in
  release 1.0. The slow edges that the placement's 320 ps repair leaves in the channel raise hold
  times there. This was not taken further.
- The channel's crowd at its east end is the top's limit on buffering. The plan's channel width
  of at most 12 um is a requirement, so the answer was to buffer on the routed database.
- The repair uses ``CKINVDC`` and ``INVxp67`` inverters in scan paths. The scan and floorplan
  checks did not follow them until they were taught to, and nothing else was found to depend on
  the list of buffer and inverter names.
