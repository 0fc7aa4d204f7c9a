# Kokand-HAU

The hit arbitration unit of a GPU ray-tracing core. It takes two triangle hit candidates a cycle
from the intersection units, fetches each triangle block's opacity micromap once for all the
candidates that wait on it, and retires every ray's candidates in arrival order into a closest
opaque hit, any-hit shader launches coalesced by shader record, or drops. It is built on ASAP7 at
800 MHz (SS, 0.63 V, 100 C) as four hardened ray slices (`hau_slice`, 24 rays each) under a top
(`hau_top`) with the intake, request merger, slice link, any-hit coalescer, result arbiter and
AXI4-Lite registers.

![hau_top_metal routed, release 1.4](doc/images/hau_top_metal_routed.png)

The routed metal-only change of release 1.4 (386.64 x 214.92 um), drawn by `flow/picture.py`: the
four slices in the west, the row and column channels (hatched), the top's cells in the row channel
and the east region beside the four bin register files, the clock trunk (red), the spare cell
clusters (cyan) and the 89 spares that the late change uses (magenta), beside the bins'
timers. [doc/images](doc/images) holds the base top, the narrow outline and the slice too.

## Status

**Release 1.4 is commit 5d34df7. The slice is signed off; the three top levels are open only on
listed items.** It keeps the layouts of release 1.3 for the slice, the base top and the
narrow outline, and changes the metal-only level `hau_top_metal`: besides the idle timeout, the
any-hit bins close the oldest open bin when all eight are open and busy, which brings the
eight-shader run from 1,821 to 1,991 candidates per 1,000 cycles. `scan_en` is now timed in the
shift mode, and the coalescer's overrun and same-row assertions are back. In a fresh clone, `make
signoff SIGNOFF_FLAGS=--record` started at 01:19 UTC on 2026-12-27 and gave SIGNOFF PASS at
`hau_slice` (27 checks), and SIGNOFF OPEN at `hau_top` (28 passed), `hau_top_narrow` (29 passed)
and `hau_top_metal` (28 passed), open only on the pending items below: the slice's retirement rate
at every top level, and the held masks at `hau_top_metal`. `hau_top_metal` reads +26.6 ps of setup
at SS and +7.6 ps of hold at FF. The proofs (top and metal 2,524 of 2,524, narrow EQUIVALENT), the
pin comparison and the own checks passed in the same run. The [release
record](runs/2026-12-26-release-1.4.rst) gives the eight-shader analysis, the attempts, the change's
mapping, its timing and masks, and the first release run of 6115043, which failed the slew check
at `hau_top_metal`. The [history](doc/history.rst) keeps the earlier releases (1.3 at bd13743, 1.2
at 8a78627, 1.1, 1.0.1, 1.0).

Open:
- One slice retires fewer than one candidate a cycle: a ray's result takes a retirement cycle of
  its own, so the burst gives 957 candidates per 1,000 cycles against the locked 990. A second
  lane for the results reached 1,000 but grew the slice past its outline (14,809 against 14,500
  um2) and left the locked merger run without a reuse of its tag, so it is not in the design.
- Masks from V4 up are not held at `hau_top_metal`: 11 nets change there. Nine are release 1.3's
  (dead ends above M4 of cut branches, and two nets that gain a pin and are routed again on M2 to
  M4), one is the close net that the busy bins take over, and on `clk_gates_buffer_out` the
  router moved a via by 48 nm while it fitted the new wires.
- The slice's hold buffers are 2,361, above the bar of 2,200; the count moves by hundreds with any
  change of placement (2,821 in a trial without spare flops).
- The top's spares are 1.24% of its standard-cell area, above the aim of 1%, for the eight
  clusters beside the bins' timers.
- Timing through the spares is thin: +3.5 ps of setup at SS in the flat check of
  `hau_top_metal` (+26.6 ps at sign-off).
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

From the release run of 5d34df7 (sign-off reports) and the own checks on its layouts. "narrow" and
"metal" give those levels where they differ from the base top.

| target | limit | slice | top | check |
|---|---|---|---|---|
| core clock | 800 MHz at SS | setup +38.8, hold +6.2 ps (FF) | setup +55.7 (narrow +57.7, metal +26.6), hold +7.6 ps (FF) | sign-off |
| core clock, flat | 800 MHz at SS | - | setup +40.0 (narrow +40.9, metal +3.5), hold +24.8 ps (SS), +6.7 ps (FF) | `make check-flat` |
| scan_en, shift mode | 10 ns shift cycle | setup +2,182.6, hold +6.2 ps | flat: +3,941.7 ps setup, +86.1 ps hold; 1,903.8 ps after the pin at worst (SS) | sign-off, `make check-flat` |
| clock insertion | 595 ps core, 715 ps AXI | - | 479.8 ps, 457.4 ps | `make check-flat` |
| skew | 100 ps (plan: 60) | - | 42.1 ps SS, 41.0 ps FF; port skew 20.1 ps | `make check-flat`, sign-off |
| data transition, clock slew | 250 ps, 60 ps | 181 ps, 31.9 ps | 243 ps (narrow 235), 32.9 ps | sign-off |
| SLVT share | 28% | 0.03% | 0.54% | `make check-vt` |
| static IR drop | 1% slice, 2% top, 3% a rail | 0.31% | 0.76%; 1.07% with the slice | sign-off, `make check-ir-split` |
| scan, reset | chains shift; no unknown output | six chains; none | 28 chains; none (RTL and netlists) | `make check-scan`, `make check-reset` |
| coverage, mutants | 90%; 85% and 70% | 99.3%, 96.7%; 30/30, 20/20 | 99.3%, 98.7%; 29/30, 19/20 | sign-off |
| spare cells | about 0.5 to 1% of cells, reach 30 and 36 um | 24 clusters, 0.55%, 26.1 um | 49 clusters, 1.24%, 32.8 um; metal uses 89 | `make spare-cells` |
| metal-only change | metal layers only, targets kept | - | 89 spares, 516 pins; masks from V4 up open (11 nets) | sign-off, `make check-pins` |
| equivalence | every point | EQUIVALENT | 2,524 of 2,524; narrow equal; metal 2,524 of 2,524 | `make equivalence-top`, `-narrow`, `-metal` |
| hold buffers (plan) | slice 2,200, top 2,000 | 2,361 | 1,966 | `make hold-buffers` |
| power (goal) | slice 26.0 mW, unit 130.0 mW | 22.73 mW | 117.41 mW (narrow 117.40, metal 117.37) | sign-off |
| cell area (goal) | top 5,850 um2 | 6,700.0 um2 | 5,604.9 um2 | sign-off |
| die area (goal) | 14,500; 92,400; 83,100 um2 | 14,477.8 um2 | 92,381.2; narrow and metal 83,096.7 um2 | sign-off |
| throughput, workload (goal) | 1,950 candidates per 1,000 cycles | - | 1,994 | bench |
| throughput, eight shaders (goal) | 1,950 candidates per 1,000 cycles | - | 1,991 at every level (metal: 1,955 to 1,991 over seeds 1 to 10) | bench |
| one slice (goal) | 990 candidates per 1,000 cycles | 957 (missed) | 957 (missed) | bench |
| cell count | about 115,000 (150,210 at 24 rays) | 29,727 | 29,063 in the top's logic (metal 29,150) | sign-off |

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
