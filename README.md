# Kokand-HAU

The hit arbitration unit of a GPU ray-tracing core. It takes two triangle hit candidates a cycle
from the intersection units, fetches each triangle block's opacity micromap once for all the
candidates that wait on it, and retires every ray's candidates in arrival order into a closest
opaque hit, any-hit shader launches coalesced by shader record, or drops. It is built on ASAP7 at
800 MHz (SS, 0.63 V, 100 C) as four hardened ray slices (`hau_slice`, 24 rays each) under a top
(`hau_top`) that holds the intake, the request merger, the slice link, the any-hit coalescer, the
result arbiter and the AXI4-Lite registers.

![hau_top routed, release 1.2](doc/images/hau_top_routed.png)

The routed top of release 1.2 (429.84 x 214.92 um), drawn by `flow/picture.py`: the four slices
in the west 70% with the row and column channels between them (hatched), the top's own cells in
the row channel and the east region beside the four bin register files, and the clock trunk (red)
from the clock port at the south-west corner along the south edge, up the column channel and along
the row channel, with a repeated feed to each group of sinks. [doc/images](doc/images) holds the
routed narrow outline of release 1.2, and the routed slice and the top's congestion of release 1.1
(the slice is unchanged).

## Status

**Release 1.1 (commit 5c202dd) is the current release; release 1.2 is built but not yet signed
off.** Release 1.2 rebuilds the top's clock distribution by groups of sinks, each fed from the
nearest trunk point and padded to a target against the slices' registers, and gates the top's
feedback-enable registers (45% of them now sit behind 50 clock gates). On its layouts the flat skew
across slices and top fell from 81.0 to 33.4 ps at SS and from 75.7 to 30.7 ps at FF, the port skew
from 48.3 to 13.4 ps, the top's hold buffers from 5,621 to 1,560, its cell area from 6,107.98 to
5,537.5 um2 (goal 5,850) and the unit's power from 120.44 to 116.94 mW.

The release run of commit b8cc277 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone) gave
SIGNOFF PASS for `hau_slice`, but SIGNOFF FAIL for `hau_top` on one check: the pin
`load_slew8936/A` had a 263 ps edge against the 250 ps limit at SS, after the limits ECO's re-route
had lengthened its net. The top's 29 other checks passed, its netlist was proved equal to its RTL,
and the run was stopped during the narrow outline's sign-off. Commit 1ce297a makes the limits ECO
take the limits again after each re-route and stop on a pin still over one. On its layouts, whole
`signoff run --release` runs in the working build passed 30 of 31 checks at `hau_top` and 31 of 32
at `hau_top_narrow`; the one failure in each is `levels`, since that build's slice report predates
the change to the top's RTL (a release run signs the slice off first). Both proofs, the pin
comparison and every own check pass there too. Its release run, about two and a half hours, is the next step.
The [release record](runs/2026-12-25-release-1.2.rst) gives the runs, the
[clock tree record](runs/2026-12-25-clock-tree.rst) the work behind them, and the
[history](doc/history.rst) the earlier releases.

Open (the clock tree record and the history give each in full):
- 13,305 buffers and inverters in the top that no clock or hold repair placed, above the 13,000 of
  the area plan: 6,833 are synthesis's inverters, most behind a register's QN (the library's scan
  flops have no Q), and 5,540 are repair buffers on the row channel's long buses. A synthesis run
  with the library's one Q-output flop allowed used none of it.
- DRC is sampled at every level: 36 of 150, 190 of 946 and 172 of 858 windows on the new layouts,
  none with a violation; three draws on release 1.0.1's layouts judged 84, 322 and 292.
- Paths, power and IR drop through the register files are estimates (typical views only).
- The clock ECO on the routed top pads groups but cannot make one earlier; a group that routing
  makes later than its tolerance fails `make clock-groups`.
- The reset check judges control outputs, not registers.
- The top's mutant survivors 21 and 103 (both in the slice's scoreboard) stand on their earlier
  analysis; the testbench is locked, so neither has a new test.
- `duplicates` lists the gate module's instances, the hold reports' loaders and a few short pairs.

## Targets

The slice's figures come from the release run of b8cc277, whose slice is release 1.1's. The top's
come from commit 1ce297a's layouts in the working build, by the check in the last column (the
sign-off's whole runs there). Where the narrow outline differs from the base top, its figure is
given after "narrow". Release 1.1's figures are in its release record.

