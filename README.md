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
outline, of the routed slice and of a global route from scratch on the routed top (congestion in
red) are in [doc/images](doc/images). All four come from the layouts of release 1.1.

## Status

**Release 1.1 is commit 5c202dd.** It cuts the unit's power on the workload at TT from 188.6 mW
to 120.4 mW (goal: at most 130 mW) and a slice's from 35.8 mW to 22.6 mW (goal: at most 26 mW),
with every target of release 1.0.1 kept. In a fresh clone of that commit, `make signoff
SIGNOFF_FLAGS=--release` rebuilt every level to GDS: the slice, the base top and the narrow
outline's ECO. `signoff run --release` gave SIGNOFF PASS for `hau_slice` (28 checks), `hau_top`
(30) and `hau_top_narrow` (31, levels and the frozen table among them), with nothing pending. The base top's netlist was proved equal to its RTL with every compare point decided, and the narrow netlist's equivalence proof, the pin comparison and every own check passed. `make handoff` then built every hand-off view in 67 s. The layouts equal, bit for bit, those on which `runs/signoff.csv` was recorded, and the sign-off's record check found every main figure within 2% of them. The run took 2 h 3 min (7,358 s). The own checks' bad inputs, which `make signoff` does not run, were run afterwards; the IR split's had to be raised from 2.5% to 2.9% on the top's VDD, since the slice's lower drop no longer summed it over 3% (commit ed33a48). See the
[release record](runs/2026-12-25-release-1.1.rst) and the
[power record](runs/2026-12-25-power-recovery.rst).

| release | commit | what changed |
|---|---|---|
| 1.1 | 5c202dd | each register file's write and read clock gated by its own enable; hold margins of 3 ps derived in the plan; the top placed by wire and routability alone; the register-file gates sized and placed beside their pins in the layout |
| 1.0.1 | 76a3e4d | design rules (250 ps data transition, fanout 32) in every SDC; hold, setup and the design rules repaired on the routed database of both levels; the narrow outline keeps the base's grid; the top netlist proved equal to its RTL; the reset check on both routed top netlists ([record](runs/2026-12-25-release-1.0.1.rst)) |
| 1.0 | ba8f0e0 | first release of both outlines ([record](runs/2026-12-24-release-1.0.rst)) |

Where the power went: the platform charges every edge at a register file's clock pins whatever
its enables are, about 86 mW on the unit's 40 pins. Gated by their own enables, those pins take
4.70 mW in a slice (17.77 before) and 2.73 mW at the four bins (17.77). The gates are the RTL's
`hau_clock_gate`; the floorplan hook sizes each one to `ICGx8DC_ASAP7_75t_L` and keeps its net
from the tree builder, the placement hook puts it beside its pin, and each level's flow prints
every register-file clock pin's arrival and slew after the clock tree and stops above the 60 ps
clock slew bar (`make clock-pins`, refused on a gate swapped back to `ICGx1` by
`make clock-pins-bad`). With the new netlist the top no longer routed: placed timing-driven, it
left the row channel's east half empty and ran the slices' result buses through it, and the
first global route overflowed by 5,351 tracks. Placed by wire and routability alone, it places
18% less wire and a global route from scratch of the final databases overflows by 17 tracks in
the base and 21 in the narrow outline (1,206 and 1,271 in release 1.0.1). The power record gives
the runs that found this.

Both outlines are signed off. The base top is 429.84 x 214.92 um. The narrow outline (386.64 x
214.92 um, a 43.2 um east strip given away) is a scripted ECO on the base's routed top, in `eco/`
([runs record](runs/2026-12-24-narrow-outline.rst)). It keeps every supply shape of the base west
of the region that the strip changes, which a comparison of the two databases checks in the ECO
([record](runs/2026-12-25-narrow-grid-and-channel.rst)). Its netlist is proved equal to the base's
(`make equivalence-narrow`), and the base's netlist equal to the RTL (`make equivalence-top`, every
compare point decided). The pin comparison shows the north, south and west pins identical and the
east pins moved by exactly the strip (`make check-pins`).

