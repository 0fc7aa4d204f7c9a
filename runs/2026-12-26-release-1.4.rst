=====================================================================
Release 1.4: busy bins, timed scan enable, restored coalescer checks
=====================================================================

Release 1.3 was read against the requirements after it shipped. The metal-only change fell short
of the throughput goal with eight shaders, a slice still retired fewer than one candidate a
cycle, ``scan_en`` was timed in neither mode, and two coalescer assertions had been deleted rather
than qualified. The locked testbench gained the eight-shader run and counts the slice figure in
candidates. Release 1.4 mends what it can in one layout round. The slice, the base top and the
narrow outline are laid out exactly as in release 1.3; only the metal-only change and the shift
constraints differ.

Eight shaders at hau_top_metal
==============================

The run ``+test=eight_shaders`` spreads the any-hits over eight shader records, one per bin, at
about half a beat a cycle. With the idle timeout every entry reloads its bin's timer, so no bin
closes on its timer and all eight stay open. When a bin fills, its shader finds no bin for the 33
cycles of the drain, ``close_oldest`` is held off while that bin launches, and the waiting any-hit
holds up its slice, whose body queue then stops the intake. A probe in the RTL counted heads of the
coalescer's slice buffers that waited for a bin in 225 to 615 of about 2,800 cycles per slice.

Each attempt was simulated on the patched RTL, seeds 1 to 3 first and then more. The locked anyhit
run fixes what a ninth shader does with eight bins open: the oldest closes when it arrives, and not
before. Candidates per 1,000 cycles:

================================================================  ====================  ===========
Attempt                                                           Seeds 1, 2, 3         Locked runs
================================================================  ====================  ===========
idle timeout alone (release 1.3)                                  1,821  1,797  1,911   pass
round-robin pointer moved past a waiting slice                    1,922  1,866  1,921   pass
the same, and a bin released at its last read                     1,949  1,895  1,899   pass
a bin kept free: close the oldest while at most one is free       1,991  1,990  1,992   anyhit fails
close the oldest too when a bin fills with none free              1,887  1,851  1,846   pass
busy bins: close the oldest when all eight are open and busy      1,991  1,973  1,989   pass
================================================================  ====================  ===========

Keeping a bin free breaks the locked ninth-shader cases, and everything that only shortens the
wait left seed 2 near 1,900. The busy bins keep the ninth-shader behaviour for bins that hold only
their first entry and close bins of a steady stream before they fill (6 full closures against 15
at seed 1). Over seeds 1 to 10 they give 1,991, 1,973, 1,989, 1,986, 1,974, 1,988, 1,955, 1,965,
1,975 and 1,975. Moving the round-robin pointer past a waiting slice as well raised the lowest of
seven seeds from 1,955 to 1,978, but its ECO loaded the slice selection nets on the bins' critical
paths (below), so it is not in the change. Clearing every flag at each closure did no better. Three directed cases in
``+test=idle`` check the rule; each fails on the frozen RTL, and two mutants of the patched RTL
(close whenever all eight are open, busy or not; never clear the flag) fail them too.

The ECO
-------

Each bin's flag is a spare flop of a nearby cluster, with an AOI21 of its output and the write
decode and a NAND2 clear of the allocate net's complement and the core reset. A tree of spare gates
ANDs the flags with the open decodes and an OR2 takes the close net over from its AND3, so that its
eight loads keep their wires. The nets were found by random simulation of the narrow netlist
against a model of the coalescer's RTL, under several mixes of bin states. The first mix missed two
of them: ``_18883_`` and ``_19011_`` equal the complements of bins 0 and 7's allocate only where few
bins are free, and the proof then found a difference. ``_18882_`` and an XNOR2 of ``_19010_`` serve.
The proof pairs the eight flops with the synthesized ``busy`` registers once the equivalence job
gives them those registers' names (``eco/idle_timeout.registers``).

Setup at SS in the flow after the ECO, on the same narrow database:

=======================================================================  ===========
Mapping                                                                  Worst slack
=======================================================================  ===========
release 1.3's change alone                                               +0.6 ps
busy bins and the pointer, the take of the second any-hit loaded         -5.5 ps
the same, that take through a spare buffer                               -2.8 ps
busy bins alone, flags in the bins' own clusters                         -1.4 ps
flags of bins 0 and 3 moved off bin 1's expiry clusters                  -0.9 ps
the close net taken over at its driver                                   -0.7 ps
bin 1's expiry as NAND2 and NOR2 instead of two AND2 (released)          +3.7 ps
=======================================================================  ===========

The worst path is bin 1's expiry throughout. Each change of the new nets moved the router's
solution by 1 to 2 ps on it, until the two AND2 stages after the late write decode became single
stages.

Masks
-----

A net that gains a pin is routed again on M2 to M4 alone, so an existing net with wires above M4
loses them when the change taps it. The first mapping tapped the allocate and open decodes where
they come from synthesis, and 21 nets changed from V4 up (the frozen check on the working build),
12 of them nets that only gained a pin. Taking for each function a net without wires above M4
(the layout buffers net5730 to net5734, net8805 for the reset's complement, bin 1's state bits,
an XNOR2 where only the other polarity has one) leaves 12, counted by comparing each net's wires
and vias above M4 with the narrow outline's:

