IR maps of the tiles as placed
==============================

Each of the eight tiles now has its own map per rail, which shows the tile's
static drop from the tile's sign-off run added to the top's drop at the same
point from the top's run, at 1.25 times the power-virus power and on a scale
that ends at the 3% limit. ``make top-ir`` writes them beside the top's map
as ``vxu_top_g_tile_N_ir_vdd.png`` and ``vxu_top_g_tile_N_ir_vss.png``,
together with ``ir_table.rst``, the table below.

Runs read
---------

The maps were made from copies of two whole sign-off runs, taken before the
next runs emptied ``build/signoff``:

- the tile's run of "Tile sign-off with the passing bench" (``build/signoff/vxu_tile``, SIGNOFF PASS),
- the top's run of "Routed top and its whole sign-off run", with the M8 and
  M9 straps at 60% (``build/signoff/vxu_top``, identical in ``ir/`` to the
  top's ``--only ir`` run in ``build/h10c/signoff_ir``).

Both rails were present in both runs. The script pairs the runs before it adds
anything, because the top's run draws each tile's power from the tile's run:

.. code-block:: text

   runs paired: build/vxu_tile/vxu_tile.gds the same in both, tiles 8 x 16.60 mW = 132.82 mW in the top
   VDD: top worst drop 9.48 mV at (179.60, 38.76) um, g_tile[3].u_tile; tile worst 2.04 mV
   VDD g_tile[3]: 2.286% at (200.39, 60.21) um, top 9.48 mV from 1 node(s) + tile 2.04 mV; worst with worst 2.286%
   PASS VDD total at g_tile[3]: 2.286% at 1.25x the virus power, limit 3.00%
   18 passed, 0 failed

The command, as ``make top-ir`` gives it, on the copies:

.. code-block:: text

   python3 scripts/ir_map.py --run /var/cache/fowey/h_ir/runs/vxu_top \
     --tile-run /var/cache/fowey/h_ir/runs/vxu_tile --limits signoff/vxu_top.limits.toml \
     --name vxu_top --images /var/cache/fowey/h_ir/ir

How the sum is taken
--------------------

Every node of the tile's run is moved to the tile's place in the top, and
the top's drop at that point is added to it. The top's drop is weighed from
the nearest top nodes over the tile's outline (at most eight, by the inverse
square of their distance), and the worst of the sums is the figure that is
judged. The worst of the top over the outline plus the worst of the tile is
printed beside it as an upper bound.

In this top run the two figures are equal. The top's analysis lumps each
tile into one current sink at one node near its centre (for example
``g_tile[3].u_tile`` at 179.60, 38.76 um), and no other top node lies over a
tile, so the top's drop is a single value across each outline. The tile's
worst point then sets the worst of the sum. A top run that resolves the tile
pins would give a top drop that varies over the tile, and the same script
would follow it.

Results
-------

Percent of the 0.63 V supply at 1.25 times the virus power. The top and tile
columns are the two parts at the worst point of the sum.

.. list-table::
   :header-rows: 1

   * - tile
     - rail
     - top
     - tile
     - sum
     - worst with worst
     - limit
   * - g_tile[0]
     - VDD
     - 1.517
     - 0.404
     - 1.922
     - 1.922
     - 3.00
   * - g_tile[1]
     - VDD
     - 1.607
     - 0.404
     - 2.011
     - 2.011
     - 3.00
   * - g_tile[2]
     - VDD
     - 1.825
     - 0.404
     - 2.230
     - 2.230
     - 3.00
   * - g_tile[3]
     - VDD
     - 1.882
     - 0.404
     - 2.286
     - 2.286
     - 3.00
   * - g_tile[4]
     - VDD
     - 1.502
     - 0.404
     - 1.906
     - 1.906
     - 3.00
   * - g_tile[5]
     - VDD
     - 1.552
     - 0.404
     - 1.956
     - 1.956
     - 3.00
   * - g_tile[6]
     - VDD
     - 1.240
     - 0.404
     - 1.645
     - 1.645
     - 3.00
   * - g_tile[7]
     - VDD
     - 1.351
     - 0.404
     - 1.755
     - 1.755
     - 3.00
   * - g_tile[0]
     - VSS
     - 1.204
     - 0.383
     - 1.587
     - 1.587
     - 3.00
   * - g_tile[1]
     - VSS
     - 1.182
     - 0.383
     - 1.565
     - 1.565
     - 3.00
   * - g_tile[2]
     - VSS
     - 1.564
     - 0.383
     - 1.948
     - 1.948
     - 3.00
   * - g_tile[3]
     - VSS
     - 1.480
     - 0.383
     - 1.863
     - 1.863
     - 3.00
   * - g_tile[4]
     - VSS
     - 1.864
     - 0.383
     - 2.248
     - 2.248
     - 3.00
   * - g_tile[5]
     - VSS
     - 1.770
     - 0.383
     - 2.153
     - 2.153
     - 3.00
   * - g_tile[6]
     - VSS
     - 1.721
     - 0.383
     - 2.104
     - 2.104
     - 3.00
   * - g_tile[7]
     - VSS
     - 1.588
     - 0.383
     - 1.971
     - 1.971
     - 3.00
   * - top, own worst
     - VDD
     - 1.882
     -
     - 1.882
     -
     - 2.25
   * - top, own worst
     - VSS
     - 1.864
     -
     - 1.864
     -
     - 2.25

The worst totals are 2.29% on VDD at ``g_tile[3]`` and 2.25% on VSS at
``g_tile[4]``, both in the middle columns, which lie furthest from a bump of
each net. The totals are the same as the bound that the script printed
before this change, and every tile passes.

Bad inputs
----------

We ran the script on copies of the runs with one fault each. Every case
printed a FAIL line and exited with 1. No map was written in the first four
cases, and the table is removed at the start of a run.

.. list-table::
   :header-rows: 1

   * - input
     - line printed
   * - tile's VDD file with line 20,000 cut after 30 characters
     - ``FAIL .../tile_cut/ir/VDD.voltage.csv line 20000: not 6 fields``
   * - tile's VDD file without its worst node (a cut at a line end)
     - ``FAIL .../tile_short/ir/VDD.voltage.csv has a worst drop of 1.927 mV and its log 2.040 mV``
   * - ``g_tile[5]`` deleted from the top's DEF
     - ``FAIL g_tile[5] not placed in the top's DEF``
   * - top's ``VSS.voltage.csv`` deleted
     - ``FAIL missing .../top_novss/ir/VSS.voltage.csv``
   * - tile's VDD drop raised by 5 mV, log to match
     - ``FAIL VDD total at g_tile[3]: 3.278% at 1.25x the virus power, limit 3.00%`` (and two more tiles)

Not checked
-----------

- The top's run is of the previous top configuration, the layout of "Routed
  top and its whole sign-off run", so the top that the current scripts build
  is not mapped. Its next sign-off run must be mapped again.
- The lumped tile current in the top's analysis is taken as it is. How the
  top's drop spreads over a tile's M6 pins is not known from these runs.
- Only static drop at SS was mapped. The tile's run uses ideal supplies at
  its own M6 pins, as the sum requires.
