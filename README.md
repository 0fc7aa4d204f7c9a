# Kokand-HAU

The hit arbitration unit of a GPU ray-tracing core. It takes two triangle hit candidates a cycle
from the intersection units, fetches each triangle block's opacity micromap once for all the
candidates that wait on it, and retires every ray's candidates in arrival order into a closest
opaque hit, any-hit shader launches coalesced by shader record, or drops. It is built on ASAP7 at
800 MHz (SS, 0.63 V, 100 C) as four hardened ray slices (`hau_slice`, 24 rays each) under a top
(`hau_top`) that holds the intake, the request merger, the slice link, the any-hit coalescer, the
result arbiter and the AXI4-Lite registers.

![hau_top routed, release 1.1](doc/images/hau_top_routed.png)

The routed top of release 1.1 (429.84 x 214.92 um), drawn by `flow/picture.py`: the four slices
in the west 70% with the row and column channels between them (hatched), the top's own cells in
the row channel and the east region beside the four bin register files, and the clock trunk (red)
from the clock port at the south-west corner to the slices and the east region. The grey strip
along the east edge holds no cells, and the narrow outline gives it away. [doc/images](doc/images)
holds the routed narrow outline, the routed slice and the congestion of a global route on the
routed top, all from release 1.1's layouts.

## Status

**Release 1.1 is commit 5c202dd.** It cuts the unit's power on the workload at TT from 188.6 mW
to 120.4 mW and a slice's from 35.8 mW to 22.6 mW, and keeps every target of release 1.0.1. In a
fresh clone of that commit, `make signoff SIGNOFF_FLAGS=--release` rebuilt the slice, the base top
and the narrow outline to GDS in 2 h 3 min. `signoff run --release` gave SIGNOFF PASS for
`hau_slice` (28 checks), `hau_top` (30) and `hau_top_narrow` (31) with nothing pending, and the
proofs, the pin comparison and every own check passed. The
[release record](runs/2026-12-25-release-1.1.rst) gives the run, and the
[history](doc/history.rst) gives the earlier releases, the extent of each check and the notes of
each release.

Open, none of which blocks the release (the history gives each in full):
- DRC is sampled at every level. With two further draws on release 1.0.1's layouts, which found
  no violation, 84 of 150, 322 of 946 and 292 of 858 windows have been judged.
- Paths, power and IR drop through the register files are estimates (typical views only).
- The top has 5,621 hold buffers (about 0.7 mW), set by the intake's skid registers, which the
  clock reaches last.
- Only the AXI divider's 102 registers are gated in the top. The merger's keys, the coalescer's
  slice buffers, the slice link's block data and the launcher hold by feedback enables (about
  2.8 mW), since the top's tree script does not balance gated trees (review finding P2).
- The reset check judges control outputs, not registers.
- The top's mutant survivors 21 and 103 were not tried for equivalence in the release run.
- `duplicates` lists the shared gate module's instances and three short pairs in the scripts.

## Targets

Every figure comes from the release run of 5c202dd (release-1.1), through the check in the last
column. Where the narrow outline differs from the base top, its figure is given after "narrow".
Release 1.0.1's figures sit beside these in the release record.

| target | limit | slice | top | check |
|---|---|---|---|---|
| core clock | 800 MHz at SS | setup +33.9 ps, hold +5.7 ps (FF) | setup +49.4 ps, hold +11.1 ps (FF) | sign-off, both modes, every corner |
| core clock, flat | 800 MHz at SS | - | setup +37.0 ps (narrow +35.3), hold +30.6 ps (SS), +6.3 ps (FF) | `make check-flat` |
| AXI clock | 400 MHz, divide by two | - | timed, both modes | sign-off, `make check-flat` |
| scan shift | 100 MHz | setup +2,659 ps, hold +5.7 ps (FF) | setup +5,289 ps, hold +11.1 ps (FF) | sign-off |
| uncertainty | 40 ps setup, 8 ps hold | in the SDC | in the SDC | sign-off SDC check |
| port budgets | 500/625/550/500/1,125 ps | 875 ps (own budgets) | in the SDC, timed | sign-off |
| data transition, fanout | 250 ps, 32 | 155 ps (SS), 32 | 232 ps (SS), 32 | sign-off electrical check |
| clock insertion | 595 ps clk_core, 715 ps clk_axi | - | 509.0 ps, 564.8 ps (flat, SS) | `make check-flat` |
| skew, slices and top | 100 ps | - | 81.0 ps (SS), 75.7 ps (FF); narrow 81.6, 75.9 ps | `make check-flat` |
| clock slew | 60 ps | 26.7 ps; register-file pins at most 36 ps | 27.3 ps; register-file pins at most 35 ps (flat) | sign-off, `make check-flat`, the flow's clock pin report |
| SLVT share | at most 28% at each level | 0.02% of 36,258 cells | 0.25% of 43,978 | `make check-vt` |
| slice utilization, aspect | 52%, 1.5:1 | 52.0% placed, 54.3% routed, 147.3 x 98.3 um | - | `make check-floorplan`, sign-off |
| layers, channels | slice M1-M5, top M1-M7, channels at most 12 um | M1-M5 | M1-M7, channels 11.88 and 4.34 um | sign-off, `make check-floorplan` |
| static IR drop | 3% a rail: 1% slice, 2% top | 0.31% (2.19 mV) | 0.89% (6.20 mV), 1.20% with the slice | sign-off, `make check-ir-split` |
| scan chains | six a slice, four in the top | 6 shift clean | 28 shift clean | `make check-scan` |
| control outputs after reset | no unknown | none (routed netlist) | none (RTL and routed netlists) | `make check-reset` |
| equivalence with the RTL | every point proved | placed netlist EQUIVALENT (CI) | 2,374 of 2,374 points, slices as boxes; narrow equal to the base | `make equivalence-top`, `make equivalence-narrow` |
| throughput | at least 1,950 candidates per 1,000 cycles | - | 1,994 | bench `+test=workload` |
| retirements per slice | 1,000 per 1,000 cycles | 1,000 | 1,000 | bench `+test=burst` |
| coverage | 90% of lines and branches | 99.3%, 96.7%; mutants 30 of 30, 20 of 20 | 99.0%, 98.4%; mutants 29 of 30, 19 of 20 | sign-off |
| power (goal) | slice at most 26.0 mW, unit at most 130.0 mW, workload at TT | 22.63 mW | 120.44 mW with the slices (narrow 120.43) | sign-off power check |
| die area (goal) | slice 14,500, top 92,400, narrow 83,100 um2 | 14,477.8 um2 | 92,381.2 um2 (429.84 x 214.92 um); narrow 83,096.7 um2 (386.64 x 214.92 um) | sign-off goals |
| narrow outline | east strip of at least a tenth of the width, all targets kept | - | strip 43.2 um, SIGNOFF PASS, frozen logic and pin order with 0 changes | sign-off |
| kept pins | north, south, west identical; east order, layer, width, spacing kept | - | 222 north, 275 south, 200 west, 99 east; narrow the same, its 99 east pins moved by -43.200 um | `make check-pins` |
| cell count | about 115,000, corrected to 150,210 | 29,727 at 24 rays | 31,426 in the top's own logic against 15,000 | sign-off size check |

