# Kokand-HAU

The hit arbitration unit of a GPU ray-tracing core. It takes two triangle hit candidates a cycle
from the intersection units, fetches each triangle block's opacity micromap once for all the
candidates that wait on it, and retires every ray's candidates in arrival order into a closest
opaque hit, any-hit shader launches coalesced by shader record, or drops. It is built on ASAP7 at
800 MHz (SS, 0.63 V, 100 C) as four hardened ray slices (`hau_slice`, 24 rays each) under a top
(`hau_top`) with the intake, request merger, slice link, any-hit coalescer, result arbiter and
AXI4-Lite registers.

![hau_top_metal routed, six busy bins](doc/images/hau_top_metal_routed.png)

The routed metal-only change with the six-busy rule (386.64 x 214.92 um, commit bb17706), drawn by
`flow/picture.py`: the four slices in the west, the row and column channels (hatched), the top's
cells in the row channel and the east region beside the four bin register files, the clock trunk
(red), the spare cell clusters (cyan) and the 103 spares that the late change uses (magenta), beside
the bins' timers and in the cluster south of them. [doc/images](doc/images) holds the base top, the
narrow outline and the slice too.

## Status

**Release 1.4 is commit 5d34df7. Since then `hau_top_metal` has a new busy rule, judged by a whole
sign-off in the working checkout (SIGNOFF OPEN, on listed items only); no release run has been made
of it yet.** The locked eight-shader run now gives the lowest of twenty windows of 2,000 cycles,
where release 1.4's rule (close the oldest bin when all eight are open and busy) gave 1,918 at seed
1 and 1,855 to 1,944 over seeds 1 to 40. The metal-only level now closes the oldest open bin once at
least six bins are open and busy and none is closed or launching, so one or two bins stay free for
the shader of a closing bin: 1,985 at seed 1 and 1,978 to 1,990 over seeds 1 to 40 (1,982 to 1,989
at the other levels). `hau_top_metal` was built again by its ECO (103 spares, 562 pins) and `signoff
run signoff/hau_top_metal.toml --record` at bb17706 gave SIGNOFF OPEN (29 passed), open only on the
held masks (12 nets) and the slice's retirement rate, with +25.1 ps of setup at SS and +7.6 ps of
hold at FF; the metal proof (2,524 of 2,524), the pin comparison and the own checks passed on it,
with +2.6 ps of flat setup at SS. The own IR split could not judge `hau_top` and `hau_top_narrow` in
that checkout, which holds no whole sign-off report of theirs. The slice, the base top and the
narrow outline keep release 1.4's layouts: a whole `hau_slice` run in the same checkout gave SIGNOFF
PASS (29 checks), and the bench runs of `hau_top` and `hau_top_narrow` pass with the new testbench.
The [record of the six-busy rule](runs/2026-12-27-six-busy-bins.rst) gives the windows, the rules
simulated, the directed cases, the ECO and these runs. The [release
record](runs/2026-12-26-release-1.4.rst) gives release 1.4's run from a fresh clone (SIGNOFF PASS at
`hau_slice`, OPEN at the three top levels on listed items only). Release 1.4's patches and change
script run at 5d34df7. The [history](doc/history.rst) keeps the earlier releases (1.3 at bd13743,
1.2 at 8a78627, 1.1, 1.0.1, 1.0).

