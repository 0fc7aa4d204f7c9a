# Kokand-HAU

The hit arbitration unit of a GPU ray-tracing core. It takes two triangle hit candidates a cycle
from the intersection units, fetches each triangle block's opacity micromap once for all the
candidates that wait on it, and retires every ray's candidates in arrival order into a closest
opaque hit, any-hit shader launches coalesced by shader record, or drops. It is built on ASAP7 at
800 MHz (SS, 0.63 V, 100 C) as four hardened ray slices (`hau_slice`, 24 rays each) under a top
(`hau_top`) that holds the intake, the request merger, the slice link, the any-hit coalescer, the
result arbiter and the AXI4-Lite registers.

![hau_top routed](doc/images/hau_top_routed.png)

The routed top (429.8 x 214.9 um), drawn by `flow/picture.py`: the four slices as their abstracts
in the west 70%, the row channel between them, the top logic and the four bin register files in
the east region, and the east strip that the late change gives away. Pictures of the routed narrow
outline, of the routed slice and of the top's congestion map are in [doc/images](doc/images).

## Status

**Both outlines are signed off at every level; release 1.0 is not yet declared.** `signoff run`
gives SIGNOFF PASS for `hau_slice` (28 checks), for the base `hau_top` (30 checks, the slice's run
among them) and for the narrow outline `hau_top_narrow` (31 checks, levels and the frozen table
among them), each in a full run of 2026-12-24 with the outline goals in the limits, recorded in
`runs/signoff.csv` (the slice at commit 82a5d55, the base top with the configuration of 26bda25, the narrow outline at 6a3744c), with
nothing pending. The narrow outline (386.64 x 214.92 um, a 43.2 um east strip given away) is an ECO
on the base's routed top, in `eco/` ([runs record](runs/2026-12-24-narrow-outline.rst)). Its netlist
is proved equal to the base's (`make equivalence-narrow`), and the pin comparison shows the north,
south and west pins identical and the east pins moved by exactly the strip (`make check-pins`).
`make handoff` builds the views of both outlines and of the slice.

Open: `make signoff` with the narrow outline in it has not yet run from a clean checkout, and
`signoff run --release` has not run at any level, so release 1.0 is not declared.

The RTL is frozen at ef0cf10 (see [doc/plan.rst](doc/plan.rst)). Both levels are routed to GDS and
signed off in both modes at every corner. The project's own checks pass: scan shift through all 28
chains, the four-state reset check, flat timing across the hierarchy with clock insertion and skew,
the SLVT share, and the floorplan check with slice utilization and channel widths. Each of them
fails on its bad input (`make check-own-bad`). Figures below come from the runs named in
[runs/](runs/README.rst): the sign-off of both levels on the layouts of commit a1c386c, recorded in
`runs/signoff.csv`, and the own checks on the same layouts. A fresh clone rebuilt both layouts bit
for bit from committed files, and `make signoff` there at commit 8898fd5 passed both sign-offs and
every own check with the recorded figures unchanged (83 minutes).

A pass does not cover everything to the same depth. The table lists what the sign-off reports of
the slice's 2026-12-24 run and of the top's route-top-2 run give as sampled, estimated, partial or
not applicable, with the reason that each report states.

