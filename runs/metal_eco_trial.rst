Metal-only ECO trial on the spare levels
========================================

The metal-only ECO stage (the plan, section The metal-only ECO stage)
reconnects spare cells on a copy of a routed level and routes again only the
nets whose pins changed. It reads the level's ``6_final.odb`` and SDC and a
list of edits, one a line:

.. list-table::
   :header-rows: 1

   * - edit
     - effect
   * - ``net NAME``
     - creates a signal net
   * - ``connect INST PIN NET``
     - moves the pin onto the net
   * - ``disconnect INST PIN``
     - leaves the pin open
   * - ``tie INST PIN CLUSTER``
     - puts the pin on the cluster's tie-low net, ``CLUSTER_tie``

Before routing, the stage fails if a cell was created, removed, moved,
flipped or resized, if a cell whose pins changed is neither a spare nor out
of use (every input on a tie net and every output open), or if a net whose
pins changed has more than one driver. After routing it fails on a router
violation, a touched net without a wire, a change to the wire of any other
net, a negative slack through the reconnected cells, or a worst slack below
the start's where the start already misses. It writes the patched database
as the flow's filled database, so that the flow's final report and GDS
merge give the DEF, netlist and full GDS.
``metal_eco.txt`` in the trial's build folder lists the cells reconnected,
the nets rerouted with their lengths and layers, and the slacks.

We tried it on scratch copies of ``vxu_tile_spare`` and ``vxu_top_spare``
(``make tile-spare-trial top-spare-trial``). For each level,
``eco/spare_trial_cells.tcl`` picks a cluster with a ``BUFx2`` and an
``AND2x2`` within 10 um, each with at least 150 ps of setup and 40 ps of hold
slack on every pin and no net over six pins, and writes the edits. The
buffer becomes two spare inverters in series and the AND gate a spare NAND
followed by a spare inverter. The replaced cells stay in place with their
inputs on the cluster's tie net and their outputs open.

Trial changes
-------------

The figures below are those of the release 1.6 sign-off run on ``ded8a2c``,
whose spare tile has the final DEF with the SHA-256 prefix ``e3b7f5b7aa9b``
and whose spare top has ``8c48f053c106``. The tile trial picked the same
cells in the development runs. The top trial picked other cells on each
earlier build of the spare top, and is given here for the released one.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - cluster
     - ``spare_tile_c04``
     - ``spare_top_c14``
   * - buffer replaced
     - ``rebuffer885`` (BUFx2 R), 5.1 um from the cluster
     - ``max_length11680`` (BUFx2 R), 5.4 um from the cluster
   * - its inverters
     - ``spare_tile_c04_inv_1``, ``spare_tile_c32_inv_0``
     - ``spare_top_c14_inv_1``, ``spare_top_c76_inv_0``
   * - AND replaced
     - ``u_sum_across/remap11010`` (AND2x2 SL), 7.1 um away
     - ``_11568_`` (AND2x2 R), 6.9 um away
   * - its NAND and inverter
     - ``spare_tile_c04_nand2_0``, ``spare_tile_c04_inv_0``
     - ``spare_top_c14_nand2_0``, ``spare_top_c14_inv_0``
   * - cells reconnected
     - 6
     - 6
   * - nets rerouted (two of them new, two tie nets)
     - 9
     - 9
   * - wire of those nets, before / after
     - 38.1 / 99.3 um
     - 141.0 / 168.1 um
   * - layers of the new wires
     - M2 to M6, VIA12 to VIA56
     - M2 to M6, VIA12 to VIA56
   * - other nets whose wires changed
     - 0
     - 0
   * - worst setup / hold, before and after
     - +3.8 / +8.1 ps, unchanged
     - +26.5 / +5.4 ps, unchanged
   * - worst setup / hold through the reconnected cells
     - +139.6 / +84.9 ps
     - +365.6 / +66.0 ps

The slacks are the stage's own, on its extraction of the start and of the
patched layout at both corners. The tile's buffer input net grew from 2.0
to 7.7 um and its output from 1.3 to 9.1 um, since the spares stand 5 and
9 um from the buffer. The second inverter of each buffer comes from the
nearest other cluster, 8.9 um (tile) and 4.5 um (top) from the buffer,
because each cluster holds only two inverters.

The router moved neighbours
---------------------------

At first the stage left every other net free in the detailed route. On the
top, built again meanwhile, the router cleared its first violations by
moving the wires of three untouched nets, and the stage stopped::

   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [ERROR FLW-0988] The router changed the wires of 3 nets that the edits did not touch, first _08910_.

Holding every other net ``dont_touch`` changed nothing. The stage now
makes every other routed net special for the detailed route, which the
router takes as fixed wire, and clears the mark afterwards. With nets of a
non-default rule held too, the router warned that it could not keep their
spacing beside the new wires::

   [WARNING DRT-9933] The spacing of a non-default rule is not kept at 5 places beside fixed wires, which stay as they are.

Those nets, all of them clock nets (17 in the tile and 228 in the top of
these starts), are therefore left as routed nets. The router moved none of
them on either level, and the stage's wire check would fail if it did. On
the same edits the top then routed with no violation and no other wire
changed.

The AND gate took the far inverter
----------------------------------

The first pick gave the AND gate the inverter of the nearest other cluster.
On the previous build of the top that cluster stood 24 um from the gate, the new net ran 21 um
on NAND2xp33 and an INVx1, and the path through the gate became the top's
worst.

