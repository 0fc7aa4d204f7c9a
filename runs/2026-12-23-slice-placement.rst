=======================
Slice global placement
=======================

The slice is sized from its netlist: flops counted as their scan replacements, 6% for repair and
the 898 um2 of register files, at 52% utilization and 1.5:1. At 24 rays that gave a
147.3 x 98.3 um outline (156.4 x 104.2 um at 32 rays). The register files sit in back-to-back
pairs flush with the south edge, their pins facing the logic, and the 588 signal pins run along
the north edge. Flops were swapped for scan flops after the floorplan and stitched into six
chains of 1,801 or 1,802 flops after global placement.

=====================  =============  =============
figure                 32 rays        24 rays
=====================  =============  =============
worst setup slack      +19.9 ps       +27.5 ps
total negative slack   0              0
utilization            50.9%          51%
=====================  =============  =============

The worst register paths at 24 rays end in the scoreboard's head-ready and count registers (16 to
20 levels, about 150 um of wire), which the slot entry and the block arrival both update. The
worst input paths start at ``anyhit_ready`` and ``result_ready``, which reach the output queues'
counters in 6 to 8 levels, because a valid/ready transfer needs them in the same cycle. The
slice's boundary budget leaves 335 ps inside the slice after the top's 875 ps, and these paths
met it by 34 ps.

The placement picture shows the cells packed towards the north edge, where the pins are, with the
two south corners beside the register files nearly empty. That is normal for a pin-bound block,
but it matters for routing, which is the next stage.

Not run at this stage: hold, the shift mode, clock tree and routing.
