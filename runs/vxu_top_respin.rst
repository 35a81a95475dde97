Respin of the top: hold at the operand inputs
=============================================

The released top carries 5,849 hold buffers (3,408 from the tree step, 2,441
from the step behind global routing) in 26,003 placed cells. These runs build
the top again from the release 1.1 RTL, in the released outline and pins, and
take the hold need at the operand inputs apart until it is met without them.
Each run is a full build of ``vxu_top_respin`` from the ECO's netlist, judged
at global route and, where noted, after detailed routing. The counts are of
the repair's hold buffers and the second delay cells; a port buffer sized as
a delay cell is no added cell.

What the layouts showed
-----------------------

- An operand bit at FF needs 33 to 49 ps more than a plain port buffer gives
  (plan, section The respin's clock and repair plan). The released repair
  built that from two or three small cells per bit.
- Run A made each operand port buffer the smallest HB cell that met hold.
  HB4 was the largest and gave about 30 ps over a BUFx2, so 1,711 bits still
  missed, and the repair added 1,929 hold buffers behind the tree and 1,932
  behind global routing.
- In run B each bit that still missed got a second delay cell (1,622). Setup
  repair then took HB1 as an ordinary buffer on long wires, 939 times, and
  repair behind global routing put slew buffers behind most of them: 2,695
  buffers on 2,546 nets, against 1,967 in the released top.
- With the HB cells barred from the repair's own choice (run C), setup
  repair turned the delay cells back into fast buffers (``BUFx6f``) for
  setup slack that these paths do not need, and hold repair padded the same
  paths again: 1,214 hold buffers behind global routing, 1,140 of them on
  the operand paths. Held from the repair (run D), the delay cells stayed,
  but 1,390 hold buffers were still added behind global routing.
- One path of run D, ``iss_src_a[408]`` to ``u_issue.g_slice[3].a[24]``,
  stood at 13.0 ps just before the repair, over its 8 ps margin, and still
  got a buffer. Two causes were found. Setup repair resized about 50 of the
  tree's buffers (BUFx12 from 90 to 67, BUFx4 from 72 to 118), which moved
  S against its reference. Run E holds the tree behind global routing and
  repairs setup before the delay cells are sized on the routes, and still
  added about 1,400 buffers. Hold repair by default also pads ends that meet
  its margin, to keep slack in hand; run F repairing hold alone after setup
  added as many. Run G has hold repair pad only the ends under its margin.
- Run G's hold repair, run alone after setup, downsized the ready output
  buffers on the pin-to-pin pass from ``s_axi_aresetn``: -31.8 ps at global
  route. Setup and hold repaired together (run H) left -1.05 ps. The issue
  control inputs feed the decode, and a second delay cell on ``iss_op[2]``
  cost -6.7 ps after routing, so they are left to the repair (run I).
- Run I passed every sign-off check but the record, which had no row for the
  respin yet. Its global route ended with three gcell edges one track over
  at the east band's west edge, after the incremental routes behind repair,
  where the first route had none. The router left no DRC.
- The same repair policy without delay cells, and with the HB cells free as
  released, gave 2,737 hold buffers and 24,079 cells: the policy alone
  misses both targets.
- With the operand registers built 20 ps early (run J), the reference
  register is no longer later than most of them, and 1,018 of run I's 1,294
  second delay cells went away. Its global route ended with no overflow.
- Run K sizes the three ready output buffers to BUFx6f, as the release 1.1
  ECO did, aims the delay cells behind global routing 4 ps over the margin
  (review finding P2), and routes the repaired netlist again in full, which
  ended the three-edge overflow that the incremental routes had left again.
  Its sign-off run passed every check. Its thinnest margin is hold at FF on
  the clear crossing from the register domain (``u_regs.clear_status[2]``
  to ``u_clear_cross.stage1[2]``, +0.1 ps), because the register clock's
  buffer chain is balanced to the core registers' mean, which the early
  operand stage moves, so the register domain now runs about 17 ps ahead of
  the crossings' core ends at FF.
- Run L balanced the register clock and the tiles to the mean of the core
  registers off the early branch instead. That took one more buffer into the
  register clock's chain, and the pin-to-pin pass from ``s_axi_aresetn`` to
  ``s_axi_arready``, whose budget shrinks with the register clock's latency,
  fell to -1.05 ps in the flow's own timing, and sign-off found hold at FF
  at -2.5 ps from ``u_reset.register_active`` to ``u_inject_cross.stage4``.
  The respin keeps run K.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold buffers and second delay cells
     - placed cells
     - worst setup / hold
     - global route overflow
   * - released top
     - release 1.0 (``00f8441``)
     - 5,849
     - 26,003
     - +17.7 / +7.3 ps (sign-off)
     - none
   * - A
     - operand port buffers sized as delay cells
     - 3,861 (1,929 and 1,932)
     - not counted
     - not read
     - not read
   * - B
     - A, and a second delay cell where HB4 is not enough
     - 3,456 (1,622 second cells, 433 and 1,401)
     - 24,920 at global route
     - not read
     - not read
   * - C
     - B, with the HB cells barred from the repair
     - 3,368 (1,628 second cells, 526 and 1,214)
     - not counted
     - not read
     - not read
   * - D
     - C, with the delay cells held from the repair
     - 3,475 (1,628 second cells, 457 and 1,390)
     - not counted
     - not read
     - not read
   * - E
     - D, tree held behind global routing, setup repaired before the delay cells are sized
     - 3,430
     - 23,551 at global route
     - not read
     - not read
   * - F
     - E, hold repaired alone after the delay cells
     - 3,495
     - 24,077 at global route
     - not read
     - not read
   * - G
     - F, hold repair pads only the ends under its margin
     - 1,612
     - 22,187 at global route
     - -31.8 ps / not read (global route)
     - not read
   * - H
     - G, setup and hold repaired together after the delay cells
     - 1,681
     - 21,830 at global route
     - -1.05 ps / not read (global route)
     - 1 track on 1 edge
   * - I
     - H, issue control inputs left to the repair
     - 1,662 (1,294 second cells, 368)
     - 22,135
     - +17.3 / +4.5 ps (sign-off)
     - 3 tracks on 3 edges; router DRC 0
   * - I without delay cells
     - I's repair and tree settings, HB cells free as released, no delay cells
     - 2,737
     - 24,079 at global route
     - -6.45 ps / not read (global route)
     - none
   * - J
     - I, operand registers 20 ps early
     - 630 (276 second cells, 354)
     - 21,217 at global route
     - -0.16 / +1.33 ps (flow, routed)
     - none
   * - K
     - J, ready output buffers sized, delay cells aimed 4 ps over the margin, full route after repair
     - 767 (413 second cells, 354)
     - 21,346
     - +16.3 / +0.1 ps (sign-off)
     - none; router DRC 0
   * - L
     - K, tiles and register clock balanced to the mean of the core registers off the early branch
     - 729
     - not counted
     - -1.05 ps (flow, routed); sign-off hold -2.5 ps
     - none

Slacks marked sign-off are the sign-off command's; the others are the
flow's own at the stage named. Run I's sign-off run (all checks but the
record passed) drew 154.8 mW under the virus, 21.0 mW of it in the top, and
run K's 154.75 mW, 20.93 mW of it in the top, against 155.40 and 21.58 mW
for the released top.

Not checked
-----------

- One draw of the placement per setting.
- Runs A to H, J and L were not signed off whole, and their flat timing was
  not taken. Run L's sign-off figure is from a run of the timing checks
  alone. The sign-off of run K and its flat timing are in the release
  record.
