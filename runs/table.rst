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
   * - tile, multiplier region at the keep-out
     - global route
     - -34.5 ps
     - -10,333 ps
     - not read
     - not read
     - not routed
     - not read
   * - tile, power-map mesh and clock-buffer moves, M6 and rows clear of the keep-out
     - GDS, whole sign-off (SLVT 32.4% after routing)
     - +10.1 ps
     - 0
     - +9.1 ps
     - 0
     - 0
     - 3,622.2 um2
   * - tile, repair behind global routing without threshold swaps (release 1.0)
     - GDS, whole sign-off, SIGNOFF PASS (SLVT 29.1%)
     - +10.7 ps
     - 0
     - +9.0 ps
     - 0
     - 0
     - 3,643.1 um2
   * - top, stock clock tree from ``clk``
     - clock tree
     - -84.0 ps
     - -1,190.7 ps
     - -31.4 ps
     - not routed
     - not routed
     - not read
   * - top, trunk and lanes, no issue region
     - GDS
     - -48.0 ps
     - -367.1 ps
     - -0.6 ps
     - 1 track on 1 edge
     - 0
     - 3,761.3 um2
   * - top, issue region from row gap to north band
     - global route, stopped on congestion
     - -54.2 ps
     - not read
     - not read
     - up to 804% of tracks
     - not routed
     - not read
   * - top, issue region in the north band, 50 um
     - GDS
     - -25.0 ps
     - -126.9 ps
     - +5.0 ps
     - 419 tracks on 316 edges
     - 0
     - 3,488.3 um2
   * - top, issue region 30 um, operand gates towards the pins
     - GDS, sign-off stopped in DRC (IR drop 1.93%)
     - +19.9 ps
     - 0
     - +6.5 ps
     - 1 track on 1 edge
     - 0
     - 3,709.3 um2
   * - top, M8 and M9 straps at 60%
     - GDS, whole sign-off (IR drop 1.51%)
     - +2.0 ps
     - 0
     - +6.8 ps
     - 32 tracks on 32 edges
     - 0
     - 3,616.4 um2 (75.4% with tiles)
   * - top, tree bounded to 10 ps, delay cells for hold, extraction-rule estimates, tiles' clock pins delayed
     - GDS, whole sign-off (failed only the stale pending row of record)
     - +24.7 ps
     - 0
     - +8.1 ps
     - 0
     - 0
     - 2,988.2 um2 (74.5% with tiles)
   * - top, the same on the release tile (release 1.0)
     - GDS, whole sign-off, SIGNOFF PASS
     - +17.7 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 3,103.6 um2 (74.7% with tiles)
   * - top ECO, first stage: boundaries joined at the nearest buffer-tree net, no repair
     - ECO stage, routed
     - -97.8 ps
     - not read
     - +7.6 ps
     - incremental, none
     - 0
     - not read
   * - top ECO, repair on global-route estimates over the whole top
     - ECO stage, routed
     - -32.1 ps
     - not read
     - +7.6 ps
     - incremental, none
     - 0
     - not read (506 buffers added, 1,586 nets touched)
   * - top ECO, repair held to the changed cells and nets, ports driven by the cone
     - ECO stage, routed; layout sign-off checks
     - +5.7 ps (stage), +17.9 ps (sign-off)
     - 0
     - +4.5 ps (stage), +7.3 ps (sign-off)
     - incremental, none
     - 0
     - 3,106.3 um2; failed port_buffers on two ready outputs
   * - top ECO, port buffers kept and sized to BUFx6f
     - ECO stage, routed; layout, timing and deck sign-off checks
     - +3.5 ps (stage), +15.4 ps (sign-off)
     - 0
     - +5.5 ps (stage), +7.3 ps (sign-off)
     - incremental, none
     - 0
     - 3,107.2 um2 (27 cells added, 2 removed, 3 resized)
   * - top ECO, release 1.1 run (``make signoff`` from a clean checkout of ``d292e07``)
     - ECO stage, routed; whole sign-off run (SIGNOFF PASS)
     - +15.4 ps
     - 0
     - +7.3 ps
     - not reported by the incremental route
     - 0
     - 3,107.2 um2 (27 cells added, 2 removed, 3 resized)
   * - top respin, run I (delay cells, repair of missed ends only)
     - GDS, whole sign-off (all checks but the record)
     - +17.3 ps
     - 0
     - +4.5 ps
     - 3 tracks on 3 edges
     - 0
     - 2,886.9 um2 (22,135 cells, 1,662 hold buffers and second delay cells)
   * - top respin, run K (operand stage 20 ps early, full route after repair)
     - GDS, whole sign-off (SIGNOFF PASS)
     - +16.3 ps
     - 0
     - +0.1 ps
     - none
     - 0
     - 2,837.6 um2 (21,346 cells, 767 hold buffers and second delay cells)
   * - derivative, run A (the plan)
     - global route
     - -12.7 ps
     - not read
     - not read
     - none
     - not routed
     - not read
   * - derivative, run B (SLVT operand stage gates)
     - GDS, whole sign-off (hold at FF failed)
     - +29.3 ps
     - 0
     - -0.7 ps
     - none
     - 0
     - not read
   * - derivative, run C (each tile alone on its lane)
     - global route
     - -20.6 ps
     - not read
     - not read
     - none
     - not routed
     - not read
   * - derivative, run D (ready outputs' budgets as sign-off reads them)
     - GDS, whole sign-off (hold at FF failed)
     - +30.1 ps
     - 0
     - -0.5 ps
     - none
     - 0
     - not read
   * - derivative, run E (10 ps more flow hold between the clocks)
     - GDS, whole sign-off (hold at FF failed)
     - +32.3 ps
     - 0
     - -0.47 ps
     - none
     - 0
     - 2,827.8 um2
   * - derivative, run F, release 1.3 run (``make signoff`` from a clean checkout of ``932b17a``)
     - GDS, whole sign-off (SIGNOFF PASS)
     - +38.4 ps
     - 0
     - +5.0 ps
     - none
     - 0
     - 2,948.7 um2 (19,516 cells, 2,732 hold buffers and second delay cells)
   * - derivative, run G (port budgets at each check's corner, hold repaired to 8 ps)
     - GDS, sign-off slack check
     - +10.7 ps
     - 0
     - +2.3 ps
     - none
     - not read
     - not read (1,583 hold buffers and second delay cells)
   * - derivative, run H, release 1.4 run (``make signoff`` from a clean checkout of ``eef168f``)
     - GDS, whole sign-off (SIGNOFF PASS)
     - +35.1 ps
     - 0
     - +1.7 ps
     - none
     - 0
     - 2,826.1 um2 (17,647 cells, 864 hold buffers and second delay cells)
   * - derivative, run I, rebuilt as ``vxu_top4`` on ``171cb01`` (placement and routing those of run H)
     - GDS, whole sign-off (SIGNOFF PASS)
     - +35.1 ps
     - 0
     - +1.7 ps
     - none
     - 0
     - 2,826.1 um2 (17,647 cells, 864 hold buffers and second delay cells)
   * - derivative, run J, release 1.5 run (``make signoff`` from a clean checkout of ``9b7557e``)
     - GDS, whole sign-off (SIGNOFF PASS)
     - +35.1 ps
     - 0
     - +1.7 ps
     - none
     - 0
     - 2,826.1 um2 (17,647 cells, 864 hold buffers and second delay cells)
   * - spare tile, run A (grid of clusters after global placement, tie cell and net of one name)
     - GDS, whole sign-off (SIGNOFF FAIL: netlist unreadable, tie nets without parasitics)
     - not read
     - not read
     - not read
     - none
     - 0
     - not read
   * - spare tile, run B (greedy cover of the legal placement, 35 clusters)
     - GDS, whole sign-off (SIGNOFF PASS)
     - +9.2 ps
     - 0
     - +7.9 ps
     - none
     - 0
     - 3,709.3 um2 (455 spare cells)
   * - spare eight-tile top, run C (bins after global placement)
     - placement
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read (219 clusters)
   * - spare eight-tile top, run D (cover of the legal placement)
     - clock tree (DPL-0033, overlapping trunk gates)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read (97 clusters)
   * - spare eight-tile top, run E (held trunk cells legalized)
     - GDS, sign-off slack only
     - -7.4 ps
     - -8.3 ps
     - not read
     - none
     - 0
     - not read
   * - spare eight-tile top, run F (SLVT operand gates, rows covered)
     - GDS, whole sign-off (power not summed, a rebuilt tile GDS)
     - +18.8 ps
     - 0
     - +2.4 ps
     - none
     - 0
     - 2,986.8 um2 (103 clusters)
   * - spare eight-tile top, run G (the respin's delay stages)
     - GDS, whole sign-off (SIGNOFF FAIL: 155.76 mW)
     - +27.8 ps
     - 0
     - +0.7 ps
     - none
     - 0
     - not read (124 clusters)
   * - spare eight-tile top, run H (the ECO's netlist, held logic on free rows)
     - GDS, whole sign-off stopped once electrical failed (``s_axi_arvalid`` bare)
     - +22.5 ps (flow)
     - not read
     - not read
     - none
     - 0
     - not read (133 clusters)
   * - spare eight-tile top, run I (a held buffer back on the bare port)
     - GDS, whole sign-off (SIGNOFF FAIL: 23,522 placed cells over the unraised bound)
     - +25.7 ps
     - 0
     - +4.8 ps
     - none
     - 0
     - not read (133 clusters)
   * - spare derivative, last development run
     - GDS, whole sign-off (SIGNOFF PASS)
     - +48.1 ps
     - 0
     - +1.8 ps
     - none
     - 0
     - not read (89 clusters)
   * - spare tile, release 1.6 run (``make signoff`` from a clean checkout of ``ded8a2c``)
     - GDS, whole sign-off (SIGNOFF PASS)
     - +9.2 ps
     - 0
     - +7.9 ps
     - none
     - 0
     - 3,709.3 um2 (27,150 cells, 455 spares)
   * - spare eight-tile top, release 1.6 run
     - GDS, whole sign-off (SIGNOFF PASS)
     - +25.7 ps
     - 0
     - +4.8 ps
     - none
     - 0
     - 3,023.9 um2 (23,522 cells, 1,729 spares, 1,461 hold cells)
   * - spare derivative, release 1.6 run
     - GDS, whole sign-off (SIGNOFF PASS)
     - +48.1 ps
     - 0
     - +1.8 ps
     - none
     - 0
     - 2,910.3 um2 (18,381 cells, 1,157 spares, 534 hold cells)
   * - eight-tile top of release 1.7, run A (clusters outside the fence regions)
     - GDS, sign-off's slack and parasitics
     - +0.0 ps (latch)
     - 0
     - +2.8 ps
     - none
     - 0
     - not read (spare check: 21.33 um)
   * - eight-tile top of release 1.7, run C (issue control region's clusters in its group)
     - GDS, sign-off's slack, parasitics and record figures
     - +0.0 ps (latch)
     - 0
     - +3.0 ps
     - none
     - 0
     - 3,069.2 um2 (155.97 mW, over the goal)
   * - eight-tile top, release 1.7 run (run B)
     - GDS, whole sign-off (SIGNOFF PASS)
     - +0.0 ps (latch), +30.7 ps at registers
     - 0
     - +1.5 ps
     - none
     - 0
     - 3,098.0 um2 (24,805 cells, 1,820 spares, 1,517 hold cells)
   * - derivative, release 1.7 run (run B)
     - GDS, whole sign-off (SIGNOFF PASS)
     - +0.0 ps (latch), +33.3 ps at registers
     - 0
     - +2.1 ps
     - none
     - 0
     - 2,927.3 um2 (18,812 cells, 1,157 spares, 868 hold cells)

Slacks of the routed runs are sign-off's. The others are the flow's own at the
stage reached. The records behind them are "Tile clock tree and the SLVT share", "Tile
global route at the keep-out", "First routed tile and its whole sign-off
run", "Top clock tree", "Top issue control", "Routed top and its whole
sign-off run", "Tile hot spot" and "Top clock balance". The runs A to L of
the last record are in that record's own table. The top's DRC counts are the router's. Its cell area leaves out the
tiles, and is the flow's with taps, except in the three rows above the ECO rows, which are
sign-off's without them. The release rows are from the release run of
commit ``00f8441``. The ECO rows give the stage's own slack on the
released top's constraints, which count the port delays from the reference
register's late and early latency, and sign-off's where a sign-off run read
that layout (runs ``eco_try2`` and ``eco_try3``). They are recorded in "Top
register port ECO", and the last of them in "Release 1.1 sign-off run". The respin rows are in
"Respin of the top", whose own table holds runs A to L; their cell area is sign-off's without taps. The derivative's rows are
in "Four-tile derivative"; runs A and C give the flow's slack at global
route, the others sign-off's, and their cell area is sign-off's without
taps. Run G was read by sign-off's slack check alone. Runs I and J build the derivative as ``vxu_top4``, and
"Release 1.5 sign-off run" compares run J with run H. The spare levels' rows are in "Spare levels";
their slacks are sign-off's where a sign-off run read the layout, and the release rows are in
"Release 1.6 sign-off run". The rows of release 1.7 are in "Register port of release 1.7" and
"Release 1.7 sign-off run". The worst setup end of those tops is the latch of the register port,
which borrows and reads 0 ps.
