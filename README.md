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

**Release 1.0 is commit ba8f0e0.** In a fresh clone of that commit, `make signoff
SIGNOFF_FLAGS=--release` rebuilt every level to GDS. It built the slice, the base top and the
narrow outline's ECO. `signoff run --release` gave SIGNOFF PASS for `hau_slice` (28 checks),
`hau_top` (30) and `hau_top_narrow` (31, levels and the frozen table among them), with nothing
pending. The narrow netlist's equivalence proof, the pin comparison and every own check passed. The
run took 2 h 28 min, and `make handoff` then built every hand-off view in 108 s. The layouts equal,
bit for bit, those of the recorded full runs in `runs/signoff.csv`, and the sign-off's record check
found every main figure within 2% of them. See the [release record](runs/2026-12-24-release-1.0.rst).

Both outlines are signed off. The base top is 429.84 x 214.92 um. The narrow outline (386.64 x
214.92 um, a 43.2 um east strip given away) is a scripted ECO on the base's routed top, in `eco/`
([runs record](runs/2026-12-24-narrow-outline.rst)). Its netlist is proved equal to the base's
(`make equivalence-narrow`). The pin comparison shows the north, south and west pins identical and
the east pins moved by exactly the strip (`make check-pins`).

The RTL is frozen at ef0cf10 (see [doc/plan.rst](doc/plan.rst)). Both levels are signed off in both
modes at every corner. The project's own checks pass on the slice and on both top outlines: scan
shift through all 28 chains, the four-state reset check, flat timing across the hierarchy with
clock insertion and skew, the SLVT share, the floorplan check with slice utilization and channel
widths, and the IR split between the levels. Each of them fails on its bad input (`make
check-own-bad`). The figures below come from the release run unless a row names another run in
[runs/](runs/README.rst).

Open, none of which blocks the release:
- DRC is sampled at every level (see the table below).
- Paths, power and IR drop through the register files are estimates, since their views are
  typical only.
- The narrow outline's grid leaves out six short VDD stubs (M3 to M6) at the ends of the column
  channel, where repair buffers and taps now stand. The supply check and the drop analysis pass
  without them.
- The top's thinnest hold figure is +5.3 ps at FF on `opret_tag[4]` in the base. The narrow
  outline's repair took it to +10.3 ps.
- The channel report's global route from scratch on the narrow outline's final database reads 466
  tracks of overflow. The ECO's own incremental global route ended with none, and detailed routing
  with no violation.

A pass does not cover everything to the same depth. The table lists what the sign-off reports of
the release run give as sampled, estimated, partial or not applicable, with the reason that each
report states.

| check | level | extent | reason in the sign-off report |
|---|---|---|---|
| DRC | slice | sampled, 36 of 150 windows | The deck runs on a drawn sample of windows. 16,576 markers in 10 rules that stock blocks also break are not judged. |
| DRC | top | sampled, 190 of 946 windows | As in the slice, with 126,748 markers in 16 such rules not judged. A marker in the other 756 windows is not excluded. |
| DRC | narrow top | sampled, 172 of 858 windows | As in the base top, with 115,433 markers in 16 such rules not judged. |
| antenna | all | not applicable | The kit has no antenna rules. |
| LVS | all | wiring only | ASAP7 has no LVS deck, so metal and vias are traced to the cells' pins and no device is extracted. The register files count as their LEF pins, and the top traces the slices to their pins only. |
| timing | all | estimate on paths through a register file | The register files' timing views are typical only (10% derate). One set of RC rules serves the slow and fast corners. The top times the slices through their Liberty views, and the flat timing check (`make check-flat`) times them with their netlists and parasitics. |
| power and IR drop | all | estimate | Register file power is only what Liberty and the configured macro power give. Activity comes from a run without cell delays, which leaves out glitch power. The top counts each slice at the 35.83 mW of its own run. |
| equivalence and RTL match | all | functional mode | Compared with `scan_en` at 0, and `scan_out` is not compared. In the top, 5 of 22,411 compare points (`u_merger.lookup_room` among them) rest on 20,000 random cycles. |
| crossings | all | functional mode | The shift mode only shifts the scan chains and was not searched. |
| electrical | all | no fanout check | Neither Liberty nor the SDC limits fanout. |
| mutants | both top outlines | survivors not analysed by the command | The design is too large for its search for differences that no output uses. The two survivors (21 and 103) were analysed in the record of the second pass. |
| frozen | slice, base top | not applicable | Nothing is frozen there. The narrow top's frozen table holds its logic and pin order to the base's final DEF, and passes. |
| rebuilt | slice | not applicable | The slice lists no committed view. Each top outline holds its committed pin file equal to the built one. |
| faults | all | not applicable | No project-specific fault is listed. The own checks' bad inputs are run by `make check-own-bad`. |
| lock | all, in the release clone | not applicable there | The clone does not stand beside the lock folder. `signoff run --only lock` at the release commit in the working checkout passed at all three levels. |
| levels | slice | not applicable | The slice holds no hardened block. |

The cell count of 150,210 at the lowest legal `RAYS_PER_SLICE` (24) is a corrected estimate, not a
miss. The first estimate of 115,000 left out the top's merger entries with their compares, the
coalescer's slice buffers and the slice's body queue. The SDC sets no clock-path slew limit, so no
clock-pin slew script is needed; the sign-off's own clock slew check (at most 60 ps) reads 33 ps in
the slice and 26 ps in the top. The mutant check leaves two survivors in the top's draw, which
cannot change an output (see the record of the second pass).

## Targets

Measured figures for the slice and both top outlines. "release-1.0 (ba8f0e0)" is the release run,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of ba8f0e0, with its sign-off reports
and the own checks that it ran. Where the base and the narrow outline differ, both are given.

