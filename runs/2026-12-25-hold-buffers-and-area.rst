Hold buffers, global-route hold estimates and cell area of release 1.1
======================================================================

The top carries 5,621 hold buffers, 7.6% of its cell area, and 4,067 of them come from the repair
on the global routes. This record counts the hold buffers of both levels by stage and endpoint
group, compares the hold that the global route's repair saw with hold on extracted wires for the
same endpoints, and splits the top's cell area by kind. Every figure is from release 1.1's build
(the release run of 5c202dd in a clean clone), read by the targets below with
``REPORT_FROM`` naming that build. Nothing in the flow changed, and no layout was rebuilt.

======================  ==========================================================================
Target                  What it reads and writes
======================  ==========================================================================
``hold-buffers``        Every stage's database of both levels, and the final one's SPEF; writes
                        ``build/own/reports/hold-buffers/<level>/hold_buffers.txt``
``hold-estimates-top``  The top's ``4_cts``, ``5_1_grt`` and ``5_2_route`` databases, and the
                        inventories of ``hold-buffers``; writes ``hold-estimates/hold_estimates.txt``
``cell-area``           The final DEF of both top outlines, the LEF and Liberty files and the
                        sign-off's ``report.json``; writes ``cell-area/<outline>.txt``
======================  ==========================================================================

A report fails on a missing database or file, on a line it cannot read, and (``cell-area``) on a
total that differs from the sign-off's by more than 0.005 um2. Each ``-bad`` target feeds one bad
input and checks the refusal: ``hold-buffers-bad`` an inventory whose first endpoint line lacks a
field, ``hold-estimates-bad`` a routed hold table short of one endpoint, and ``cell-area-bad`` the
top's final DEF less one ``INVx1`` (6,107.941 against 6,107.985 um2). All three were refused. The
full reports of this run are in ``hold-and-area/``.

Hold buffers by stage
---------------------

A hold buffer is an instance named ``hold*``, as the repairs name them. The inventory walks each
buffer's fanout cone through buffers and logic to the registers, macro and slice pins and ports it
feeds, and a buffer is counted in the group of most of its endpoints (6 at the top and 5 in the
slice reach more than one group). Counts are new names in each stage's database against the one
before. The final databases hold the same 5,621 and 2,075 names as the final DEFs.

=======================  ===========  ===========  ==============  ==========  ========
Top endpoint group       CTS repair   GRT repair   routed repair   final       > 4 each
=======================  ===========  ===========  ==============  ==========  ========
candidate skids          766          1,686        0               2,452       198
other intake             0            33           0               33          3
merger                   339          138          0               477         0
slice link               0            209          2               211         23
coalescer and launcher   9            58           5               72          3
result arbiter           2            1,686        3               1,691       201
registers                3            43           0               46          6
AXI                      398          49           0               447         58
slice input pins         0            1            0               1           0
output ports             0            0            0               0           0
register files           17           162          1               180         0
resets and divider       9            2            0               11          2
all                      1,543        4,067        11              5,621       494
=======================  ===========  ===========  ==============  ==========  ========

No stage removed a hold buffer at the top, and detailed routing and the limits ECO added none (the
ECO only sizes them up). The routed repair added 65 cells, of which 11 are hold buffers; the rest
are its slew and load buffers. The last column counts the endpoints behind more than four hold
buffers, of 1,497 endpoints that have any.

=======================  =========  ==========  ==========  ========
Slice module             floorplan  CTS repair  GRT repair  final
=======================  =========  ==========  ==========  ========
slice's own registers    0          788         119         907
u_block_store            0          566         218         784
u_body_queue             0          112         41          153
register files           63         92          0           92
u_retire                 0          35          22          57
u_scoreboard             0          25          27          52
u_anyhit_fifo            0          8           11          19
u_result_fifo            0          10          1           11
all                      63         1,636       439         2,075
=======================  =========  ==========  ==========  ========

The floorplan's setup repair put 63 hold buffers on register-file pins, and global placement took
all of them out again. The slice's routed repair and ECO added none. No slice endpoint sits behind
more than four buffers (975 behind one, 267 two, 191 three, 3 four).

Top endpoints behind more than four buffers
-------------------------------------------

The 494 endpoints are listed one by one in ``hold-and-area/hau_top_hold_buffers.txt``, with the
buffers in their cone, those that reach them alone, those on their worst hold path, the stage that
added them, and the cause read off the worst hold path at the fast corner on the final SPEF:

