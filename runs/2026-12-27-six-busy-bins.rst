==========================================================
hau_top_metal: six busy bins close the oldest open bin
==========================================================

The locked eight-shader run now keeps its stimulus for twenty consecutive windows of 2,000 cycles
after the first 500 and reports the lowest window. On release 1.4's RTL of ``hau_top_metal`` it
fell below the goal of 1,950, so the busy bins' rule of the metal-only change was changed and the
level built again by its ECO. The slice, the base top and the narrow outline keep release 1.4's
layouts.

The twenty windows
==================

Lowest window of ``+test=eight_shaders`` in candidates per 1,000 cycles, from the simulator, one
run per seed (``poppy sim``, the locked testbench with the metal level's testbench patch):

==============================================================  ==============  ================
RTL                                                             Seed 1          Seeds 1 to 40
==============================================================  ==============  ================
``hau_top``, ``hau_top_narrow`` (timeout from the first entry)  1,986           1,982 to 1,989
``hau_top_metal`` of release 1.4 (all eight open and busy)      1,918           1,855 to 1,944
``hau_top_metal`` now (six open and busy)                       1,985           1,978 to 1,990
==============================================================  ==============  ================

A probe bound into the coalescer counted, over the 40,000 measured cycles of seed 1, the cycles in
which a slice buffer's head waited with no open bin of its shader and no bin free, and the mean
number of bins in each state:

=======================================  ============  ========  ========  ============  ===========
RTL                                      Waiting       Open      Free      Batches       Mean beats
=======================================  ============  ========  ========  ============  ===========
first-entry timeout                      2,275 (5.7%)  5.91      1.16      3,696         5.5
release 1.4, all eight open and busy     10,396 (26%)  7.01      0.26      1,317         15.4
six open and busy                        3,531 (8.8%)  6.42      0.84      2,697         7.6
=======================================  ============  ========  ========  ============  ===========

Every wait fell in a cycle in which a bin was closed or launching. With release 1.4's rule the
eight bins stayed in use: a bin just allocated is not busy, so after each closure the rule waited
until the closed bin's shader had written its new bin twice, and each closure, by the rule or
because a bin filled (84 full batches at seed 1), left that shader without a bin until the old one
drained, while its any-hit held up its slice.

Rules simulated
===============

Each rule replaced the busy close of release 1.4's patch in a copy of the patched RTL (oldest open
bin as the victim unless stated). "Busy" counts open bins that are busy; "free" counts free bins;
every rule also needs no bin closed or launching unless stated. Lowest window:

=====================================================================  ========  ==============  ============
Rule                                                                   Seeds     Lowest window   Locked runs
=====================================================================  ========  ==============  ============
all open bins busy, at most one free                                   1 to 12   1,958 to 1,982  not run
all open bins busy, at most two free                                   1 to 7    1,930 to 1,975  not run
all open bins busy, any number free                                    1 to 7    1,951 to 1,978  not run
no bin free, all open bins busy, one bin may be launching              1 to 7    1,897 to 1,947  not run
at least seven open, all busy, one may be launching                    1 to 7    1,948 to 1,968  not run
at least six open, all busy, others may be closed or launching         1 to 7    1,950 to 1,974  not run
all eight open and busy, least recently written bin as victim          1 to 7    1,871 to 1,913  not run
all open busy, at most one free, least recently written as victim      1 to 7    1,898 to 1,951  not run
the oldest bin busy, no bin free                                       1 to 12   1,895 to 1,969  not run
the oldest bin busy, at most one free                                  1 to 12   1,983 to 1,990  anyhit fails
the oldest bin busy, any number free                                   1 to 12   1,985 to 1,989  idle fails
at most one open bin not busy, at most one free                        1 to 12   1,970 to 1,988  not run
at most one open bin not busy, at most two free                        1 to 12   1,986 to 1,988  pass
at most two open bins not busy, at most two free                       1 to 12   1,982 to 1,989  not run
at least seven open and busy                                           1 to 12   1,952 to 1,987  not run
at least six open and busy (taken)                                     1 to 40   1,978 to 1,990  pass
at least five open and busy                                            1 to 40   1,981 to 1,990  not run
=====================================================================  ========  ==============  ============