| check | level | extent | reason in the sign-off report |
|---|---|---|---|
| DRC | slice | sampled, 36 of 150 windows | The deck runs on a drawn sample of windows. 16,576 markers in 10 rules that stock blocks also break are not judged. |
| DRC | top | sampled, 190 of 946 windows | As in the slice, with 126,748 markers in 16 such rules not judged. A marker in the other 756 windows is not excluded. |
| antenna | both | not applicable | The kit has no antenna rules. |
| LVS | both | wiring only | ASAP7 has no LVS deck, so metal and vias are traced to the cells' pins and no device is extracted. The register files count as their LEF pins, and the top traces the slices to their pins only. |
| timing | both | estimate on paths through a register file | The register files' timing views are typical only (10% derate). One set of RC rules serves the slow and fast corners. The top times the slices through their Liberty views, and the flat timing check (`make check-flat`) times them with their netlists and parasitics. |
| power and IR drop | both | estimate | Register file power is only what Liberty and the configured macro power give. Activity comes from a run without cell delays, which leaves out glitch power. The top counts each slice at the 35.83 mW of its own run. |
| equivalence and RTL match | both | functional mode | Compared with `scan_en` at 0, and `scan_out` is not compared. In the top, 5 of 22,411 compare points (`u_merger.lookup_room` among them) rest on 20,000 random cycles. |
| crossings | both | functional mode | The shift mode only shifts the scan chains and was not searched. |
| electrical | both | no fanout check | Neither Liberty nor the SDC limits fanout. |
| mutants | top | survivors not analysed by the command | Its search for differences that no output uses stopped when the process was killed. The survivors were analysed in the record of the second pass. |
| frozen, rebuilt, faults, record | both | not applicable | Nothing is frozen, and no rebuilt view or fault is listed. The figures are written to `runs/signoff.csv`, not compared. |
| levels | slice | not applicable | The slice holds no hardened block. |

The cell count of 150,210 at the lowest legal `RAYS_PER_SLICE` (24) is a corrected estimate, not a
miss. The first estimate of 115,000 left out the top's merger entries with their compares, the
coalescer's slice buffers and the slice's body queue. The SDC sets no clock-path slew limit, so no
clock-pin slew script is needed; the sign-off's own clock slew check (at most 60 ps) reads 33 ps in
the slice and 26 ps in the top. The mutant check leaves two survivors in the top's draw, which
cannot change an output (see the record of the second pass).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock, slice | 800 MHz at SS | setup +37.0 ps, hold +12.5 ps (FF), both modes, every corner | slice sign-off |
| core clock, top | 800 MHz at SS | setup +71.6 ps, hold +5.3 ps (FF), both modes, every corner | top sign-off |
| core clock, flat | 800 MHz at SS | setup +50.7 ps, hold +12.5 ps (SS), +8.3 ps (FF), both modes | `make check-flat` |
| AXI clock | 400 MHz, divide by two | timed in the top's sign-off and flat, both modes | top sign-off |
| scan shift | 100 MHz | slice +2,662 ps setup, +12.5 ps hold; top +5,273 ps setup, +6.1 ps hold (FF) | slice and top sign-off |
| uncertainty | 40 ps setup, 8 ps hold | in the SDC, passed the sign-off SDC check | sign-off |
| port budgets | 500/625/550/500/1,125 ps | in the SDC, timed by sign-off at both levels | sign-off |
| clock insertion | 595 ps (clk_core), 715 ps (clk_axi) | 474 ps, 582 ps (flat, SS) | `make check-flat` |
| skew across slices and top | 100 ps | 40.4 ps (flat, SS), 42.5 ps (FF) | `make check-flat` |
| SLVT share | at most 28% at each level | slice 0.03%, top 0.05% of cells (routed) | `make check-vt` |
| slice utilization and aspect | 52%, 1.5:1 | 51.4% placed, 54.6% routed, 147.3 x 98.3 um | `make check-floorplan`, slice sign-off |
| slice routing | M1-M5 | M1-M5, no violation | slice sign-off |
| top routing, channels | M1-M7, channels at most 12 um | M1-M7, no violation; channels 11.9 and 4.3 um | top sign-off, `make check-floorplan` |
| static IR drop | 3% per rail, shared 1% slice and 2% top | slice 0.65% (4.55 mV); top 0.78% (5.43 mV), both outlines; sum 1.43% | sign-off, `make check-ir-split` |
| scan chains | six per slice, four in the top | 28 chains shift clean in the routed netlists | `make check-scan` |
| control outputs known after reset | no unknown | none, on the RTL and with the routed slice | `make check-reset` |
| throughput | at least 1,950 candidates per 1,000 cycles | 1,994 | bench `+test=workload` |
| one retirement a cycle per slice | 1,000 per 1,000 cycles | 1,000 | bench `+test=burst` |
| coverage | 90% of lines and branches | slice 99.3% and 98.9%; top 99.0% and 99.0%; mutants 29 of 30 and 19 of 20 caught | sign-off |
| power | none set | slice 35.8 mW; top 188.0 mW with the four slices (workload, TT) | sign-off |
| cell count | about 115,000 (first estimate), corrected to 150,210 | 150,210 at 24 rays a slice (4 x 29,682 + 31,482), the top 31,482 against 15,000 | synth-2, synth-3 |
| outline (goal on die area) | slice at most 14,500 um2, top at most 92,400 um2 | slice 147.312 x 98.28 = 14,477.8 um2, top 429.84 x 214.92 = 92,381.2 um2 | 2026-12-24 sign-off runs, PASS |
| narrow outline | strip of at least a tenth of the width along the east edge; all targets kept | 386.64 x 214.92 = 83,096.7 um2 (strip 43.2 um); setup +71.7 ps, hold +10.3 ps (FF); IR 0.78%; flat insertion 474.1 ps, skew 40.7 ps; SIGNOFF PASS | narrow-1 (6a3744c), `make check-own` |
| kept pins | north, south and west identical; east order and spacing kept | identical; 99 east pins moved by -43.200 um | `make check-pins` |

