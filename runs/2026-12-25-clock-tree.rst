============================================
Top clock tree by sink groups, and its gates
============================================

Release 1.1 hung all of the top's sinks on one leaf tree from the end of the trunk in the east
region. The intake's skid registers at the west pins were its farthest sinks, 509.0 ps at SS
against the slices' 434.6 to 470.1 ps, and the candidate inputs, timed from the top's mean
arrival, took 2,452 hold buffers. The flat skew was 81.0 ps (SS) and 75.7 ps (FF), and only the
AXI divider's registers sat behind a clock gate. The plan's clock tree section now gives each group
of sinks its place, feed, target and hold lead; this record keeps the runs that led there.

All runs below were made in the working build on four threads (six for the top's routing), and
each was taken to a routed, extracted top unless the tree stage stopped it. Group means are late
arrivals on extracted wires unless the row says estimate.

Groups on the unchanged netlist
===============================

The first tree fed four groups from the trunk (intake from the centre, the row channel from the
centre, the east region and the AXI gate from the channel buffer) and padded each to the slices'
register mean on placement estimates. The flow's estimates and the routed wires disagreed by 12
to 36 ps per group, and by up to 20 ps from one layout to the next for the same group. The cause
was the 100 um unbuffered feeds: the centre net's extracted wire capacitance went from 41 to 57 fF
between layouts for the same length, with its coupling to the row channel's buses. Twice the width
and spacing on the trunk did not settle it (the estimates then came out 17 to 34 ps light). Feeds
with a repeater at least every 45 um did: the next layout's estimates, with the allowances measured
on the one before, foretold every group within 3.2 ps.

The intake's 14 control registers that placement puts beside the merger had stretched its tree
over the channel's 300 um; they now join the channel's group, and the intake's tree spans 100 um.
The global route stage now repairs setup only. Its estimates put the trees' clock wires late (the
hold buffer record of release 1.1 found a median 23.9 ps of pessimism, 537 endpoints short there
against 206 on extracted wires), and without that repair the top's hold buffers fell from 2,578
to 1,254 in the same layout.

============  =====================================================  ==========  ==========  ===============
Run           Change                                                 Skew SS/FF  Hold bufs.  Flat hold, FF
============  =====================================================  ==========  ==========  ===============
release 1.1   one leaf tree from the east end                        81.0/75.7   5,621       +6.3
tree-1        four groups, padded on estimates                       47.1/44.3   2,578       not run
                                                                     (groups)
tree-2        allowances; the global route repairs setup only        59.5/30.7   1,254       +6.3
tree-3        trunk at twice width and spacing, one slice buffer     42.9/36.7   1,006       -1.7 (a port)
tree-4        inputs' hold from the earlier mean, on estimates       33.5/39.0   1,182       -0.5 (2 ports)
tree-5        the same on extracted wires; roots sized to trim       33.4/31.3   1,275       +6.3
tree-6        compact intake group, roots at full size again         59.9/40.7   1,561       +6.3
tree-7        repeaters every 45 um                                  42.0/29.7   1,206       +6.3
============  =====================================================  ==========  ==========  ===============

Skew and hold are from ``make check-flat`` (tree-1's skew from the group report, before the slice
offset of the plan), and hold buffers are those of the final DEF. Sizing a group's root driver down
to trim its arrival (tree-5) landed the intake 35 ps later on the routed wires than estimated, so
the roots keep their size and the padding alone sets the arrival.

The register gates
==================

With the gated RTL the tree builder grew three levels below each of the 50 new gates, about 150 ps
at SS behind the gate's clock pin, and the gated registers landed at 526 to 696 ps against 427 to
458 ps for the slices (the tree stage stopped on a 218 ps skew). The tree builder balances a gated
branch against nothing, and no group could be fed early enough to make the 150 ps up. Each gate now
drives its registers through ``BUFx16f`` leaf drivers of its own, one for every 24 registers or
fewer, and is sized to ``ICGx4``; the merger's, coalescer's and launcher's 46 gates form the gates
group, fed from the channel buffer, and the slice link's four the link group, fed from the centre.
The gated registers then sat within 25 ps of their group's mean.