The RTL was frozen at ef0cf10 and changed once since, for the power finding: the register-file
wrappers gate their clocks (see the plan's Status). Both levels are signed off in both modes at
every corner. Both levels repair hold, setup, slew, load and fanout on the routed, extracted
database, and fix what is left over a transition limit by an ECO
([record](runs/2026-12-25-routed-repair.rst)). The project's own checks pass on the slice and on
both top outlines: scan shift through all 28 chains, the four-state reset check on the RTL and on
the routed netlists, flat timing across the hierarchy with clock insertion, skew and every
register-file clock pin, the SLVT share, the floorplan check with slice utilization and channel
widths, and the IR split between the levels. Each of them fails on its bad input (`make
check-own-bad`). The figures below come from the release run unless a row names another run in
[runs/](runs/README.rst). Local CI (`.ci/run`, with an empty environment) passed in 15 min 52 s
at d92e46c, which is the release commit with the power and DRC records and the clock pin report's targets added.

Open, none of which blocks the release:
- DRC is sampled at every level (see the table below). Two further draws on release 1.0.1's
  layouts found no violation and raised the share judged to 84 of 150, 322 of 946 and 292 of 858
  windows ([record](runs/2026-12-25-drc-seeds.rst)); the draws favour dense windows.
- Paths, power and IR drop through the register files are estimates, since their views are
  typical only.
- The top's hold buffers rose to 5,621 (4,750 in release 1.0.1), 4,067 of them placed on the global
  routes; the slice's fell from 5,221 to 2,075. The cause in the top is the clock, not the margin:
  the intake's skid registers at the west pins are the latest sinks (509.0 ps at SS against the
  slices' 434.6 to 470.1 ps), the candidate inputs are timed from the clock's mean arrival, and
  192 input bits take chains of hold buffers. Three changes to the tree script (a branch of their
  own, the same branch padded, the slices one buffer later) did not lower the count. They draw
  about 0.7 mW. The same skids give the top's port skew its 48.3 ps against the sign-off's
  62.5 ps bar, and the flat skew its 81.0 ps against 100 ps (64.1 ps in release 1.0.1).
- No register of the top is behind a gate but the AXI divider's 102; the merger's keys, the
  coalescer's slice buffers, the slice link's block data and the launcher hold by feedback enables,
  about 2.8 mW together. Gated, they would need trees balanced into the 100 ps window, which the
  top's tree script does not give (review finding P2), and the goal is met without them.
- The reset check judges control outputs, not registers. A register whose missing reset another
  reset register hides one cycle later passes it.
- The top's mutant check could not try its two survivors for equivalence in this run (the prover
  was stopped, `-9`); they are the survivors 21 and 103 of every earlier release, analysed in the
  second pass's record.
- `duplicates` lists the three wrappers' instances of the shared gate module and three short pairs
  of the same shape in the scripts; the power record names them.

A pass does not cover everything to the same depth. The table lists what the sign-off reports of
the release run give as sampled, estimated, partial or not applicable, with the reason that each
report states.

| check | level | extent | reason in the sign-off report |
|---|---|---|---|
| DRC | slice | sampled, 36 of 150 windows | The deck runs on a drawn sample of windows. 15,985 markers in 9 rules that stock blocks also break are not judged. |
| DRC | top | sampled, 190 of 946 windows | As in the slice, with 125,430 markers in 16 such rules not judged. A marker in the other 756 windows is not excluded. |
| DRC | narrow top | sampled, 172 of 858 windows | As in the base top, with 116,125 markers in 16 such rules not judged. |
| antenna | all | not applicable | The kit has no antenna rules. |
| LVS | all | wiring only | ASAP7 has no LVS deck, so metal and vias are traced to the cells' pins and no device is extracted. The register files count as their LEF pins, and the top traces the slices to their pins only. |
| timing | all | estimate on paths through a register file | The register files' timing views are typical only (10% derate). One set of RC rules serves the slow and fast corners. The top times the slices through their Liberty views, and the flat timing check (`make check-flat`) times them with their netlists and parasitics. |
| power and IR drop | all | estimate | Register file power is only what Liberty and the configured macro power give. Activity comes from a run without cell delays, which leaves out glitch power. The top counts each slice at the 22.63 mW of its own run. |
| equivalence and RTL match | all | functional mode | Compared with `scan_en` at 0, and `scan_out` is not compared. In the top, the sign-off's own check rests 5 of its compare points (`u_merger.lookup_room` among them) on random cycles. `make equivalence-top` proves every point of the base top's netlist against the RTL, with the slices as boxes. |
| crossings | all | functional mode | The shift mode only shifts the scan chains and was not searched. |
| mutants | both top outlines | survivors not analysed by the command | The design is too large for its search for differences that no output uses, and its equivalence prover was stopped (`-9`) in this run. The two survivors (21 and 103) were analysed in the record of the second pass. |
| frozen | slice, base top | not applicable | Nothing is frozen there. The narrow top's frozen table holds its logic and pin order to the base's final DEF, and passes. |
| rebuilt | slice | not applicable | The slice lists no committed view. Each top outline holds its committed pin file equal to the built one. |
| faults | all | not applicable | No project-specific fault is listed. The own checks' bad inputs are run by `make check-own-bad`. |
| lock | all, in the release clone | not applicable there | The clone does not stand beside the lock folder. `signoff run --only lock` at the release commit in the working checkout passed at all three levels. |
| levels | slice | not applicable | The slice holds no hardened block. |