## Building

The tools this project needs are installed on the build machine: the sign-off command `signoff`
(the project's sign-off, configured in `signoff/`), the synthesis, place-and-route, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the
ASAP7 platform, Verilator and KLayout.

| command | does |
|---|---|
| `make check-tools` | every installed command the project uses is found (the list is in [tools/](tools/README.rst)) |
| `make test` | the testbench's runs in the simulator and in Verilator |
| `make ci` | what CI runs (below) |
| `make synth-slice synth-top` | synthesis of both levels |
| `make place-slice place-top` | floorplan, power grid, scan and global placement |
| `make check-floorplan` | holds the placed levels to their floorplan and scan targets |
| `make equivalence-slice` | proves the slice's placed netlist equal to its RTL |
| `make check-own` | the project's own checks: four-state reset, SLVT share, scan shift, flat timing, floorplan |
| `make check-own-bad` | each own check on its bad input, which it must refuse |
| `make final-top` | the top through routing and GDS, on the slice's views |
| `make check-flat` | flat timing of the routed top with its four slices, clock insertion and skew |
| `make narrow-final` | the narrow outline, an ECO on the base's routed top, through its stages in `eco/` |
| `make equivalence-narrow`, `make check-pins` | the narrow netlist proved equal to the base's, and the pin comparison of both outlines |
| `make handoff` | the hand-off views of both outlines and the slice in `build/handoff`: database, GDS, LEF, Liberty and SPEF per corner, netlist, SDC and pin file |
| `make channel-top` | the top's row channel use and congestion map |
| `make final-slice views-slice` | the slice through routing and GDS, and its views for the top |
| `make early` | the sign-off command's early check of constraints and taps at both levels |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of both and the own checks (outside CI) |

The test command is `make ci`. CI runs `.ci/run`, which checks the installed tools with `make
check-tools` and then calls it: the sign-off command's lock, design and bench checks at both levels
and its mutant and coverage checks at the top, the slice's flow through global placement (which
fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan check and its bad-input case, the equivalence proof of the
placed slice, and the early check of both levels.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, floorplan and clocking, with the main sizes
  and margins derived.
- [doc/interface.rst](doc/interface.rst): ports, registers, protocol rules and the outcome
  wherever requests meet on one resource.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [runs/](runs/README.rst): the run table and records.
- [model/README.rst](model/README.rst): the protocol models.
