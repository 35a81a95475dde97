Integration notes
=================

These notes are for the core's integration. The ports, the operations and
the registers are specified in the Fowey-VXU interface document, and the
floorplan and budgets in the implementation plan.

Clocks and resets
-----------------

- ``s_axi_aclk`` must be ``clk`` divided by two, with each rising edge on a
  rising edge of ``clk``. At the block pins the two rising edges must lie
  within 20 ps of each other at every corner, in either direction. The
  block's timing already includes this figure on every path between the
  clocks, and chip timing must check it, because the block's Liberty view
  does not show its internal paths between the two clock pins.
- ``rst_n`` must be held low for at least 8 core cycles and
  ``s_axi_aresetn`` for at least 4 register cycles. Both are synchronous to
  their own clocks.
- In shift mode both clocks run at 10 ns.

Scheduling
----------

The scheduler must keep to the collision and dropped-issue rules of the
interface. A breach costs the younger operation and is logged, so it shows
in ``STATUS``, the log and the counters.

Ports and loads
---------------

- Issue inputs arrive 300 ps after the clock and results must be ready
  340 ps before it. AXI ports have 600 ps each way on ``axi_clk``.
- Every input is driven by a ``BUFx4_ASAP7_75t_L`` or stronger, and every
  output drives at most 5 fF.
- Issue pins lie on the north edge, result pins on the south edge, over the
  column of tiles that holds each slice, the two slices of a column
  interleaved bit by bit. AXI4-Lite and ``err_irq`` are on the east edge,
  scan on the west edge, ``clk`` and ``rst_n`` near the middle of the north
  edge.

Supply
------

- Bumps of 16 um on a 50 um grid, alternating VDD and VSS, across the whole
  outline. M8 and M9 carry only the supply. The block's IR budget is 1.8% in
  the top and 0.6% in each tile at the power-virus power, which leaves 0.6%
  of the 3% at 1.25 times that power for the package and the chip grid
  above the bumps.

Test
----

- Scan chains: ``4 * TILES + 6`` chains of at most 1,000 flops, chain
  ``4t + k`` being chain ``k`` of tile ``t``, then five core chains and one
  register chain of the top. ``scan_en`` is 0 in functional operation.
- ASAP7's scan flop has only an inverted output, so a chain inverts the
  shifted data at every flop that the stitching did not follow with another
  inversion. The scan shift simulation gives each chain's length and sense.

Hand-off views
--------------

``make`` builds the GDS, the LEF abstract, the Liberty views at SS, TT and
FF, the final netlist, the SPEF and the SDC of each level under ``build/``.
The tile's Liberty views are written one corner per session from
constraints without driving cells, with the tile's clock tree in place.
