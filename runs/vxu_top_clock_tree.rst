Top clock tree
==============

The top's core registers have to arrive together with the tiles' own
registers, which sit one insertion delay behind each tile's clock pin. The
tile views give that delay as a clock tree path of 144 to 180 ps at SS, 108 to
135 ps at TT and 87 to 108 ps at FF for a pin slew of 20 to 40 ps, so we take
its middle, about 162, 121 and 97 ps. The register clock has to land on the
same target.

Stock tree
----------

We first let the tree builder start from ``clk`` with no structure of our own.
It balanced the top's registers among themselves, but put the tile pins
anywhere from 170 to 212 ps and left ``axi_clk`` at a third of the core tree.
Hold after the tree then missed by up to 223 ps on 2,156 endpoints, almost all
of them on the crossings between the two clocks. Hold repair stopped at its
buffer limit with 4,995 buffers and still missed by 31 ps.

Trunk and lanes
---------------

The tree now has a fixed trunk, drawn by ``flow/vxu_top/clock_trunk.tcl``
before the tree builder runs:

- ``clock_root`` stands in the north band midway between the outer lanes,
  about 58 um west of the ``clk`` pin.
- Two branch buffers stand midway between lanes 0 and 1 and between lanes 2
  and 3, so both branches and all four lanes have the same length.
- Each lane runs down the channel west of its column (the west band for
  column 0) to a tap in the gap between the rows, 31 um from both tiles'
  clock pins.

The trunk buffers are held in place and kept from the tree builder and from
repair. Every sink goes to the lane nearest its clock pin, and the builder
balances everything below the lanes, with the tiles' insertion delay and the
trees behind the clock gates included.

.. code-block:: text

   8 operand stage gates placed towards the issue pins
   clock lanes at 5.940 121.932 237.276 352.620 um, row gap at 68.850 um, sinks per lane 10 23 124 375

We also tried naming the lanes and the nets behind the clock gates to the
builder as separate nets. It then built each gated tree on its own and placed
the gates as if nothing hung below them, so the gated registers came out 130
ps behind the target (388 to 558 ps against 375). We dropped that.

Register clock
--------------

``s_axi_aclk`` has its own tree in the east band, which is only 75 ps deep.
After the core tree is built, ``flow/vxu_top/cts.tcl`` puts buffers at the
root of the register clock one at a time until its mean arrival at SS is
within half a buffer of the core registers'. A chain of LVT buffers matched
at SS but came out 26 ps early at FF, because the core tree scales less with
the corner than a chain of lightly loaded buffers. SLVT buffers scale closer
to the tree, so the chain uses those, and the gap at FF is now 12 ps.

.. code-block:: text

   axi_clk behind 19 delay buffers
   core_clk mean arrival at slow: 373.7 ps
   axi_clk mean arrival at slow: 373.7 ps
   core_clk mean arrival at fast: 232.1 ps
   axi_clk mean arrival at fast: 219.7 ps

Results
-------

The first two columns are the flow's estimates after the tree, at SS unless
stated.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - trunk, lanes and register clock chain
     - the same, routed, whole sign-off run
   * - tile clock pins, SS
     - 170 to 212 ps
     - 211 to 214 ps
     - not reported
   * - tile clock pins, FF
     - 100 to 135 ps
     - 138 to 139 ps
     - not reported
   * - core registers, mean and range
     - 353 (347 to 363) ps
     - 374 (368 to 391) ps
     - 353 ps
   * - ``axi_clk`` registers, mean
     - 74 ps
     - 381 ps
     - 377 ps
   * - worst hold after the tree
     - -223 ps, on the crossings
     - -45 ps, at the issue ports
     - met
   * - port registers from their mean
     - not read
     - not read
     - 14.1 ps (limit 34)
   * - clock-pin slew at TT
     - not read
     - not read
     - 27.1 ps (limit 60)

The sign-off column is the final layout ("Routed top and its whole sign-off
run"), where the clock checks passed:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 963 s

Open
----

- Extraction makes the trunk faster than the estimates, so the routed core
  registers arrive 24 ps before ``axi_clk`` at SS and 3 ps before it at FF,
  where the estimates had them level at SS and 12 ps apart at FF. The
  crossings meet setup and hold with this, but the chain is matched on
  estimates, not on extracted wires.
- Latency is about 350 ps at SS. The floor is the trunk to the tile pins plus
  the tiles' insertion delay, and the 5% derates on it cost every port path
  about 35 ps. A wider rule on the trunk nets would lower it, which we have
  not tried.
- Sign-off times the tiles by their views, so it reports no skew between the
  top's registers and the tiles' own. Flat timing of the whole block on the
  final layout puts them up to 57 ps apart, and misses setup by 0.4 ps from
  ``iss_op[0]`` to ``stage_inject[4]``. The means agree in the estimates
  above, so we expect the spread to be the tiles' own skew and the top's
  together, but we have not checked that register by register.