"Locked runs" is every run of the top's design file; the idle cases of release 1.4's testbench
patch encode the old rule and fail on any new one, so they are left out of that column. A rule
that needs only the oldest bin busy closes a filling bin beside bins with one entry each: with at
most one bin free it fails the locked ninth-shader case at oldest bins 6 and 7, and with any number
free a single stream's bin closes at its second entry (the idle run's "every 40 cycles" case gives
batches of 2). Rules that need every open bin busy wait while a new bin has its first entry only.
Counting busy open bins does neither. At least six keeps a mean batch of 7.6 beats at seed 1,
against 5.9 at five and 5.5 with the first-entry timeout. The rule with two counts (at most one
open bin not busy and at most two free) reads slightly higher but needs both counts in spare gates.

Directed cases
==============

The testbench patch's three busy cases follow the rule. BIN_TIMEOUT is out of reach, shader F0 + n
goes through slice n mod 4, and each entry is returned tens of cycles after the one before:

- six busy bins close the oldest without a ninth shader: eight first entries, second entries for
  five shaders give no batch in 300 cycles, the sixth closes F0 with 2 beats, and five busy bins
  left open give none in 300 cycles;
- a bin stays busy until it is allocated again: F8 takes the freed bin 0 with one entry and no bin
  closes in 300 cycles; its second entry closes F1;
- six busy bins close the oldest while a bin is free: F6's second entry closes F2 with bin 1 free;
  coalescing is then cleared and the six open bins launch as they stand.

The idle run fails on release 1.4's RTL (no batch after the sixth busy entry), on a bad RTL with
the count at five (F0 closes after five) and at seven (no batch), and on one whose busy flag the
allocation does not clear (bins with a single entry close). Every run of the top's design file and
``+test=idle`` pass on the patched RTL in the simulator.

The ECO
=======

The eight-input AND of release 1.4 gives way to a count of at least six of the eight busy-and-open
signals, which the per-bin gates already make (bins 1 and 5 in complement). The pairs A (bins 0 and
3), B (2 and 4), C (6 and 7) and D (1 and 5) each give a flag that neither bin is missing. At least
six of eight holds when at most one pair misses a bin, or when at most two miss one and no pair
misses both:

===============================  ===========================================  =============================
Term                             Gates                                        Clusters
===============================  ===========================================  =============================
pair flags                       AND2 x3, OAI21 as NOR2                       c016, c041, c048, c042
pairs missing: some, both        NAND2 x2, NOR2 x2                            c016, c044, c043
at most one pair missing         OR2, AOI21                                   c013
at most two pairs missing        AND2, AOI21                                  c044, c016
no pair missing both             XNOR2 x2 (OR of A), OAI21 x2, NAND2, NOR2    c016, c042, c013
close                            AND2, OAI21 with the launch-pending          c013, c044, c016
                                 complement ``_29891_``, INV, the OR2 that
                                 drives ``_29892_``
===============================  ===========================================  =============================

Cluster c013 (318.2, 46.4 um) gives the OR2, AOI21, NAND2, OAI21 and NOR2 that the bins' clusters
have no more of. ``_29891_`` has no wire above M4. The gates were checked against
``cw | (L & count >= 6)`` over all 1,024 input combinations before the run.

Flow after the ECO on the narrow outline's database (562 pins connected again, 157 nets routed
again on M2 to M4):

==========================================================  ===========  ===========  ===============
Mapping                                                     Setup SS     Hold FF      Nets from V4 up
==========================================================  ===========  ===========  ===============
release 1.4 (all eight busy)                                +3.5 ps      +7.6 ps      11
six busy, OR of pair A from the OR2 of cluster c029          +0.9 ps      +7.6 ps      12
six busy, OR of pair A from two XNOR2 at the pair (taken)   +2.6 ps      +7.6 ps      12
the same, with the AND2 of "at most two" in c047             +1.7 ps      +7.6 ps      15
==========================================================  ===========  ===========  ===============

