Power recovery: register-file clock gates, hold margins, top placement
=======================================================================

Release 1.0.1 drew 188.6 mW for the unit and 35.8 mW a slice on the workload at TT (its sign-off
power check). This record covers the work of release 1.1 on that figure: what changed, which run
showed what, and which change gave how much. The release run itself is in the release 1.1 record.
Flow figures come from the flow's own reports (``route_repair.log``, ``limits_eco.log``,
``final/timing.txt``, ``4_cts_clock_pins.txt``); sign-off figures from ``signoff run`` on the
layouts named.

Register-file clock gates
-------------------------

The platform's Liberty charges 1.345 pJ for every edge on ``wclk`` and on ``rclk`` of the register
files, enabled or not: 2.15 mW a pin at 800 MHz. In the sign-off's ``power/instances.tsv`` of
release 1.0.1 the four register files of a slice drew 17.77 mW beyond their configured 9 mW, and
the four bin files of the top 17.77 mW beyond their 12 mW.

Each wrapper now gates the write clock by ``write_enable`` and the read clock by ``read_enable``
(``hau_regfile_clock_gates``, two ``hau_clock_gate`` instances with ``scan_en`` as test enable).
The enables keep their macro pins. Runs:

- ``tests/run_bench.sh``: all ten runs pass, in the simulator and in Verilator. The register-file
  model returns unknown data on a read and a write of one address in one cycle, so none happens.
- The floorplan hook (``flow/macro_clock_gates.tcl``) swaps each gate that drives a macro pin to
  ``ICGx8DC_ASAP7_75t_L`` and marks its one-pin net so that the tree builder leaves it unbuffered.
  A first run without that mark let the tree builder add a ``BUFx10`` after each gate and size the
  gates down to ``ICGx1`` and ``ICGx2``.
- The placement hook (``flow/place_clock_gates.tcl``) puts each gate beside its pin, outside the
  3.24 um keep-out. Placement alone had left the closest-hit file's read gate 19 um away, with a
  53 ps edge at the pin on estimates; beside the pin it is 2.4 um away and the edge is 35 ps.
- After the clock tree each level prints every register-file clock pin (``4_cts_clock_pins.txt``);
  a slew over 60 ps stops the flow there. Slice: pins at 246.6 to 250.7 ps (SS) and 143.0 to
  148.5 ps (FF), 34 to 37 ps of edge (SS), gates 2.4 to 7.2 um from their pins. Top: 444.5 to
  464.0 ps (SS), 36 to 37 ps of edge, gates 6.0 to 6.5 um away.
- ``make equivalence-slice`` (placed netlist) and ``make equivalence-top`` prove the netlists with
  the swapped gates equal to the RTL with no new setting. The RTL's ``ICGx1`` and the layout's
  ``ICGx8DC`` are both the platform's latch-based gate (``latch_posedge_precontrol`` in their
  Liberty); how the checker matched them was not looked into beyond its verdict.

The gates in the top get no tree of their own: each is a sink of the core clock's leaf tree and
drives its one pin. No other register of the top was gated (review finding P2).

Top placement
-------------

With the new netlist the top no longer routed. The runs, each from the stage that changed:

============  ============================================================  ===============================
Run           Change                                                         First global route overflow
============  ============================================================  ===============================
c1            new netlist, flow of release 1.0.1, hold margin 3 ps           5,351 (failed)
c2            two delay buffers out of the slices' clock chain               3,046 (failed; reverted)
d1            release 1.0.1's slice views with the new top netlist           1,585 (failed): not the views
d3            release 1.0.1's top netlist with the new scripts               15 (routed): the netlist
c3            tree-stage timing repair on failing paths only                 41, then 12,157 after the
                                                                             slew repair (reverted)
c4            placement timed with the trunk's latencies                     1,180 (failed; reverted)
probe         clock-gate enables left out of placement timing               HPWL unchanged: not the enables
c5            tree-stage slew repair, then timing repair on failing paths   26, then 12,881 (reverted)
e             global placement by wire and routability alone                 11 (routed)
============  ============================================================  ===============================