.. list-table::
   :header-rows: 1

   * - pick on the previous build of the top
     - setup through the AND, before / after
     - worst setup of the top, before / after
   * - AND with the far inverter
     - +171.0 / +13.4 ps
     - +22.3 / +13.4 ps
   * - buffer with the far inverter
     - +171.0 / +147.1 ps
     - +22.3 / +22.3 ps

The buffer has the larger share of slack (331.9 ps here), so it now takes
the far inverter and the AND gate keeps both of its spares in the cluster.

The start's own timing
----------------------

An earlier build of the spare top read a worst setup slack of -5.1 ps in
its own final report, and the stage's first timing rule (no negative slack
anywhere) failed it, although the edits touched none of the failing paths.
The rule now holds the paths through the reconnected cells to zero and
every other path to the start's slack where that is negative, so that a
level with open timing can still take a metal-only change.

Sign-off
--------

``make tile-spare-trial-signoff top-spare-trial-signoff`` runs
``signoff run --only frozen,routing,equiv`` on each trial, with ``[frozen]``
keeping the base layers against the level's final DEF. In the release 1.6
run::

   PASS  frozen       1 of 1 items passed, 43 s
   PASS  equiv        5 of 5 items passed, 43 s
   PASS  routing      5 of 5 items passed, 83 s
   SIGNOFF PARTIAL vxu_tile_spare_trial (not signed off): 3 passed; ...

   PASS  equiv        6 of 6 items passed, 37 s
   PASS  frozen       1 of 1 items passed, 42 s
   PASS  routing      5 of 5 items passed, 125 s
   SIGNOFF PARTIAL vxu_top_spare_trial (not signed off): 3 passed; ...

Frozen counted no cell added, removed, resized or moved and 9 nets
rerouted on each level, as the stage did. Equivalence proved 2,714
registers and 160 outputs of the tile, and 3,826 registers, 1,197 outputs
and 2,264 tile inputs of the top, against the levels' synthesized
netlists. Routing found no open, short or rule violation, with 123,359 um
of wire in the tile and 303,220 um in the top.

Moved-cell probe
----------------

``make trial-moved-probe`` shifts ``spare_tile_c00_xor2_0`` by three sites
in a copy of the tile trial's DEF and runs the same checks on it. The
target passes only if frozen fails and names that cell. It did::

   FAIL  frozen       0 of 1 items passed, 36 s
           fail base_layers: 2 changes: spare_tile_c00_xor2_0 (XOR2x2_ASAP7_75t_R gone from 85.428 37.8 R0),
           spare_tile_c00_xor2_0 (XOR2x2_ASAP7_75t_R new at 85.59 37.8 R0)
   FAIL  routing      2 of 8 items passed, 90 s
           fail opens: 1 of 28998 signal nets open: spare_tile_c00_tie (spare_tile_c00_xor2_0/A on M1 at 85.941 37.913 um does not reach spare_tile_c00_inv_0/A)

Routing fails too, because the tie net's wires still end at the cell's old
pins. The target's last step, run on the passing trial's report, exits 1.

Checks of the stage
-------------------

Each check of the stage was seen to fail once, on a copy of the tile
trial's start, with a bad edit list or with one step of the stage wrapped
in a scratch script to spoil its result.

.. list-table::
   :header-rows: 1

   * - bad input
     - message
   * - an edit ``swap``
     - FLW-0995, line 2 is not an edit
   * - a buffer's input tied while its output still drives
     - FLW-0997, still drives ``net7271``
   * - a buffer's input moved to another net
     - FLW-0997, no spare, input not on a tie net
   * - a spare's output put on a driven net
     - FLW-0997, ``net7271`` has 2 drivers
   * - a buffer moved by three sites during the edits
     - FLW-0997, changed from ``{63558 32130}`` to ``{63720 32130}``
   * - an untouched net's wire removed after the route
     - FLW-0988
   * - a touched net's wire removed after the route
     - FLW-0987
   * - a line added to the router's violation report
     - FLW-0986
   * - 700 ps of setup uncertainty on the trial's edits
     - FLW-0989, through the reconnected cells -532.8 ps
   * - the same on edits that touch no timed path
     - FLW-0984, setup -676.2 ps against +3.8 ps at the start

In each case the filled database was not written.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - tile
     - top
   * - pick, stage, final report and GDS
     - 16 s
     - 23 s
   * - detailed route in the stage
     - 1.0 s
     - 1.0 s
   * - sign-off of frozen, routing and equivalence
     - 74 s
     - 114 s
   * - moved-cell probe
     - 93 s
     -

Not run or unchecked
--------------------

- Timing, electrical, antenna, DRC and LVS sign-off of the trials were not
  run. The slacks above are the stage's own.
- The trial GDS files were written but not read back. The probe's copy has
  the trial's GDS, since only its DEF was changed.
- Sign-off's routing check holds nets of a non-default rule to the LEF's
  spacing only, so their wider spacing beside the new wires rests on the
  router, which kept it with those nets left as routed nets.
- Both levels were built again several times while the trial ran, the
  top last during its final sign-off target, which took up the new build
  through its input stamp and ran the trial again on it. The figures are
  those of the starts named above. The sections on the neighbours and on
  the far inverter rest on earlier builds of the top.