| target | limit | slice | top | check |
|---|---|---|---|---|
| core clock | 800 MHz at SS | setup +33.9 ps, hold +5.7 ps (FF) | setup +49.9 ps (narrow +50.0), hold +9.5 ps (FF; narrow +10.7) | sign-off, both modes, every corner |
| core clock, flat | 800 MHz at SS | - | setup +25.4 ps (narrow +25.2), hold +30.6 ps (SS), +6.3 ps (FF) | `make check-flat` |
| AXI clock, scan shift | 400 MHz; 100 MHz | shift setup +2,659 ps, hold +5.7 ps | timed in both modes; shift setup +5,301 ps | sign-off, `make check-flat` |
| uncertainty, port budgets | 40/8 ps; 500 to 1,125 ps | in the SDC; 875 ps (own budgets) | in the SDC, timed | sign-off |
| data transition, fanout | 250 ps, 32 | 155 ps (SS), 32 | 233 ps (SS), 32 | sign-off electrical check |
| clock insertion | 595 ps clk_core, 715 ps clk_axi | - | 457.3 ps, 438.5 ps (flat, SS) | `make check-flat` |
| skew, slices and top | 100 ps (the plan aims at 60) | - | 33.4 ps (SS), 30.7 ps (FF); port skew 13.4 ps (SS) | `make check-flat`, `make clock-groups`, sign-off |
| clock slew | 60 ps | 26.7 ps | 32.2 ps; register-file pins at most 36 ps | sign-off, the flow's clock pin report |
| SLVT share | at most 28% at each level | 0.02% of 36,258 cells | 0.62% of 37,837 (narrow 0.63% of 37,915) | `make check-vt` |
| slice utilization, aspect | 52%, 1.5:1 | 52.0% placed, 54.3% routed, 147.3 x 98.3 um | - | `make check-floorplan`, sign-off |
| layers, channels | slice M1-M5, top M1-M7, channels at most 12 um | M1-M5 | M1-M7, channels 11.88 and 4.34 um | sign-off, `make check-floorplan` |
| static IR drop | 3% a rail: 1% slice, 2% top | 0.31% (2.19 mV) | 0.75% (5.22 mV); 1.06% with the slice | sign-off, `make check-ir-split` |
| scan chains | six a slice, four in the top | 6 shift clean | 28 shift clean | `make check-scan` |
| control outputs after reset | no unknown | none (routed netlist) | none (RTL and routed netlists); launcher reset clean | `make check-reset`, `make check-launcher-reset` |
| equivalence with the RTL | every point proved | placed netlist EQUIVALENT (CI) | 2,524 of 2,524 points, slices as boxes; narrow equal to the base | `make equivalence-top`, `make equivalence-narrow` |
| throughput, retirements | 1,950 candidates; 1,000 retirements a slice, per 1,000 cycles | 1,000 | 1,994; 1,000 | bench |
| coverage | 90% of lines and branches | 99.3%, 96.7%; mutants 30 of 30, 20 of 20 | 99.3%, 98.7%; mutants 29 of 30, 19 of 20 | sign-off |
| power (goal) | slice at most 26.0 mW, unit at most 130.0 mW, workload at TT | 22.63 mW | 116.94 mW with the slices (narrow 116.92) | sign-off power check |
| cell area (goal) | top at most 5,850 um2 | - | 5,537.5 um2 (narrow 5,539.9) | sign-off goals |
| die area (goal) | slice 14,500, top 92,400, narrow 83,100 um2 | 14,477.8 um2 | 92,381.2 um2; narrow 83,096.7 um2 (386.64 x 214.92 um) | sign-off goals |
| narrow outline | east strip of at least a tenth of the width, all targets kept | - | strip 43.2 um; frozen logic and pin order, grid and pins kept | sign-off, `make check-pins` |
| hold buffers (plan) | top at most 2,000 | 2,075 | 1,560 (narrow 1,638) | `make hold-buffers` |
| cell count | about 115,000, corrected to 150,210 | 29,727 at 24 rays | 29,063 in the top's own logic against 15,000 | sign-off size check |

## Building

The build machine has the tools installed: the sign-off command `signoff`, which the project needs
and configures in `signoff/`, the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions, OpenROAD-flow-scripts with the ASAP7
platform, Verilator and KLayout. A level is signed off only when `signoff run` ends in SIGNOFF PASS.

| command | does |
|---|---|
| `make check-tools`, `make test` | finds every installed command the project uses; the testbench in the simulator and in Verilator |
| `make synth-slice synth-top`, `make place-slice place-top` | synthesis, then floorplan, grid, scan and global placement of both levels |
| `make final-slice views-slice`, `make final-top`, `make narrow-final` | the slice to GDS and its views, the top on them, and the narrow outline as an ECO on the base (`eco/`) |
| `make check-own`, `make check-own-bad` | reset, launcher reset, SLVT share, scan shift, flat timing, clock groups, floorplan and IR split, and each on a bad input that it must refuse |
| `make equivalence-top`, `make equivalence-narrow`, `make check-pins` | the base top proved equal to its RTL (slices as boxes), the narrow netlist to the base's, and the pins of both outlines compared |
| `make clock-groups`, `make check-flat`, `make clock-pins` | the top's clock groups on extracted wires, flat timing of the top with its slices, and each register-file clock pin after the tree |
| `make hold-buffers`, `make cell-area` | hold buffers by stage and endpoint group at both levels, and the top's cell area by kind |
| `make handoff` | database, GDS, LEF, Liberty and SPEF per corner, netlist, SDC and pin file of each level in `build/handoff` |
| `make signoff` | every level from a clean checkout to GDS and its sign-off, the proofs, the pin comparison and the own checks; `SIGNOFF_FLAGS=--release` adds the release bars |

The test command is `make ci`, which `.ci/run` calls after `make check-tools`: the sign-off's lock,
design and bench checks at both levels and its mutant and coverage checks at the top, the slice
through global placement, the floorplan check and its bad input, the proof of the placed slice and
the early check of both levels.

## Documents

[Plan](doc/plan.rst) (specification, floorplan, clock tree and margins derived),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[integration](doc/integration.rst), [history](doc/history.rst), [runs](runs/README.rst) and
[protocol models](model/README.rst).
