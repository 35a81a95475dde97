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

What is signed off
------------------

One ``make signoff`` from a clean checkout of commit ``eef168f``, with
``build/`` empty, rebuilt the tile, the released top, the ECO, the respin
and the derivative, and ran the sign-off command and the project's own
checks on all four tops. It took 158 minutes and ended with exit 0
(run record ``Release 1.4 sign-off run``).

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
  router's credit for a shared clock path that sign-off does not give.
- Flat timing reads hold at FF at +0.2 ps on an operand input, 2.8 ps below
  the level's sign-off, because the flat mean includes the tiles.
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

What is signed off
------------------

One ``make signoff`` from a clean checkout of commit ``932b17a``, with
``build/`` empty, rebuilt the tile, the released top, the ECO, the respin
and the derivative, and ran the sign-off command and the project's own
checks on all four tops. It took 142 minutes, with the landing check and
other runs sharing the cores, and ended with exit 0 (run record ``Release
1.3 sign-off run``).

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
  check of the project's own (``make respin-hold-cells``).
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
runs at most) and in the two-pass runs at four and six tiles.

Release 1.1
===========

Release 1.1 is a functional ECO of the register port under a core reset,
made on the routed top of release 1.0 (the plan, section The register port
ECO). The RTL of release 1.0 stays locked and its scripts stay as they are,
so ``make`` still rebuilds release 1.0. The RTL change and the bench change
that follows it are patches in ``eco/``, applied to a copy, and the layout
change is a scripted stage on the released routed top. The tiles are not
touched.

What is signed off
------------------

One ``make signoff`` from a clean checkout of commit ``d292e07``, with
``build/`` empty, rebuilt release 1.0 and the ECO and ran the sign-off command
and the project's own checks on both tops. It took 52 minutes and ended with
exit 0 (run record ``Release 1.1 sign-off run``).

.. code-block:: text

   SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Flat timing with the clock balance, the SLVT share, the four-state run, the
scan shift of all 38 top chains with the ``scan_en`` assertion, the IR maps
and the hand-off views with their read-back passed on the ECO as on the
released top.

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
moved edges, and it passes all 16 bench items on the patched RTL.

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
- The released top's control mutant 110 still survives in its own run
  (95%, 19 of 20); the ECO configuration's draw does not hold it.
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
with exit 0.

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
in the README's table, the release run record and its timing excerpts.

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
  for each of the eight tiles as placed, at 1.25 times the virus power, with
  the table of totals in the integration notes.
- Timing of both modes at SS and FF, at each level and flat, in the timing
  excerpts of the release run.

Pending
-------

Nothing is pending. The weaknesses that we know of, on which no check
fails, are listed in the README.
