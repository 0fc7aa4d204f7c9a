================================
Top routing and first sign-off
================================

The top was placed again on the routed slice's views, with the grid of the channel record. Its
first global route on that placement overflowed by 89,382 tracks: the router's crosstalk repair,
which no limit asks for, had put 20,874 buffers on the nets into and over the slices. With that
repair off from the tap stage on, the placement kept 751 buffers instead of 2,771 and the global
route ended at 15 tracks over the adjusted capacity, all on edges with free tracks.

Detailed routing first left about 1,150 markers at the bin register files, where M5 vias to the
pins landed their M4 ends on the files' own supply rails. An M5 obstruction over each file's pin
column and a keep-out in front of its pins took that to zero. The hold repair of ``scan_en``
added about 500 buffers and still missed by 130 ps, although sign-off times ``scan_en`` in neither
mode, so the flow's repair now treats its hold as false.

The trunk feeds each slice's clock pin through six more buffers (about 110 ps), because the top's
own tree read 415 to 430 ps on placement estimates but 460 to 540 ps on global routes, and the
slices had to move later to stay within 100 ps of it.

=======================================  ==========================  ==========================
figure                                   slow corner                 fast corner
=======================================  ==========================  ==========================
setup, clk_core                          +70.9 ps                    -
hold, clk_core                           +25.4 ps                    +9.3 ps
hold, clk_axi                            +45.8 ps                    +13.7 ps
slice registers (pin plus view)          449 to 466 ps               273 to 290 ps
top registers                            408 to 471 ps               243 to 304 ps
spread across slices and top             62.9 ps                     60.4 ps
clk_axi insertion                        527 to 529 ps               309 to 311 ps
=======================================  ==========================  ==========================

Those figures are from the flow's report of the extracted layout. The full sign-off then gave:

.. code-block:: text

   SIGNOFF FAIL hau_top: 24 passed; failed: structure, ir, drc, slack, levels, record
   setup_slack_ns 0.061  hold_slack_ns -0.035  power_mw 188.1  ir_drop_pct 4.68
   clock_latency_ns 0.533  clock_skew_ns 0.120 (the top's own registers)

The hold miss is in the shift mode only, from the AXI inputs to the AXI registers, which sit
about 100 ps behind the mean core clock past the divider's gate. IR drop is 4.7% against the
top's 2%, worst inside the slices and at the bin register files. DRC finds M6 width and V7
enclosure markers at the stacked supply vias over the slices. Each stands in ``signoff/pending``
with its cause. Routing, LVS, equivalence, the RTL match, gate-level runs, coverage (99.0% of
lines, 99.0% of branches), mutants, electrical, clocks and functional timing passed.

The sign-off command's ``clock_skew_ns`` counts only the top's own registers and reads 120 ps,
where the flow's report, which includes the slices through their views, reads 63 ps. The
requirement's 100 ps across slices and top needs the flat timing script, which is not written yet.
