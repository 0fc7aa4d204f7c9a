===============
Design review
===============

The plan was reviewed against the requirements before any design work, by working concrete cases
through it and recomputing its budgets. Findings R1 to R9 come from that review, and C1 to C5 from a
second review of the settled interface. The fixes are in the plan and the interface document. Tests
are named as the testbench names its runs (``+test=NAME``) and the directed cases that each run
prints. The status column gives the result of the bench in the sign-off command's bench check,
which CI runs on every commit, and of the layout runs named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Tag 0 is pending for key K1 when the core reset comes, and the memory side holds its return.
       After the reset tag 0 is allocated for K2, the held return arrives, and K2's candidates
       retire against K1's block. A duplicate return after a free and reuse does the same.
     - high
     - Returns echo the key. A return is accepted only when its tag is pending and its key matches,
       otherwise it is dropped and counted as stray.
     - ``+test=merger``: "R1 stale returns held across a core reset and released into reused tags", "R1 duplicate returns and returns with a wrong key"; ``+test=model``: F1, F5
     - passes
   * - R2
     - ``clk_axi`` had no phase reference, so a master on the other phase loses half an AXI cycle
       while static timing passes. Resetting the divider stops or shifts ``clk_axi`` in mid-traffic,
       and an unreset divider is unknown in four-state simulation.
     - high
     - ``axi_phase``, registered at its pin, drives the divider's gate. The divider has no reset and
       the constraints state the phase.
     - ``+test=resets`` (each reset alone, together, at minimum length, in each cycle of an AXI transfer), ``+test=axi``: "case 1"; AXI port budgets in the constraints
     - passes; the AXI ports pass sign-off timing in both modes at every corner
   * - R3
     - Bins holding 4 and 6 entries both write their next entry to pair 0, which has one write port,
       and one entry is lost. Two writers into a bin holding 31 entries take positions 31 and 32,
       and 32 overwrites another bin.
     - high
     - The second any-hit of a cycle is taken only when it writes the other pair and stays inside
       its bin, otherwise it waits a cycle. An assertion in the coalescer checks the pair.
     - ``+test=anyhit``: "R3 any-hits from every slice into two shaders, bins filling to 32", whose scoreboard catches a lost or overwritten any-hit; the coalescer assertion ``pair_single_write``
     - passes
   * - R4
     - Two rays with equal ray[6:0] share one context, and the end of one orphans the other's slot,
       whose tag never frees. After 32 such leaks the merger has no tag left. With
       ``RAYS_PER_SLICE`` of 28, ray 0x7C has no context at all.
     - high
     - A context is owned by one ray tag until its result leaves. Beats of another tag are dropped,
       counted and reported as retired. Out-of-range contexts are dropped at intake before any
       lookup.
     - ``+test=slice``: "R4 second ray on a live context", "R4 context outside RAYS_PER_SLICE", "R4 end advances the context"
     - passes
   * - R5
     - An allocation clear and the reused tag's assignment travelled different paths of unequal
       depth. With the clear one cycle late, a slot on reused tag 7 finds the old arrived bit and
       retires against the previous key's block.
     - high
     - One ordered slice link carries assignments, clears and the block, applied in that order.
     - ``+test=merger``: "R5 tag reuse at the shortest return latency"; the pipeline model (``make model``)
     - passes
   * - R6
     - With a bare end beat per ray, the ports carry at most 2,000 N / (N + 1) candidates per 1,000
       cycles for rays of N candidates, so 1,950 needs 39 candidates per ray.
     - high
     - ``end`` may be set on a candidate. The workload closes each ray on its last candidate.
     - ``+test=workload`` and its figure ``candidates_per_1000_cycles`` (goal at least 1,950)
     - passes, 1,994
   * - R7
     - A bare end beat on port 0 and a candidate of its ray on port 1 arrive together. The end goes
       first, the result leaves without the hit, and the candidate opens a wrong ray.
     - medium
     - A bare end beat is placed after a same-cycle candidate of its ray.
     - ``+test=slice``: "R7 bare end on port 0 with a candidate of its ray on port 1"
     - passes
   * - R8
     - A fixed-latency line, four slice queues and the skids came to about 4,400 flops, about
       3,200 um2 at 60% density, in a channel of 3,216 um2 that also holds the fork and the pin
       escape.
     - medium
     - The body and tag queues moved into the slices. Only the skids, the buses, the fork and the
       branch registers stay in the channel.
     - the top's placement, its channel report and congestion map (``make channel-top``,
       runs/2026-12-24-second-pass)
     - closed: channel 39.8% full; global route 13 tracks over the adjusted capacity on 13 edges,
       all with free tracks; detailed routing clean
   * - R9
     - The any-hit port registers cannot sit both next to their pins and outside the strip that the
       late change removes.
     - low
     - They sit just west of the strip, and only buffers cross it (about 40 um against the 550 ps
       budget).
     - the floorplan check (``make check-floorplan``), and the pin comparison of the late change
     - floorplan check passes on the placed top; the pin comparison belongs to the late change and
       is not built yet
   * - C1
     - With the registered ``axi_phase`` used directly as the gate enable, the gate passes the edges
       one core cycle after the master's. AXI outputs then leave 1.25 ns late and miss the master's
       budget, while the constraints claim the master's phase.
     - high
     - The gate enable is the inverse of the registered ``axi_phase``, so ``clk_axi`` rises on the
       master's edges.
     - ``+test=axi``: "case 1: AXI phase, writes read back at the master's edges"
     - passes
   * - C2
     - With merging disabled, two lookups of key K allocate tags 4 and 5. Merging is then enabled,
       or an AXI reset restores it, and the next lookup of K matches both pending entries.
     - high
     - Each entry has a mergeable bit, set at allocation only while merging is enabled. A lookup
       merges only into a mergeable pending entry, of which there is at most one per key.
     - ``+test=merger``: "case 2: merging turned on during traffic", "case 2: AXI reset alone with duplicate keys pending"; ``+test=model``: F3
     - passes
   * - C3
     - A ray's result leaves while one of its any-hits waits in a bin for its timeout. The consumer
       reuses the ray number, and the late any-hit is taken as the new ray's.
     - high
     - ``chit_anyhits`` gives the ray's any-hit count modulo 512. The consumer reuses a ray number
       only after that many any-hits.
     - ``+test=anyhit``: "case 3: result leaves while its any-hits wait in a bin", "case 3: result leaves while ahit_ready is held low", "chit_anyhits counts modulo 512"
     - passes
   * - C4
     - An end-flagged candidate of a ray on port 0 and another candidate of the ray on port 1 arrive
       together. Port 0 goes first and closes the ray, and the port 1 candidate lands on a closing
       context.
     - medium
     - A beat with ``end`` is placed after a same-cycle beat of its ray without ``end``. When both
       carry ``end``, port 0 goes first and the second is dropped.
     - ``+test=slice``: "case 4: end-flagged candidate on port 0 with a candidate of its ray on port 1", "both beats of one ray with end in one cycle"
     - passes
   * - C5
     - Every candidate on tag 9 is dropped by the ownership rule while its request waits with
       ``opreq_ready`` low. The count reaches zero, the entry frees, and tag 9 is requested again
       for another key while the first request is still outstanding.
     - high
     - An entry is freed only when its count is zero and its return has been accepted.
     - ``+test=slice``: "case 5: ownership drops with opreq_ready low and delayed returns"; ``+test=model``: F2; the message model
     - passes

