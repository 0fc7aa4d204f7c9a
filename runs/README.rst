====
Runs
====

One row per run that decided something. Figures are from the run's own reports under
``build/<level>/``. WNS and TNS are setup at the slow corner (SS) with the functional SDC, scan
flops, clock gates, 5% derates and 40 ps uncertainty in; before the clock tree they use ideal
clocks. Area is the standard-cell area without macros. A dash means the stage was not reached.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records
=======

- `First synthesis of both levels <2026-12-23-first-synthesis.rst>`_
- `Slice global placement <2026-12-23-slice-placement.rst>`_
- `Top global placement <2026-12-23-top-placement.rst>`_
- `Slice clock tree, routing and sign-off <2026-12-24-slice-route.rst>`_
- `Top row channel: routing overflow <2026-12-24-top-channel.rst>`_
- `Top routing and first sign-off <2026-12-24-top-route.rst>`_
- `Second pass: pin access, top grid, clock balance <2026-12-24-second-pass.rst>`_
- `Top hold at FF: the opret_tag[4] path <2026-12-24-top-hold-path.rst>`_
- `Narrow outline: ECO on the routed top <2026-12-24-narrow-outline.rst>`_
- `Release 1.0: make signoff from a clean checkout <2026-12-24-release-1.0.rst>`_
- `Hold after routing, and the design rules <2026-12-25-routed-repair.rst>`_
- `Narrow outline: kept grid, and the channel against the base <2026-12-25-narrow-grid-and-channel.rst>`_
- `Release 1.0.1: make signoff from a clean checkout <2026-12-25-release-1.0.1.rst>`_
- `Power recovery: register-file clock gates, hold margins, top placement <2026-12-25-power-recovery.rst>`_
- `DRC beyond the sample: two further draws at each level <2026-12-25-drc-seeds.rst>`_
- `Release 1.1: make signoff from a clean checkout <2026-12-25-release-1.1.rst>`_
- `Hold buffers of release 1.1 by stage and endpoint group, and the top's cell area <2026-12-25-hold-buffers-and-area.rst>`_
- `Top clock tree by sink groups, and its gates <2026-12-25-clock-tree.rst>`_
- `Release 1.2: make signoff from a clean checkout <2026-12-25-release-1.2.rst>`_
- `Release 1.3: spare cells and a metal-only change <2026-12-26-release-1.3.rst>`_
- `Release 1.4: busy bins, timed scan enable, restored coalescer checks <2026-12-26-release-1.4.rst>`_
- `hau_top_metal: six busy bins close the oldest open bin <2026-12-27-six-busy-bins.rst>`_