On the gated netlist the intake came out 15 ps later on the routed wires than its allowance
foretold, and the skids led the top's mean by 0.5 ps at FF. The tree is now padded 10 ps short of
each target, and a clock ECO on the detailed-routed database pads each group again on extracted
wires before the routed repair. It added one buffer each to the intake, channel and link groups
and routed six nets. The narrow outline's ECO first stopped on a fixed leaf driver at the launcher,
which its new east edge cells overlapped; the leaf drivers are now movable, with dont_touch.

============  =====================================================  ==========  ==========  ==========
Run           Change                                                 Skew SS/FF  Hold bufs.  Area (um2)
============  =====================================================  ==========  ==========  ==========
gates-1       gated RTL, trees below the gates by the tree builder   218/121     -           stopped
                                                                     (estimate)
gates-2       leaf drivers per gate, gates and link groups           41.9/33.7   1,605       -
gates-3       tree 10 ps short, clock ECO on extracted wires         38.1/30.3   1,708       5,475.2
============  =====================================================  ==========  ==========  ==========

The group report of gates-3 on extracted wires (``make clock-groups``)::

    slow: mean of the top's registers 436.2 ps, of all registers 442.8 ps, slices' registers 427.5 to 458.5 ps, mean 443.8 ps
      axi                     102    447.7    448.4    449.1    439.8      8.6
      channel                 639    433.2    440.1    452.7    439.8      0.3
      east                   2619    431.0    440.2    453.0    439.8      0.4
      gates                  2411    422.5    432.9    446.7    439.8     -6.9
      intake                  219    417.7    424.1    429.9    419.8      4.3
      link                    532    430.5    436.4    440.1    439.8     -3.4
      skids                   198    417.9    422.1    427.2    419.8      2.3
      skids lead the top's mean by 14.1 ps (at least 10.0 ps) and the all-register mean by 20.7 ps

Hold buffers of gates-3 by stage (``make hold-buffers``): 1,058 after the tree, 4 at the global
route and 646 in the routed repair. The merger takes 716 (ports into its return registers, and the
skids into its lookup keys), the skids 287 and the AXI registers 133. Thirteen endpoints take more
than four buffers, all from an input port whose minimum delay is timed at the mean arrival: twelve
AXI read-select registers, whose 10 to 12 buffers are shared by the address decode (one to three on
any one path), and the core reset's first stage (5).

Other buffers and inverters (``make cell-area``): 12,118 in gates-3 against 13,139 in release 1.1.

============  =====  =========  ===========  ===========  ====================
Placed by     Cells  Inverters  East region  Row channel  Median net span (um)
============  =====  =========  ===========  ===========  ====================
synthesis     6,939  6,931      5,103        1,831        1.1
setup repair  2,266  879        835          1,405        46.3
slew repair   2,124  0          971          1,145        55.3
port buffers  759    0          509          207          -
============  =====  =========  ===========  ===========  ====================

Nearly all of synthesis's are inverters behind registers: the library's scan flops have only a QN
output, so every register feeding logic of the other polarity keeps an inverter. The repair
buffers drive long nets (median spans of 46 and 55 um), most of them in the row channel on the
candidate and result buses that cross it. The count is under the 13,000 of the area plan, so no
run tested a remedy.

What was not run
================

The trials above were judged at the tree stage, at the routed stage and by flat timing; only
gates-3 went through the sign-off's timing, placement, routing and power checks (SIGNOFF PARTIAL,
every check that ran passed), and the release run is the full sign-off. Hold buffers and skew of
tree-1 to tree-7 are not comparable with gates-3 in every group, since the RTL changed between them.
