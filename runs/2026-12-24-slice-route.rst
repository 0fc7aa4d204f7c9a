==========================================
Slice clock tree, routing and sign-off
==========================================

The slice's own tree balances 10,809 flops and the four register files behind 72 clock gates.
With LVT buffers and a 30 ps skew bound it reached the registers at 209 ps (201 to 217 ps) at the
slow corner and 128 ps at the fast one, with 16 ps of skew. The register files' clock pins arrive
at 205 to 215 ps, so they are not clocked early against their flops. RVT buffers had given about
310 ps, which is why the tree uses LVT ones.

Timing and hold are repaired after the tree with the constraints read again, and detailed routing
starts only when the global routes time within 25 ps. Global routing left 20 tracks over the
adjusted capacity, all on edges with free tracks.

The first routed run used a 25 ps hold margin. Its hold buffers landed on the register files'
lane-mask nets (16 pins of 5 fF each), and three of them reached 615 ps of slew after routing,
against the 320 ps limit, while the estimated wires had shown them near 300 ps. We went back to a
15 ps margin, repair slew once more after hold repair, and let repair aim 30% under the limit. The
routed slice then had no slew, load or fanout violation.

=======================  ===============  ===============
figure                   route-1          route-2
=======================  ===============  ===============
setup, slow              +16.3 ps         +24.6 ps
hold, fast               +17.8 ps         +12.8 ps
max slew violations      3                0
router markers           1                8
=======================  ===============  ===============

The full sign-off of route-2 (26 checks passed) failed only on routing:

.. code-block:: text

   FAIL  routing      5 of 8 items passed, 1411 s
           fail rules/Corner_Spacing/M4: 2 ... VDD and net1202 at 45.683 11.460 um, VSS and net1283 at 45.683 17.220 um
           fail rules/Lef58SpacingEndOfLine/M4: 2 ...
           fail rules/Metal_Spacing/M4: 4 ... inst:u_record_low.u_macro and net1202 at 45.657 11.436 um and 1 more
   SIGNOFF FAIL hau_slice (not signed off): 26 passed; failed: routing

The eight markers sit at two pins on the east edge of ``u_record_low``, where the router reaches
the pin on M4 beside the end of the macro grid's supply straps. An earlier route with another seed
was clean there, which shows a pin-access problem rather than congestion. It stays in
``signoff/pending``. The fix we plan is to keep the band over each register file's pin edge free
of supply metal on M4, so every pin has a clean approach, instead of trying seeds.

Passed in the same run: bench, coverage, mutants, gate-level runs, equivalence, the RTL match,
structure, crossings, placement, macros, grid, power (35.8 mW), IR drop, DRC (on 36 of 150
windows, as the command samples them), LVS, parasitics, slack in both modes at both corners,
clocks, electrical, SDC, constraints and exceptions. Its figures are in ``runs/signoff.csv``,
written by that run.