Open:
- No run from a fresh clone has signed off the six-busy rule yet: `hau_top_metal` and `hau_slice`
  were run whole in the working checkout, `hau_top` and `hau_top_narrow` only through their bench
  (their layouts are release 1.4's), so the own IR split had no report of theirs to judge there.
- One slice retires fewer than one candidate a cycle: a ray's result takes a retirement cycle of
  its own, so the burst gives 957 candidates per 1,000 cycles against the locked 990. A second
  lane for the results reached 1,000 but grew the slice past its outline (14,809 against 14,500
  um2) and left the locked merger run without a reuse of its tag, so it is not in the design.
- Masks from V4 up are not held at `hau_top_metal`: 12 nets change there. Nine are release 1.3's
  (dead ends above M4 of cut branches, and two nets that gain a pin and are routed again on M2 to
  M4), one is the close net that the busy bins take over, and two the router moved while it fitted
  the new wires: a via of `clk_gates_buffer_out` by 48 nm, and `net4542` by a short M5 jog.
- The slice's hold buffers are 2,361, above the bar of 2,200; the count moves by hundreds with any
  change of placement (2,821 in a trial without spare flops).
- The top's spares are 1.24% of its standard-cell area, above the aim of 1%, for the eight
  clusters beside the bins' timers.
- Timing through the spares is thin: +2.6 ps of setup at SS in the flat check of
  `hau_top_metal` (+25.1 ps at sign-off), on bin 7's timer expiry.
- The top's sign-off times `scan_en` to the top's own scan flops and gates only, because the
  slice's timing view is written from the functional constraints; the flat check times it into
  the slices (1,903.8 ps after the pin at worst, at SS).
- The locked merger run fails on seeds 2 and 3 of the released RTL ("tag 28 was not reused within
  600 cycles"); its seed 1, which the bench runs, passes, so the run is thin there.
- The top's other buffers and inverters are 13,213 with the spares, above the area plan's 13,000.
- DRC is sampled at every level; paths, power and IR through the register files are estimates.
- The clock ECO pads the routed groups but cannot make one earlier; the reset check judges
  outputs, not registers; mutant survivors 21 and 103 (slice scoreboard) stand on their analysis.
- `duplicates` lists the gate module's instances, the hold reports' loaders, the spare report's
  table writer and DEF reading, the metal-only change's flow call and a few short pairs; they stay
  as released.

## Targets

From the release run of 5d34df7 (sign-off reports) and the own checks on its layouts, except
`hau_top_metal` ("metal"), whose figures come from its sign-off run and own checks at bb17706.
"narrow" and "metal" give those levels where they differ from the base top.

| target | limit | slice | top | check |
|---|---|---|---|---|
| core clock | 800 MHz at SS | setup +38.8, hold +6.2 ps (FF) | setup +55.7 (narrow +57.7, metal +25.1), hold +7.6 ps (FF) | sign-off |
| core clock, flat | 800 MHz at SS | - | setup +40.0 (narrow +40.9, metal +2.6), hold +24.8 ps (SS), +6.7 ps (FF) | `make check-flat` |
| scan_en, shift mode | 10 ns shift cycle | setup +2,182.6, hold +6.2 ps | flat: +3,941.7 ps setup, +86.1 ps hold; 1,903.8 ps after the pin at worst (SS) | sign-off, `make check-flat` |
| clock insertion | 595 ps core, 715 ps AXI | - | 479.8 ps, 457.4 ps | `make check-flat` |
| skew | 100 ps (plan: 60) | - | 42.1 ps SS, 41.0 ps FF; port skew 20.1 ps | `make check-flat`, sign-off |
| data transition, clock slew | 250 ps, 60 ps | 181 ps, 31.9 ps | 243 ps (narrow 235), 32.9 ps | sign-off |
| SLVT share | 28% | 0.03% | 0.54% | `make check-vt` |
| static IR drop | 1% slice, 2% top, 3% a rail | 0.31% | 0.76%; 1.07% with the slice | sign-off, `make check-ir-split` |
| scan, reset | chains shift; no unknown output | six chains; none | 28 chains; none (RTL and netlists) | `make check-scan`, `make check-reset` |
| coverage, mutants | 90%; 85% and 70% | 99.3%, 96.7%; 30/30, 20/20 | 99.3%, 98.7%; 29/30, 19/20 | sign-off |
| spare cells | about 0.5 to 1% of cells, reach 30 and 36 um | 24 clusters, 0.55%, 26.1 um | 49 clusters, 1.24%, 32.8 um; metal uses 103 | `make spare-cells` |
| metal-only change | metal layers only, targets kept | - | 103 spares, 562 pins; masks from V4 up open (12 nets) | sign-off, `make check-pins` |
| equivalence | every point | EQUIVALENT | 2,524 of 2,524; narrow equal; metal 2,524 of 2,524 | `make equivalence-top`, `-narrow`, `-metal` |
| hold buffers (plan) | slice 2,200, top 2,000 | 2,361 | 1,966 | `make hold-buffers` |
| power (goal) | slice 26.0 mW, unit 130.0 mW | 22.73 mW | 117.41 mW (narrow 117.40, metal 117.39) | sign-off |
| cell area (goal) | top 5,850 um2 | 6,700.0 um2 | 5,604.9 um2 | sign-off |
| die area (goal) | 14,500; 92,400; 83,100 um2 | 14,477.8 um2 | 92,381.2; narrow and metal 83,096.7 um2 | sign-off |
| throughput, workload (goal) | 1,950 candidates per 1,000 cycles | - | 1,994 | bench |
| throughput, eight shaders (goal) | 1,950 candidates per 1,000 cycles | - | lowest of twenty windows: 1,986 (metal 1,985; seeds 1 to 40: 1,982 to 1,989, metal 1,978 to 1,990) | bench |
| one slice (goal) | 990 candidates per 1,000 cycles | 957 (missed) | 957 (missed) | bench |
| cell count | about 115,000 (150,210 at 24 rays) | 29,727 | 29,063 in the top's logic (metal 29,158) | sign-off |

## Building

The machine needs the sign-off command `signoff`, which the project configures in `signoff/` and
whose SIGNOFF PASS alone signs a level off, and the tools that [tools/README.rst](tools/README.rst)
lists with their versions (synthesis, place and route on OpenROAD-flow-scripts with the ASAP7
platform, simulation, equivalence, Verilator, KLayout).

| command | does |
|---|---|
| `make check-tools`, `make test` | finds every tool; the testbench in two simulators |
| `make final-slice views-slice final-top narrow-final metal-final` | the slice to GDS and its views, the top, the narrow ECO, the metal-only change (`eco/`) |
| `make check-own`, `make check-own-bad` | reset, SLVT, scan shift, flat timing, clock groups, floorplan, IR split, spare cells; each on a bad input |
| `make equivalence-top equivalence-narrow equivalence-metal check-pins` | the proofs and the pin comparison |
| `make hold-buffers cell-area clock-groups` | hold buffers by stage, area by kind, clock groups |
| `make handoff` | database, GDS, LEF, Liberty, SPEF, netlist, SDC and pins of each level |
| `make signoff` | all of the above from a clean checkout; `SIGNOFF_FLAGS=--release` adds the release bars |

The test command is `make ci`, which `.ci/run` calls after `make check-tools`: the sign-off's lock,
design and bench checks at both levels and its mutant and coverage checks at the top, the slice
through global placement, the floorplan check and its bad input, the proof of the placed slice and
the early check of both levels.

Documents: [plan](doc/plan.rst), [interface](doc/interface.rst),
[design review](doc/design_review.rst), [integration](doc/integration.rst),
[history](doc/history.rst), [runs](runs/README.rst), [protocol models](model/README.rst).