## Building

The build machine has the tools installed: the sign-off command `signoff`, which the project needs
and configures in `signoff/`, the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions, OpenROAD-flow-scripts with the ASAP7
platform, Verilator and KLayout. A level is signed off only when `signoff run` ends in SIGNOFF PASS.

| command | does |
|---|---|
| `make check-tools` | finds every installed command the project uses |
| `make test` | the testbench's runs in the simulator and in Verilator |
| `make synth-slice synth-top` | synthesis of both levels |
| `make place-slice place-top`, `make check-floorplan` | floorplan, power grid, scan and global placement, and the check of both against their targets |
| `make final-slice views-slice`, `make final-top` | the slice through routing to GDS and its views, then the top on them |
| `make narrow-final` | the narrow outline, an ECO on the base's routed top, through its stages in `eco/` |
| `make check-own` | four-state reset, SLVT share, scan shift, flat timing, floorplan and IR split |
| `make check-flat`, `make clock-pins` | flat timing of the routed top with its slices (insertion, skew, register-file clock pins), and each register-file clock pin at both corners after the clock tree |
| `make equivalence-slice`, `make equivalence-top`, `make equivalence-narrow`, `make check-pins` | the placed slice and the base top (slices as boxes) proved equal to their RTL, the narrow netlist to the base's, and the pins of both outlines compared |
| `make check-own-bad`, `make narrow-grid-bad`, `make equivalence-top-bad`, `make equivalence-narrow-bad`, `make check-pins-bad` | each check on its bad input, which it must refuse (`check-own-bad` includes `clock-pins-bad`, a gate swapped back to `ICGx1`) |
| `make hold-path-top` | one hold path of the top at FF, on the global route's estimates and on extracted wires (`HOLD_FROM` names its input) |
| `make channel-top` | the row channel's use and a global route from scratch by layer and area, on the base's placed database and both outlines' final ones |
| `make picture-slice`, `make picture-top`, `make picture-narrow` | pictures of the placed slice, the placed top and the routed narrow outline |
| `make handoff` | in `build/handoff`, the database, GDS, LEF, Liberty and SPEF per corner, netlist, SDC and pin file of each level |
| `make early`, `make model` | the sign-off's early check of constraints and taps at both levels, and the protocol models (outside CI) |
| `make signoff` | every level from a clean checkout to GDS and its sign-off, the proofs, the pin comparison and the own checks (outside CI); `SIGNOFF_FLAGS=--release` adds the release bars |

The test command is `make ci`. CI runs `.ci/run`, which checks the installed tools with
`make check-tools` and then calls it: the sign-off's lock, design and bench checks at both levels
and its mutant and coverage checks at the top, the slice's flow through global placement (which
fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan check and its bad input, the proof of the placed slice and the
early check of both levels. Local CI (`.ci/run` in an empty environment) passed in 15 min 52 s at
d92e46c, the release commit with the power and DRC records and the clock pin targets added.

## Documents

- [Specification, floorplan and clocking](doc/plan.rst), with the main sizes and margins derived.
- [Interface](doc/interface.rst): ports, registers, protocol rules and the outcome wherever
  requests meet on one resource.
- [Design review](doc/design_review.rst): the review findings and the tests that cover them.
- [Integration](doc/integration.rst): notes for chip integration.
- [History](doc/history.rst): the releases, what a pass covers, and the notes of each release.
- [Runs](runs/README.rst): the run table and records.
- [Protocol models](model/README.rst).
- `tools/power/` holds the sign-off's power by kind of instance (`power_groups.py`) and the share
  of registers behind a clock gate (`gated_share.py`), and `tools/drc/drc_windows.py` lists the
  windows that sampled DRC runs judged.
