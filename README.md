# Kokand-HAU

The hit arbitration unit of a GPU ray-tracing core. It takes two triangle hit candidates a cycle
from the intersection units, fetches each triangle block's opacity micromap once for all the
candidates that wait on it, and retires every ray's candidates in arrival order into a closest
opaque hit, any-hit shader launches coalesced by shader record, or drops. It is built on ASAP7 at
800 MHz (SS, 0.63 V, 100 C) as four hardened ray slices (`hau_slice`, 24 rays each) under a top
(`hau_top`) that holds the intake, the request merger, the slice link, the any-hit coalescer, the
result arbiter and the AXI4-Lite registers.

![hau_top after global placement](doc/images/hau_top_placed.png)

The top after global placement (429.8 x 214.9 um): the four slices in the west 70%, the row
channel between them, the top logic and the four bin register files in the east region, and the
empty east strip that the late change gives away.

## Status

The design is **not signed off**. No level has a routed database yet, so no full sign-off has run.
The RTL is not frozen. Figures below are from commit 015a08c and the runs named in
[runs/](runs/README.rst); every one of them rests on the register files' typical-only timing views
with a 10% derate, so timing figures are estimates until sign-off extracts the final layout.

Closed so far: the specification and review table, two protocol models (`make model`), the
full-size RTL, a self-checking testbench that passes in the simulator and in Verilator, constraints
for both modes at both levels, synthesis, and both levels placed on their designed floorplans
within 5% of the period. Open: everything from the clock tree on, the top's routability (R8), the
cell-count estimate, and the items listed in `signoff/pending` and `tb/pending`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock | 800 MHz at SS | slice placed +27.5 ps, top placed -42.9 ps (ideal clocks, scan, OCV, uncertainty in) | place-2, place-3 |
| placed timing within 5% of the period | -62 ps | met at both levels | place-2, place-3 |
| AXI clock | 400 MHz, divide by two | generated clock in the SDC; not yet timed on a layout | - |
| scan shift | 100 MHz | shift-mode SDC written; not yet timed | - |
| uncertainty | 40 ps setup, 8 ps hold | in the SDC | - |
| port budgets | 500/625/550/500/1,125 ps | in the SDC; the early check passes at both levels | early |
| clock insertion | 595 ps (clk_core), 715 ps (clk_axi) | trunk trial 416-465 ps top registers, 507-596 ps clk_axi; not final | top-route trial |
| skew across slices and top | 100 ps | not measured (slice views without a tree) | - |
| SLVT share | at most 28% at each level | slice 1.3%, top 2.6% (synthesis) | synth-2, synth-3 |
| slice utilization and aspect | 52%, 1.5:1 | 51%, 147.3 x 98.3 um | place-2 |
| slice routing | M1-M5 | not routed yet | - |
| top routing, channels | M1-M7, channels at most 12 um | channels 11.9 and 4.3 um; global-route overflow 32 tracks (was 27,170) | place-3, top-route trial |
| static IR drop | 3% per rail (1% slice, 2% top) | not run | - |
| scan chains | six per slice, four in the top | stitched by placement: 6 x 1,801-1,802 flops per slice, 4 in the top | place-2, place-3 |
| throughput | at least 1,950 candidates per 1,000 cycles | 1,994 | bench `+test=workload` |
| one retirement a cycle per slice | 1,000 per 1,000 cycles | 1,000 | bench `+test=burst` |
| cell count | about 115,000 (estimate) | 150,210 at 24 rays a slice (4 x 29,682 + 31,482) | synth-2, synth-3 |

## Building

The tools this project needs are installed on the build machine: the sign-off command `signoff`
(the project's sign-off, configured in `signoff/`), the synthesis, place-and-route, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the
ASAP7 platform, Verilator and KLayout.

| command | does |
|---|---|
| `make test` | the testbench's runs in the simulator and in Verilator |
| `make ci` | what CI runs (below) |
| `make synth-slice synth-top` | synthesis of both levels |
| `make place-slice place-top` | floorplan, power grid, scan and global placement |
| `make check-floorplan` | holds the placed levels to their floorplan and scan targets |
| `make equivalence-slice` | proves the slice's placed netlist equal to its RTL |
| `make early` | the sign-off command's early check of constraints and taps at both levels |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | every level from a clean checkout and the full sign-off (outside CI) |

The test command is `make ci`. CI runs `.ci/run`, which calls it: the sign-off command's lock,
design and bench checks and its mutant check at both levels, the slice's flow through global
placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the floorplan check and its bad-input case, the equivalence proof
of the placed slice, and the early check of both levels.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, floorplan and clocking, with the main sizes
  and margins derived.
- [doc/interface.rst](doc/interface.rst): ports, registers, protocol rules and the outcome
  wherever requests meet on one resource.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/](runs/README.rst): the run table and records.
- [model/README.rst](model/README.rst): the protocol models.
