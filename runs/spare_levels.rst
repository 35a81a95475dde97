Spare levels
============

These runs build the three levels of release 1.6 with spare cells:
``vxu_tile_spare``, ``vxu_top_spare`` and ``vxu_top4_spare``. Each run is a
full build from synthesis or from the placed database, judged by the
spare-cell check and, where noted, by a whole sign-off run. All of them ran
at six threads on the session's development builds.

The tile
--------

Run A placed clusters on a grid of 8 x 4 bins after global placement and
named each cluster's tie cell and its net alike (``spare_tile_c00_tie``).
Sign-off could not read the netlist, and its parasitics missed the tie nets::

   ERROR: Cannot add cell `\spare_tile_c00_tie' because a signal with the same name was already created
   32 of 28948 loaded nets have no or partial parasitics (unrouted or open?): spare_tile_c00_tie, ...

The tie cell is now ``..._tie_0``. The tile's timing views then stopped on
the spare flops, whose tied clock pins have no arrival, so the spare tile's
views average the latency over the registers of a clock only.

Run B places the clusters by a greedy cover of the legal placement (35
clusters, every cell within 13.5 um of a site) and fixes them there. It
passed every sign-off check, recorded with ``--record``:

.. code-block:: text

   SIGNOFF PASS vxu_tile_spare: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - released tile (release 1.0 run)
     - run B
   * - setup at SS / hold at FF
     - +10.7 / +9.0 ps
     - +9.2 / +7.9 ps
   * - power under the virus at SS
     - 16.727 mW
     - 16.737 mW
   * - mean register latency of the view, SS / FF
     - 154.84 / 91.94 ps
     - 156.43 / 93.32 ps
   * - cell area, spares in
     - 3,643.1 um2
     - 3,709.3 um2
   * - worst distance to a cluster
     -
     - 13.77 um (limit 15)

The tile's clock tree and timing moved by a few ps, because the clusters
take sites among the logic. A rebuilt GDS differs from the signed-off one in
its time stamp alone, which sign-off's ``levels`` check at the tops
compares, so the tile is signed off again after any rebuild of its GDS.

The eight-tile top
------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clusters
     - worst distance
     - what it showed
   * - C
     - bins of 24 um over the core after global placement
     - 219
     -
     - 2,847 spare cells. Global placement spreads the top's cells over the
       tiles, and a cover of those positions still asked for 157 to 181
   * - D
     - cover of the legal placement, the derivative's tree step
     - 97
     - 23.08 um
     - the clock tree step stopped (DPL-0033): the respin's trunk placed two
       operand stage gates on one site and a third on a tap cell
   * - E
     - trunk's held cells legalized
     - 97
     - 23.08 um
     - sign-off setup -7.4 ps at SS, ``iss_valid`` to
       ``u_issue.g_slice[1].u_gate.u_icg/ENA`` (RVT gate, 62.4 ps of enable
       setup)
   * - F
     - SLVT operand stage gates; rows covered too
     - 103
     - 18.33 um
     - the top alone drew 21.87 mW under the virus, 155.8 mW with eight
       tiles against the respin's goal of 155.4 (sign-off's ``levels`` check
       failed on a rebuilt tile GDS, so it did not add the tiles). The
       derivative's tile-by-tile balance put two delay stages at six tiles,
       and the top's clock power rose from 3.61 to 4.58 mW
   * - G
     - the respin's one stage at every tile
     - 124
     - 17.77 um
     - sign-off 155.76 mW, clock power 4.63 mW: the tree builder made 449
       clock nets against the respin's 270
   * - H
     - the ECO's netlist, as the respin takes it; the logic held while the
       spares are legalized, sites only on 6 um of free row; radius 16 um
     - 133
     - 17.12 um
     - 264 clock nets; sign-off's electrical check failed on one port,
       ``s_axi_arvalid``, whose buffer repair had taken out behind the tree
   * - I
     - a held buffer back on any bare port before the final global route
     - 133
     - 17.12 um
     - the release candidate

Runs F and G separated the causes of the larger tree on debug copies of the
clock tree step: the respin's own placement with the spare top's settings
gave 270 nets, the same placement with the spares legalized among the logic
392, and with the logic held 246. The spare top's own synthesis, against
the spare tile's view, gave 449 with either trunk. Held logic alone pushed
clusters in the full north band up to 21 um off their sites, until a site
needed 6 um of free row (5 um were not enough once the placer's padding was
counted). The buffer at ``s_axi_arvalid`` had been taken out by setup repair
in the tree step (``max_length13405``, which itself had replaced
``input2088``).

The derivative
--------------

The derivative followed the same changes without failures of its own: 57
clusters (worst 22.49 um, a repair buffer), 66 with the rows covered (19.25
um), 79 with each sample held to 17 um, and 89 with held logic on free rows
and a 16 um radius (18.12 um). Its flow setup rose from +18.0 to +42.6 ps
and it kept its own tree step.

What was not run
----------------

The figures of runs C to I are the flow's and the spare-cell check's, and
sign-off's where named. Runs F and G were whole sign-off runs; runs C, D and
H were judged by the flow and the spare-cell check only. The release run
records the final figures.
