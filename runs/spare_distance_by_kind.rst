Spare distance by kind
======================

The spare-cell check limits the distance from each cell of a level's logic
to the centre of the nearest cluster. A fix needs a given kind, and where a
cluster is spread its centre can lie far from some of its spares. From
commit ``536b1a8`` the check also reports, as figures, the worst distance
from the level's logic to the nearest spare of each kind (centre to centre,
Manhattan), the count of cells beyond the level's limit for each kind, and
the largest cluster box. The search visits only the clusters whose centre
lies within the nearest cluster's distance and twice the largest cluster
span; on all three levels it gave the same figures as a search over every
spare.

Run on the final DEFs of the release 1.6 sign-off run (commit ``ded8a2c``),
``make tile-spare-cells top-spare-cells top4-spare-cells``; every check
passed as before.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vxu_tile_spare`` (limit 15 um)
     - ``vxu_top_spare`` (limit 20 um)
     - ``vxu_top4_spare`` (limit 20 um)
   * - to a cluster's centre (the check)
     - 13.77 um
     - 17.12 um
     - 18.12 um
   * - largest cluster box
     - 4.43 x 1.62 um (``c19``)
     - 29.54 x 4.86 um (``c78``)
     - 4.37 x 1.89 um (``c72``)
   * - ``nand2``
     - 13.93 um
     - 20.06 um, 1 cell beyond
     - 19.12 um
   * - ``nor2``
     - 13.77 um
     - 20.33 um, 1 cell beyond
     - 19.33 um
   * - ``inv``
     - 13.66 um
     - 20.25 um, 1 cell beyond
     - 18.01 um
   * - ``buf``
     - 13.69 um
     - 23.33 um, 1 cell beyond
     - 18.82 um
   * - ``aoi22``
     - 13.99 um
     - 18.44 um
     - 17.60 um
   * - ``oai22``
     - 14.31 um
     - 23.14 um, 1 cell beyond
     - 18.06 um
   * - ``xor2``
     - 14.07 um
     - 23.11 um, 2 cells beyond
     - 17.63 um
   * - ``flop``
     - 14.01 um
     - 22.03 um, 1 cell beyond
     - 17.82 um

The tile and the derivative keep every kind within their limits. In the
eight-tile top, 132 of the 133 clusters lie within 4.4 x 3.3 um (115 of
them in one row), but
``spare_top_c78`` was legalized in two parts about 28 um apart, neither at
its site (253.67, 128.12 um): the NAND2, NOR2, inverters and AOI22 at about
x = 239 um, and the buffers, OAI22, XOR2, flop and tie cell at about
x = 267 um, over rows from y = 124.5 to 129.3 um. Its box centre lies
between the parts, so the cells near it (``max_length11696`` and one more)
are within 17 um of the cluster's centre but 20.1 to 23.3 um from the
nearest spare of seven kinds. The placement record lists the site in a
stretch of row that was free before legalization, and the placed database
of the spare stage (``3_5_place_dp.odb``) still holds only a tap cell in
that row from x = 245 to 262 um. The cause, a fence region, and the runs
that tried a change follow. The tie cell in the right-hand
part drives the inputs of the left-hand part over about 28 um, which is
legal and keeps them tied.

Cause and change
----------------

The site of ``spare_top_c78`` lies inside the issue control region, a fence
(``INCLUSIVE``) region that the eight-tile top's floorplan sets for the
decode logic, as the east band is for the register domain. The legalizer
keeps every cell that is not in a fence region's group out of it, so it
moved the cluster's cells to the nearest free sites outside: below the
fence at about x = 239 um and east of it at x = 267.3 um. A single spare
cell put back at the site and legalized again went to the same places.
The same rule had moved 17 clusters of each top, those sited in the east
band or the issue control region, up to about 14 um, most in one piece
just outside the east band's west edge.

From commit ``cdbad72`` a cluster sited in a fence region can join the
region's group (``flow/common/spare_cells.tcl``, set by the level's
``SPARE_FENCE_GROUPS``). Two runs of ``make signoff`` tried it; neither
gives the released layouts, and both levels now leave it off.

- Run on ``cdbad72``, both tops with the rule. The eight-tile top passed
  sign-off (154.84 mW, setup +23.2 ps, hold +5.3 ps, 1,504 hold cells) and
  every project check. Every cluster stood within 1.5 um of its site, the
  largest box was 3.24 x 1.62 um, the farthest logic cell lay 16.28 um from
  a cluster and every kind within 18.14 um. The derivative passed sign-off
  (79.51 mW, +42.5 ps, +2.4 ps) but spent 888 hold cells against 534, and
  its correlation check failed: its repair read the hold of a scan link
  (``u_control_cross.copy[3]`` from
  ``u_result.g_slice[4].g_first_pass.hold_data[26]``) 9.54 ps above
  sign-off's 2.44 ps, over the 8 ps margin that the check holds. The
  eight-tile trial stopped at its pick, as in the next run.
- Run on ``0065143``, the rule in the eight-tile top only. Every level
  passed sign-off and every project check on the tops, but the metal-only
  ECO trial on the eight-tile top found no cluster with an AND gate of its
  margins within 10 um: only 2 AND gates in the top have them. With a
  20 um search it picked ``spare_top_c80``, and the route of the new AND
  net left seven spacing and end-of-line violations on M2 at the cluster's
  pins, against a held neighbour and the tie net; a second router call,
  tried once on a copy of the stage outside the committed flow, left the
  same seven.

The released layouts keep the clusters where the first run put them. The
rule, with a trial that finds its cells in such a layout, is left for a
later release.