=================================================  ===================================  ========
Cause                                              Groups                               Endpoints
=================================================  ===================================  ========
Input port, min delay at the mean clock arrival,   skids 195 (``cand0_data``,           242
captured by a late branch of the top's tree        ``cand1_data``), AXI 45
                                                   (``s_axi_*``), resets 2
Slice output pin (boundary), captured late         result arbiter 178 (mostly the       187
                                                   ``result_*`` buses of ``u_slice1``
                                                   and ``u_slice3``), registers 6,
                                                   other intake 3
Register to register, capture clock late           arbiter 18, slice link 7, skids 3    28
Scan shift path (``SI``)                           AXI 9, coalescer 3, slice link 1     13
Buffers on other inputs, none on the worst path    slice link 15, arbiter 5, AXI 4      24
=================================================  ===================================  ========

The skid registers sit at the west pins at the end of the top tree's longest branch: on the final
wires ``u_intake.port_data[0][26]`` is clocked at 330.5 ps at the fast corner, while the port's min
delay launches at the mean arrival, 230.6 ps, so the path needs about 115 ps and carries 14 buffers
(185 ps). The AXI address and data inputs reach many decode registers through shared buffers, so
``u_registers.read_select[*]`` count up to 59 buffers in their cone with 7 to 9 on any one path.
On the final wires the buffered endpoints keep a median hold slack of 56.6 ps at the top and
20.1 ps in the slice, against the 3 ps margin.

Global route estimates against extracted wires
----------------------------------------------

To see hold as the global route's repair saw it, ``hold-estimates-top`` replays that stage from
``4_cts.odb`` with the flow's own global route script and ``route_timing.tcl``, with the repair
limited to setup. Run alone, that repair guards the hold of the few endpoints its own moves break
(51 buffers), which are taken out again. Hold is read inside the repair call, before the
incremental route, as the hold pass would start. The replay matches the release log: the same
setup moves (197 buffers removed, 3,301 cells resized, 705 inserted), worst hold -67.801 ps, 537
endpoints under the 3 ps margin against 538, and hold TNS -18,269 against -18,251 ps. The replay's
netlist is then routed in detail by the flow's own script and extracted with the platform's rules,
as the routed repair does, which gives hold on extracted wires without the repair's buffers. The
flow's own ``5_1_grt`` (estimates) and ``5_2_route`` (extracted) give the same with them. The
endpoints are the 1,362 that the 4,067 buffers reach, and the differences below are hold slack
in ps at the fast corner.

=========================  ===============  ============
estimate less extracted    without buffers  with buffers
=========================  ===============  ============
under -50                  342              299
-50 to -30                 303              272
-30 to -10                 131              131
-10 to 0                   388              437
0 to 10                    194              221
10 and over                4                2
median                     -23.9            -12.4
=========================  ===============  ============

The estimates are pessimistic for hold. On them 537 endpoints are short of the margin by
19,857 ps in all; on extracted wires 206 are, by 3,881 ps. At the 13.4 ps that a hold cell adds on
the routed paths, one chain per short endpoint would take 1,746 cells on the estimates and 388 on
extracted wires, where the repair placed 4,067. The required time moves most: the capture clock is
61.5 ps later on the estimates (median), the data 22.3 ps.

=======================  =========  =====================  ==============  ============  ========
Group (without buffers)  endpoints  short: est. / extr.    slack diff.     required      arrival
                                                           (median, ps)    diff.         diff.
=======================  =========  =====================  ==============  ============  ========
registers                7          6 / 1                  -59.3           61.9          3.1
result arbiter           425        314 / 0                -57.0           62.4          4.4
other intake             8          5 / 0                  -53.2           64.0          23.7
candidate skids          199        198 / 198              -44.0           66.1          22.2
AXI                      60         0 / 0                  -5.4            27.4          21.8
slice link               340        6 / 1                  -3.8            74.6          58.2
coalescer and launcher   45         3 / 3                  -2.0            21.2          19.3
register files           105        0 / 0                  -0.9            25.4          24.6
merger                   170        5 / 3                  -0.4            21.8          21.7
=======================  =========  =====================  ==============  ============  ========

The estimates price the upper nets of the top's tree well above extraction (``clk_top_buffer_out``
33.7 against 19.6 fF, ``clknet_3_1_0_clk_top_buffer_out`` 18.6 against 10.9 fF; 1.12 times over
all 268 clock nets). In the replay the clock pin of ``u_result_arbiter.held_record[0][0]`` is at
384.5 ps on the estimates and 305.5 ps extracted, of which the stages behind
``clkbuf_1_0_0`` and ``clkbuf_3_0_0`` take 152.8 against 98.7 ps. The slices' clock pins move by
3 to 4 ps and the end of the trunk by 15 ps; the rest comes from the top's tree below it. A path launched by a slice or by a port timed at
the mean arrival and captured deep in the top's tree therefore reads 40 to 60 ps short on the
estimates; a path with both ends on the top's tree sees both clocks move together.

