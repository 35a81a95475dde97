Tile global route at the keep-out
=================================

Global route of the tile ends with two gcell edges one track over the
adjusted capacity each. Detailed routing then closes with no violation, so
the miss is in the router's margin, not in its tracks.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 1345 tracks on 860 gcell edges, 397 edges short of tracks.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

Cause
-----

Every edge that overflowed is a horizontal one inside the keep-out or on its
flanks, at x 35.9 to 49.0 um and y 29.1 to 34.8 um. The keep-out blocks M1 to
M4, so a net that crosses it east to west has M6 alone, and there M6 runs
between the straps of the multiplier mesh at half the usual pitch. The nets
named in the congestion report belong to the sum-across and the control
block, whose cells stand on both sides of the keep-out, and to the injection
inputs from the west pins.

Attempts
--------

- M6 over the keep-out counted at full capacity, by a region adjustment of 0
  in a global-route hook. The router took capacity away instead (M6 resources
  fell from 77,190 to 76,973) and the overflow rose to 69 tracks on 25 edges.
  We dropped the hook.
- Rows cut 1.0 um clear of the keep-out instead of 0.2 um, in a copy of the
  floorplan, to give the flank gcells fewer pins. Three edges still
  overflowed, now at the keep-out's east edge, and setup after global route
  fell to -8.5 ps. We kept 0.2 um.

.. list-table::
   :header-rows: 1

   * - run
     - overflow after repair
     - setup after global route
   * - stock settings
     - 2 tracks on 2 edges
     - +1.8 ps
   * - M6 region adjustment over the keep-out
     - 69 tracks on 25 edges
     - not read
   * - rows 1.0 um clear of the keep-out
     - 3 tracks on 3 edges
     - -8.5 ps

The overflow stays open. The fix that the cause points to lies in placement:
keeping the sum-across and its control on one side of the keep-out, so that
fewer nets have to cross it on M6.
