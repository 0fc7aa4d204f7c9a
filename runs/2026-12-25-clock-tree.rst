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

The first release run of gates-3's commit failed the sign-off's RTL check at the top: the gated
registers, written as unpacked arrays loaded under several gated clocks, read as memories with
several clocks. Written as packed arrays (gates-4) they read as registers; the netlist is the same
but for the registers' names, and the placement moved with the names. The east group's unpadded
tree then landed 5.2 ps over its target on the estimates, inside its tolerance but not inside the
tolerance less the ECO's reserve, and the tree stage stopped; a group may now sit early by the
reserve on the estimates, never later than its tolerance. The limits ECO of gates-4 left one cut
spacing violation on V6, and the shared re-route now routes the nets that the router leaves with
violations again from scratch (one round sufficed). That re-route in turn lengthened a resized
driver's net, and the release run of b8cc277 found one pin's edge at 263 ps against 250 ps; the
limits ECO now takes the limits again after each re-route (commit 1ce297a, two rounds, the layout
that the figures below describe but for 17 resized drivers).

============  =====================================================  ==========  ==========  ==========
Run           Change                                                 Skew SS/FF  Hold bufs.  Area (um2)
============  =====================================================  ==========  ==========  ==========
gates-1       gated RTL, trees below the gates by the tree builder   218/121     -           stopped
                                                                     (estimate)
gates-2       leaf drivers per gate, gates and link groups           41.9/33.7   1,605       -
gates-3       tree 10 ps short, clock ECO on extracted wires         38.1/30.3   1,708       5,475.2
gates-4       packed registers (new names, new placement); early     33.4/30.4   1,560       5,537.3
              groups pass at the tree, ECO pads them; DRC re-route
============  =====================================================  ==========  ==========  ==========

The group report of gates-4, release 1.2's layout, on extracted wires (``make clock-groups``)::

    slow: mean of the top's registers 442.7 ps, of all registers 444.9 ps, slices' registers 429.0 to 460.0 ps, mean 445.2 ps
      axi                     102    436.9    437.9    438.4    441.2     -3.3
      channel                 827    443.6    447.4    452.0    441.2      6.2
      east                   2430    445.3    450.2    456.4    441.2      9.0
      gates                  2411    425.2    435.9    446.0    441.2     -5.3
      intake                  220    427.6    428.9    432.8    421.2      7.7
      link                    532    433.9    442.9    451.9    441.2      1.7
      skids                   198    427.7    429.0    432.8    421.2      7.8
      skids lead the top's mean by 13.7 ps (at least 10.0 ps) and the all-register mean by 15.9 ps
      core registers, slices included: 425.2 to 460.0 ps, skew 34.9 ps (bar 60.0 ps)

Hold buffers of gates-4 by stage (``make hold-buffers``): 1,056 after the tree, 5 at the global
route and 499 in the routed repair. The merger takes 740 (ports into its return registers, and the
skids into its lookup keys) and the skids 303. Eight endpoints take more than four buffers: four
AXI read-select registers behind an input port whose minimum delay is timed at the mean clock
arrival (five or six buffers, shared by the address decode, one or two on any one path), three scan
shift paths into the register block's counters, and one AXI data register whose buffers sit on
other inputs.

Other buffers and inverters (``make cell-area``): 13,305 in gates-4, against 13,139 in release 1.1
and 12,118 in gates-3, so above the 13,000 of the area plan.

============  =====  =========  ===========  ===========  ====================
Placed by     Cells  Inverters  East region  Row channel  Median net span (um)
============  =====  =========  ===========  ===========  ====================
synthesis     6,841  6,833      5,095        1,740        1.2
setup repair  2,873  1,138      845          2,009        38.3
slew repair   2,667  0          986          1,675        52.9
port buffers  760    0          507          207          -
other         164    161        67           94           -
============  =====  =========  ===========  ===========  ====================

The main cause is the registers' output polarity: of the synthesized netlist's 6,979 inverters,
5,316 sit right behind a register's QN, since the library's scan flops have only that output. One
synthesis run tested it, with the library's only flop that has a Q output (``DFFHQx4``, which has
no scan twin) allowed: synthesis used none of them and kept 6,995 inverters, so no choice of flop
in this library takes them away. The repair buffers drive long nets (median spans of 38 and 53 um),
most of them in the row channel on the candidate and result buses; gates-4's placement put 1,134
more of them in the channel than gates-3's did.

What was not run
================

The trials above were judged at the tree stage, at the routed stage and by flat timing; only
gates-3 and gates-4 went through the sign-off's timing, placement, routing and power checks (SIGNOFF
PARTIAL; gates-4's routing check found the one cut spacing that the re-route then cleared), and the
release run is the full sign-off. Hold buffers and skew of
tree-1 to tree-7 are not comparable with gates-3 and gates-4 in every group, since the RTL changed between them.
