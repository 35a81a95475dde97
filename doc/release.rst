Release 1.7
===========

Release 1.7 mends three faults of the register port and rebuilds both tops
on the mended RTL. A software clear now acts before its write response, so
every read accepted after the response sees it and every error that
reaches collection after the response is kept. The ready outputs are low
in the cycle before the edge where a core reset first resets the logic
behind the port, and ``s_axi_bvalid`` and ``s_axi_rvalid``
are low while ``s_axi_aresetn`` is low. The new levels are ``vxu_top_port``
(cell ``vxu_top``, eight tiles) and ``vxu_top4_port`` (cell ``vxu_top4``),
both on the spare tile of release 1.6, which is unchanged. The levels of
releases 1.0 to 1.6 rebuild to their recorded final DEFs.

.. image:: images/vxu_top_port_routed.png
   :alt: Routed eight-tile block, release 1.7

The routed eight-tile block of release 1.7, from the release 1.7 sign-off
run on commit ``a1b215a`` (484.272 x 138.24 um).

Sign-off
--------

Release 1.7 is not signed off: the project's correlation check fails on
both tops, and ``signoff/pending`` lists the two misses with their figures
and cause (Known weaknesses). ``make signoff`` ran on a clean clone of
commit ``53dbf96`` with ``build/`` empty. It rebuilt the final DEFs of releases 1.0 to 1.6 byte for
byte and signed off the spare tile, and stopped at the eight-tile top,
whose sign-off failed only its record check: the record had no row for the
timed endpoints. Commit ``a1b215a`` adds the two rows and changes nothing
else. On the same clone, pulled to it, with its build in place, the rest of
``make signoff`` ran: the sign-off of both tops, the project's checks, the
probes and the tile's trial (run record ``Release 1.7 sign-off run``).

.. code-block:: text

   SIGNOFF PASS vxu_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top_port: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS vxu_top4_port: 32 passed; not applicable: antenna, faults

All three levels end SIGNOFF PASS. Every project check passed but the
correlation check of both tops, so ``make signoff`` ended with exit 2, and
no single ``make signoff`` from an empty ``build/`` on the release commit
has run. The landing check on a clean checkout of ``53dbf96`` with an empty
HOME took 54.6 minutes beside the first run (57 passed, 0 failed).

What changed
------------

- RTL: a patch on the copies of the release 1.1 RTL
  (``eco/vxu_top_port_rtl.patch``) changes ``vxu_top_regs`` and
  ``vxu_top_toggle_cross`` and adds ``vxu_latch``. The clear crossing
  takes the register-domain toggle at the next core edge, so ``STATUS`` and
  ``LOG`` clear at edge b + 2 and the counters and ``OPS`` at b + 3, where
  the earliest B handshake is at b + 2. ``rst_n`` reaches the ready outputs
  through a latch open in the first core cycle of each register cycle,
  and the slave's own handshakes read the same value from ``rst_east_n``.
  ``s_axi_bvalid`` and ``s_axi_rvalid`` are gated by ``s_axi_aresetn``.
  The interface specification states the new edges, and its section
  Earlier releases how releases 1.1 to 1.6 differ.
- Bench: three directed tests (``tb/vxu_tb_port.svh``: ``port_clear``,
  ``port_core_reset``, ``port_axi_reset``) and a bench patch that moves the
  reference model and the copies of the meet and reset tests to the new
  edges. The locked bench files are unchanged. ``make top-port-tests`` and
  ``make top4-port-tests`` run the new tests at eight and four tiles, and
  ``make port-tests-probe`` sees each fail on the release 1.6 RTL.
- Layout: release 1.6's settings, with two changes. ``s_axi_bvalid`` and
  ``s_axi_rvalid`` take the ready outputs' strong port buffers, because
  the pass from ``s_axi_aresetn`` now reaches them, and the spare clusters
  sited in a fence region join its group, so that every cluster stands at
  its site. The eight-tile top holds 140 clusters (1.6: 133), the derivative
  89. Sign-off lists the latch, and the eight-tile top's placed-cell goal
  counts the seven added clusters (24,820 cells).
- ``make signoff`` rebuilds the final DEFs of releases 1.0 to 1.6 (the
  1.6 DEFs added to ``runs/released_defs.sha256``), signs off the spare tile
  and both new tops, and runs the project's checks on them, the probes and
  the tile's metal-only trial. ``make release-1.6-signoff`` signs off the
  levels of release 1.6 as its release run did, the top's metal-only ECO
  trial included.

What it holds
-------------

