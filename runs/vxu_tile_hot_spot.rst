Tile hot spot: multiplier placement, dense mesh, clock buffers and overflow
===========================================================================

The plan put the multiplier around the keep-out and a denser M5 and M6 mesh
over that area, with the multiplier's clock buffers spread around it. No
script placed the multiplier, though. The power grid assumed its area
(20 um either side of the keep-out and 12 um above and below it), and the
sign-off run of the routed tile found the worst drop outside that mesh, at a
clock buffer on the north edge. Global route also ended two tracks over.

.. code-block:: text

   drop/VDD  0.32349 % (at most 0.6), 2.04 mV at clkbuf_leaf_5__0257_ (74.25, 49.41)
   drop/VSS  0.30651 % (at most 0.6), 1.93 mV at clkbuf_leaf_6_u_residue_check__00724_ (77.976, 5.4)
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Cause
-----

We binned the sign-off run's own power of every instance (16.6 mW under the
virus) on the 5.4 um cells of the mesh. The placer had put the two 64-bit
multiplier groups at the two ends of the tile, each under the operand and
result bits that it serves (x 0 to 27 um and x 81 to 107 um, 60% to 100% of
each bin's power there), with the adder, the sum-across and the residue
checker in the middle. The hottest bins were not at the keep-out but in the
north band over T0 and the adder (150 to 223 uW a bin, against a mean of
83 uW), and down the inner edge of the east group. The assumed mesh covered
x 16.8 to 68.8 um and so missed the bins east of it.

All overflowing edges lay at the keep-out's west and east sides. M6 is the
only horizontal layer over the keep-out, and two strap pairs crossed it
there.

Multiplier placement
--------------------

We tried the plan's placement as an inclusive region that held every
``u_multiplier/*`` cell (10,954 cells, 1,536 um2) within 20 um of the
keep-out across and 12 um above and below it, and ran placement, the tree
and global route on it.

.. list-table::
   :header-rows: 1

   * - placement
     - placed wire (HPWL)
     - setup, placed
     - setup after the tree's repair
     - setup, global route
     - global-route wire
     - overflow, first routes
   * - free (data flow)
     - 111,474 um
     - 0.0 ps
     - +0.007 ps
     - +1.79 ps
     - 166,757 um
     - 1,345 tracks
   * - multiplier region at the keep-out
     - 137,530 um
     - -43.9 ps (TNS -3,127 ps)
     - -40.1 ps (653 endpoints)
     - -34.5 ps (TNS -10,333 ps)
     - 193,033 um
     - 1,882 tracks

The region pulled both groups away from the operand and result bits that
they serve. We kept the free placement and corrected the plan.

Dense mesh and clock buffers
----------------------------

``scripts/power_density.tcl`` bins the loaded tile's power under the virus.
Activity propagated from the virus's port rates alone summed through every
XOR of the compressor and residue trees and gave 70 mW, with bins that
correlated with the sign-off map at 0.33. Cutting every propagated rate to
0.5 per cycle gave 19.1 mW and a correlation of 0.81, so the map uses that.
A bin at 1.5 times the mean density is hot. An extra M5 pair goes down every
column of the mesh with a hot bin, and an extra M6 pair along every row with
three hot bins or more.

We first wrote the strap list into a file from a placed run, for the
floorplan's grid. It was never a fixed point. The placer answers the grid
(the placed wire went from 111,406 to 112,210 um when only the M5 list
changed), and each regenerated list differed from the one that the run was
built with (11, 9 and 11 M5 pairs, in different columns). The tree step in
``flow/vxu_tile/cts.tcl`` now builds the map once the tree exists, moves
every tree buffer that stands in a hot bin into the nearest neighbouring bin
that is not hot, and builds the grid again with the extra straps
(``pdngen -ripup``, ``-reset``, the same ``pdn.tcl``, ``pdngen``). No wire is
routed by then, and the grid generator lays the same kinds of straps and
vias as at the floorplan.

.. code-block:: text

   [INFO FLW-0930] Moved 13 clock buffers out of 15 hot bins, 0 left where no neighbour is cooler.
   [INFO FLW-0932] Dense mesh: M5 pairs at 8.400 24.600 30.000 35.400 40.800 46.200 62.400 67.800 78.600 84.000, M6 pairs at 41.013 46.413 um from the core origin.

The mesh now has 10 extra M5 pairs and 2 extra M6 pairs, against 10 and 7
before. On the same placement, the buffer moves changed the tree as follows
(registers' clock arrival at SS on placement estimates):

.. list-table::
   :header-rows: 1

   * - tree
     - earliest
     - latest
     - mean
     - spread
     - setup after the tree's repair
   * - built, no moves
     - 197.9 ps
     - 217.0 ps
     - 206.8 ps
     - 19.1 ps
     - -0.07 ps (1 endpoint)
   * - buffers moved out of hot bins
     - 198.0 ps
     - 213.8 ps
     - 207.3 ps
     - 15.8 ps
     - +3.12 ps

Overflow
--------

Two changes at the keep-out removed the overflow, each of which alone had
left one to three edges over (see also the record of the tile's global route
at the keep-out):

- While the grid is built, an M6 blockage over the keep-out and 0.8 um to
  either side of it makes the grid generator stop the M6 straps and their
  pins there. ``flow/vxu_tile/pdn_finish.tcl`` removes it afterwards, so the
  signals get the whole of M6 over the keep-out. The M5 straps still cross
  it, for the monitor.
- The rows stop 0.8 um clear of the keep-out at its west and east sides
  (0.2 um above and below), so that fewer pins stand in the gcells beside
  it. With 1.0 um the tree's latency rose by 18 ps on the resulting
  placement, with 0.8 um it did not.

.. code-block:: text

   before  [INFO GRT-9038] Overflow of the first routes: 1345 tracks on 860 gcell edges, 397 edges short of tracks.
           [INFO GRT-9038] Overflow: 8 tracks on 8 gcell edges, 0 edges short of tracks.
           [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   after   [INFO GRT-9038] Overflow of the first routes: 618 tracks on 432 gcell edges, 16 edges short of tracks.
           [INFO GRT-9038] Overflow: 44 tracks on 41 gcell edges, 0 edges short of tracks.
           [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.
           [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.

The global route after that reports no overflow, and the incremental routes
of its repair report none either.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed wire (HPWL)
     - 111,474 um
     - 111,406 um
   * - global-route overflow, final
     - 2 tracks on 2 edges
     - 0
   * - router DRC violations
     - 0
     - 0
   * - flow's final worst setup, WC
     - +1.24 ps
     - +3.72 ps
   * - flow's final worst hold, BC
     - +9.57 ps
     - +9.25 ps
   * - final worst setup, BC
     - +150.2 ps
     - +155.6 ps
   * - final worst hold, WC
     - +25.6 ps
     - +28.8 ps
   * - registers' clock arrival, routed, SS (late)
     - 184.4 to 210.9 ps
     - 186.5 to 205.4 ps
   * - views, SS: max_clock_tree_path (rise, smallest slew)
     - 169.6 ps
     - 167.5 ps
   * - views, SS: min_clock_tree_path (rise, smallest slew)
     - 137.9 ps
     - 142.9 ps
   * - views, FF: max_clock_tree_path (rise, smallest slew)
     - 102.6 ps
     - 100.7 ps
   * - registers' mean latency from the clock pin, SS and FF
     - 152.1 ps, 92.2 ps
     - 154.6 ps, 91.8 ps
   * - SLVT share, placed
     - 29.0%
     - 29.0%
   * - utilization, placed (core less the keep-out)
     - 65.3%
     - 64.9%
   * - cell area, final
     - 3,672 um2
     - 3,647 um2
   * - worst drop, VDD
     - 2.04 mV (0.323%) at (74.25, 49.41)
     - 1.74 mV (0.277%) at (57.73, 36.45)
   * - worst drop, VSS
     - 1.93 mV (0.307%) at (77.98, 5.40)
     - 1.74 mV (0.276%) at (73.90, 48.06)

The outline, the core and the keep-out are unchanged. The placed
utilization fell by 0.4 points because repair added fewer cells, and the
rows beside the keep-out lost 15 um2 of sites.

The drop is the sign-off run's own (``--only ir``, with the activity and
power that it needs), against the tile's share of 0.6% at the virus power.
The IR maps at 1.25 times the virus power show the band of drop along x 72
to 80 um gone. Their worst is now 0.35% (VDD) just north-east of the
keep-out, in a column that gained no strap, against 0.40% before.

.. code-block:: text

   drop/VDD pass 0.27651 % (at most 0.6), 1.74 mV at u_residue_check/_10491_ (57.726, 36.45)
   drop/VSS pass 0.27556 % (at most 0.6), 1.74 mV at clkbuf_leaf_7_u_residue_check__00721_ (73.899, 48.06)

The final report's clock skew, whose worst pair ends at the multiplier's T1
clock gate, rose from 183.0 to 199.3 ps, while the registers' own spread fell
from 26.5 to 18.9 ps. The top balances on the tile's views, so it must be
built again on the new ones.

SLVT share after routing
------------------------

The routed tile of this layout held 32.4% of its cells on SLVT
(``scripts/slvt_share.tcl`` on the final DEF), over the specification's 32%,
although the tree step had recovered it to 30%. The repair behind global
routing swapped the rest. That repair now sizes and buffers but swaps no
threshold (``flow/vxu_tile/grt.tcl``). The routed tile then holds 29.1% SLVT,
and the flow's final worst setup at WC rose from +3.72 to +6.93 ps with no
hold violation, because the sizing moves no longer competed with threshold
swaps on the same cells.

Not checked
-----------

- The figures above are from the ``ir`` check of sign-off alone. The whole
  sign-off run of the tile, with DRC and LVS on the grid built after the
  tree, is recorded with the release.
- The baseline's final setup at WC reads +5.02 ps in our own per-corner
  report on an out_err path, where the flow's final report gives +1.24 ps.
  The table gives the flow's figures for setup at WC and hold at BC, and our
  own for the other two.
- The ``grid`` check was not reported, though the run's own grid step
  logged every shape of VDD and VSS as connected (PSM-0040). The rebuilt
  grid uses the same via kinds as the floorplan's (M5 to M6 cuts 24 x 288 nm
  at 34 nm spacing, M2 to M5 stacks of single cuts), with 6,010 stacks and
  746 M5 to M6 vias against 5,666 and 1,020.
- The map's activity is a propagated estimate. Its bins correlate with the
  simulated virus at 0.81, so a bin near the threshold can fall on either
  side of it.