So the repair's estimate is sound where launch and capture both hang on the top's tree (merger,
coalescer and launcher, register files, slice link, AXI, within 6 ps at the median). It is
pessimistic for the slices' result paths into the arbiter, none of whose 314 short endpoints is
short on extracted wires, so its 1,686 GRT buffers are not needed, and for the candidate skids,
whose 198 endpoints truly need buffers, but about a third of the delay that the estimates asked
for (3,842 against 12,447 ps): on the routed database before its own repair they keep a median
98.1 ps of hold slack.

Cell area by kind
-----------------

The sign-off counts every placed cell of a CORE class that has a signal pin, by its LEF size: taps,
fill and decaps have no signal pin, and the slices and register files are blocks. The same count of
the final DEF gives 6,107.98482 um2 at both outlines, equal to ``cell_area_um2`` of each sign-off
report. The narrow outline holds the same cells and differs only in taps, fill and decaps.

===========================  ======  ==========  =====  ================
Kind (hau_top)               cells   area (um2)  share  narrow outline
===========================  ======  ==========  =====  ================
registers                    6,720   2,471.747   40.5%  same
logic                        17,857  2,190.878   35.9%  same
clock tree                   258     68.759      1.1%   same
clock gates (ICG)            9       5.861       0.1%   same
hold buffers                 5,621   465.248     7.6%   same
other buffers and inverters  13,139  889.132     14.6%  same
tie cells                    374     16.359      0.3%   same
total                        43,978  6,107.985          6,107.985
taps (not counted)           2,944   85.847             2,939, 85.701
fill (not counted)           19,261  396.503            18,925, 390.117
decaps (not counted)         52,148  13,579.316         51,152, 13,310.111
===========================  ======  ==========  =====  ================

The clock tree is the trunk (``clk_*_buffer`` and ``clk_slice_delay_*``) and the tree builder's
``clkbuf_*`` cells. The other buffers and inverters number 13,139, above 13,000:

================  ======  =========  ===========  ===========  ==========  ===========  ==========
Placed by (name)  cells   inverters  east region  row channel  near pins   net span     fanout
                                                               (10 um)     (median um)  (median)
================  ======  =========  ===========  ===========  ==========  ===========  ==========
synthesis         6,925   6,917      5,207        1,714        316         1.7          3
``rebuffer*``     3,110   1,161      1,055        2,012        68          44.1         2
``load_slew*``    2,292   0          1,107        1,181        26          53.2         2
``input*``        444     0          223          206          277         4.6          1
``output*``       308     0          282          7            138         40.3         1
``remap*``        60      60         46           14           1           1.7          1
================  ======  =========  ===========  ===========  ==========  ===========  ==========

Half of them keep the netlist's names and are its own inverters, placed with the logic. The rest are repair cells:
``rebuffer*`` from setup repair and ``load_slew*`` from the slew and load repair, both on long
nets (a median span of 44 and 53 um), and 2,012 and 1,181 of them in the row channel, where the
slices' buses cross to the east region. The port buffers stand at the pins. No ``split*`` or
``wire*`` cells are left in the final DEF.

Not run or not checked
----------------------

No sign-off was run, and the figures on extracted wires come from the flow's own extraction, not
the sign-off's. The slice's estimates were not compared with its extracted wires. The replay ran
on four threads where the release's top stages ran on six; its setup moves and hold figures match
the release log as given above, but its saved global-route database, routed again after the setup
repair, reads hold a few ps differently (median -1.4 ps), and a hold repair run on that database
by hand added 4,893 cells, not 4,067. The area by kind uses LEF sizes; the Liberty areas agree but
for the clock gates (5.865 against 5.861 um2).