The layout picture of c5 against d3 showed the cause: with the new netlist the timing-driven
placement spread the east region's logic eastwards and left the row channel's east half empty of
cells, so the slices' result buses (four of about 95 bits) ran the length of the channel to the
result arbiter in the east region, and the global route's slew repair buffered them there
(1,937 buffers, 455 slew violations and 1,592 nets near the limit, against 533 in release
1.0.1). At the end of global placement the timing-driven run was chasing a launcher pointer at
-295 ps, on a 49 fF load with a 771 ps edge that the next stage buffers anyway. Run e places
481,665 um of wire (legalized) against 590,296 um, its first global route overflows by 11, the
detailed route is clean, and the repairs meet setup. ``GPL_TIMING_DRIVEN = 0`` is in the top's
configuration with that reason.

Hold margins
------------

The plan's hold margin section derives 3 ps at both levels from the gap between the flow's last
hold figure and the sign-off's at FF on release 1.0.1 (0.6 ps in the slice, 0.1 ps in the top),
rounded up to 1 ps, plus 2 ps. Hold buffers by stage, counted by the repair's ``hold`` names:

=========  ================  =============  ==============  ============  =======
Level      Build             Tree stage     Global routes   Routed        Final
=========  ================  =============  ==============  ============  =======
slice      1.0.1 (15 ps)     3,935          444             842           5,221
slice      1.1 (3 ps)        1,636          439             0             2,075
top        1.0.1 (10 ps)     1,460          3,154           336           4,750
top        1.1 (3 ps)        1,543          4,067           about 50      5,621
=========  ================  =============  ==============  ============  =======

In the slice the margin takes 3,146 hold buffers out (60%). In the top the count rose. On the
new placement a 10 ps margin gave 1,539 buffers at the tree and 1,549 on the global routes
(run m10, not routed), and 3 ps gave 1,445 and 1,736 on an earlier build of the same netlist, so
the margin moves little there. The global route's hold repair depends on where the clock lands.
A global route of the final top's tree, with every endpoint below the 3 ps margin at FF
listed, gives 217 endpoints, 192 of them the candidate inputs into the intake's skid registers.
Those skids at the west pins are the latest sinks of the whole clock (509.0 ps at SS, 330.7 ps at
FF; the slices' registers 434.6 to 470.1 ps and 263.5 to 290.3 ps), because the top's leaf tree
starts in the east region, and the candidate inputs are timed from the clock's mean arrival, which
the slices' 43,000 registers set. Each of the 192 bits then takes a chain of hold buffers.

Three changes to the clock tree script were tried on that build and none is kept:

- the skids on a branch of their own from the centre of the slice group: the skids landed at
  104 ps after the branch's root, far ahead of the rest, and the hold repair took 2,453 and 3,563
  buffers;
- the same branch behind seven trunk buffers, landing the skids at 485.7 ps (SS) and 292.1 ps
  (FF): the candidate inputs were clear, but the skids' own paths into the intake and the merger,
  and the slices' paths into the result arbiter, took 2,086 and 3,786 buffers;
- one delay buffer back into the slices' chain (slices about 18 ps later): 1,465 and 4,965.

The top's hold buffers draw about 0.8 mW, so the power goal does not hang on them. The count
stays open in the README.

Rest of the power, by cause
---------------------------

Power groups
------------

The sign-off's power check, on the ``+test=workload`` run at TT over the whole run. Release 1.0.1
figures are from its release run; release 1.1 figures from ``signoff run signoff/hau_slice.toml
--record`` (whole run, SIGNOFF PASS, 28 checks) and from ``signoff run ... --only
design,placement,routing,power,slack,constrained,exceptions --record`` at the two top outlines, on
the layouts of commit 5c202dd. The top counts each slice at the figure of the slice's own run
(22.63 mW, 35.85 mW before), inside its macro group. In mW:

=================  ==============  ==============  ==============  ==============
Group              Slice 1.0.1     Slice 1.1       Top 1.0.1       Top 1.1
=================  ==============  ==============  ==============  ==============
total              35.85           22.63           188.62          120.44
internal           23.53           10.42           26.58           11.50
switching          2.80            2.68            6.13            5.90
leakage            0.53            0.52            0.53            0.53
clock              2.39            2.22            3.22            3.24
sequential         4.87            4.87            6.97            6.99
combinational      1.82            1.84            5.28            4.97
macro              26.77           13.70           173.16          105.23
=================  ==============  ==============  ==============  ==============

The narrow outline reads 120.43 mW. By kind, from each run's ``power/instances.tsv`` (generated by
``tools/power/power_groups.py``; the top's file lists its own instances, the slices at zero, and
the configured 9 mW a slice and 12 mW of bins come on top):

