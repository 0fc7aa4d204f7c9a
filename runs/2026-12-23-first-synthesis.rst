===============================
First synthesis of both levels
===============================

The first full synthesis of the slice at the slow corner, with registers kept for the
equivalence checks and the RTL's 80 clock gates, gave 34,941 cells (11,969 registers) at 32 rays
a slice. The plan expected about 25,000. The difference is mostly storage: the plan counted
8,000 flops, while the RTL holds the 98-bit body queue entries, the 32 x 128 block store, the
per-ray distance, tag, pointer and any-hit count registers and the output queues, which come to
about 12,000.

The top came to 31,482 cells of its own against the plan's 15,000. The merger is about half of
it (3,149 registers: 32 keys of 40 bits, counts, masks and the request queue, plus two 40-bit
compares against every entry), and the coalescer with its slice buffers about a quarter.

We then set ``RAYS_PER_SLICE`` to come nearest the unit's 115,000 cells:

==============  ===============  =============  ==============
rays a slice    slice cells      top cells      unit cells
==============  ===============  =============  ==============
32              34,941           31,482         171,246
24              29,682           31,482         150,210
==============  ===============  =============  ==============

24 is the lowest legal value and the nearest, so the package sets it. The unit still lies 31% over
the estimate. No function was cut or padded for size. The size stays listed as a missed estimate
in the README.

The SLVT share was 1.3% in the slice and 2.6% in the top, far below the 28% limit. The synthesis
script fails a run that goes over it.

Synthesis estimated -76 ps of worst slack on the slice and -110 ps on the top, before any repair
and with wires by fan-out alone. Placement (the next two records) is the stage we judge timing at.
