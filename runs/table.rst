Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - cell area
   * - tile, repair behind the tree with threshold swaps (36.6% SLVT)
     - clock tree
     - -1.1 ps
     - -1.1 ps
     - +8.5 ps
     - not routed
     - not routed
     - not read
   * - tile, repair behind the tree by sizing alone (27.6% SLVT)
     - clock tree
     - -8.3 ps
     - not read
     - +8.0 ps
     - not routed
     - not routed
     - not read
   * - tile, swaps, recovery to 30% and sizing
     - GDS, whole sign-off
     - +8.7 ps
     - 0
     - +9.4 ps
     - 2 tracks on 2 edges
     - 0
     - 3,647.6 um2 (66.2%)
   * - tile, M6 region adjustment over the keep-out
     - global route
     - not read
     - not read
     - not read
     - 69 tracks on 25 edges
     - not routed
     - not read
   * - tile, rows 1.0 um clear of the keep-out
     - global route
     - -8.5 ps
     - -84.0 ps
     - +8.9 ps
     - 3 tracks on 3 edges
     - not routed
     - not read

Slacks of the routed run are sign-off's. The others are the flow's own at the
stage reached. The records behind them are "Tile clock tree and the SLVT share", "Tile
global route at the keep-out" and "First routed tile and its whole sign-off
run".