The review also recomputed the field widths and capacities, the SRAM area per slice, the slice and
die estimates, the six-cycle return path, the one-cycle distance loop (about 700 ps against
1,130 ps), the merger's occupancy (about 18 of 32 tags in the workload), the pin counts of every
edge and the slices' share of the IR drop, and found them sound. Its clock insertion estimate to the
farthest top register, 460 to 540 ps against 595 ps, leaves a thin margin, which the plan notes.

Power review
============

The plan of release 1.1, which gates each register file's clocks by its own enables and derives
the hold margins, was read against the requirements, the project and the libraries before the work
began. Findings P1 to P3 come from that reading. P1 and P2 were serious and each has a run that
shows it closed. The status column names the run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - One gate per macro clock pin leaves a net of one sink, which the tree builder does not build.
       The ``ICGx1`` of ``hau_clock_gate`` drives the 25 fF pin in about 190 ps with a 371 ps edge at
       SS. The pins would land near 628 ps against the 595 ps limit, with at least 125 ps of skew,
       and every macro input would need about 79 ps more hold at FF.
     - high
     - The floorplan hook sizes each register file's gate to ``ICGx8DC_ASAP7_75t_L``, keeps its net
       from the tree builder so that the gate drives the pin itself, and the tree builder taps the
       gate's clock pin earlier by the gate's delay. Each pin's arrival and slew are printed after the
       clock tree, where a slew over the 60 ps bar stops the flow, and again by the flat timing.
     - ``4_cts_clock_pins.txt`` of each level (flow/clock_pins.tcl); ``make check-flat``; the
       sign-off's clock checks
     - closed: in the release 1.1 run the 40 pins arrive at 428.0 to 453.8 ps (top) and 444.3 to
       453.5 ps (slices) at SS inside the sinks' 428.0 to 509.0 ps, with at most 35.2 ps of slew;
       insertion 509.0 ps, skew 81.0 ps; ``make clock-pins-bad`` fails on an ``ICGx1`` gate
   * - P2
     - The top's tree script builds each gated net as a tree of its own below the fixed trunk. The
       AXI divider's tree already lands about 80 ps after the core sinks, and gating the merger's or
       the coalescer's registers the same way would land them about 140 ps apart.
     - high
     - The register files' gates in the top get no tree of their own: each drives its one pin and is
       balanced as a sink of the core tree. No other register of the top is gated in this release.
     - ``4_cts_clock_pins.txt`` of the top; ``make check-flat`` (insertion and skew over slices
       and top, register-file pins included)
     - closed: the top's only gated tree is still the AXI divider's; its register-file pins land
       at 428.0 to 453.8 ps at SS, inside the 100 ps window (skew 81.0 ps in the release 1.1 run)
   * - P3
     - A release run with ``--release`` fails on any open row, so a release that misses a power goal
       cannot end SIGNOFF OPEN on that row alone under it.
     - low
     - A missed goal is released from a run without ``--release``, and the README says so.
     - the release procedure in the README
     - not needed: both goals were met, and release 1.1 ran under ``--release`` with nothing open