=========================================================  ============
Nets changed from V4 up                                    Nets
=========================================================  ============
release 1.3's change alone, on this narrow database        9
busy bins, synthesized taps (sign-off's frozen check)      21
busy bins, taps without upper wires (released)             12
=========================================================  ============

The three beyond release 1.3's nine are the close net ``_29892_``, which the OR takes over from its
AND3 and which is routed again on M2 to M4, and two nets that the router moved while it fitted the
new wires: a via of the gated clock net ``clk_gates_buffer_out`` shifted by 48 nm at (354.3, 121.1)
um with an M6 piece, and a new M4 to M5 via on ``net4542``.

The slice's retirement rate
===========================

The locked burst now counts candidate retirements alone: 957 per 1,000 cycles on rays of 24, where
a slice retires L candidates in L + 1 cycles because a ray's result takes a cycle of its own. A
second lane for the results beside the slots was built and laid out in a build of its own. It
reached 1,000, with setup at SS of +43.5 ps and hold at FF of +3.4 ps (against +29.8 and +6.7 ps
for the same build of the released RTL at four routing threads), but the slice's synthesized area
rose from 6,023 to 6,141 um2, which at 52% utilization makes the die 14,809 um2 against the goal
of 14,500, and the locked merger run failed ("tag 26 was not reused within 600 cycles"), because
faster retirement leaves fewer tags in use and the merger hands out the lowest free tag. The
released RTL fails that run on seeds 2 and 3 too, so the run's test is thin there; its seed 1
passes on the released RTL and fails on the second lane. The lane is not in the design, and the
figure stands in the pending list with its cause.

scan_en in the shift mode
=========================

Both shift SDCs held ``scan_en`` at 1 by case analysis, so no path to an ``SE`` pin was timed. They
now time it as data from the port budget, after the mean clock arrival (4,000 ps at the top,
7,000 ps at the slice). The divider's gate passes ``clk_scan`` to the 102 AXI registers either way.
The slice's timing view keeps the functional constraints and has no arc from ``scan_en``, so the
top's sign-off times the enable to the top's own 6,809 ``SE`` pins, and the flat check times all
50,453, slices included. Flat timing of the release layouts (``make check-flat``):

====================  =========  =========  ===================  ====================
Outline               SS setup   FF hold    latest after pin SS  earliest after pin FF
====================  =========  =========  ===================  ====================
hau_top               +3,941.7   +86.1      1,903.8              139.7
hau_top_narrow        +3,941.7   +87.1      1,903.8              139.7
hau_top_metal         +3,942.2   +86.3      1,903.8              139.7
====================  =========  =========  ===================  ====================

The bad input of the flat check gives ``scan_en`` a whole shift cycle of input delay and is refused
with -2,058.3 ps of setup. The top's flow still leaves the enable's hold to sign-off: its own
repair against the whole tree latency had cost about 500 buffers, while from the mean arrival the
buffered tree alone gives +84.9 ps at FF.

The coalescer's assertions
==========================

``bin_no_overrun`` and ``read_write_apart`` are back, armed by a ``reset_seen`` flag with a start
value, which synthesis drops with them. As a ``disable iff`` they still fired in the resets run from
a random start: a disable reads the values after the clock edge, when the first reset has just
cleared the state that the check sampled before it. As a sampled antecedent they hold in that run
from five random starts. Each fires on a bad RTL: a bin that closes full at 33 entries trips the
overrun check in the anyhit run, and a bin released at its second read trips the same-row check in
the eight-shader run.

Sign-off
========

Two release runs were made, each ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an
empty build folder. ``--record`` wrote each level's figures into the clone's ``runs/signoff.csv``,
which is committed, so each run's own record check reads N/A.

First run: 6115043
------------------

The first ran from 20:03 UTC on 2026-12-26.

==================  ===========  ==========================================================
Level               Verdict      Open or failed
==================  ===========  ==========================================================
hau_slice           PASS         27 passed
hau_top             OPEN         28 passed; goals: slice 957 against 990 (pending)
hau_top_narrow      OPEN         29 passed; goals: the same
hau_top_metal       FAIL         27 passed; frozen: 12 nets from V4 up (pending); goals: slice
==================  ===========  ==========================================================

The slice, the base top and the narrow outline read as in release 1.3 in every layout figure
(setup +38.8, +55.7 and +57.7 ps at SS, hold +6.2, +7.6 and +7.6 ps at FF, power 22.73, 117.41
and 117.40 mW, wire length and area equal). What moved are the bench figures (the eight-shader
run, and the slice figure in candidates), and in the shift mode one exception fewer and more timed
endpoints (slice 44,596 to 55,507, top 30,914 to 37,783), the ``SE`` pins that ``scan_en`` now
reaches. Lines from the reports::

    hold/func/FF 0.007641 ns (at least 0), u_intake.port_hit[0]$_SDFFE_PP0P_/QN to u_intake.bus0_data[6]$_DFFE_PP_/SI
    setup_slack_shift_SS_ns 4.646549 (hau_top), 2.182566 (hau_slice)
    bench_eight_shader_candidates_per_1000_cycles 1991 (at least 1950)
    bench_slice_candidates_per_1000_cycles 957 (at least 990), pending
    equivalence-top: 2,524 of 2,524 compare points decided; equivalence-narrow: EQUIVALENT


At ``hau_top_metal`` the sign-off reads setup +25.8 ps at SS, hold +7.6 ps at FF, power 117.37 mW and
IR 0.76%. It fails the slew check at SS on nine pins of the core reset net ``_09836_``, the
worst the spare NAND2 inputs of bins 6 and 7 at 330 ps against 250 ps: the change loads that
net's INVx1 with six more inputs spread over the clusters. After the run the change takes the reset from the
buffered nets beside the bins (net6064, net6065). On that layout ``signoff run --only
electrical,frozen`` passes the slew check (19 of 21 items, the other two the pending rows that then
had nothing under them and were removed), the frozen check counts 11 nets, the proof gives 2,524
of 2,524 and the flow reads +3.5 ps of setup at SS.

In the first run the frozen check found 12 nets changed on V4 and M5 and two (``_18924_`` and
``clk_gates_buffer_out``) on V5 to M7, and the bench passed every run, the eight-shader run at
1,991. The run's last steps (the metal proof, the pin comparison and the own checks) were stopped
with the session and were run on the same layouts in the working checkout instead, where they
passed.

Second run: 5d34df7
-------------------

The second release run was of 5d34df7, whose design files are those of 025c485, from 01:19 UTC on
2026-12-27. ``make signoff`` returned 0 after 19,530 s and ``make handoff`` after 172 s.

==================  ===========  ==========================================================
Level               Verdict      Open
==================  ===========  ==========================================================
hau_slice           PASS         27 passed
hau_top             OPEN         28 passed; goals: slice 957 against 990 (pending)
hau_top_narrow      OPEN         29 passed; goals: the same
hau_top_metal       OPEN         28 passed; frozen: 11 nets from V4 up (pending); goals: slice
==================  ===========  ==========================================================

The slice, the base top and the narrow outline read as in the first run in every figure. At
``hau_top_metal`` the electrical check passes its 19 items, setup at SS is +26.6 ps, hold at FF
+7.6 ps, power 117.37 mW, IR 0.76% (5.31 mV) on VDD, and wire length 621,153 um with 183 nets
routed again. The frozen check lists ``_18881_``, ``_18924_``, ``_18939_``, ``_18940_``,
``_18996_`` and six more on V4 and M5, and ``_18924_`` and ``clk_gates_buffer_out`` on V5 to M7;
``net4542`` no longer changes (11 nets, counted again by comparing each net's wires and vias above M4
with the narrow outline's). In the same run the metal proof decided 2,524 of 2,524 points, the
pin comparison passed, and every own check passed; the flat check reads +3.5 ps of setup at SS and
+6.7 ps of hold at FF at ``hau_top_metal``, and ``scan_en`` reaches its latest ``SE`` pin 1,903.8 ps
after the port at SS with +87.2 ps of hold at FF. ``signoff run --only lock`` passed at all four
levels in the working checkout at 5d34df7. Lines from the metal level's report::

    SIGNOFF OPEN hau_top_metal (not signed off): 28 passed; open: frozen, goals
    PASS  electrical   19 of 19 items passed
    setup_slack_func_SS_ns 0.026581, hold_slack_func_FF_ns 0.007641
    fail layer/V5: 2 changes: _18924_ (VIA56 gone from 313.548 70.544), clk_gates_buffer_out (VIA56 new at 354.252 121.04)
    2,524 of 2,524 compare points decided (295 outputs, 2,052 box pins, 177 register inputs), 6,787 registers a side

Before and after
================

==========================================  =====================  =====================
Figure                                      Release 1.3            Release 1.4
==========================================  =====================  =====================
eight-shader run at hau_top_metal           1,821                  1,991
eight-shader run at hau_top, narrow         1,991                  1,991
one slice, candidates per 1,000 cycles      957 (shown as 1,000)   957, pending
scan_en paths timed                         none                   50,453 SE pins (flat)
coalescer assertion kinds                   1                      3
spares used at hau_top_metal                41                     89
nets changed from V4 up at hau_top_metal    9                      11
flat setup at SS, hau_top_metal             +0.6 ps                +3.5 ps
==========================================  =====================  =====================

Not run or not done: the top's sign-off does not time ``scan_en`` into the slices (their timing
view has no arc from it); the second result lane is kept only as this record's description; the
locked merger run's seeds 2 and 3 fail on the released RTL and are not in the bench. Local CI
(``.ci/run`` in a fresh clone with an empty environment and home) passed at 2876a14 in 1,603 s and
at 5d34df7 in 1,772 s.