=========================== ============ ============ ============ ============ ============ ============ ============ ============
kind                        slice 1.0.1  mW           slice 1.1    mW           top 1.0.1    mW           top 1.1      mW
=========================== ============ ============ ============ ============ ============ ============ ============ ============
register files              4            17.77        4            4.70         4            17.77        4            2.73
register-file clock gates   0            0.00         8            0.03         0            0.00         8            0.02
other clock gates           72           0.03         72           0.03         1            0.00         1            0.00
clock tree buffers          658          2.36         549          2.15         303          3.21         258          3.22
hold buffers                5,221        0.15         2,075        0.15         4,750        0.63         5,621        0.66
registers                   10,809       4.87         10,809       4.87         6,720        6.97         6,720        6.99
other buffers and inverters 7,975        1.06         8,048        1.10         14,519       3.86         13,139       3.47
logic                       14,717       0.61         14,697       0.59         17,968       0.79         18,231       0.84
all instances               91,428       26.85        87,168       13.63        119,118      33.24        118,339      17.93
=========================== ============ ============ ============ ============ ============ ============ ============ ============

(Taps and fill are counted in "all instances" and draw nothing.)

Which change gave how much
--------------------------

- Register-file clock gates: -13.07 mW a slice at the four files' clock pins (17.77 to 4.70 mW),
  +0.03 mW for the eight gates; -15.04 mW at the four bins (17.77 to 2.73 mW), +0.02 mW for their
  gates. With four slices that is -67.2 mW of the unit's -68.2 mW.
- Hold margins: 3,146 fewer hold buffers in the slice, whose power is 0.15 mW either way at the
  workload's activity; in the top 871 more, +0.03 mW.
- Top placement by wire alone: 1,380 fewer repair buffers and inverters and 14% less routed wire
  (622,036 against 722,323 um, sign-off), -0.39 mW in buffers and -0.23 mW of switching.
- The slice's clock tree and wiring: -0.21 mW in tree buffers.

Gated share, from the synthesized netlists (``tools/power/gated_share.py``):

=========  ==========================  ==========================
Level      release 1.0.1               release 1.1
=========  ==========================  ==========================
slice      6,400 of 10,809 registers   6,400 of 10,809 registers
           (59.2%), 0 of 8 macro pins  (59.2%), 8 of 8 macro pins
top        102 of 6,720 registers      102 of 6,720 registers
           (1.5%), 0 of 8 macro pins   (1.5%), 8 of 8 macro pins
=========  ==========================  ==========================

The rest, by cause
------------------

After the register files, the largest groups are the configured macro power (9 mW a slice, 12 mW
of bins, the requirements' figure, not touched), the registers' own clock pins (4.87 mW a slice,
6.99 mW in the top) and the clock tree (2.15 and 3.22 mW). In the top the registers that hold by a
feedback enable are the merger's keys (``entry_key``, 1,280 registers, 1.23 mW in release 1.0.1's
instances), the coalescer's slice buffers (``head_data`` and ``tail_data``, 704 registers,
0.66 mW), the slice link's block data (512, 0.54 mW) and the launcher (342, 0.34 mW): about
2.8 mW together, of which gating would save perhaps two thirds. None of them is gated in this
release. The top's tree script hangs each gated net on a tree of its own below the fixed trunk,
and the one it has, the AXI divider's, lands about 80 ps after the core sinks (review finding P2);
with the unit at 120.4 mW against 130 mW, the gates were left out rather than balanced. In the
slice, 59% of the registers were already behind the queue's, block store's and retire unit's
gates.

Mutants
-------

``signoff run signoff/hau_top.toml --only mutants,bench`` and ``signoff run
signoff/hau_slice.toml --only mutants`` on the new RTL: the slice's draw caught 30 of 30 and 20 of
20; the top's left the two survivors of earlier releases (21 and 103), analysed in the second
pass's record. No mutant of a gate's enable was drawn, so none survived on a forced-on enable.

Scripts
-------

``flow/load_routed.tcl`` now loads a routed database for ``flow/route_repair.tcl``,
``flow/limits_eco.tcl`` and ``eco/repair.tcl``. ``duplicates --change --base 76a3e4d`` then lists:
the three wrappers' instances of ``hau_regfile_clock_gates`` (the port list, one per macro), the
driver walk in ``flow/clock_pins.tcl`` against ``flow/scan_stitch.tcl`` and the database loader of
``flow/report_clock_pins.tcl`` against ``flow/report_hold_path.tcl`` (six lines each, by shape), and
the argument handling of the two power scripts. They were read and left.
