# Kokand-HAU

The hit arbitration unit of a GPU ray-tracing core. It takes two triangle hit candidates a cycle
from the intersection units, fetches each triangle block's opacity micromap once for all the
candidates that wait on it, and retires every ray's candidates in arrival order into a closest
opaque hit, any-hit shader launches coalesced by shader record, or drops. It is built on ASAP7 at
800 MHz (SS, 0.63 V, 100 C) as four hardened ray slices (`hau_slice`, 24 rays each) under a top
(`hau_top`) with the intake, request merger, slice link, any-hit coalescer, result arbiter and
AXI4-Lite registers.

![hau_top routed, release 1.2](doc/images/hau_top_routed.png)

The routed top of release 1.2 (429.84 x 214.92 um), drawn by `flow/picture.py`: the four slices in
the west 70% with the row and column channels between them (hatched), the top's own cells in the
row channel and the east region beside the four bin register files, and the clock trunk (red) from
the clock port at the south-west corner along the south edge, up the column channel and along the
row channel, with a repeated feed to each group of sinks. [doc/images](doc/images) holds the narrow
outline of release 1.2 too.

## Status

**Release 1.2 is commit 8a78627.** In a fresh clone, `make signoff SIGNOFF_FLAGS=--release` gave
SIGNOFF PASS at `hau_slice`, `hau_top` and `hau_top_narrow` with nothing pending, and every proof,
pin comparison and own check passed (2 h 3 min, 18:46 to 20:49 UTC on 2026-12-25). It builds the
top's clock by groups of sinks, each fed from the nearest trunk point and padded to a target against
the slices' registers, and puts 45% of the top's registers behind 50 clock gates. Against release
1.1: flat skew 81.0 to 33.4 ps at SS, port skew 48.3 to 13.4 ps, hold buffers 5,621 to 1,560, cell
area 6,108 to 5,537.5 um2, unit power 120.44 to 116.94 mW. The [release
record](runs/2026-12-25-release-1.2.rst) gives the run and the before-and-after table, the
[history](doc/history.rst) the earlier releases (1.1 at 5c202dd, 1.0.1 at 76a3e4d, 1.0 at ba8f0e0).

Open:
- The top's other buffers and inverters are 13,305, above the area plan's 13,000 (the cell area
  goal is met): most are synthesis's inverters behind the scan flops' QN, the only output they
  have, and repair buffers on the row channel's long buses.
- DRC is sampled at every level (36 of 150, 190 of 946 and 172 of 858 windows, none with a
  violation).
- Paths, power and IR drop through the register files are estimates (typical views only).
- The [history](doc/history.rst) lists, for each sign-off check, what it sampled, estimated or found
  not applicable, with the reason its report gives.
- The clock ECO pads the routed groups but cannot make one earlier.
- The reset check judges control outputs, not registers.
- Mutant survivors 21 and 103 (slice scoreboard) stand on their analysis; the testbench is locked.
- `duplicates` lists the gate module's instances, the hold reports' loaders and a few short pairs.

## Targets

From the release run of 8a78627 (sign-off reports) and the own checks on its layouts. "narrow"
gives the narrow outline where it differs.

| target | limit | slice | top | check |
|---|---|---|---|---|
| core clock | 800 MHz at SS | setup +33.9, hold +5.7 ps (FF) | setup +49.9, hold +9.5 ps (FF; narrow +10.7) | sign-off |
| core clock, flat | 800 MHz at SS | - | setup +25.4 (narrow +25.2), hold +30.6 ps (SS), +6.3 ps (FF) | `make check-flat` |
| AXI, scan shift | 400 MHz; 100 MHz | shift setup +2,659, hold +5.7 ps | timed in both modes; shift setup +5,301 ps | sign-off, `make check-flat` |
| data transition, fanout | 250 ps, 32 | 155 ps, 32 | 233 ps (narrow 246), 32 | sign-off |
| clock insertion | 595 ps core, 715 ps AXI | - | 457.3 ps, 438.5 ps | `make check-flat` |
| skew | 100 ps (plan: 60) | - | 33.4 ps SS, 30.7 ps FF; port skew 13.4 ps | `make check-flat`, sign-off |
| clock slew | 60 ps | 26.7 ps | 32.2 ps | sign-off |
| SLVT share | 28% | 0.02% | 0.62% (narrow 0.63%) | `make check-vt` |
| utilization, aspect | 52%, 1.5:1 | 52.0%, 147.3 x 98.3 um | - | `make check-floorplan` |
| layers, channels | M1-M5, M1-M7, 12 um | M1-M5 | M1-M7, 11.88 and 4.34 um | `make check-floorplan` |
| static IR drop | 1% slice, 2% top, 3% a rail | 0.31% | 0.75%; 1.06% with the slice | sign-off, `make check-ir-split` |
| scan chains | six a slice, four in the top | shift clean | 28 shift clean | `make check-scan` |
| outputs after reset | no unknown | none | none (RTL and netlists) | `make check-reset` |
| equivalence | every point | EQUIVALENT | 2,524 of 2,524; narrow equal | `make equivalence-top`, `-narrow` |
| throughput | 1,950 candidates, 1,000 retirements | 1,000 | 1,994; 1,000 | bench |
| coverage | 90% lines and branches | 99.3%, 96.7% | 99.3%, 98.7%; mutants 29/30, 19/20 | sign-off |
| power (goal) | slice 26.0 mW, unit 130.0 mW | 22.63 mW | 116.94 mW (narrow 116.92) | sign-off |
| cell area (goal) | top 5,850 um2 | - | 5,537.5 um2 (narrow 5,539.9) | sign-off |
| die area (goal) | 14,500; 92,400; 83,100 um2 | 14,477.8 um2 | 92,381.2; narrow 83,096.7 um2 | sign-off |
| narrow outline | east strip of a tenth, targets kept | - | strip 43.2 um, grid and pins kept | sign-off, `make check-pins` |
| hold buffers (plan) | top 2,000 | 2,075 | 1,560 (narrow 1,638) | `make hold-buffers` |
| cell count | about 115,000 (150,210 at 24 rays) | 29,727 | 29,063 in the top's logic | sign-off |

## Building

The machine needs the sign-off command `signoff`, which the project configures in `signoff/` and
whose SIGNOFF PASS alone signs a level off, and the tools that [tools/README.rst](tools/README.rst)
lists with their versions (synthesis, place and route on OpenROAD-flow-scripts with the ASAP7
platform, simulation, equivalence, Verilator, KLayout).

| command | does |
|---|---|
| `make check-tools`, `make test` | finds every tool; the testbench in two simulators |
| `make final-slice views-slice final-top narrow-final` | the slice to GDS and its views, the top, the narrow ECO (`eco/`) |
| `make check-own`, `make check-own-bad` | reset, SLVT, scan shift, flat timing, clock groups, floorplan, IR split; each on a bad input |
| `make equivalence-top equivalence-narrow check-pins` | the proofs and the pin comparison |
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