Clock tree review
=================

The plan of release 1.2, which rebuilds the top's clock distribution by sink groups and gates the
top's feedback-enable registers, was read against the requirements, the project and the flow before
the work began. Findings C1 to C4 come from that reading. C1 and C2 were serious. The status column
names the run that closes each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Gating the launcher's reset registers. Queue entry 0's gate opens only on a push or a pop, so
       with ``rst_n`` low in mid-traffic and ``ahit_ready`` held low, ``arrive_valid`` clears while
       ``ahit_valid`` and ``queue_last`` stay at 1 through the reset. A stale beat would leave once
       ready rises and could release a freshly reset bin. ``launch_pointer``'s gate opens only on a
       load, so it would stay unknown after reset.
     - serious
     - Registers with a synchronous reset keep their enables in logic (``active``,
       ``launch_pointer``, ``arrive_valid``, ``queue_valid``, ``queue_last``); only the launcher's
       data registers go behind gates.
     - the testbench's mid-traffic reset runs; ``make check-reset`` on the RTL and both routed
       netlists; ``make check-launcher-reset`` (a reset with ``ahit_ready`` held low, and its bad
       input with the flags behind the entry gates)
     - closed: see the release 1.2 record
   * - C2
     - The skids and the intake on separate trunk feeds. The skids sit nearest the root buffer and
       the channel's logic nearest the centre buffer, so their clock paths share only the root. At
       FF about 250 ps of unshared clock costs about 25 ps of derate on every skid to intake hold
       check, back to back with about 40 ps of clock-to-output against 8 + 3 + 25 ps. Padding that
       matches at SS lands about 20 ps early at FF, since a ``BUFx4`` scales by 0.54 from SS to FF
       and the trunk by about 0.61.
     - serious
     - The skids and the intake registers that they load form one group with one root, split only
       at the leaf level. Each boundary's lead is the uncertainty, the margin and the derate on the
       unshared clock (the plan's hold leads). The padding's drift sets both corners' targets.
     - the plan's clock tree section; the flow's group report after the clock tree and
       ``make clock-groups``; hold buffers by stage and endpoint group in the release record
     - closed: see the release 1.2 record
   * - C3
     - The port-hold reference. The flow and the top's sign-off time the inputs from the mean of
       the top's own registers, while ``make check-flat`` uses the mean of all registers, which
       the slices set. With 45% of the top's registers newly gated, where their subtrees land moves
       the top's mean, and skids that look clean in the flat check miss hold in the flow.
     - minor
     - The skids' lead is stated against both means at SS and FF and printed in the group report,
       taken again with the gates in, and the flow repairs the inputs' hold from the earlier mean.
     - the flow's group report; the release 1.2 record
     - closed: see the release 1.2 record
   * - C4
     - Two targets with no check that fails. ``signoff/flat_timing.tcl`` prints no port skew, and
       its skew bar is 100 ps, so 81 ps passes a 60 ps target.
     - minor
     - Port skew is read from the sign-off's report at each corner on both outlines. The flow's
       group report after the clock tree stops above 60 ps, and ``make clock-groups`` fails above
       it on the routed wires. The flat check's bar stays at the requirement's 100 ps.
     - the flow's group report; ``make clock-groups`` and ``make clock-groups-bad``; the sign-off's
       port skew in the release record
     - closed: see the release 1.2 record

Spare cell and metal-only change review
=======================================

The plan of release 1.3, spare cells in every level and one late change made in the metal layers
alone, was read against the requirements, the released project, the sign-off command's notes and
the library before the work began. Findings S1 to S11 come from that reading. The status column
names the run, all of them in the release 1.3 record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Spares named under ``[frozen] except``. A rewiring of spare gates changes no cell's master
       or place, no clock-tree cell, no pin and nothing on M5 and up, so no change carries a
       spare's name, and an entry that matches no change fails the frozen check.
     - serious
     - ``except`` stays empty unless a kept item reports a spare.
     - ``hau_top_metal``'s frozen check in the release run
     - closed: ``except`` is empty and no kept item reports a spare; the check's layer items stay
       open (S12)
   * - S2
     - The metal level inherits ``design = "design.json"`` from the common file, so its rtl check
       would prove the ECO netlist against the first-entry RTL, and its bench, gate-level,
       coverage and mutant checks would run the old tests. An including file cannot set it again.
     - serious
     - ``design`` moves into each level's own file, and ``hau_top_metal`` names a design file that
       make writes from ``eco/`` with the patched RTL and bench.
     - ``hau_top_metal``'s rtl, bench and gate-level checks
     - closed: they run ``+test=idle`` on the patched design
   * - S3
     - Spare scan flops tied off or left off the chains fail the placed check of unclocked
       registers and the scan check.
     - serious
     - Spares go in before the stitch, each flop on the core clock with its scan enable on
       ``scan_en`` and D tied, and the stitch chains it.
     - CI's placement run, ``make check-scan``
     - closed: 22 spare flops in the slice and 29 in the top shift with their chains
   * - S4
     - Only the timer's load condition changed. The expiry still closes an open bin in the cycle
       that it takes an entry, so an entry exactly 64 cycles after the last launches the bin, and
       at BIN_TIMEOUT 0 or 1 a stream of one shader launches in batches of about four.
     - serious
     - The bin closes on its timer only in a cycle with no write into it, with tests for an entry
       exactly BIN_TIMEOUT after the last and for back-to-back streams at 1 and 0.
     - ``+test=idle`` on the patched RTL and the ECO netlist
     - closed: the cases fail on the frozen RTL and pass on the patched one
   * - S5
     - Spare pitch from wire delay alone. The reload select feeds 16 timer bits, about 11 fF with
       its wire, which an x1 spare NOR2 drives in about 84 ps at SS, and a metal-only change can
       neither resize nor buffer.
     - serious
     - The touched paths' slack is read on the narrow outline first, the mix has x2 gates and a
       strong buffer, and each bin has a cluster beside its timer.
     - the plan's spare cell section, ``make spare-cells``, ``hau_top_metal``'s setup at SS
     - closed: setup slack at SS is positive at ``hau_top_metal``
   * - S6
     - No recorded figures for the new level, and spares move the others', so the release run's
       record check fails.
     - minor
     - ``--record`` at each level after the rebuild and after the ECO, committed before the
       release run.
     - the release run's record check
     - closed
   * - S7
     - The slice's 2,075 hold buffers is a measured count with no room for a new placement.
     - minor
     - The slice's bar is 2,200, and the record gives the change.
     - ``make hold-buffers``
     - open: 2,361 in the slice with spares (S13)
   * - S8
     - A script that checks the ECO mapping would repeat the sign-off's ``equiv`` and ``frozen``.
     - minor
     - The patch is a committed script of connection changes, proved by the sign-off alone.
     - ``hau_top_metal``'s equiv and frozen checks
     - closed
   * - S9
     - Two interface statements turn false: work accepted no longer completes under the old setting
       in an open bin, and an any-hit can wait 2,017 cycles at the reset value instead of 64.
     - minor
     - Both are stated in the interface and integration documents.
     - document reading
     - closed
   * - S10
     - The narrow outline's pins file names its source DEF in its first line, so reusing it at the
       metal level fails or checks nothing.
     - minor
     - A committed pins file of the metal level, compared by ``make check-pins``.
     - ``make check-pins``, ``[[rebuilt]]``
     - closed
   * - S11
     - ``make spare-cells`` would fail the ECO level, where the used spares are no longer tied and
       the reach at the coalescer grows.
     - minor
     - The reach bar holds at the base levels, and at ``hau_top_metal`` the report lists used
       spares.
     - ``make spare-cells`` at each level
     - closed
   * - S12
     - Found in the work: a net that loses a pin to the change had its wire routed anew, which
       took its trunk above M4 with it (18 nets changed from V4 to M7).
     - serious
     - Only the branch to the lost pin is cut, on M1 to M4, and only the nets that gain a pin are
       routed. Nine nets still lose the dead ends above M4 that the router trims.
     - ``hau_top_metal``'s frozen check
     - open, in the pending list
   * - S13
     - Found in the work: the slice's hold buffers move by hundreds with any change of placement
       (2,075 in release 1.2, 2,361 with spares, 2,821 in a trial with the spare gates but no
       spare flops).
     - minor
     - None yet: the count follows the clock tree and the chains' order, not the spares.
     - ``make hold-buffers``
     - open

Busy bin and scan enable review
===============================

Release 1.3 was read against the requirements after it shipped, which gave findings B1 to B4. The
plan of the fix, the busy bins of ``hau_top_metal`` and the timed ``scan_en``, was then read against
the requirements and the documents, which gave B5 to B9. The eight-shader run's twenty windows then
gave B10. The covered-by column names the check or run; the release 1.4 record gives the figures of
B1 to B9, and the record of the six-busy rule those of B10.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - Eight shaders, one per bin, with the idle timeout: every bin stays open, a full bin's shader
       finds no bin for its drain and its waiting any-hit holds up its slice and the intake (1,821
       candidates per 1,000 cycles against 1,950).
     - serious
     - Busy bins: with at least six open and busy and none closed or launching, the oldest closes
       (B10 gives the rule's first form and why it fell short). The lowest of twenty windows gives
       1,985 at seed 1 and 1,978 to 1,990 over seeds 1 to 40.
     - ``+test=eight_shaders``, three ``+test=idle`` cases, ``hau_top_metal``'s goals
     - closed
   * - B2
     - A slice retires a result in a cycle of its own, so on rays of L candidates it takes
       L / (L + 1) a cycle (957 per 1,000 on rays of 24), where one a cycle is asked for.
     - serious
     - A second lane reached 1,000 but grew the slice past its outline (14,809 against 14,500 um2)
       and changed the merger's tag reuse that the locked merger run waits for, so it is not taken.
     - ``+test=burst``
     - open, in the pending list
   * - B3
     - ``scan_en`` is held constant in both modes, so no path to an ``SE`` pin is timed and the
       switch between shift and capture has no bound.
     - serious
     - The shift mode times ``scan_en`` as data from its port budget.
     - sign-off's shift mode, ``make check-flat`` and its bad input
     - closed
   * - B4
     - The coalescer's overrun and same-row checks were deleted instead of qualified, so an overrun
       that no scoreboard compares passes every run.
     - minor
     - Both restored, armed by the first reset through a sampled antecedent.
     - the bench's runs; each fired on a bad RTL
     - closed
   * - B5
     - The plan said that M5 and up stay as they are while the integration notes said that the
       masks from V4 up are not held.
     - serious
     - The plan states the frozen check's result as the integration notes do.
     - ``hau_top_metal``'s frozen check
     - closed in the documents
   * - B6
     - The plan's ECO description gave the busy flag no reset term, where the RTL clears it on
       reset, so a register-by-register proof would fail.
     - minor
     - The ECO has the term (the clear NAND2 takes the core reset), now named in the plan.
     - ``make equivalence-metal``
     - closed
   * - B7
     - "Eight shaders find a bin free when one fills its own" is false: with no bin free a full
       bin's shader still waits for the drain (38 of 56 full closures over ten seeds).
     - minor
     - The statement now gives what the busy closures do: one or two bins mostly free, so the shader
       of a closing bin waits for a drain only when none is free.
     - ``+test=eight_shaders`` over 40 seeds
     - closed
   * - B8
     - "31 x T" misses BIN_TIMEOUT = 0 (31 cycles) and a BIN_TIMEOUT lowered while a bin is open.
     - minor
     - The bound is 31 times the largest BIN_TIMEOUT in force while the bin is open, with 0 as 1.
     - ``+test=idle``
     - closed
   * - B9
     - The plan's mode table gave ``scan_en`` as a constant 1 in the shift mode, which reads as
       case analysis.
     - minor
     - The table marks it as timed.
     - document reading
     - closed
   * - B10
     - The busy rule closed the oldest bin only with all eight open and busy. A bin just allocated
       is not busy, so the rule waited while a closed bin's shader held a new one, the eight bins
       stayed in use and every closure left its shader without a bin until the drain. Release 1.4's
       1,991 was one window at seed 1; the lowest of twenty windows is 1,918 there, and 1,855 to
       1,944 over seeds 1 to 40.
     - serious
     - The rule counts busy open bins: at least six, with none closed or launching, closes the
       oldest. Lowest windows 1,978 to 1,990 over seeds 1 to 40.
     - ``+test=eight_shaders`` (lowest of twenty windows), three ``+test=idle`` cases, each failing
       on release 1.4's RTL
     - closed
