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