The cell count of 150,210 at the lowest legal `RAYS_PER_SLICE` (24) is a corrected estimate, not a
miss. The first estimate of 115,000 left out the top's merger entries with their compares, the
coalescer's slice buffers and the slice's body queue. The SDC sets no clock-path slew limit, so no
clock-pin slew script is needed for the registers; the sign-off's own clock slew check (at most 60 ps)
reads 26.7 ps in the slice and 27.3 ps in the top, and the register files' clock pins, which it does
not list, are printed by the flow after the clock tree and by `make check-flat` (at most 35.2 ps). The mutant check leaves two survivors in the top's draw, which
cannot change an output (see the record of the second pass).

## Targets

Measured figures for the slice and both top outlines. "release-1.1 (5c202dd)" is the release run, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of 5c202dd, with its sign-off reports and the own
checks that it ran. Where the base and the narrow outline differ, both are given. Release 1.0.1's
figures are in its [record](runs/2026-12-25-release-1.0.1.rst), and both side by side in the
[release 1.1 record](runs/2026-12-25-release-1.1.rst).

| target | limit | slice | base top | narrow top | run |
|---|---|---|---|---|---|
| core clock | 800 MHz at SS | setup +33.9 ps, hold +5.7 ps (FF) | setup +49.4 ps, hold +11.1 ps (FF) | setup +49.4 ps, hold +11.1 ps (FF) | release-1.1 (5c202dd), sign-off, both modes, every corner |
| core clock, flat | 800 MHz at SS | - | setup +37.0 ps, hold +30.6 ps (SS), +6.3 ps (FF) | setup +35.3 ps, hold +30.6 ps (SS), +6.3 ps (FF) | release-1.1 (5c202dd), `make check-flat` |
| AXI clock | 400 MHz, divide by two | - | timed, both modes | timed, both modes | release-1.1 (5c202dd), sign-off and `make check-flat` |
| scan shift | 100 MHz | setup +2,659 ps, hold +5.7 ps (FF) | setup +5,289 ps, hold +11.1 ps (FF) | setup +5,289 ps, hold +11.1 ps (FF) | release-1.1 (5c202dd), sign-off |
| uncertainty | 40 ps setup, 8 ps hold | in the SDC | in the SDC | in the SDC | release-1.1 (5c202dd), sign-off SDC check |
| port budgets | 500/625/550/500/1,125 ps | 875 ps (own budgets) | in the SDC, timed | in the SDC, timed | release-1.1 (5c202dd), sign-off |
| data transition (design rule) | 250 ps, all modes and corners | 155 ps worst (SS) | 232 ps worst (SS) | 232 ps worst (SS) | release-1.1 (5c202dd), sign-off electrical check |
| fanout (design rule) | 32 | 32 worst | 32 worst | 32 worst | release-1.1 (5c202dd), sign-off electrical check |
| clock insertion | 595 ps clk_core, 715 ps clk_axi | - | 509.0 ps, 564.8 ps (flat, SS) | 509.0 ps, 564.8 ps (flat, SS) | release-1.1 (5c202dd), `make check-flat` |
| skew across slices and top | 100 ps | - | 81.0 ps (SS), 75.7 ps (FF) | 81.6 ps (SS), 75.9 ps (FF) | release-1.1 (5c202dd), `make check-flat` |
| clock slew | 60 ps (sign-off's bar) | 26.7 ps; register-file pins at most 36 ps | 27.3 ps; register-file pins at most 35 ps (flat) | 27.3 ps | release-1.1 (5c202dd), sign-off, `make check-flat` and the flow's clock pin report |
| SLVT share | at most 28% at each level | 0.02% of 36,258 cells | 0.25% of 43,978 | 0.25% of 43,978 | release-1.1 (5c202dd), `make check-vt` |
| slice utilization and aspect | 52%, 1.5:1 | 52.0% placed, 54.3% routed, 147.3 x 98.3 um | - | - | release-1.1 (5c202dd), `make check-floorplan` and sign-off |
| routing layers, channels | slice M1-M5; top M1-M7, channels at most 12 um | M1-M5, no violation | M1-M7, no violation; channels 11.88 and 4.34 um | the same | release-1.1 (5c202dd), sign-off and `make check-floorplan` |
| static IR drop | 3% per rail: 1% slice, 2% top | 0.31% (2.19 mV) | 0.89% (6.20 mV); sum with the slice 1.20% | 0.89% (6.20 mV); sum 1.20% | release-1.1 (5c202dd), sign-off and `make check-ir-split` |
| scan chains | six per slice, four in the top | 6 chains shift clean | 28 chains shift clean | 28 chains shift clean | release-1.1 (5c202dd), `make check-scan` |
| control outputs known after reset | no unknown | none, with the routed slice netlist | none, on the RTL and on the routed netlists | none, on the routed netlists | release-1.1 (5c202dd), `make check-reset` |
| equivalence with the RTL | every compare point proved | placed netlist EQUIVALENT | final netlist EQUIVALENT, 2,374 of 2,374 points, slices as boxes | equal to the base's netlist | release-1.1 (5c202dd), `make equivalence-top`, `make equivalence-narrow`; slice in CI |
| throughput | at least 1,950 candidates per 1,000 cycles | - | 1,994 | 1,994 | release-1.1 (5c202dd), bench `+test=workload` |
| one retirement a cycle per slice | 1,000 per 1,000 cycles | 1,000 | 1,000 | 1,000 | release-1.1 (5c202dd), bench `+test=burst` |
| coverage | 90% of lines and branches | 99.3%, 96.7%; mutants 30 of 30 and 20 of 20 | 99.0%, 98.4%; mutants 29 of 30 and 19 of 20 | the same | release-1.1 (5c202dd), sign-off |
| power (goal) | slice at most 26.0 mW, unit at most 130.0 mW, workload at TT | 22.63 mW (35.85 in release 1.0.1) | 120.44 mW with the four slices (188.62) | 120.43 mW (188.61) | release-1.1 (5c202dd), sign-off power check and goals |
| die area (goal) | slice 14,500 um2, top 92,400 um2, narrow 83,100 um2 | 14,477.8 um2 | 92,381.2 um2 (429.84 x 214.92 um) | 83,096.7 um2 (386.64 x 214.92 um) | release-1.1 (5c202dd), sign-off goals |
| narrow outline | strip of at least a tenth of the width along the east edge, all targets kept | - | - | strip 43.2 um; SIGNOFF PASS; frozen logic and pin order, 0 changes | release-1.1 (5c202dd), sign-off |
| equivalence of the outlines | narrow netlist equal to the base's | - | - | EQUIVALENT | release-1.1 (5c202dd), `make equivalence-narrow` |
| kept pins | north, south and west identical; east order, layer, width and spacing kept | - | 222 north, 275 south, 200 west, 99 east | identical; 99 east pins moved by -43.200 um | release-1.1 (5c202dd), `make check-pins` |
| cell count | about 115,000 (first estimate), corrected to 150,210 | 29,727 at 24 rays | 31,426 in the top's own logic against 15,000 | the same netlist, plus repair buffers | release-1.1 (5c202dd), sign-off size check |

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
| `make check-flat` | flat timing of the routed top with its four slices, clock insertion and skew, and every register-file clock pin's arrival and slew |
| `make clock-pins`, `make clock-pins-bad` | every register-file clock pin's arrival and slew at both corners after the clock tree of both levels, and the same report on a gate swapped back to `ICGx1`, which it must refuse |
| `make narrow-final` | the narrow outline, an ECO on the base's routed top, through its stages in `eco/` |
| `make equivalence-top` | the base top's final netlist proved equal to its RTL, the slices as boxes |
| `make equivalence-narrow`, `make check-pins` | the narrow netlist proved equal to the base's, and the pin comparison of both outlines |
| `make narrow-grid-bad`, `make equivalence-top-bad`, `make equivalence-narrow-bad`, `make check-pins-bad` | the grid comparison, the proofs and the pin comparison on bad inputs, which they must refuse |
| `make hold-path-top` | one hold path of the top at FF, on the global route's estimates and on extracted wires (`HOLD_FROM` names its input) |
| `make handoff` | the hand-off views of both outlines and the slice in `build/handoff`: database, GDS, LEF, Liberty and SPEF per corner, netlist, SDC and pin file |
| `make channel-top` | the row channel's use and a global route from scratch by layer and area, on the base's placed database and on both outlines' final ones |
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
- `tools/power/`: the sign-off's power by kind of instance (`power_groups.py`) and the share of
  registers behind a clock gate (`gated_share.py`); `tools/drc/drc_windows.py`: the windows that
  sampled DRC runs judged.
- [model/README.rst](model/README.rst): the protocol models.