| target | limit | slice | base top | narrow top | run |
|---|---|---|---|---|---|
| core clock | 800 MHz at SS | setup +37.0 ps, hold +12.5 ps (FF) | setup +71.6 ps, hold +5.3 ps (FF) | setup +71.7 ps, hold +10.3 ps (FF) | release-1.0 (ba8f0e0), sign-off, both modes, every corner |
| core clock, flat | 800 MHz at SS | - | setup +50.7 ps, hold +12.5 ps (SS), +8.3 ps (FF) | setup +50.7 ps, hold +33.1 ps (SS), +8.8 ps (FF) | release-1.0 (ba8f0e0), `make check-flat` |
| AXI clock | 400 MHz, divide by two | - | timed, both modes | timed, both modes | release-1.0 (ba8f0e0), sign-off and `make check-flat` |
| scan shift | 100 MHz | setup +2,662 ps, hold +12.5 ps | setup +5,273 ps, hold +6.1 ps (FF) | setup +5,274 ps, hold +10.3 ps (FF) | release-1.0 (ba8f0e0), sign-off |
| uncertainty | 40 ps setup, 8 ps hold | in the SDC | in the SDC | in the SDC | release-1.0 (ba8f0e0), sign-off SDC check |
| port budgets | 500/625/550/500/1,125 ps | 875 ps (own budgets) | in the SDC, timed | in the SDC, timed | release-1.0 (ba8f0e0), sign-off |
| clock insertion | 595 ps clk_core, 715 ps clk_axi | - | 474.1 ps, 582.0 ps (flat, SS) | 474.1 ps, 582.0 ps (flat, SS) | release-1.0 (ba8f0e0), `make check-flat` |
| skew across slices and top | 100 ps | - | 40.4 ps (SS), 42.5 ps (FF) | 40.7 ps (SS), 42.6 ps (FF) | release-1.0 (ba8f0e0), `make check-flat` |
| clock slew | 60 ps (sign-off's bar) | 32.6 ps | 26.3 ps | 26.3 ps | release-1.0 (ba8f0e0), sign-off |
| SLVT share | at most 28% at each level | 0.03% of 36,756 cells | 0.05% of 42,363 | 0.05% of 42,364 | release-1.0 (ba8f0e0), `make check-vt` |
| slice utilization and aspect | 52%, 1.5:1 | 51.4% placed, 54.6% routed, 147.3 x 98.3 um | - | - | release-1.0 (ba8f0e0), `make check-floorplan` and sign-off |
| routing layers, channels | slice M1-M5; top M1-M7, channels at most 12 um | M1-M5, no violation | M1-M7, no violation; channels 11.88 and 4.34 um | the same | release-1.0 (ba8f0e0), sign-off and `make check-floorplan` |
| static IR drop | 3% per rail: 1% slice, 2% top | 0.65% (4.55 mV) | 0.78% (5.43 mV); sum with the slice 1.43% | 0.78% (5.43 mV); sum 1.43% | release-1.0 (ba8f0e0), sign-off and `make check-ir-split` |
| scan chains | six per slice, four in the top | 6 chains shift clean | 28 chains shift clean | 28 chains shift clean | release-1.0 (ba8f0e0), `make check-scan` |
| control outputs known after reset | no unknown | none, with the routed slice netlist | none on the RTL; not run on the top netlist | not run on the top netlist | release-1.0 (ba8f0e0), `make check-reset` |
| throughput | at least 1,950 candidates per 1,000 cycles | - | 1,994 | 1,994 | release-1.0 (ba8f0e0), bench `+test=workload` |
| one retirement a cycle per slice | 1,000 per 1,000 cycles | 1,000 | 1,000 | 1,000 | release-1.0 (ba8f0e0), bench `+test=burst` |
| coverage | 90% of lines and branches | 99.3%, 98.9% | 99.0%, 99.0%; mutants 29 of 30 and 19 of 20 | the same | release-1.0 (ba8f0e0), sign-off |
| power | none set | 35.8 mW | 188.0 mW with the four slices | 188.0 mW | release-1.0 (ba8f0e0), sign-off (workload, TT) |
| die area (goal) | slice 14,500 um2, top 92,400 um2, narrow 83,100 um2 | 14,477.8 um2 | 92,381.2 um2 (429.84 x 214.92 um) | 83,096.7 um2 (386.64 x 214.92 um) | release-1.0 (ba8f0e0), sign-off goals |
| narrow outline | strip of at least a tenth of the width along the east edge, all targets kept | - | - | strip 43.2 um; SIGNOFF PASS; frozen logic and pin order, 0 changes | release-1.0 (ba8f0e0), sign-off |
| equivalence of the outlines | narrow netlist equal to the base's | - | - | EQUIVALENT | release-1.0 (ba8f0e0), `make equivalence-narrow` |
| kept pins | north, south and west identical; east order, layer, width and spacing kept | - | 222 north, 275 south, 200 west, 99 east | identical; 99 east pins moved by -43.200 um | release-1.0 (ba8f0e0), `make check-pins` |
| cell count | about 115,000 (first estimate), corrected to 150,210 | 29,682 at 24 rays | 31,482 in the top's own logic against 15,000 | the same netlist, plus one repair buffer | synth-2, synth-3 (RTL ef0cf10) |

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
| `make signoff` | every level from a clean checkout to GDS (slice, base top, narrow ECO), the full sign-off of all three, the narrow outline's equivalence and pin comparison, and the own checks (outside CI); `SIGNOFF_FLAGS=--release` adds the sign-off's release bars |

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
