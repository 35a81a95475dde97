Routed top and its whole sign-off run
=====================================

The top went from its placement through the clock tree of "Top clock tree",
repair at both corners, global and detailed route, filler cells and the GDS
merge with the eight tiles' own GDS, with the settings of
``flow/vxu_top/backend.mk`` and the issue control of "Top issue control".
Detailed routing used M2 to M7 and ended with no violation. The kit has no
antenna rules, so the antenna repair had nothing to do, and it has no metal
fill rules in the flow, so fill means filler cells only.

IR drop
-------

The first whole run, on the layout of the last row of "Top issue control",
passed every layout and timing check that it reached but missed the top's
share of the IR drop:

.. code-block:: text

   fail drop/VDD: 1.9022 % (at most 1.8), 12 mV at g_tile[2].u_tile (179.604, 101.4)
   fail drop/VSS: 1.9297 % (at most 1.8), 12.2 mV at g_tile[5].u_tile (294.948, 38.376)

Each tile draws its own run's 16.6 mW, 133 mW in all against 26 mW for the
top's cells, and the worst points are the tiles of the two middle columns,
which lie furthest from a bump of each net. The M8 and M9 straps carry that
current from the bumps across the die, so we widened them from 1.6 um at a
7.12 um pitch (45% of each layer) to 1.8 um at 6.0 um (60%). The straps stay
below the 1.805 um width from which the kit asks for two cuts in every via.
The finer pitch also puts more strap crossings inside each bump's footprint,
so the sources went from 90 to 109 points for VDD and from 62 to 104 for VSS.
We stopped that first run during DRC, once the new grid had been built.

.. list-table::
   :header-rows: 1

   * - figure
     - straps at 45%
     - straps at 60%
   * - static IR drop, VDD
     - 1.90% (12.0 mV)
     - 1.51% (9.5 mV)
   * - static IR drop, VSS
     - 1.93% (12.2 mV)
     - 1.49% (9.4 mV)
   * - power, power-virus workload, SS
     - not kept
     - 159.2 mW
   * - global route overflow after repair
     - 1 track on 1 edge
     - 32 tracks on 32 edges

Sign-off
--------

The whole run used a copy of the sign-off configuration with its files set
to the final DEF, the merged GDS and the sources written by
``flow/vxu_top/bumps.tcl``.

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 45 s
           fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to g_tile[7].u_tile.scan_in[3] (core_clk). ...
   PASS  lvs          7 of 7 items passed, 198 s
   PASS  slack        36 of 36 items passed, 303 s
   PASS  routing      5 of 5 items passed, 452 s
   PASS  clocks       16 of 16 items passed, 963 s
   PASS  ir           2 of 2 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 2564 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vxu_top_signoff (not signed off): 28 passed; failed: crossings, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - flow, after routing
     - sign-off
   * - setup slack, SS
     - +2.4 ps
     - +2.0 ps
   * - hold slack, worst corner
     - +4.7 ps
     - +6.8 ps (FF)
   * - setup slack, FF
     - not read
     - +154.4 ps
   * - port registers from their mean
     - not read
     - 14.1 ps (limit 34)
   * - clock-pin slew at TT
     - not read
     - 27.1 ps (limit 60)
   * - static IR drop, worst rail
     - not measured
     - 1.51% (9.5 mV), limit 1.8%
   * - router violations
     - 0
     - 0
   * - cells, tiles excluded
     - 36,006 with taps
     - 30,771 placed, 3,616.4 um2
   * - utilisation of the core, tiles included
     - 75.4%
     - 75.4%

The tightest setup paths are again the issue ports into ``stage_inject`` and
``column_first``, at +2.0 to +4.8 ps. The grid change moved the placement
enough to take 18 ps from them against the layout with the narrower straps.
SLVT is 10.7% of the top's cells (``scripts/slvt_share.tcl``).

Open
----

- ``crossings`` fails on the 32 tile scan inputs, which go from ``scan_in``
  straight to the tiles' ``scan_in`` pins. Sign-off takes them as asynchronous,
  because the tiles' registers behind those pins are not visible at this
  level. That needs a ``[[crossing]]`` entry or a change to the constraints,
  not to the layout.
- ``record`` fails because this configuration, a copy with the layout's
  files, has no row in ``runs/signoff.csv``.
- The DRC deck ran on 138 of the 686 windows. Its 251,010 markers all lie in
  rules that stock blocks break too.
- Setup has 2 ps to spare at SS. Global route overflow is 32 tracks on 32
  edges around the issue pins, and detailed routing closed it.
- The workload's power leaves out glitches.