Each new top beside the one that it replaces, from the release runs of
``ded8a2c`` (release 1.6) and ``a1b215a``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``vxu_top_spare``
     - ``vxu_top_port``
     - ``vxu_top4_spare``
     - ``vxu_top4_port``
   * - setup at SS, func (1.7: worst register end but the latch's)
     - +25.7 ps
     - +30.7 ps
     - +48.1 ps
     - +33.3 ps
   * - hold at FF, func
     - +4.8 ps
     - +1.5 ps
     - +1.8 ps
     - +2.1 ps
   * - hold at FF on the crossings, to the core / to the registers
     - +19.1 / +20.5 ps
     - +13.7 / +31.3 ps
     - +12.7 / +29.3 ps
     - +17.5 / +25.6 ps
   * - power under the virus at SS (the top's own)
     - 154.81 mW (20.92)
     - 155.23 mW (21.34)
     - 79.48 mW (12.53)
     - 79.32 mW (12.38)
   * - hold cells
     - 1,461
     - 1,517
     - 534
     - 868
   * - spare clusters, farthest cell from one / from each kind
     - 133, 17.12 / 23.3 um
     - 140, 16.28 / 18.01 um
     - 89, 18.12 / 19.33 um
     - 89, 16.04 / 16.25 um
   * - cells: synthesized, placed
     - 10,166, 23,522
     - 10,220, 24,805
     - 10,557, 18,381
     - 10,487, 18,812

Known weaknesses
----------------

- The project's correlation check fails on both tops, so the release is
  not signed off (``signoff/pending``). The flow's hold repair on the
  global routes read a scan link 8.59 ps (eight tiles) and two 9.69 and
  10.57 ps (four tiles) above sign-off, over the 8 ps bound. Sign-off's
  hold check passes at every end. Sign-off's parasitics delay the capture
  clock's branch of these links more than the flow's extraction does
  (7.41 ps of the eight-tile gap, 6.24 and 4.64 ps of the derivative's),
  and the global routes' estimate adds the rest. The check fails with the
  spare clusters in the fence regions' groups; with the clusters outside
  the regions the spare-cell check failed instead (run record ``Register
  port of release 1.7``).
- Hold at FF is +1.5 ps in the eight-tile top and +2.1 ps in the
  derivative.
- The ready outputs depend on the falling edge of ``s_axi_aclk``, and the
  top's Liberty view has no arc from ``rst_n`` to them, so chip integration
  must hold both to the interface's rules.
- The new tops have had no metal-only ECO trial, and a handshake at edge f
  is still taken where f is r + 1.
- Every release 1.6 item but the split cluster and the displaced clusters
  stays open (README).

Release 1.6
===========

Release 1.6 makes the products ready for a metal-only fix. The tile and
both tops hold clusters of spare cells, spread where their logic is, and
the three products are rebuilt on them as new levels: ``vxu_tile_spare``
(cell ``vxu_tile``), ``vxu_top_spare`` (cell ``vxu_top``, eight tiles, the
release 1.1 RTL in the respin's outline, tile places and pins) and
``vxu_top4_spare`` (cell ``vxu_top4``, the derivative's patched copy in its
outline, tile places and pins), both tops on the spare tile. A scripted
metal-only ECO stage reconnects spare cells on a routed level, and a trial
on copies of the spare tile and the eight-tile spare top proves it. The
RTL, bench and model are those of the earlier releases, and the levels of
releases 1.0 to 1.5 rebuild to their recorded final DEFs.

.. image:: images/vxu_top_spare_routed.png
   :alt: Routed eight-tile block with spare cells, release 1.6

The routed eight-tile block with spare cells, from the release 1.6 sign-off
run on commit ``ded8a2c`` (484.272 x 138.24 um).

What is signed off
------------------

One ``make signoff`` from a clean checkout of commit ``ded8a2c``, with
``build/`` empty, rebuilt the final DEFs of releases 1.0 to 1.5 byte for
byte, built the three spare levels, ran the sign-off command on each and
the project's own checks on the spare tile and both spare tops, the probes
and the trial. It took 86 minutes, with the landing check sharing the cores
for its first 29, and ended with exit 0 (run record ``Release 1.6 sign-off
run``, with the timing excerpts "Timing of the eight-tile spare top" and
"Timing of the four-tile spare derivative").

.. code-block:: text

   SIGNOFF PASS vxu_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top_spare: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS vxu_top4_spare: 32 passed; not applicable: antenna, faults

All three levels end SIGNOFF PASS, so release 1.6 is signed off. The landing
check on a clean checkout of ``8f3fcac`` with an empty HOME took 28.9
minutes beside that run (43 passed, 0 failed).

What changed
------------

- Spare clusters: two each of a 2-input NAND, a 2-input NOR, an inverter
  and a buffer, one AOI22, one OAI22, one 2-input XOR and one scan flop
  (``SDFHx1``, the design's register cell), with a tie-low cell that holds
  every input, the flop's clock included. Outputs are open, no spare is on
  a chain or on the clock tree, and every spare is RVT, ``dont_touch`` and
  fixed. The drive strengths are those that each level's netlist uses most
  (the plan, section Spare cells and the metal-only ECO).
- Placement: a greedy cover of the legal placement, 35 clusters in the
  tile (every cell within 13.77 um of one, limit 15 um), 133 in the
  eight-tile top and 89 in the derivative (17.12 and 18.12 um, limit
  20 um). In the tops the cover also takes every row, the logic is held
  while the spares are legalized into free stretches of row, the trunk's
  held cells are legalized around them, and a port that repair left bare
  gets a held buffer back. The spare area is 1.4% of the tile's cell area,
  5.2% of the eight-tile top's and 3.6% of the derivative's. The tops'
  share follows from the 20 um reach over sparse bands and channels, not
  from the 1% of area.
- The eight-tile spare top takes the ECO's netlist and the respin's trunk
  and tile balance as the respin does, and the derivative's reading of hold
  (port budgets moved per corner, read again on the global routes, delay
  cells aimed at the margin itself), with SLVT operand stage gates as in
  the derivative.
- The project's spare-cell check counts the spares by kind, checks every
  cluster's mix against the placement record, the worst distance, the tie
  of every input, the open outputs and the chains. It was seen to fail on
  a removed cluster, a floating input and a spare flop in a chain.
- The tops' hand-off compares the tile cell inside the top's GDS with the
  spare tile's own GDS, layer by layer, and was seen to fail on a top GDS
  that carries the release 1.0 tile.
- The metal-only ECO stage (``eco/metal_eco.tcl``) applies a list of edits
  to spare cells, refuses any added, removed, moved or resized cell,
  reroutes only the touched nets with every other wire held, and writes
  the patched database, DEF, netlist and GDS. The trial replaced a buffer by
  two spare inverters and an AND gate by a spare NAND and inverter on each
  of the spare tile and the eight-tile spare top, and passed sign-off's
  frozen (base layers), routing and equivalence checks. A trial copy with
  one spare moved by three sites failed the frozen check (run record
  ``Metal-only ECO trial on the spare levels``).
- The timing read-back, flat timing, the tile's floorplan check and the
  fault sampling take a flop whose clock pin a tie cell holds as a spare,
  and still fail on any other register without a clock. From commit
  ``c7687fb``, after the release run, the read-back, flat timing and the
  landing flow check share one rule that also asks that the flop's outputs drive no net, and
  ``make tied-clock-probe`` sees the flow check fail on two bad copies
  (run record ``Spare-flop clock rule``).
- ``make signoff`` rebuilds the final DEFs of releases 1.0 to 1.5 and
  compares them with ``runs/released_defs.sha256``, then signs off the
  three new levels and runs the project's checks on both new tops, the
  probes and the trial. ``make released-signoff`` signs off the earlier
  levels as their releases did.
- After the release run, without changing a product: the spare-cell check
  reports the distance to the nearest spare of each kind and the largest
  cluster box (run record ``Spare distance by kind``); the landing check
  stops at once, with the figure, when less than 12 GB is free under
  ``build/``; and a flow option puts the tops' clusters sited in a fence
  region into its group, tried in two further runs and left off (run
  record ``Release 1.6 sign-off run``, Runs after the release run). The
  three levels rebuild to the release run's final DEFs byte for byte.

What it holds
-------------

Each new level beside the one that it replaces, from the release runs of
``00f8441`` (tile), ``5e4100c`` (respin), ``9b7557e`` (derivative) and
``ded8a2c`` (release 1.6):

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0
     - ``vxu_tile_spare``
     - respin 1.2
     - ``vxu_top_spare``
     - derivative 1.5
     - ``vxu_top4_spare``
   * - setup at SS / hold at FF, func
     - +10.7 / +9.0 ps
     - +9.2 / +7.9 ps
     - +16.3 / +0.1 ps
     - +25.7 / +4.8 ps
     - +35.1 / +1.7 ps
     - +48.1 / +1.8 ps
   * - hold at FF on the crossings, to the core / to the registers
     -
     -
     - +0.1 / +21.9 ps
     - +19.1 / +20.5 ps
     - +11.3 / +23.2 ps
     - +12.7 / +29.3 ps
   * - flat timing, setup at SS / hold at FF
     -
     -
     - +7.4 / +0.1 ps
     - +11.1 / +4.8 ps
     - +10.7 / +0.2 ps
     - +11.2 / +0.2 ps
   * - port registers from the mean clock arrival
     - 8.6 ps
     - 15.7 ps
     - 18.8 ps
     - 24.7 ps
     - 23.7 ps
     - 21.6 ps
   * - SLVT share
     - 29.1%
     - 29.7%
     - 9.3%
     - 7.9%
     - 9.7%
     - 7.4%
   * - power under the virus at SS (the top's own)
     - 16.73 mW
     - 16.74 mW
     - 154.75 mW (20.93 mW)
     - 154.81 mW (20.92 mW)
     - 79.37 mW (12.46 mW)
     - 79.48 mW (12.53 mW)
   * - IR drop, own level at the virus power / worst tile and top at 1.25 x
     - 0.28%
     - 0.28%
     - 1.34% / 2.03%
     - 1.34% / 2.01%
     - 1.19% / 1.84%
     - 1.19% / 1.82%
   * - hold cells in the top
     -
     -
     - 767
     - 1,461
     - 864
     - 534
   * - placed cells (spares)
     - 26,395
     - 27,150 (455)
     - 21,346
     - 23,522 (1,729)
     - 17,647
     - 18,381 (1,157)
   * - cell area (spares)
     - 3,643.1 um2
     - 3,709.3 um2 (50.5)
     - 2,837.6 um2
     - 3,023.9 um2 (157.1)
     - 2,826.1 um2
     - 2,910.3 um2 (105.1)
   * - mutants, all / control
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
     - 100% / 95.0%
     - 100% / 95.0%
   * - scan chains shifted
     - 4 of 4
     - 4 of 4
     - 38 of 38
     - 38 of 38
     - 22 of 22
     - 22 of 22
   * - checker coverage of result-corrupting faults
     - 87.48%
     - 87.35%
     -
     -
     -
     -

The tile's changes come from the clusters taking sites among its logic: its
registers' mean clock latency came out 1.6 ps later at SS, its setup 1.5 ps
lower, and its power 0.01 mW higher. The eight-tile block, under the
derivative's reading of hold, spent 1,461 hold cells against the respin's
767 (its bound is 2,900) and gained 19 ps of hold on the clear crossing. The
derivative spent 534 against 864 on its new placement. We did not trace
either change in hold cells to a cause. Every figure stays within the
target of the level that it replaces, but the placed cells of the eight-tile
block, whose bound is raised by its spare cells alone.

What stays open
---------------

- The tops' spares take 5.2% and 3.6% of their cell area, not about 1%,
  because the 20 um reach over sparse bands sets their count. The tile's
  cells and taps take 69.2% of its core with the spares, where the outline
  was sized for 68%.
- The derivative holds +1.8 ps at FF at sign-off and +0.2 ps flat, under
  the 2 ps that the release names (ends and causes in the run record).
- The spare-cell check limits the distance to a cluster's centre and
  reports the distance to the nearest spare of each kind as a figure. In
  the eight-tile top the cluster ``spare_top_c78`` lies in two parts about
  28 um apart, and one or two cells lie 20.1 to 23.3 um from the nearest
  spare of seven kinds (run record ``Spare distance by kind``). The cause
  is the tops' fence regions, which keep the spares out; a flow option
  that puts such clusters into the regions' groups kept every cluster at
  its site but cost the derivative hold cells and its correlation check,
  and left the eight-tile trial without a routable pick, so it is off at
  both tops. A top cluster's two buffers give about 24 ps at FF for a hold
  fix (review S6, S9).
- The trial keeps the function with a NAND and inverters only. No spare
  flop, clock leaf, chain, RTL patch, tile edit carried into a top or
  derivative trial was tried, and the trial's sign-off covers the frozen
  base layers, routing and equivalence only (review S1, S2).
- The rule that takes a tied clock pin as a spare flop was seen to fail on
  bad inputs in the landing flow check only (``make tied-clock-probe``),
  not in the timing read-back or flat timing, which share it, nor in the
  fault sampling's own rule.
- The levels of releases 1.0 to 1.5 are rebuilt to their DEFs but no longer
  signed off by ``make signoff`` (``make released-signoff`` does).
- Every release 1.5 item stays open but the tile comparison inside the
  tops' GDS and the respin's +0.1 ps on the clear crossing (README).

Release 1.5
===========

Release 1.5 is the hand-off package of the two products, the eight-tile
block (the respin of release 1.2) and the four-tile derivative. The
derivative now carries its own cell name, ``vxu_top4``, in every view. Every
level's hand-off reads its GDS back, and the injection sweep arms every unit
of ``INJECT``. The tile, the released top, the ECO and the respin are
unchanged and rebuild to their recorded figures. The derivative's
placement and routing are those of release 1.4.

The routed derivative is pixel for pixel the picture of release 1.4
below, which the release 1.5 run made again from its own layout.

What is signed off
------------------

One ``make signoff`` from a clean checkout of commit ``9b7557e``, with
``build/`` empty, rebuilt the tile, the released top, the ECO, the respin
and the derivative, and ran the sign-off command and the project's own
checks on all four tops, the GDS read-back of every level included. It took
143 minutes, with the landing check sharing the cores for its first 30
minutes, and ended with exit 0 (run record ``Release 1.5 sign-off run``).

.. code-block:: text

   SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_respin: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vxu_top4: 31 passed; not applicable: frozen, antenna, faults
   PASS GDS read-back vxu_tile: top cell vxu_tile, 260 cells below it, 447 port labels in their pins, 1.0 s
   PASS GDS read-back vxu_top4: top cell vxu_top4, 360 cells below it, 3360 port labels in their pins, 1.2 s
   PASS hold cells: 864, target at most 950
   PASS correlation: no hold end under 8 ps at sign-off read more than that above it

All five levels end SIGNOFF PASS, so release 1.5 is signed off. The landing
check on a clean checkout of ``9b7557e`` with an empty HOME took 29.9 minutes
beside that run (30 passed, 0 failed).

What changed
------------

- The derivative's patch of the release 1.1 RTL also renames the top
  module to ``vxu_top4`` (``rtl/vxu_top4.sv`` of the copy) and the bench's
  instance of it. Its netlist, DEF, database, GDS top cell, LEF macro,
  Liberty library and cell, SPEF design and SDC design carry the new name,
  and its bench, equivalence, scan shift, four-state, two-pass, flat-timing,
  crossing and correlation runs and its hand-off read-back all run on it.
  The tile keeps its name. The integration notes give the derivative's
  views under ``vxu_top4`` and no longer advise a rename.
- With the name set aside, the derivative's synthesized netlist, routed
  DEF and final netlist are those of release 1.4. The DEF differs in nine
  lines: the design line and four tie cells that the router names after
  the design (``vxu_top4_1`` to ``vxu_top4_4``), with their nets.
- Every hand-off target reads the level's GDS back: exactly one top cell,
  named as the level's cell, every referenced cell defined and not empty,
  the top cell's box equal to the LEF's outline, and a text label for
  every port of the netlist on a pin layer, inside that port's pin shape in
  the LEF. It was seen to fail on a renamed top cell, a removed cell, an
  emptied cell, a shifted origin, a missing label and a moved label. It
  checks the view's packaging only, not DRC or LVS.
- ``inject_sweep`` arms all six units in every slice, one injection at a
  time: every result bit for ``ADD``, ``MUL`` and ``SUM``, every bit of the
  raw-difference shadow for ``DIFF``, every parity bit for ``PARITY`` and
  every byte element for ``CHECK``, 4,352 injections in 65,198 cycles,
  each checked at ``res_data``, ``res_par``, the flag and ``LOG``, and the
  counters at the end. It runs at four tiles in the derivative's extra
  bench and ``make top4-two-pass``, and at eight in the respin's extra bench
  (from a bench copy of its own, ``make respin-src``) and
  ``make respin-two-pass``. It was seen to fail on a hand-made stuck bit of
  each unit and on mutant 26, at four and at eight tiles.
- The derivative's random injection run with seed 43 is dropped. It was
  kept only because its draw flipped the bit that mutant 26 needs, and
  while it stood, sign-off's mutant table named it as the catching run.
  Sign-off's mutant table now credits ``inject_sweep`` with mutant 26.
- The README takes the requirements' form, and the history of releases
  1.0 to 1.4, with their pictures and columns, is in this note.

What it holds
-------------

Every sign-off figure of the derivative is release 1.4's but the bench's
wall time and the DRC deck's count of markers of the classes that a stock
block shows (138,499 against 140,391, 0 violations in both), since the deck
drew other windows of the same layout. The table at the end of this note
gives the release 1.5 column beside 1.4's. The released tile, top, ECO and
respin rebuilt to the same final DEF byte for byte, and every figure that
``runs/signoff.csv`` records came out equal at all five levels (run record
"Release 1.5 sign-off run", which also lists the GDS read-back of each
level).

What stays open
---------------

- The GDS read-back does not compare the pin shapes (datatype 251) with
  the LEF, nor the tile inside a top's GDS with the tile's own hand-off
  GDS.
- The sweep takes 65,198 of the bench's 69,900 watchdog cycles, so a
  longer sweep needs a shorter schedule or a bench of its own. Its
  hand-made mutants were run in the simulator only, and the landing check
  runs neither product's extra bench.
- Every release 1.4 item stays open but the three closed above (README).

Release 1.4
===========

Release 1.4 rebuilds the four-tile derivative ``vxu_top4`` in place with a
flow that reads hold as sign-off does, and takes back the hold cells that
release 1.3 spent on a 12 ps repair margin. The RTL, the outline, the tile
places, the pins and the sign-off constraints are those of release 1.3.
The tile, the released top, the ECO and the respin stay as they are, and
``make signoff`` still rebuilds and signs them off to their recorded
figures. Nothing was built on the 1.3 layout, so the release 1.3 figures
stay below with their commit.

.. image:: images/vxu_top4_routed.png
   :alt: Routed four-tile derivative of release 1.4

The routed derivative of release 1.4, from the release 1.4 sign-off run on
commit ``eef168f``, in the outline, tile places and pins of release 1.3
(484.272 x 75.6 um).

What is signed off
------------------

One ``make signoff`` from a clean checkout of commit ``eef168f``, with
``build/`` empty, rebuilt the tile, the released top, the ECO, the respin
and the derivative, and ran the sign-off command and the project's own
checks on all four tops. It took 158 minutes, with the landing check
sharing the cores for its first 31 minutes, and ended with exit 0 (run
record ``Release 1.4 sign-off run`` and its excerpts ``Timing of the
derivative's release 1.4 run``).

.. code-block:: text

   SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_respin: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vxu_top4: 31 passed; not applicable: frozen, antenna, faults
   PASS hold cells: 864, target at most 950
   PASS crossings SS: hold at least 0 ps and setup at least 0 in both directions
   PASS crossings FF: hold at least 0 ps and setup at least 0 in both directions
   PASS correlation: no hold end under 8 ps at sign-off read more than that above it

All five levels end SIGNOFF PASS, so release 1.4 is signed off. Every
project check of release 1.3 passed on the derivative in the same run, and
so did the new tables of the flow against sign-off on the derivative and
the respin.

The landing check on a clean checkout of ``eef168f``, with an empty HOME,
took 31.3 minutes beside that run (29 passed, 0 failed). The derivative's
steps took 5.1 minutes of it: its flow at full size with
``signoff --early`` 144 s, its flow check 16 s, equivalence 6 s, and its
lock, design and bench checks 138 s. Alone, the release 1.2 checks had
taken 20.2 minutes on ``f7d08a9`` (24 passed).

What changed
------------

- The cause of the 1.3 margin was found by putting the flow's reading
  beside sign-off's at the 30 least-slack ends of each check and a few ends
  of each kind, on the 1.3 layout and the new one, and taking paths apart
  term by term (run record "Four-tile derivative", section Flow against
  sign-off). The flow had kept one reference register for the port budgets
  at both corners; at FF its latency lay 4.3 ps after that of the register
  that sign-off takes there. The router's timer also takes an output's
  reference at its late latency for hold and its early latency for setup,
  the other way round from sign-off.
- The derivative's flow constraints now move every port delay to the
  register nearest the mean at the corner where its check binds, and give
  outputs their reference's spread at that corner. This replaces the 1.3
  fix of the ready outputs, and the flow reads the ``s_axi_aresetn`` pass
  at +49.9 ps against sign-off's +51.3 ps.
- What remains is the global routes' estimate at repair, which reads the
  clock nets about 10% light: the repair reads the least-slack hold ends at
  most 7.2 ps above sign-off. Hold is repaired to 8 ps again, the plan's
  section Hold repair margin states why, and ``make top4-correlation`` fails
  where the gap passes the margin at an end that sign-off reads under it.
  The flow's own 10 ps between the clocks stays for the crossings, which the
  repair reads up to 10.8 ps above sign-off without it.
- The operand inputs' delay cells aim at the margin itself instead of 2 and
  4 ps over it.
- ``make top4-hold-cells`` holds the hold cells to 950, the release
  layout's 864 and a tenth more, and was seen to fail with a bound of 800.
  Placed cells and power under the virus are goals of the sign-off
  configuration, below the release 1.3 figures. Sign-off reads the block's
  constraints unchanged.
- ``make respin-correlation`` reads the respin's released layout the same
  way without a change to its build. There the flow reads the crossings up
  to 10.6 ps and the input ends up to 8.8 ps above sign-off at FF, and the
  ready outputs 25.6 to 26.4 ps below.
- The directed test ``inject_sweep`` injects every result bit of every
  slice once at four tiles, in the derivative's extra bench and its
  two-pass runs, and catches mutant 26 by construction.

What it holds
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.3
     - release 1.4
   * - sign-off setup at SS / hold at FF
     - >= 0
     - +38.4 / +5.0 ps
     - +35.1 / +1.7 ps
   * - flow against sign-off, hold ends after repair
     - the margin covers the gap
     - up to 8.8 ps above (12 ps margin)
     - up to 7.2 ps above (8 ps margin)
   * - hold cells (repair's, second delay cells)
     - at most 1,100
     - 2,732 (1,470, 1,262)
     - 864 (728, 136)
   * - placed cells of the top
     - below 1.3's, a goal
     - 19,516
     - 17,647
   * - power under the virus at SS (the top's own)
     - below 1.3's, a goal
     - 79.67 mW (12.76)
     - 79.37 mW (12.46)
   * - crossings hold at FF, register domain to core / back
     - >= 0
     - +18.3 / +27.0 ps
     - +11.3 / +23.2 ps
   * - flat timing, func: setup at SS / hold at FF
     - >= 0
     - +10.7 / +1.7 ps
     - +10.7 / +0.2 ps
   * - port registers from the block's flat mean, SS / FF
     - within 34 ps
     - 25.1 / 17.2 ps
     - 28.8 / 20.6 ps
   * - IR drop, level / worst tile at 1.25 x
     - 1.8% / 3%
     - 1.19% / 1.84%
     - 1.19% / 1.84%
   * - SLVT share
     - <= 32%
     - 9.3%
     - 9.7%
   * - mutants caught, all / control
     - 85% / 70%
     - 96.7% / 95.0%
     - 100% / 95.0% (96.7% by the main bench alone)

Latency (5 and 7 cycles), 500 results per 1,000 cycles, 22 scan chains
shifted, the four-state run, equivalence with the patched RTL, the hand-off
views' read-back, DRC and overflow 0 hold as in release 1.3.

What stays open
---------------

- The repair reads hold up to 7.2 ps above sign-off from the global
  routes' estimate of the clock nets. No setting of the estimate or of the
  flow's extraction brought the two closer (each under 0.5 ps, the plain
  wire model worse), so the margin covers it and sign-off hold at FF is
  +1.7 ps on a scan link.
- On the final layout the flow reads hold at inputs, scan links and the
  ready outputs within 2.7 ps of sign-off, not 2 ps; input setup reads up
  to 14 ps low and the other outputs 7 to 29 ps high, the latter by the
  router's credit for a shared clock path that sign-off does not give. It
  reads the crossings 2.3 to 14.7 ps below sign-off with its own 10 ps
  between the clocks.
- Flat timing reads hold at FF at +0.2 ps on ``iss_src_a[499]`` to
  ``u_issue.g_slice[3].a[115]``, where the level's sign-off reads +3.1 ps,
  because the flat mean includes the tiles' registers and lies 2.8 ps
  before the top's at FF. The operand inputs have almost nothing to spare.
- The flow keeps its own 10 ps of hold between the clocks.
- Sign-off's mutant table credits the seed-43 run with mutant 26, and the
  sweep arms the adder's injection only.
- Mutant 101 survives, as in release 1.3, and every other release 1.3 item
  stays open (README).

Release 1.3
===========

Release 1.3 is the four-tile derivative ``vxu_top4``: the release 1.1 RTL at
``TILES = 4``, with the signed-off ``vxu_tile`` unchanged, in one row of
four tiles in its own outline of 484.272 x 75.6 um (36,611 um2, 55% of the
eight-tile block). It serves a core that needs half the throughput: each
tile takes two slices, one a pass, so an operation issues every other cycle
and takes one cycle more (5 cycles for add-class, 7 for multiply and
sum-across). The plan derives it in its section The four-tile derivative,
and the review table holds findings D1 to D6. The tile, the released top,
the ECO and the respin stay as they are, and ``make signoff`` still rebuilds
and signs them off to their recorded figures.

.. image:: images/vxu_top4_1_3_routed.png
   :alt: Routed four-tile derivative of release 1.3

The routed derivative of release 1.3, from the release 1.3 sign-off run on
commit ``932b17a`` (484.272 x 75.6 um). Four tiles of 106.92 x 53.46 um lie
in one row under the top's M7 wiring, each tile's operand pins above it and
its result pins below it, with the register port on the east edge and scan
on the west edge.

What is signed off
------------------

One ``make signoff`` from a clean checkout of commit ``932b17a``, with
``build/`` empty, rebuilt the tile, the released top, the ECO, the respin
and the derivative, and ran the sign-off command and the project's own
checks on all four tops. It took 142 minutes, with the landing check and
other runs sharing the cores, and ended with exit 0 (run record ``Release
1.3 sign-off run`` and its excerpts ``Timing of the derivative's release
run``). The plan's runs A to F are in the run record "Four-tile
derivative".

.. code-block:: text

   SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_respin: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vxu_top4: 31 passed; not applicable: frozen, antenna, faults
   PASS hold cells: 2732, target at most 2900
   PASS crossings SS: hold at least 0 ps and setup at least 0 in both directions
   PASS crossings FF: hold at least 0 ps and setup at least 0 in both directions

All five levels end SIGNOFF PASS, so release 1.3 is signed off. Flat timing
with the clock balance across the four tiles, the SLVT share, the
four-state run at four tiles, the scan shift of all 22 chains with the
``scan_en`` assertion, the IR maps of each tile as placed, equivalence with
the patched RTL, the hand-off views' read-back, the hold-cell count, the
crossing margins and the timing excerpts of both modes passed on the
derivative in the same run, as the checks of the other tops did on theirs.
The tile, the released top, the ECO and the respin reproduced the release
1.2 run's recorded figures.

What it holds
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - respin (release 1.2, eight tiles)
     - derivative
   * - outline
     - derived in the plan, goal at most 36,611 um2
     - 484.272 x 138.24 um, 66,945.8 um2
     - 484.272 x 75.6 um, 36,611 um2
   * - synthesized cells of the top (logic, buffers and ties aside)
     - given
     - 10,166 (10,155)
     - 10,528 (10,517)
   * - placed cells of the top
     - given
     - 21,346
     - 19,516
   * - cells with the tiles (logic)
     - given
     - 194,619
     - 102,749
   * - hold buffers in the top (repair's, and second delay cells)
     - given (the project's bound 2,900)
     - 767
     - 2,732 (1,470 and 1,262)
   * - power under the virus at SS, block
     - given
     - 154.8 mW
     - 79.67 mW
   * - the top's own share (block less its tiles)
     - given
     - 20.9 mW
     - 12.76 mW
   * - setup, func at SS
     - >= 0
     - +16.3 ps
     - +38.4 ps (``iss_width[1]`` to ``u_issue.inject_taken``)
   * - hold, func at FF
     - >= 0
     - +0.1 ps
     - +5.0 ps (``iss_width[2]`` to ``u_issue.column_width[2]``)
   * - hold at FF on the crossings, register domain to core / core to
       register domain
     - >= 0
     - +0.1 / +21.9 ps
     - +18.3 / +27.0 ps
   * - pin-to-pin pass ``s_axi_aresetn`` to the ready outputs, SS
     - >= 0
     - +48.2 ps (the flow read +0.9 ps)
     - +47.9 ps (the flow read +47.1 ps)
   * - flat timing, func: setup at SS / hold at FF
     - >= 0
     - +7.4 / +0.1 ps
     - +10.7 / +1.7 ps (``iss_width[2]``; against the flat mean)
   * - port registers from the level's mean clock arrival, SS / FF
     - <= 34 ps
     - 18.8 ps at SS
     - 20.4 / 14.6 ps
   * - static IR drop, own level / worst tile total at 1.25 x virus power
     - 1.8% / 3%
     - 1.34% / 2.03%
     - 1.19% / 1.84% (VSS, ``g_tile[2]``)
   * - SLVT share
     - at most 32%
     - 9.3%
     - 9.3%
   * - results per 1,000 cycles, power virus / its length
     - 500 (four tiles), < 50,000 cycles
     - 1,000 / 20,000
     - 500 / 20,000
   * - scan chains shifted
     - every chain, with the ``scan_en`` assertion
     - 38 of 38
     - 22 of 22

The respin's crossing figures come from the same report of the project's
own (``make top4-crossings`` on the derivative; the respin's from the same
script on its release run, where sign-off's worst hold path is the same
+0.10 ps).

What changed against the eight-tile top
---------------------------------------

- The RTL is the release 1.1 copy with ``TILES`` defaulting to 4
  (``eco/vxu_top4_rtl.patch``), because the sign-off bench instantiates the
  top without parameters. ``scan_in`` and ``scan_out`` are 22 bits wide and
  ``ID`` reads ``0x5658_0140``. Equivalence is proved against the patched
  copy.
- Each tile hangs alone on its own lane of the clock trunk, and every other
  sink of the top on one tap and one tree, with delay stages ahead of each
  tile's clock pin onto the top's mean (review finding D3: with the
  eight-tile trunk the tiles' registers lay 41.6 ps apart).
- The eight operand stage clock gates take the SLVT cell, since their enable
  passes the second-pass flag (finding D1).
- The register clock is balanced onto the mean of the crossings' own core
  ends (the plan, section Register clock balance point), and the flow adds
  10 ps of hold between the clocks and repairs hold to 12 ps (section Hold
  repair margin). The crossings hold +18.3 and +27.0 ps at FF, where the
  respin held +0.1 ps.
- The flow's constraints give the register reference's clock spread back on
  the ready outputs' budgets, so that the flow reads the ``s_axi_aresetn``
  pass as sign-off does (0.8 ps apart on the release layout, 47.3 ps apart
  in the respin). The cause, the router's timer taking the reference's
  early latency for the output delay and its late latency for the input
  delay, is in the run record "Four-tile derivative".

What stays open
---------------

- Mutant 101 of the derivative's draw (``tr_load`` stuck at 1 in tile 3's
  checker) survives. A proof on the unmutated RTL shows that the top reads
  a tile's flags only while its TC stage holds a result, so no test at the
  ports can catch it; the proof is an invariant, and a full equivalence of
  the mutated and the unmutated top was undecided after 800 s. The bars
  pass with it (96.7% of all, 95.0% of control mutants caught).
- Mutant 26 was caught only by the extra injection run with seed 43,
  whose catch rested on the simulator's random sequence for that seed. The
  directed test ``inject_sweep``, added after the release run, injects every
  result bit of every slice once and catches it by construction (run record
  "Four-tile derivative", section Mutants).
- Hold is repaired to 12 ps for a flow reading that lay 6 to 9 ps above
  sign-off's on the shortest ends. It costs 2,732 hold cells against
  1,092 at 8 ps, under the project's bound of 2,900, which is taken from
  the respin and is loose for this block.
- The select path from each column's second-pass register to its tiles'
  operand pins takes about 380 ps in the top against the 300 ps of the
  released split, and meets because the tile's own path from the pin is
  short (finding D2). The tile's sign-off still takes its inputs at 300 ps,
  so only the top's sign-off on the tile's view and flat timing judge it.
- Flat timing reads hold at FF at +1.7 ps on ``iss_width[2]`` to
  ``u_issue.column_width[2]``, where the level's sign-off reads +5.0 ps,
  because the flat mean that the input budget counts from takes in the
  tiles' registers and lies 2.5 ps before the top's own at FF.
- The module and cell name stay ``vxu_top``: a chip holding both blocks
  must rename one (integration notes, section The four-tile derivative).
- The review was made on two early layouts of the plan, not on the released
  layout. The typical corner was read only by sign-off.
- Everything that stays open for release 1.2 stays open (README).

Release 1.2
===========

Release 1.2 is the respin of the top: the next full build of ``vxu_top``,
the one a respin would tape out. It is built from the release 1.1 RTL (the
locked RTL with the ECO's patch, synthesized as the ECO is) in the released
outline, with the released pins and tile places, and signed off as a level
of its own (``vxu_top_respin``). The released top and the ECO stay as they
are, and ``make signoff`` still rebuilds and signs off both. No function
changes.

.. image:: images/vxu_top_respin_routed.png
   :alt: Routed top of release 1.2 with its eight tiles

The routed block of release 1.2, from the release 1.2 sign-off run on
commit ``5e4100c`` (484.272 x 138.24 um). Eight tiles of 106.92 x 53.46 um
lie under the top's M7 wiring, with the issue pins on the north edge, the
result pins on the south edge and the register port on the east edge.

What is signed off
------------------

One ``make signoff`` from a clean checkout of commit ``5e4100c``, with
``build/`` empty, rebuilt the tile, the released top, the ECO and the respin,
and ran the sign-off command and the project's own checks on all three tops.
It took 84 minutes and ended with exit 0 (run record ``Release 1.2
sign-off run``).

.. code-block:: text

   SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_respin: 31 passed; not applicable: antenna, rebuilt, faults
   PASS hold cells: 767, target at most 2900

All four levels end SIGNOFF PASS, so release 1.2 is signed off. Flat timing
with the clock balance, the SLVT share, the four-state and two-pass runs,
the scan shift of every chain, the IR maps, equivalence, the hand-off
views' read-back and the hold-cell count passed on the respin in the same
run, as the checks of the released top and the ECO did on theirs. The
released top and the ECO reproduced the release 1.1 run's figures.

What changed in the clock and repair plan
-----------------------------------------

The plan's section on the respin derives the hold need at the operand
inputs: 33 to 49 ps at FF for each of the 2,048 bits against a reference
register whose clock path earns no credit against the capture register's.
The released repair met it with two or three small cells per bit and padded
ends that already met its margin. The respin changes four things:

- The operand registers are built 20 ps early. They move the mean and the
  reference register with them, so what they gain is their own spread
  against the reference, which was enough to take most bits off a second
  delay cell.
- Each operand port buffer becomes the smallest delay cell that covers its
  bit's need, and a second delay cell goes behind it only where the largest
  is not enough (413 bits). They are sized again on the global routes.
- Repair pads only the ends under its hold margin, under the flow's default
  cap on buffers, with setup repaired before the delay cells are sized. The
  tree's buffers are held behind global routing, and the repaired netlist is
  routed again in full before detailed routing.
- The three ready output buffers take BUFx6f for the pin-to-pin pass from
  ``s_axi_aresetn``, as in the ECO.

The clock plan was reviewed by a reviewer who had no part in it (findings
P1 to P5, all fixed). The ECO stage now reports its global-route overflow
(0), and ``make signoff`` makes the layout pictures of the ECO and the
respin.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - released top (``00f8441``)
     - respin
   * - hold buffers in the top (repair's, and second delay cells)
     - at most 2,900
     - 5,849
     - 767 (354 and 413)
   * - placed cells of the top
     - at most 23,000
     - 26,003
     - 21,346
   * - power under the virus at SS, block
     - at most 155.4 mW
     - 155.4 mW
     - 154.8 mW
   * - the top's own share (block less eight tiles)
     - given
     - 21.6 mW
     - 20.9 mW
   * - setup, func at SS
     - >= 0
     - +17.7 ps
     - +16.3 ps (``iss_valid`` to the operand clock gates)
   * - hold, func at FF
     - >= 0
     - +7.3 ps
     - +0.1 ps (the clear crossing from the register domain)
   * - pin-to-pin pass ``s_axi_aresetn`` to the ready outputs, SS
     - >= 0
     - (release 1.1: +53.9 ps)
     - +48.2 ps
   * - flat timing, func: setup at SS / hold at FF
     - >= 0
     - +10.7 / +7.3 ps
     - +7.4 / +0.1 ps
   * - top's registers against the block's mean, SS / FF
     - port registers within 34 ps
     - worst port register 10.1 / 11.7 ps
     - worst port register 23.0 / 23.6 ps
   * - static IR drop, own level / worst tile total at 1.25 x virus power
     - 1.8% / 3%
     - 1.35% / 2.04%
     - 1.34% / 2.03%
   * - SLVT share
     - at most 32%
     - 9.1%
     - 9.3%

What stays open
---------------

- Hold at FF has +0.1 ps on the clear crossing from the register domain
  (``u_regs.clear_status`` to ``u_clear_cross.stage1``). The register clock's buffer chain is balanced to the
  core registers' mean, which the early operand stage moves, so the
  register domain runs about 17 ps ahead of the crossings' core ends at FF.
  Balancing the chain to the registers off the early branch instead (run L
  of the run record) cost the ``s_axi_aresetn`` pass its setup in the
  flow and missed hold elsewhere, so it was not taken.
- The flow's own reading of the ``s_axi_aresetn`` pass is within 1 ps of 0
  (+0.9 ps), where sign-off reads +48.2 ps, the same pessimism that the
  ECO's stage showed.
- The sign-off command has no figure for hold buffers, so their target is a
  check of the project's own (``make respin-hold-cells``, seen to fail with
  a bound of 100). Placed cells and power are goals of the sign-off
  configuration.
- The three targets lie far above the respin's figures (767 of 2,900 hold
  buffers), so they would not catch a regression of several hundred cells.
  The run record gives the figures to compare with.
- Everything that stays open for release 1.1 stays open for the respin
  (README), except the two interface rows on arming after a cancelled
  injection, which now state one outcome (below).

The interface's rows on arming
------------------------------

The interface specification now gives one outcome for an arming write that
meets a core reset while an injection is pending. The write is refused
whole while a read at its edge still returns ``ARM`` at 1, which is the case
for an arm at edge r + 1. From edge r + 2 the reset has cancelled the
injection, so an arm there writes its fields but does not arm. An arm
presented later waits for the ready outputs to rise and then arms normally.
Release 1.1 already behaves this way, so this is no fault of the release
RTL. The directed test ``cancelled_arm`` checks edges r + 1 to r + 4; it
runs in the respin's sign-off as a bench of its own (the bench holds twelve
runs at most) and in the two-pass runs at four and six tiles (24 passed).

Release 1.1
===========

Release 1.1 is a functional ECO of the register port under a core reset,
made on the routed top of release 1.0 (the plan, section The register port
ECO). The RTL of release 1.0 stays locked and its scripts stay as they are,
so ``make`` still rebuilds release 1.0. The RTL change and the bench change
that follows it are patches in ``eco/``, applied to a copy, and the layout
change is a scripted stage on the released routed top
(``make top-eco-final``). The stage synthesizes the patched copy, finds the
changed registers and outputs by simulating each cone of both netlists,
copies their cells in, sweeps the dead drivers, and places, repairs and
routes only what changed. The tiles are not touched. Its own sign-off
configuration is ``signoff/vxu_top_eco.toml``.

.. image:: images/vxu_top_eco_routed.png
   :alt: Routed top of the release 1.1 ECO

The routed ECO, from the release 1.2 sign-off run on commit ``5e4100c``,
which rebuilt the ECO to the release 1.1 figures (``make top-eco-image``).
The 27 cells that the ECO added are too small to see at this scale. The IR
maps of the ECO are in ``doc/images/ir/eco/``.

What is signed off
------------------

One ``make signoff`` from a clean checkout of commit ``d292e07``, with
``build/`` empty, rebuilt release 1.0 and the ECO and ran the sign-off command
and the project's own checks on both tops. It took 52 minutes and ended with
exit 0 (run record ``Release 1.1 sign-off run`` and its excerpts ``Timing
of the ECO's release run``).

.. code-block:: text

   SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Flat timing with the clock balance, the SLVT share, the four-state run, the
scan shift of all 38 top chains with the ``scan_en`` assertion, the IR maps
and the hand-off views with their read-back passed on the ECO as on the
released top. The scan shift simulation now asserts ``scan_en``'s
five-cycle multicycle (a load, a capture and an unload), seen to fail with
``scan_en`` moved 2 ns towards the clock edge, and the hand-off read-back
reads each level's LEF against its routed database and the physical
netlist, each seen to fail on a bad copy.

What changed
------------

- Under a core reset the AXI ready outputs fall at edge f, the first
  register edge after edge r (r + 1 or r + 2). Release 1.0 let them fall one
  core cycle later, so where r + 1 was a register edge a handshake was still
  taken at edge r + 3, after the logic behind it was in reset. The ready
  register now samples ``rst_n`` at the port as well as the east reset
  register, so the outputs rise at the same edge as before.
- Under a register reset ``s_axi_aresetn`` gates the three ready outputs, so
  no address or data handshake is taken at edge a, where release 1.0 took
  one and lost it.
- The interface states both edges (section Resets, and the table of requests
  that meet), and keeps the old ones in its section Release 1.0.
- The ECO changed 4 points of the synthesized netlist (the ready register's
  input and the three ready outputs), with 13 cells in their cones. In the
  layout it added 27 cells, removed 2, resized and moved the 3 ready port
  buffers (to BUFx6f) and rerouted 46 nets, against targets of 40, 2, 3, 3
  and 60. No register was added, so the scan chains are unchanged.
- The worst setup path at SS is the new ``rst_n`` run into the ready register
  (+15.4 ps, against +17.7 ps on the issue decode of release 1.0); the new
  pin-to-pin pass from ``s_axi_aresetn`` to the ready outputs has +53.9 ps.
  Hold (+7.3 ps), IR drop (1.35%), power and the clock tree are as released.

What the new tests found
------------------------

Directed runs test every row of the interface's table of requests that meet
and each reset rule at its stated edge (``meet``, ``core_reset``,
``axi_reset``, ``both_resets``). All 12 runs of the top's bench pass on the
locked release 1.0 RTL, so they found no fault of the release RTL, and the
release keeps SIGNOFF PASS. They found faults of the bench's model, which the
specification decided: the default ``CTRL`` after a register reset applied
from a + 2 instead of a + 4, a pending injection cancelled late under a
register reset, an arm refused after a take at x - 2 was not modelled, results
and flags due in cycles r and r + 1 were not required, and reads were checked
against a 3-cycle window instead of their exact edge. The bench patch of the
ECO moves the model's ready edges; on the release RTL it fails exactly at the
moved edges, and it passes all 16 bench items on the patched RTL. The
two-pass runs at four and six tiles include the new tests (22 passed). The
bench's model now takes the core's ``CTRL`` from the register's trace four
cycles late (``core_ctrl``), so the default after a register reset applies
from cycle a + 4.

What stays open
---------------

- The handshake at edge f of a core reset is still accepted. Where edge r is
  not a register edge, refusing it would need the ready outputs to follow
  ``rst_n`` within 680 - 300 - 600 - 40 = -260 ps. Where it is, a core
  register loaded at r + 1 would leave 40 ps for its clock to output and the
  run to the pins, less about 36 ps of clock derate. A write at f writes its
  ``CTRL`` and ``INJECT`` values, and a clear or arm in it does not act.
- Under a register reset a B or R response that waits at edge a still
  completes there when the master's ready input is high, because ``bvalid``
  and ``rvalid`` are registers (review finding E2). The interface states it.
- The released top's control mutant 110 (``tr_valid`` held set in
  ``g_tile[5]``) still survives in its own run (95%, 19 of 20). The top
  reads ``out_err`` only in cycles that carry a check, so no test at its
  ports can see it, and the tile's own bench catches it on a patched copy.
  The ECO configuration's draw does not hold it, so its 100% control figure
  does not mean that mutant 110 is caught.
- The ECO stage reads the released constraints, which take about 50 ps more
  for clock derate on the ``s_axi_aresetn`` pass than sign-off: the stage
  reads +3.5 ps where sign-off reads +53.9 ps.
- Some stated outcomes cannot be seen at the ports and are tested only
  through what follows them (the default ``CTRL`` during a core reset,
  whether a clear acts under reset, an arm with r <= x + 6), the order of
  the log across several slices is not tested, and the resets are tested at
  their minimum length and never back to back, with fixed seeds.

Release 1.0
===========

Release 1.0 of Fowey-VXU is commit ``00f8441``. It holds the RTL frozen at
commit ``b6a16fa``, the tile's layout with the grid and clock buffers placed
from its power map and repair by sizing behind global routing, and the top's
clock tree balanced onto the tiles' registers.

What is signed off
------------------

One ``make signoff`` from a clean checkout of the release commit, with
``build/`` empty, rebuilt both levels from the RTL to GDS and ran the
sign-off command and the project's own checks. It took 41 minutes and ended
with exit 0 (run record ``Release 1.0 sign-off run`` and its excerpts
``Timing of the release run``). Every later release run rebuilt both levels
to the same figures.

.. code-block:: text

   SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CLOCK BALANCE PASS
   FLAT TIMING PASS
   PASS slvt_share 29.1% of cells, at most 32%
   PASS slvt_share 9.1% of cells, at most 32%

Both levels end SIGNOFF PASS, so the design is signed off. Flat timing, the
clock balance, the SLVT share, the four-state and two-pass simulations, the
scan shift of all 42 chains, the fault sampling, the IR maps and the
read-back of the hand-off views all passed in the same run. Its figures are
in the table of targets and results below, the release run record and its
timing excerpts.

What is handed back
-------------------

- The routed databases of both levels, which ``make tile-final`` and
  ``make top-final`` rebuild from the committed files. They are not
  committed.
- The hand-off views of both levels from ``make handoff``: GDS, LEF, Liberty
  at SS, TT and FF, the netlist with and without physical cells, SPEF per
  corner and the SDC of each mode, read back in timing sessions of the
  parent level.
- The IR maps of the power virus, one per rail for the tile, for the top and
  for each of the eight tiles as placed, at 1.25 times the virus power
  (``doc/images/ir/``), with the table of totals in the integration notes.
- Timing of both modes at SS and FF, at each level and flat, in the timing
  excerpts of the release run.

Pending
-------

Nothing is pending. The weaknesses that we know of, on which no check
fails, stay in the README's open list. These are their details:

- The functional constraints drop the setup check on the scan ports, with
  the reason in the SDC and the scan_en = 0 equivalence proof behind it.
- The DRC deck samples windows (36 of 66 on the tile, 138 of 686 on the
  top). ASAP7 has no antenna or fill rules in the flow.
- The tile's power map caps propagated activity at 0.5 a cycle, and it is
  not taken again after the clock buffers move (review findings C7 and C8).
  Sign-off judges the result on the simulated virus (0.28% drop).
- The top's IR analysis lumps each tile into one current sink near its
  centre, so the per-location sum of the tile's and the top's drop equals
  the worst-with-worst bound. Both are under 3% at every tile.
- About 5.6% of the result-corrupting stuck-at faults of the tile alias
  under mod 15, and 6.0% sit in the operand registers ahead of the residue
  generators. Both are properties of the frozen design (fault campaign
  notes).
- The hand-off read-back does not read the GDS, and ASAP7's single set of
  extraction rules makes the three SPEF files equal.
- The locked ``cells`` limits (68,000 for the tile, 50,000 for the top) are
  twice the requirements' estimates. Synthesis gave 23,132 and 10,210
  cells, so ``TILES`` stays at 8 and the block holds about 194,600 cells
  against the requirements' 300,000. The plan's sizes follow the
  synthesized counts.
- The top's bump sources are a committed generated file
  (``signoff/vxu_top.sources.toml``, from ``make top-sources``). It was
  checked by hand against a fresh one on this layout, and no script
  compares them.

Targets and results by release
==============================

Each column comes from the sign-off run of its release. The tile and top
columns are release 1.0, from its release run on commit ``00f8441``, and the
release 1.1 to 1.4 runs rebuilt them to the same figures. The ECO column is
the top of release 1.1, from its run on commit ``d292e07``. The respin
column is the top of release 1.2, from its run on commit ``5e4100c``. The
derivative's columns are release 1.3, from its run on commit ``932b17a``,
release 1.4, from its run on commit ``eef168f``, and release 1.5, the same
layout under the cell name ``vxu_top4``, from its run on commit ``9b7557e``. The last column names
the check or target that made each figure.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - tile, release 1.0 (``00f8441``)
     - top, release 1.0 (``00f8441``)
     - top, release 1.1, ECO (``d292e07``)
     - top, release 1.2, respin (``5e4100c``)
     - four-tile derivative, release 1.3 (``932b17a``)
     - four-tile derivative, release 1.4 (``eef168f``)
     - four-tile derivative ``vxu_top4``, release 1.5 (``9b7557e``)
     - run
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - ``make signoff``
   * - setup slack, func, SS with 5% OCV
     - >= 0
     - +10.7 ps
     - +17.7 ps
     - +15.4 ps (``rst_n`` to the ready register)
     - +16.3 ps (``iss_valid`` to the operand clock gates)
     - +38.4 ps (``iss_width[1]`` to ``u_issue.inject_taken``)
     - +35.1 ps (``u_issue.column_second[1]`` to tile 2's ``in_b[118]``)
     - +35.1 ps (``u_issue.column_second[1]`` to tile 2's ``in_b[118]``)
     - sign-off
   * - hold slack, func, FF
     - >= 0
     - +9.0 ps
     - +7.3 ps
     - +7.3 ps
     - +0.1 ps (clear crossing from the register domain)
     - +5.0 ps (``iss_width[2]`` to ``u_issue.column_width[2]``)
     - +1.7 ps (scan link into ``u_result.failed_lane[10]``)
     - +1.7 ps (scan link into ``u_result.failed_lane[10]``)
     - sign-off
   * - hold at FF on the crossings, register domain to core / core to register domain
     - >= 0
     -
     -
     -
     - +0.1 / +21.9 ps
     - +18.3 / +27.0 ps
     - +11.3 / +23.2 ps
     - +11.3 / +23.2 ps
     - ``make top4-crossings`` (the respin: the same script on its release run)
   * - setup at SS / hold at FF, shift
     - >= 0
     - +7,641.6 / +9.0 ps
     - +6,489.5 / +7.3 ps
     - +5,893.9 / +7.3 ps
     - +5,888.2 / +0.1 ps
     - +5,887.9 / +5.0 ps
     - +5,891.3 / +1.7 ps
     - +5,891.3 / +1.7 ps
     - sign-off
   * - pin-to-pin pass ``s_axi_aresetn`` to the ready outputs, SS
     - >= 0
     -
     -
     - +53.9 ps
     - +48.2 ps
     - +47.9 ps (the flow +47.1 ps)
     - +51.3 ps (the flow +49.9 ps)
     - +51.3 ps (the flow +49.9 ps)
     - sign-off
   * - flat timing of the block, func: setup at SS / hold at FF
     - >= 0
     -
     - +10.7 / +7.3 ps
     - +10.7 / +7.3 ps
     - +7.4 / +0.1 ps
     - +10.7 / +1.7 ps (``iss_width[2]``, read against the flat mean)
     - +10.7 / +0.2 ps (``iss_src_a[499]``, read against the flat mean)
     - +10.7 / +0.2 ps (``iss_src_a[499]``, read against the flat mean)
     - ``make flat-timing``, ``make top-eco-flat-timing``, ``make respin-flat-timing``, ``make top4-flat-timing``
   * - flat timing of the block, shift: setup at SS / hold at FF
     - >= 0
     -
     - +6,488.1 / +7.3 ps
     - +5,893.9 / +7.3 ps
     - +5,888.2 / +0.1 ps
     - +5,887.9 / +1.7 ps
     - +5,891.3 / +0.2 ps
     - +5,891.3 / +0.2 ps
     - as above
   * - top's registers against the block's mean, SS / FF
     - port registers within 34 ps
     -
     - -0.8 / -3.6 ps, worst port register 10.1 / 11.7 ps
     - -0.8 / -3.6 ps, worst port register 10.0 / 11.7 ps
     - -7.0 / -8.0 ps, worst port register 23.0 / 23.6 ps
     - +4.7 / +2.5 ps, worst port register 25.1 / 17.2 ps
     - +5.0 / +2.8 ps, worst port register 28.8 / 20.6 ps
     - +5.0 / +2.8 ps, worst port register 28.8 / 20.6 ps
     - as above (clock balance)
   * - port registers from the level's mean clock arrival
     - <= 34 ps
     - 8.6 ps
     - 9.3 ps
     - 9.2 ps
     - 18.8 ps
     - 20.4 ps
     - 23.7 ps
     - 23.7 ps
     - sign-off
   * - clock-pin slew at TT
     - <= 60 ps
     - 26.2 ps
     - 28.5 ps
     - 28.5 ps
     - 33.7 ps
     - 31.3 ps
     - 31.5 ps
     - 31.5 ps
     - sign-off
   * - SLVT share of cells
     - <= 32%
     - 29.1%
     - 9.1%
     - 9.1%
     - 9.3%
     - 9.3%
     - 9.7%
     - 9.7%
     - ``make slvt-share``, ``make top-eco-slvt-share``, ``make respin-slvt-share``, ``make top4-slvt-share``
   * - static IR drop at the virus power, own level
     - tile 0.6%, top 1.8%
     - 0.28%
     - 1.35%
     - 1.35%
     - 1.34%
     - 1.19%
     - 1.19%
     - 1.19%
     - sign-off
   * - static IR drop, tile and top, 1.25 x virus power
     - 3%
     -
     - 2.04% at the worst tile (VSS, ``g_tile[4]``)
     - 2.04% at the worst tile (VSS, ``g_tile[4]``)
     - 2.03% at the worst tile (VSS, ``g_tile[4]``)
     - 1.84% at the worst tile (VSS, ``g_tile[2]``)
     - 1.84% at the worst tile (VSS, ``g_tile[2]``)
     - 1.84% at the worst tile (VSS, ``g_tile[2]``)
     - ``make top-ir``, ``make top-eco-ir``, ``make respin-ir``, ``make top4-ir``
   * - power-virus power, SS
     -
     - 16.7 mW
     - 155.4 mW with the tiles
     - 155.4 mW with the tiles
     - 154.8 mW with the tiles (155.4 mW at most; the top 20.9 mW, released 21.6 mW)
     - 79.67 mW with the tiles (the top 12.76 mW)
     - 79.37 mW with the tiles (the top 12.46 mW; at most 79.66 mW)
     - 79.37 mW with the tiles (the top 12.46 mW; at most 79.66 mW)
     - sign-off
   * - router and deck DRC violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - sign-off
   * - global-route overflow before detailed routing
     - 0
     - 0
     - 0
     - 0 (the stage's incremental route, reported since release 1.2)
     - 0 (after a full route of the repaired netlist)
     - 0
     - 0
     - 0
     - the flow, the ECO stage
   * - hold buffers in the top
     -
     -
     - 5,849 (10,283 before the clock balance)
     - 1 added
     - 767 (at most 2,900): 354 from repair, 413 second delay cells
     - 2,732 (at most 2,900): 1,470 from repair, 1,262 second delay cells
     - 864 (at most 950): 728 from repair, 136 second delay cells
     - 864 (at most 950): 728 from repair, 136 second delay cells
     - the flow, the ECO stage, ``make respin-hold-cells``, ``make top4-hold-cells``
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - 40, 2, 3, 3; 60 (the plan's targets)
     -
     -
     - 27, 2, 3, 3; 46
     -
     -
     -
     -
     - sign-off (``frozen``, goals)
   * - equivalence with the RTL
     - proved
     - proved
     - proved
     - proved (patched RTL)
     - proved (patched RTL)
     - proved (patched RTL)
     - proved (patched RTL)
     - proved (patched RTL)
     - sign-off, ``make top-eco-equiv``, ``make respin-equiv``, ``make top4-equiv``
   * - results per 1,000 cycles, power virus
     - 1,000
     - 1,000
     - 1,000
     - 1,000
     - 1,000
     - 500 (its limit 500)
     - 500 (its limit 500)
     - 500 (its limit 500)
     - bench
   * - power-virus length
     - < 50,000 cycles
     - 20,000
     - 20,000
     - 20,000
     - 20,000
     - 20,000
     - 20,000
     - 20,000
     - bench
   * - latency, add-class / long
     - <= 5 / 7 cycles
     -
     - 4 / 6 (8 tiles), 5 / 7 (4 and 6 tiles)
     - 4 / 6
     - 4 / 6
     - 5 / 7
     - 5 / 7
     - 5 / 7
     - bench, ``tools/sim/two_pass.sh``
   * - mutants caught
     - 85% all, 70% control
     - 100%, 100%
     - 100%, 95%
     - 100%, 100% (own draw)
     - 100%, 100% (own draw)
     - 96.7%, 95.0% (own draw, survivor 101)
     - 100%, 95.0% (own draw, survivor 101; 96.7% by the main bench alone)
     - 100%, 95.0% (own draw, survivor 101; mutant 26 credited to ``inject_sweep``)
     - sign-off
   * - RTL line and branch coverage
     - >= 90%
     - 100%, 100%
     - 99.6%, 98.5%
     - 99.6%, 98.5%
     - 99.6%, 98.5%
     - 99.6%, 99.2%
     - 99.6%, 99.2%
     - 99.6%, 99.2%
     - sign-off
   * - scan chains shifted
     - every chain
     - 4 of 4
     - 38 of 38
     - 38 of 38
     - 38 of 38
     - 22 of 22
     - 22 of 22
     - 22 of 22
     - ``make tile-scan``, ``make top-scan``, ``make top-eco-scan``, ``make respin-scan``, ``make top4-scan``
   * - checker coverage of result-corrupting stuck-at faults
     - measured
     - 87.48% (86.8 to 88.1% at three sigma)
     -
     -
     -
     -
     -
     -
     - ``make tile-faults``
   * - outline
     - goal
     - 5,715.9 um2
     - 66,945.8 um2
     - 66,945.8 um2
     - 66,945.8 um2 (released outline and pins, frozen)
     - 36,611 um2 (484.272 x 75.6 um, goal at most 36,611)
     - 36,611 um2 (release 1.3's outline, goal at most 36,611)
     - 36,611 um2 (release 1.3's outline, goal at most 36,611)
     - sign-off
   * - cells
     - about 300,000 in all
     - 23,132 synthesized, 26,395 placed
     - 10,210 synthesized, 26,003 placed, 194,663 with the tiles
     - 10,166 synthesized, 26,028 placed, 194,619 with the tiles
     - 10,166 synthesized, 21,346 placed (at most 23,000), 194,619 with the tiles
     - 10,528 synthesized, 19,516 placed, 102,749 with the tiles
     - 10,528 synthesized, 17,647 placed (at most 19,515), 102,749 with the tiles
     - 10,528 synthesized, 17,647 placed (at most 19,515), 102,749 with the tiles
     - sign-off
