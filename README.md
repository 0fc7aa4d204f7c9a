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

The design is **not signed off**. Both levels are routed to GDS and have had one full sign-off.
The slice passed every check but routing, which fails on eight M4 spacing markers at two pins of
one register file. The top passed 24 checks, routing and functional timing among them, and fails
on IR drop (4.7% against 2%), DRC at the stacked supply vias over the slices, a 35 ps shift-mode
hold miss on the AXI inputs, and structure entries that are now added but not yet run. The RTL is
not frozen. Figures below are from the runs named in [runs/](runs/README.rst): the slice's
sign-off at c4765ee and the top's on the flow of cc91a01. Timing and power that touch the
register files rest on their typical-only views with a 10% derate, so they are estimates.

Closed so far: the specification and review table, two protocol models (`make model`), the
full-size RTL, a self-checking testbench that passes in the simulator and in Verilator (coverage
99.0% of lines and branches at the top), constraints for both modes at both levels, synthesis,
both levels placed within 5% of the period and routed. Open items stand in
[signoff/pending](signoff/pending). The cell count lies 31% over its estimate at the lowest legal
`RAYS_PER_SLICE`. The late change (the narrow outline) has not been started.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock, slice | 800 MHz at SS | setup +24.6 ps, hold +12.8 ps (FF), both modes, all corners | slice sign-off (route-2) |
| core clock, top | 800 MHz at SS | setup +61 ps; hold +9.3 ps (FF, func), -35 ps in the shift mode on the AXI inputs | route-top-1 |
| placed timing within 5% of the period | -62 ps | slice +27.5 ps, top -42.9 ps | place-2, place-3 |
| AXI clock | 400 MHz, divide by two | timed on the routed top; hold +13.7 ps at FF | route-top-1 |
| scan shift | 100 MHz | slice shift mode +2,650 ps setup, +12.8 ps hold | slice sign-off |
| uncertainty | 40 ps setup, 8 ps hold | in the SDC, passed the sign-off SDC check | slice sign-off |
| port budgets | 500/625/550/500/1,125 ps | in the SDC; the early check passes at both levels | early |
| clock insertion | 595 ps (clk_core), 715 ps (clk_axi) | 471 ps (clk_core, slowest register), 529 ps (clk_axi) | route-top-1 |
| skew across slices and top | 100 ps | 63 ps by the flow's report through the slice views; the top's own registers 120 ps by the sign-off figure; flat timing not run | route-top-1 |
| SLVT share | at most 28% at each level | slice 0.04%, top 0.32% of logic cells (placed top) | `make check-vt` |
| slice utilization and aspect | 52%, 1.5:1 | 54% routed (51% placed), 147.3 x 98.3 um | slice sign-off |
| slice routing | M1-M5 | M1-M5, 8 spacing markers left | slice sign-off |
| top routing, channels | M1-M7, channels at most 12 um | routed clean on M1-M7; channels 11.9 and 4.3 um | route-top-1 |
| static IR drop | 1% in a slice, 2% in the top | slice 0.91% (6.4 mV); top 4.68% (32.8 mV), missed | slice sign-off, route-top-1 |
| scan chains | six per slice, four in the top | 6 chains per slice shift clean; 28 chains shift clean in the placed top; the routed top's trace stops in chain 0 (open) | `make check-scan` |
| control outputs known after reset | no unknown | none, on the RTL and with the routed slice | `make check-reset` |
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
| `make check-own` | the project's own checks: four-state reset, SLVT share, scan shift |
| `make final-slice views-slice` | the slice through routing and GDS, and its views for the top |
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
