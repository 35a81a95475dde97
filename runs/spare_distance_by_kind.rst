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
that row from x = 245 to 262 um; why the detailed placer moved the
cluster's cells about 14 um to each side was not traced. The tie cell in the right-hand
part drives the inputs of the left-hand part over about 28 um, which is
legal and keeps them tied.