The worst path is bin 7's expiry, as in release 1.4 (write decode ``_25153_`` through
``spare_c045_or20`` and ``spare_c048_nor20``); the new nets beside it moved that decode's route by
about 2 um. The close net's input from the count arrives at 1,080.0 ps at SS, beside 1,071.9 ps
from the waiting shader's AND3, with +224.6 ps at the state registers.

Nets changed from V4 up against the narrow outline: release 1.4's 11 and ``net4542``, which the
router lifts by a 0.5 um M5 jog beside cluster c044 while it fits the new wires (release 1.4's
working build had the same net among its 12). The OR2 of cluster c029 moved ``_09278_`` instead.
Holding the nets with upper wires as dont_touch, or routing them first, while the router fitted the
new wires, left the same 12: the router moves them either way, so neither is in the flow.

Sign-off
========

All runs in the working checkout at commit bb17706, whose design files are those of 0d7fcb8, with
four threads and one whole sign-off at a time. The build kept the layouts of release 1.4 for the
slice, the base top and the narrow outline (``make`` redid only the metal level's design file,
patched synthesis, ECO and final steps, 1 min 54 s).

- ``signoff run signoff/hau_top_metal.toml --record`` from 13:09 to 14:28 UTC: SIGNOFF OPEN, 29
  passed, open only on the pending rows: ``frozen`` (layers V4 to M7, 12 nets) and ``goals``
  (``bench_slice_candidates_per_1000_cycles``, 957). The eight-shader goal reads 1,985 and
  passes. Setup +25.055 ps at SS (release 1.4: +26.581) on bin 7's expiry from
  ``u_coalescer.head_shader[4]``, hold +7.641 ps at FF, worst data transition 235.3 ps, power
  117.39 mW on the workload at TT with each slice at 22.73 mW, static IR 0.759% on VDD and 0.702% on
  VSS, port skew 16.3 ps at SS. Mutant survivors 21 and 103, as before. ``runs/signoff.csv`` is
  written from this run.
- A first whole run from 10:59 to 12:23 UTC failed ``levels`` (no whole run of ``hau_slice`` had
  judged its GDS in this build, so the power also left the slices out, 26.49 mW) and ``goals``
  (the eight-shader row was still pending while the goal passed). The pending row was taken out,
  ``hau_slice`` was run whole, and the level was run again.
- ``signoff run signoff/hau_slice.toml`` from 12:32 to 13:09 UTC: SIGNOFF PASS, 29 passed,
  ``record`` 17 of 17 against release 1.4's figures.
- ``signoff run signoff/hau_top.toml --only lock,design,bench,goals`` and
  ``signoff run signoff/hau_top_narrow.toml --only lock,design,bench``: lock, design and the 14
  bench runs pass at both levels with the new testbench, eight-shader lowest window 1,986; at
  ``hau_top`` the goals check could judge only the bench figures (the rest had no run), and the
  eight-shader goal passes. These levels were not run whole again.
- ``make equivalence-metal``: EQUIVALENT, 2,524 of 2,524 compare points (295 outputs, 2,052 box
  pins, 177 register inputs), with the eight busy flops renamed to the synthesized ``busy``
  registers.
- ``make check-pins``: the metal-only change keeps every pin of the narrow outline.
- ``make check-own`` on these layouts (2 min 46 s), failed on one item that it could not judge:
  reset (RTL and every netlist), launcher reset, SLVT (0.54%), scan (6 and 28 chains), flat
  timing (``hau_top_metal`` +2.6 ps setup and +24.8 ps hold at SS, +6.7 ps hold at FF; ``scan_en``
  1,903.8 ps after the pin at worst at SS, +87.1 ps hold at FF), clock groups, floorplan and spare
  cells passed. The IR split passed for ``hau_top_metal`` (1.072% on VDD, 1.008% on VSS with the
  slice) and failed for ``hau_top`` and ``hau_top_narrow``, whose whole sign-off reports it reads
  do not exist in this build, since those levels were not run whole here. Release 1.4's run passed
  it on the same two layouts.
- ``make spare-cells``: ``hau_top_metal`` uses 103 spares in 12 clusters (190 inputs retied), with
  37 of 49 clusters still full; the other levels are unchanged.
- Local CI (``.ci/run`` in a fresh clone of 843345f, with an empty environment and HOME) passed
  in 1,486 s.
