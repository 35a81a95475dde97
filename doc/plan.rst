Fowey-VXU implementation plan
=============================

Fowey-VXU is the 1,024-bit vector integer unit of the server core, built on
ASAP7 for a 680 ps core clock. The datapath is cut into eight identical
128-bit tiles. Each tile is a hardened partition (``vxu_tile``), placed eight
times in R0 in two rows of four. The top (``vxu_top``) stages the operands in
from the scheduler and the results out to the bypass network, collects the
checkers' errors and holds the AXI4-Lite registers. There are no memories and
no macros other than the tiles. The ports, operations and registers are
specified in the Fowey-VXU interface document, and this plan does not repeat
them.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level (RTL module and sign-off configuration)
     - ``vxu_top``
   * - hardened tile (RTL module and sign-off configuration)
     - ``vxu_tile``, instances ``g_tile[t].u_tile``
   * - tile count parameter
     - ``TILES``, default 8, accepted 4 to 8
   * - modes
     - ``func``, ``shift``
   * - core clock
     - ``core_clk`` on port ``clk``, 680 ps (``shift``: 10 ns)
   * - register clock
     - ``axi_clk`` on port ``s_axi_aclk``, 1,360 ps (``shift``: 10 ns)
   * - resets
     - ``rst_n`` (core), ``s_axi_aresetn`` (registers), both synchronous and
       active low
   * - scan
     - ``scan_en``, ``scan_in[]``, ``scan_out[]``

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - contents
   * - S
     - top, north band
     - issue register with the legality, collision and dropped-issue rules,
       injection tagging, one control copy per column
   * - T0
     - tile, north edge
     - operands, opcode, width, valid and injection fields
   * - T1, T2
     - tile, middle
     - multiplier and sum-across pipeline, operand residues and predictions
   * - TR
     - tile, under the adder
     - result: the adder writes it from T0 in one cycle, the long units from
       T2; a shadow of the adder's raw output and its byte carries
   * - TC
     - tile
     - carry-save residue of the checked value and the prediction, per
       element
   * - R
     - top, south band
     - result staging and the parity check; drives ``res_*``
   * - RC
     - top, south band
     - check staging; drives ``res_chk_*``

Port-to-port latency with eight tiles is 4 cycles for add-class operations
(S, T0, TR, R) and 6 for long operations (S, T0, T1, T2, TR, R), which are
the ceilings of the requirements, so no stage can be added anywhere in that
path. The check flag follows one cycle later (TC, RC). With fewer tiles,
each result passes a hold register in the top, which adds one cycle.

Collisions are resolved at S. An add-class issue that would reach TR in the
same cycle as an accepted long operation is dropped there, so no tile ever
sees two operations for its result stage.

Tile
----

The tile holds these units. The cell counts are from the first synthesis
(see Sizes below).

- Operand register and control: T0, the valid pipeline, stage resets,
  injection fields and clock enables.
- Adder: add, subtract, compare (equal, greater signed and unsigned), min and
  max, with carries killed at element boundaries for widths 8 to 128. It is a
  parallel-prefix adder built explicitly in the RTL, with a zero detect per
  element for the compares.
- Multiplier: even or odd elements of 8, 16 and 32 bits, signed and
  unsigned, to double width. Eight 16x16 pieces on 17-bit extended operands
  give eight 8x8, four 16x16 or two 32x32 products. Partial products are
  Booth radix-4 rows compressed to carry-save at T0 to T1, regrouped and
  compressed at T1 to T2, and added from T2 into TR.
- Sum-across: bytes or halfwords into words, words into doublewords or into
  the quadword, signed or unsigned, over the same three stages.
- Residue checker: mod-15 residues of each operand byte, merged to element
  width, predicted per operation and compared with the result's residue. The
  check is split over two cycles: a carry-save tree from TR to TC, then the
  end-around-carry add, the compare and the width select from TC to the
  tile's ``out_err`` pins.
- Result stage, injection and parity: TR, the injection XOR after TR, byte
  parity and the separate parity injection.

The 128-bit carry chain with operand select and element kill is the one path
that cannot be pipelined. T0 to TR must close in one cycle with the operand
inversion, the element kill, the prefix tree, the min and max select and the
result mux in it, so everything else is kept off it:

- The adder is a full-width strip directly under T0, in bit order, with TR
  directly under it. The run from TR to the south pins belongs to the TR to
  R cycle, which has slack.
- The long results are merged before TR (each unit drives zeros when idle,
  and the two are ORed), so the adder enters TR through one 2-input gate.
- The injection XOR sits on TR's output, decoded from a registered bit index,
  and feeds both the pins and the residue tree.
- The min and max select path may use SLVT cells.

Residue rules
-------------

The checker and the reference model share these rules.

- 2^w is 1 mod 15 for every element width, so an element's residue is the
  mod-15 sum of its byte residues, and a byte's is the sum of its nibbles.
- 0 and 15 both stand for zero and compare equal. The negation of a 4-bit
  residue is its bitwise complement, so each check is one carry-save sum
  that must come to 0 mod 15.
- Add predicts ``rA + rB - cout``, and subtract ``rA - rB + 1 - cout``, where
  ``cout`` is the element's own carry out.
- Compare, min and max: the shadow of the raw difference ``A + ~B + 1`` is
  checked by the subtract rule, and the result is checked against the
  decision recomputed from the shadow's carry out, zero detect and the
  operand sign bits. A compare element must equal the recomputed mask, and a
  min or max element must have the residue of the operand that the shadow
  selects. A mask is 0 mod 15 whether it is set or not, so the mask check is
  a comparison of bits.
- A signed element's unsigned residue differs from its value's residue by
  its sign bit, so signed multiply corrects both operand residues and the
  product's (whose sign is the result's top bit).
- Sum-across results never overflow, so they predict the plain sum of the
  source residues, with signed sources and the signed result corrected by
  their sign bits.

Two parts stay outside the residue check: the sign bits that enter the
signed compare decision, and the operand registers ahead of the residue
generators.

Top
---

- Operand staging (S) with one control copy per column. With fewer than
  eight tiles the top holds the operands for two cycles and selects the pass.
- Result staging (R, RC) with the byte parity check of R. With fewer than
  eight tiles a hold register keeps the first pass.
- Error collection in the core domain: sticky status, first-error log,
  counters and ``err_irq``.
- The AXI4-Lite slave in the register domain, holding ``CTRL`` and the
  ``INJECT`` fields.
- Reset registers: the top samples ``rst_n`` into one register per column,
  which drives that column's tile reset pins.

Clock domains and crossings
---------------------------

``s_axi_aclk`` is ``clk`` divided by two in the core's clock controller, with
each rising edge aligned to every other rising edge of ``clk``. Both clocks
are timed together in one SDC, with no clock groups, and are listed as
related clocks, so transfers between them are ordinary timed paths with no
synchronizers. The interface allows 20 ps between the two clock pins, and the
constraints add it to the uncertainty of every path between the clocks.

A core-domain signal is seen by the register domain only on alternate core
edges, and a register-domain output lasts two core cycles, so events at the
core rate never cross. Counters, status, the log and the pending injection
are kept in the core domain, and the register domain reads them as stable
values over the timed path. Only ``CTRL`` (a level), software clears, counter
clears and the injection arm (toggles that the core detects by change)
cross from the register domain. Both ends of every toggle pair are cleared
when either domain is reset, and ``CTRL`` itself stays in the register domain
across a core reset. The clears cross in one core cycle (release 1.7), so the
error collection applies them at edge b + 2, ahead of the write response.
``CTRL`` and the arm keep their four core stages.

Resets
------

A stage at distance d from the issue port is cleared while the port was low
at any of its last d samples: S uses the port, T0 the tile's reset pin, T1
and TR a copy delayed by one more cycle, T2 and TC by two. An issue in the
first cycle after ``rst_n`` rises therefore meets each stage just as that
stage leaves reset, and work in flight is cleared within two cycles of the
reset's start. The minimum lengths of the interface (8 core cycles and 4
register cycles) cover these registers, the crossings and two register
edges.

Sizes
-----

The requirements estimated 34,000 cells for a tile and 25,000 for the top.
The first synthesis replaced both figures:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - multiplier
     - 10,873
   * - residue checker
     - 6,791
   * - sum-across
     - 1,691
   * - adder
     - 1,306
   * - result stage, injection and parity
     - 1,442
   * - operand register and control
     - 97
   * - tile glue (T0 and shadow registers, clock gates)
     - 915
   * - tile, synthesized
     - 23,115 (2,714 registers, 3,100.5 um2)
   * - tile, placed with scan and repair
     - 24,966 (3,489 um2)
   * - top, synthesized, tiles excluded
     - 10,201 (3,826 registers)

Eight tiles and the top come to about 210,000 cells, below the 300,000 of
the requirements. ``TILES`` is therefore set to 8, the largest count
accepted, and the planned sizes are corrected to these counts. No level is
padded or cut to meet an estimate.

Tile outline. Placement added 12.5% to the synthesized area, and the clock
tree and hold buffers are expected to add about 5.5% more, so the routed
tile is about 3,680 um2 of cells. At 68% utilization that needs 5,414 um2
of placeable area, and with the 144 um2 keep-out a core of 5,558 um2. A 2:1
core of 194 rows of 0.27 um gives 105.84 x 52.38 um (5,544 um2), and the die
is 106.92 x 53.46 um with a 0.54 um inset. The keep-out lies at (36.768,
23.403) to (48.768, 35.403) um, centred at 40% of the width and 55% of the
height.

Top outline. Four columns of tiles with 8.424 um channels, the east band for
the registers, and north and south bands for S and R give a die of 484.272 x
138.24 um. The channel between the rows is 9.18 um. Tile origins sit on a
0.432 um grid in x and 2.16 um in y, so the tiles' pins land on the top's
tracks.

Timing budgets
--------------

Every path is timed at SS with 20 ps of setup and 8 ps of hold uncertainty
and 5% derates on cells and nets, so a 680 ps cycle leaves 660 ps less setup
time and derate.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - issue ports to S (top)
     - input delay 300 ps, so S lies in the north band next to the pins
   * - S to T0 (top, then tile)
     - 300 ps in the top (S, north band wires and the M7 run over the north
       tile for the south row), 360 ps in the tile (pin to T0)
   * - T0 to TR (tile)
     - one full cycle: the carry chain
   * - TR to R (tile, then top)
     - 360 ps in the tile (TR, injection XOR, parity), 300 ps in the top (the
       M7 run over the south tile for the north row, R)
   * - TC to RC (tile, then top)
     - 320 ps in the tile (end-around add, compare, width select), 320 ps in
       the top (gathering the flags of eight tiles, OR, RC)
   * - R and RC to result ports
     - output delay 340 ps
   * - AXI ports
     - 600 ps each way on ``axi_clk`` (1,360 ps)
   * - core to register domain and back
     - one core cycle, with 20 ps of clock-pin skew added to the uncertainty
       in both directions
   * - scan, shift mode
     - 2.0 ns each way at 10 ns

The tile's port budgets in its own sign-off configuration follow this
table: inputs 300 ps after the clock, ``out_data`` and ``out_par`` 300 ps
before it, ``out_err`` 340 ps before it.

Port budgets count from the register nearest the mean clock arrival (the
midpoint of its early and late latency). In each level's own sign-off the
mean covers that level's registers alone, and in flat timing every register
of the block.

The shares of a path that crosses a tile's boundary add up to the whole
cycle less the uncertainty, and each level's own sign-off times its share
with the derates on its own clock paths only. What the two shares together
leave for the derate on the clock branches below the point where the two
ends part, and for any offset between the levels' mean latencies, is
therefore judged only by flat timing of the routed block at SS and FF. The
same holds for the issue inputs, whose delay counts from a reference
register whose clock path shares nothing with the capture register's, so
about 35 ps of derate at SS (5% of a 350 ps tree on each side) comes out of
the 300 ps of the top's own share, and for the paths between the two clocks,
which enter on separate pins and share no clock path at all.

Floorplan
---------

- Tile: a 2:1 rectangle at 68% utilization. Operand pins (``in_*``) are on
  the north edge and result pins (``out_*``) on the south edge, both in bit
  order. Clock, reset, injection and scan pins are on the west edge, which
  faces a vertical channel of the top.
- Keep-out in every tile: 12 x 12 um centred at 40% of the width and 55% of
  the height, for the thermal and process monitor. It is a placement
  blockage and a routing blockage on M1 to M4. Rows stop 0.2 um above and
  below it and 0.8 um beside it, because only M5 and M6 cross it and the
  gcells at its sides overflowed with cells closer.
- The multiplier is placed by its data flow, with no region. Each 64-bit
  group of four pieces reads the operand bits of its half and writes the
  result bits of that half, so group 0 lies at the west end (x 0 to 27 um)
  and group 1 at the east end (x 81 to 107 um), over the full height. The
  adder, the sum-across and the residue checker fill the middle around the
  keep-out. A region that held the whole multiplier within 20 um of the
  keep-out across and 12 um above and below it raised the placed wire
  length by 23% and left -44 ps of setup after placement and -34 ps after
  global route, where the free placement met timing at both.
- Tile signal routing uses M1 to M6. The supply pins are the M6 straps.
- Top: two rows of four tiles in R0, column ``c`` holding tiles ``2c``
  (north) and ``2c + 1`` (south), so the north-edge pins above a column carry
  that column's two slices. The two slices' pins are interleaved bit by bit,
  each slice in bit order, so every pin sits over the same bit of both tiles.
  This gave 252 mm of wire and -9.8 ps at placement, against 336 mm and
  -78.9 ps with the slices side by side.
- The north band holds S, the south band R and RC, and an east band holds
  the register domain, the core registers that it reads and the ``err_irq``
  source. Two placement regions are used: the east band, and a region 30 um
  either side of the issue pins in the north band for the issue decode (113
  cells), which the placer had put 100 um from its pins. The ports and tile
  pins keep S and R in their bands without regions. Regions for all of S and
  R pushed about 2,000 port buffers into the channels and overflowed 14% of
  the die.
- The channel between columns 1 and 2, under the issue pins, carries the
  issue control nets, the clock's feed to the root and the operand nets of
  the inner columns' edge bits. A soft placement blockage over its northern
  half keeps operand registers in the north band, where the global router
  otherwise overflowed by one track on 30 to 45 edges.
- Hold at the issue inputs, whose minimum delay is 0 at the mean clock
  arrival, is repaired with the HB delay cells as well as buffers. With only
  buffers it took 9,144 cells, which filled the north band. The weak xp
  logic cells stay barred.
- Operands for the south row and results from the north row cross the other
  row's tile on M7. Horizontal top nets use the bands and the channel
  between the rows, because a tile leaves the top nothing below M7.
- Top signal routing goes up to M7. M8 and M9 carry only the supply.

Clocks
------

- Top: a trunk from ``clk`` at the middle of the north edge, through a root
  buffer in the north band and two branch buffers, down each of the four
  vertical channels to a tap in the gap between the rows. The tree builder
  balances everything below the taps within 10 ps, the gated branches and
  the tiles' insertion delay included. Every core-domain register of the
  top (S, R, RC, configuration and error collection) shares one latency
  target with the tiles' registers, so that S to T0 and TR to R see the same
  skew at every tile, and flat timing counts the port budgets from the same
  mean as the top's own sign-off.
- The tree builder takes a tile's insertion delay from the longest clock
  tree path of its view, which lies about 15 ps past the mean latency of
  the tile's registers at SS. Each tile's timing view therefore comes with
  that mean, and once the tree is built a delay stage (``BUFx12f``) ahead
  of every tile's clock pin, the same number at each tile, brings the tiles'
  registers onto the top's mean at SS within half a stage. The tree and the repairs behind it
  estimate wires with the extraction rules, so that the balance made on
  the placement holds once the top is routed and extracted (without the
  rules, the top's registers came out 24 to 30 ps earlier than the tree had
  placed them).
- ``axi_clk`` has its own tree in the east band, lengthened by a buffer
  chain to the core tree's mean arrival at SS. The operand stage's clock
  gates are held at the end of their registers nearest the issue pins,
  because their enable comes from ``iss_valid``.
- Tile: a balanced tree from the west pin. The multiplier's pipeline
  registers are gated per stage. Once the tree is built, every tree buffer
  in a hot bin of the power map (see below) is moved into the nearest
  neighbouring bin that is not hot. No move is longer than one bin, and the
  moves changed the mean register latency by less than 1 ps.
- Clock gates are ASAP7 ICG cells behind one wrapper (``vxu_clock_gate``),
  with the test enable on ``scan_en``.
- The tile's timing views are written one corner a session, from an SDC
  without driving cells.

Power grid and IR drop
----------------------

The requirements allow 3% per rail at 1.25 times the power-virus power,
that is 2.4% at the virus power that sign-off simulates. It is split 0.6% in
the tile and 1.8% in the top, judged at SS (0.63 V), so 3.8 mV in a tile and
11.3 mV in the top.

- Tile: M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch, with the M6
  straps as the block pins. Around the keep-out the low-metal rails end, so
  M5 straps flank it on both sides. The M6 straps stop 0.8 um short of the
  keep-out, so that the signals that cross it keep M6, while the M5 straps
  cross it for the monitor's supply.
- Tile power map: the power of the placed tile under the virus, binned on
  the 5.4 um cells of the mesh. The activity is propagated from the virus's
  rates at the ports and cut to 0.5 per cycle, since a net in this
  registered datapath changes at most once a cycle. A bin is hot at 1.5
  times the tile's mean power density. The hot bins lie in the north band
  over T0 and the adder, down the inner edge of the east multiplier group
  and in one bin of the west group, not at the keep-out.
- Tile dense mesh: an extra M5 pair down the middle of every column of the
  mesh with a hot bin, and an extra M6 pair along every row with three hot
  bins or more. The grid is built again with them after the clock tree,
  because the placer answers the grid and a list fixed from one placed run
  was never the list of the next.
- Top: bumps of 16 um on a 50 um grid, alternating VDD and VSS across the
  whole outline. Interleaved VDD and VSS straps on M9 and M8, 1.8 um wide on
  a 6.0 um pitch (60% of each layer), pass under every bump, and each bump is
  a sign-off source where its own net's M8 and M9 straps cross inside its
  footprint (109 VDD and 104 VSS points). Straps at 45% dropped 1.90% in the
  top, over its 1.8% share. M7 straps join M8 to the tiles' M6 pins
  and to the top's own grid.
- Hot spots are cleared by the grid and by placing clock buffers, never by
  lowering the clock, the activity or the utilization.

Test
----

- Full scan with ASAP7 scan flops (``SDFH``), swapped after the floorplan and
  stitched by location after the first global placement. Chains never leave
  a tile or a clock domain, and each holds at most 1,000 flops: four chains
  of about 680 flops in each tile, five core chains of 738 and one register
  chain of 118 in the top. Every chain of every tile comes out to top-level
  ports.
- ``func`` holds ``scan_en`` at 0 by case analysis. ``shift`` runs both
  clocks at 10 ns and constrains ``scan_en`` as an input, with no case
  analysis. The flow's own constraints leave ``scan_en`` free as well, so
  that shift paths and the ``scan_en`` tree are timed and repaired.
- The checkers are tested by error injection in the bench, and by sampled
  stuck-at fault injection on the tile netlist with a three-sigma bound on
  the fraction of result-corrupting faults that the checker flags
  (*Simulazione di guasto*, section Fault Sampling). The campaign, its
  fault universe and its figures per unit are in the fault campaign notes.

Verification
------------

The interface document and the reference model come first, and the
testbench is written from them. The bench drives ``vxu_top`` at its default
eight tiles and tests every tile where it stands. Its runs include a
sustained power-virus workload (byte multiply alternating with sum-across on
random operands, all tiles, every cycle, checks on), which prints ``FIGURE
cycles`` and ``FIGURE ops_per_kcycle``. The two-pass configurations are run
by a separate script at ``TILES = 4`` and 6, because the sign-off bench does
not override parameters.

RTL freeze
----------

The RTL is frozen at commit ``b6a16fa``, after the first full pass took both
levels to GDS and through sign-off. A later RTL change needs a reason from a
report, a review or a failing test, and is made as an ECO where the layout
must be kept.

The register port ECO
---------------------

Release 1.1 changes the register port so that no handshake is accepted once
the logic behind it is in reset. The released RTL and layout scripts stay as
they are. The change is a patch to a copy of the RTL, and the layout change
is a stage on the released routed top. The tiles are not touched.

Edges under a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

A handshake at register edge e is decided by the ready outputs in the core
cycle before e, which must be valid 600 ps before e. ``rst_n`` falls in cycle
r and arrives 300 ps after edge r. Let f be the first register edge after
edge r.

- Where edge r is not a register edge, f is r + 1. To refuse the handshake at
  f, the outputs would have to follow ``rst_n`` within 680 - 300 - 600 - 40 =
  -260 ps (a path between the clocks carries 40 ps of uncertainty), so that
  handshake cannot be closed. A register-domain flop that samples the
  ``rst_n`` pin at f has 680 - 300 - 40 = 340 ps, less the clock derate, and
  holds the outputs low from f.
- Where edge r is a register edge, f is r + 2. A core register loaded with
  ``rst_n`` at edge r + 1 would leave 680 - 600 - 40 = 40 ps for its clock to
  output, the gates and the run to the pins, less about 36 ps of derate on
  the two clock references, so it cannot refuse the handshake at r + 2.
  A path from the pin has 1,360 - 300 - 600 - 40 = 420 ps here, but the
  same path starting in the other phase would reach the outputs 380 ps
  before edge r + 1. From release 1.7 the path runs through a latch that is
  open while ``s_axi_aclk`` is high, in the first core cycle of a register
  cycle, and holds in the second: where f is r + 2 the outputs fall in
  cycle r and stay low in cycle r + 1, and where f is r + 1 they hold
  through cycle r. The latch's timing is ordinary time borrowing, with no
  exception.

So the handshake at f stays open only where f is r + 1. Release 1.0 took
``rst_n`` through the east reset register (``rst_east_n``) and let the outputs fall one core
cycle later, at the first register edge after edge r + 1. That is the same
edge where r is a register edge, and r + 3 where it is not. The ECO adds
``rst_n`` at the pin to the ready register's input and keeps
``rst_east_n`` there, so the outputs rise at the same edge as before.

Edges under a register reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axi_aresetn`` gates the three ready outputs directly, so no address or
data handshake is taken at edge a, where release 1.0 took one and lost it.
The pass from the pin to the outputs has 1,360 - 600 - 600 - 20 = 140 ps in
sign-off, which counts both port delays from the same reference register. The
flow's constraints take the input delay from that register's late latency
and the output delay from its early one (5% of about 370 ps on each side),
which leaves about 90 ps at SS, and we close the pass to that. Hold needs
about 25 ps at FF. The pass taps the pin's own net, ahead of the hold delay
cells that the reset tree carries. The slave's own handshakes leave this gate
out, because every register that they load is reset in that cycle (the held
flags, ``bvalid``, ``rvalid``, the ``OPS_HI`` copy and every other register
with a reset) or read only after a later handshake (the held address, data
and strobes). The change then stays within the ready register and the three
outputs.

Release 1.1 left ``bvalid`` and ``rvalid`` as registers, so a response that
waited at edge a still completed there. From release 1.7 both outputs are
gated by the pin as the ready outputs are, because a slave must drive them
low during reset, and their port buffers are the ready outputs' strong ones.
The two added passes run about 60 and 80 um from the pin, where the ready
outputs' run up to 70 um, and close with about the same slack.

Stage and targets
~~~~~~~~~~~~~~~~~

The patched copy is synthesized with the release's script and settings. The
registers and outputs whose cones differ are found by simulating each cone of
both netlists on the same random values at its registers and ports, so that
logic that synthesis merely rebuilt does not count as changed, and the
equivalence proof of the ECO database against the patched RTL is the judge.
The new cones are copied into the released database from their boundary
nets, every released cell is locked, the dead drivers are swept, and only the
new cells, the ready register, the three port buffers and the nets whose pins
changed are repaired and routed.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - cells added
     - at most 40
     - 13 cone cells, and buffers for the 250 um run of ``rst_n`` from the
       north edge and for the pin-to-pin passes
   * - cells removed
     - at most 2
     - the two gates that fed the ready register, left driving nothing
   * - cells resized and moved
     - at most 3 each
     - the buffers of the three ready outputs, which take BUFx6f for the
       pass from ``s_axi_aresetn`` and are legalized again. Every other
       released cell is held in size and place
   * - nets rerouted
     - at most 60
     - the new nets, and the released nets that gained or lost a pin

No register is added, so the scan chains are unchanged. The ECO is signed
off under its own configuration (``vxu_top_eco``), with the top's limits and
a frozen comparison against the released layout.

The respin's clock and repair plan
----------------------------------

Release 1.2 builds the top again from the release 1.1 RTL (the ECO's
patched copy), in the released outline, with the released pins and tile
places, as the top that a respin would tape out. It is a level of its own
(``vxu_top_respin``) beside the released top and the ECO. What changes is the
clock tree and the repair behind it, because the released top carries 5,849
hold buffers, 22% of its 26,003 placed cells, and 4,983 of them serve the
2,048 operand inputs.

Hold at the operand inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~

An operand bit enters at a port buffer and is captured by an issue-stage
register (S) in the north band. Its minimum input delay is 0, counted from
the register nearest the mean clock arrival of the top's own registers. The
timer takes that reference register at its early arrival and the capture
register at its late arrival, and gives the pair no credit for the clock
path that they share. Early and late arrivals differ by more than the 5%
derates alone, because the early and late slews along the tree differ too.
In the released top (release 1.1 sign-off run, FF) the reference register
arrives 15.0 ps before its mean latency of 225.6 ps and a capture register
15.4 ps after its own, so a bit at FF needs:

.. list-table::
   :header-rows: 1

   * - term
     - ps at FF
   * - early arrival of the reference and late arrival of the capture register
     - 30.4
   * - hold uncertainty
     - 8
   * - the flop's hold time
     - about 6
   * - the capture register's offset from the reference register
     - -8 to +8
   * - the repair's hold margin
     - 8
   * - less the port and a plain port buffer
     - about -12

Each bit therefore needs 33 to 49 ps more than a plain buffer gives, and
the released repair met it with two or three small cells per bit. It also
padded ends that already met its margin, to keep slack in hand, which is
why its count reached 5,849 rather than about 2,000.

Remedies
~~~~~~~~

- **An early branch for the issue stage.** The issue stage holds 2,048 of
  the top's 3,708 core registers, so moving it early moves the mean, and the
  reference register, with it: on the released latencies, S moved 20, 40 or
  60 ps early at SS moves the mean 11, 22 or 33 ps. What S gains is its
  offset from the reference, which the table above charges at up to 8 ps:
  with S 20 ps early, the reference register at SS becomes an issue
  control register at the mean, with every S register 3 to 15 ps before it,
  and at FF an S register at the mean, with no S register more than 2.3 ps
  after it (respin layout, the flow's own extraction). Past 20 ps the gain
  stops, because the mean follows, and at 60 ps the other port registers (R
  and the issue control) lie 39 ps from the mean, outside the 34 ps window.
  Listing S under ``[[timing.offset]]`` would not help, because the listed
  registers still count in the mean, and the other port registers leave the
  window first. The branch is used at 20 ps, where the other port registers
  stay within 17 ps of the mean on the released latencies. In flat timing
  the mean is the tiles', and S lies 9 to 21 ps before it at SS, inside the
  window.
- **A shallower tree.** The derate term is a tenth of the latency, so 10 ps
  less latency at FF is worth 1 ps of hold. The latency is the tiles' own
  tree (92 ps at FF) plus the trunk down the channels to their clock pins,
  and the top's registers must meet the tiles'. Removing the delay stage at
  the tiles' clock pins (about 12 ps at FF) would gain about 1 ps. Not used.
- **Delay cells sized to the input path.** Every operand input already
  has a port buffer, so that buffer becomes the smallest delay cell that
  covers the bit's need (HB4 gives about 40 ps at FF, a BUFx2 about 12),
  with no cell added. Where the largest is not enough, one more delay cell,
  sized the same way, goes behind it. Both are held from the repair, which
  would otherwise size them back into fast buffers. The issue control
  inputs (valid, opcode, width) feed the decode, whose setup is short, and
  are left to the repair.
- **Repair policy.** Setup is repaired first, the delay cells are sized on
  what it leaves, and setup and hold are then repaired together. Hold
  repair pads only the ends under its 8 ps margin, under the flow's default
  cap on buffers. Behind global routing the tree's buffers are held, since
  setup repair there resized about 50 of them and moved S against its
  reference, and the delay cells are sized again on the routes'
  parasitics. The HB cells are barred from the repair's own choice, because
  setup repair took HB1 as a buffer on long wires and repair behind global
  routing then needed about 900 slew buffers behind them.
- **Routing and the register port.** The incremental routes behind repair
  left a few gcell edges one track over at the east band's west edge, where
  the first global route had none, so the repaired netlist is routed again
  in full before detailed routing. The three ready output buffers take
  BUFx6f for the pin-to-pin pass from ``s_axi_aresetn``, as in the release
  1.1 ECO, since repair leaves port buffers as placed.
- **The register clock and the tiles.** Their delay stages are balanced to
  the mean of all the top's core registers, as released. That mean now lies
  about 11 ps before the registers off the early branch, so the register
  domain runs about 17 ps ahead of the crossings' core ends at FF (flow parasitics). Balancing to the
  registers off the early branch instead lengthened the register clock by
  one buffer, which the ``s_axi_aresetn`` pass could not take.

Setup cost
~~~~~~~~~~

The delay cells cost setup only on the path from the operand port to S,
which at SS has about 250 ps of slack without them: HB4 takes about 105 ps
there, and a second HB1 about 35. The sizing step stops short of a size that
leaves less than the repair's 15 ps setup margin. The early branch takes its
20 ps from the same path, and gives them to the paths from S to T0. In the
released top the tightest of these at SS was 88.3 ps, from the operand
register ``u_issue.g_slice[1].a[57]`` to tile 1, a south-row tile reached
under the M7 run. The control copies (``u_issue.column_*``) are not on the
early branch and gain nothing: their tightest path, ``column_op[0]`` to tile
1, had 59.2 ps. The hold side of the operand paths loses the 20 ps, and the
tile's input pins have their own minimum delay behind them. The early branch
moves the mean at which the tiles' clock pins are balanced (plan section
Clocks), so the tiles and the result stage end up about 10 ps after the mean
at SS, which the 34 ps window covers.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - reason
   * - hold buffers in the top
     - at most 2,900 [5,849]
     - about half of the released count: one delay cell behind the port
       buffer on every operand bit (2,048) and the other ends of the
       released top (about 850: outputs, result stage, register port)
   * - placed cells
     - at most 23,000 [26,003]
     - the released top less its hold buffers (20,154) leaves room for
       2,846 hold cells, so this target binds slightly before the one above
   * - power under the virus at SS
     - at most 155.4 mW [155.4 mW]
     - fewer cells on the operand nets, which all toggle under the virus.
       The top's own share (block less its eight tiles) was 21.6 mW

The hold buffers counted are the repair's and the second delay cells. A
port buffer sized as a delay cell is no added cell and is not counted, but
the count of each size is reported with the layout. Placed cells and power
are goals of the respin's sign-off configuration. The sign-off command has
no figure for hold buffers, so the project's own check counts them on the
final netlist and fails above 2,900.

The four-tile derivative
------------------------

Release 1.3 adds ``vxu_top4``, the block built with ``TILES = 4`` for a core
that needs half the throughput. It has the same ports, the same hardened
tile and the release 1.1 RTL, in one row of four tiles in its own outline,
and is a level of its own beside the released builds. Each tile takes two
slices, 2t in the first pass and 2t + 1 in the second, so an operation takes
two passes, issues every other cycle and adds one cycle of latency (the
interface document gives the scheduler's rules). The RTL changes are the
default of ``TILES``, set to 4 by a patch to the patched copy that the ECO
and the respin synthesize, because the sign-off bench instantiates the top
without parameters, and, from release 1.5, the module's name. The same
patch renames the top ``vxu_top4`` (in ``rtl/vxu_top4.sv`` of the copy) and
the bench's instance of it, so that every view of the derivative carries its
own cell name and a library can hold both blocks. The tile keeps its name.
The ports are the block's but for scan: ``scan_in`` and ``scan_out`` are 22
bits wide (four chains a tile and the top's six) in place of 38, and ``ID``
reads ``0x5658_0140``. The core's instance therefore differs in its module
name and those two port widths.

What the top holds
~~~~~~~~~~~~~~~~~~

The trial synthesis of the patched copy (settings as released) gives:

.. list-table::
   :header-rows: 1

   * - part
     - ``TILES = 8`` (release 1.1)
     - ``TILES = 4``
   * - cells, tiles excluded
     - 10,166
     - 10,528
   * - registers
     - 3,826
     - 4,484
   * - area, tiles excluded
     - 1,585 um2
     - 1,885 um2
   * - operand stage (S, all eight slices)
     - 2,048 registers
     - 2,048 registers, and 256 multiplexers per tile
   * - result stage (R, RC) and hold register
     - 1,219 registers
     - 1,859 registers (the hold register takes 512 data, 64 parity and 64
       check-lane bits of the first pass)

The operand stage keeps all eight slices, because the second pass reads
slice 2t + 1 from S a cycle after the first pass read slice 2t. Each tile's
operand inputs come from a multiplexer that the column's second-pass
register selects. The result stage gains the hold register, which keeps the
first pass's slices and joins them with the second pass at R.

Outline and bands
~~~~~~~~~~~~~~~~~

The columns are the released ones: four tiles of 106.92 x 53.46 um on a
115.344 um pitch (8.424 um channels), a 9.72 um west band for the clock
lane of column 0 and the scan pins, and the 19.44 um east band for the
register domain. The die is 484.272 um wide, as released.

The bands were sized from the respin's placed cells, which lie 1,157 um2 in
the north band (24% of it), 807 um2 in the south band (18%), 595 um2 in the
channels and 278 um2 in the east band (respin release run, 21,346 cells).
The derivative's north band holds the same operand stage above the same
columns, with the 1,024 operand multiplexers added (about 200 um2). Its
south band adds the hold register (640 scan flops and their multiplexers,
about 300 um2). The channel between the rows, which held the buffers of the
runs over the other row, is gone. Scaled by the respin's growth from
synthesis to placement (1.8 times), the derivative places about 3,400 um2,
and the bands fill to about 29% (north) and 25% (south). The bands are set
by the pins and their routing rather than by cell area: each column's 512
operand and 288 result pins enter exactly as released, so both bands keep
the released 9.72 um (36 rows). That gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core inset
     - 1.08 um
   * - tile origins
     - x = 10.8 + 115.344 c um, y = 10.8 um (on the 0.432 and 2.16 um grid)
   * - die
     - 484.272 x 75.6 um = 36,611 um2 (55% of the eight-tile top)
   * - free area for the top's cells
     - about 12,500 um2, of which the placed cells fill about 27%

The die area is a goal of the level's sign-off configuration, at most
36,611 um2.

Pin map
~~~~~~~

Tile t takes slices 2t and 2t + 1, which are exactly the slices that the
released top puts above and below column t. The operand pins above tile t
therefore carry the four operand bits of one bit position (``a`` and ``b``
of both slices) together, in bit order across the tile, and the result
pins below it the two slices' data bits of each lane followed by their two
parity bits. The north and south edges keep the released pin pitch and
x positions, so no operand or result crosses a tile. The control pins stand
in the channel between tiles 1 and 2 as released. The register interface
spreads over the shorter east edge (101 pins on 67 um, a pitch of 0.67 um on
M4), with ``s_axi_aclk`` at its middle. The 22 scan chains (four a tile and
the top's six) and ``scan_en`` sit on the west edge beside the row.

Clock trunk
~~~~~~~~~~~

``clk`` enters at the middle of the north edge. A root buffer in the north
band, midway between the outer lanes, drives two branch buffers, each midway
between its two lanes, and each branch two lane buffers. The lane buffer of
tile t stands in the channel west of it (the west band for tile 0), level
with the tile's clock pin at the middle of its west edge, and drives that
pin alone. The root also drives one tap for the top's own sinks in the
channel at the middle of the row, and the tree builder balances every sink
of the top in one tree below it. The trunk and the lanes are held from the
tree builder.

The released trunk hung the top's sinks on the four lanes as well, by their
nearest lane. In one row that gave lanes of 1, 15, 118 and 415 sinks, which
the tree builder balanced lane by lane: the first layout had its tiles'
registers 41.6 ps apart at SS (tile 2's pin went behind an extra buffer)
and the operand registers of slices 0 and 1 23 ps before those of slices 4
and 5, so flat timing put a port register of tile 2 35.1 ps from the mean,
outside the 34 ps window.

Once the tree is built, delay stages (``BUFx12f``) ahead of each tile's
clock pin bring that tile's registers, the lane's arrival plus the mean
latency of its view, onto the top's mean at SS within half a stage, tile by
tile. Where the tiles come later than the top, a delay chain at the top's
tap brings the top onto the tiles instead.

The clock and repair steps are otherwise the respin's: the operand
registers are built 20 ps early, each operand port buffer becomes the delay
cell that its hold needs with a second one only where needed, the tree is
held behind global routing, and hold repair pads only the ends under its
margin.

The operand stage's eight clock gates take their enable from ``iss_valid``
through an AND with the second-pass flag (``iss_valid & ~track_valid[0]``),
which the eight-tile top does not have. A gate's clock arrives ahead of its
registers by the gate and its two buffer levels, about 135 ps, and the
operand registers are 20 ps early, so the enable path has about 80 ps after
the 300 ps input delay, the gate's setup and the uncertainty. The outer
gates lie over 110 um from the issue pins. With the kit's RVT gate (setup
about 58 ps at SS) the first layout missed by 12.7 ps in the flow. The
gates take the SLVT cell (setup about 35 ps), which met with 8 ps in the
flow.

Register clock balance point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 and the respin balance the register domain's delay chain onto
the mean arrival of all the top's core registers at SS. The core registers
that meet the register domain are never on the early branch: they are the
error collection, the counters, the log, the status and the toggle and
level crossings' first stages. In the respin the register domain ran about
17 ps ahead of the crossings' core ends at FF, and the clear crossing held
only +0.1 ps at sign-off.

The paths from the register domain to the core are register to register
(toggle and level crossings), short and hold-critical. Most paths from the
core to the register domain pass the read multiplexer, but the ``OPS_HI``
copy is one gate deep, so both directions need hold. The derivative
balances the register domain onto the mean arrival of the crossings' own
core ends at SS, found by query as the 314 core registers with a timed path
to or from an ``axi_clk`` register. The operand stage holds 46% of the core
registers here, so we expected that mean about 9 ps after the mean of all
core registers. On the layouts it lay 0.9 to 9.0 ps after it, the more the
deeper the top's tree. The hold margins of both directions at FF are
reported with the release.

The cost of a later register clock falls on the pin-to-pin pass from
``s_axi_aresetn`` to the three ready outputs, whose input and output delays
both count from the register domain's reference register. In the respin
the flow read that pass at +0.9 ps and sign-off at +48.2 ps. The router's
timer takes the reference's late latency for the input delay and its early
latency for the output delay, with no credit for the clock path that they
share, where sign-off's timer takes the late latency at both ends. The
difference is the reference's spread between early and late latency (47 ps
at SS in the respin). With the register clock later, the flow read the pass
at -16 ps, and repair, which leaves port buffers as placed, stopped on it and
left other ends unrepaired. The derivative's flow constraints read the
block's own and give that spread back on the ready outputs' setup and hold
budgets, measured on the reference at every loaded corner, so that the flow
reads the pass as sign-off does. Their other paths start at registers with
over 400 ps of slack. Sign-off reads the block's constraints unchanged.

Hold repair margin
~~~~~~~~~~~~~~~~~~

The derivative repairs hold to 8 ps, as the respin does. The margin is set
from the flow's own reading after repair against sign-off's on the routed
layout, at the 30 least-slack hold ends at FF and the least-slack ends of
each kind (``make top4-correlation``). Two causes made the flow of release
1.3 read hold above sign-off:

- Sign-off times each corner alone, so a port's delay counts from the
  register nearest that corner's mean clock arrival. The flow loads both
  corners and kept the one register nearest the mean at both, chosen at the
  tree step. Its early latency at FF lay 4.3 ps after that of sign-off's
  register, and every input end read that much more hold. The router's
  timer also swaps the reference's early and late latency at output ports.
  The derivative's flow constraints therefore move each port delay by the
  difference to the register nearest the mean at the corner where its check
  binds (hold at fast, setup at slow), give outputs the reference's spread
  at that corner, and read the shifts again on the global routes.
- At repair the wires are estimated from the global routes. The estimate
  reads the clock nets about 10% lighter and short data nets about 20%
  heavier than sign-off's extraction, so that at FF the clock arrives 5 to
  9 ps early by branch and the skew between branches reads up to 6 ps
  short. No setting of the estimate or of the flow's extraction brought the
  two closer.

On the release layout the repair reads the table's hold ends at most 7.2 ps
above sign-off (an operand input; a scan link 7.0 ps), which the 8 ps margin
covers. Only two scan outputs read more, by the router's credit for a shared
clock path, with over 40 ps at sign-off. ``make top4-correlation`` fails
where sign-off reads a hold end under the margin and the repair read it more
than the margin above. The crossings from the register domain read up to 10.8 ps
above sign-off without the flow's 10 ps of hold uncertainty between the two
clocks, so that stays in the flow; sign-off reads the block's constraints,
with 28 ps between the clocks. The operand inputs' delay cells aim at the
margin itself. The release layout has 864 hold cells (1.3: 2,732), and
``make top4-hold-cells`` holds them to 950.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is the released top's: rails and M5, M6 straps in the bands and
channels, M7 straps joining the tiles' M6 pins, and interleaved VDD and VSS
straps 1.8 um wide on a 6.0 um pitch on M8 and M9. Bumps of 16 um on the
50 um grid, centred on the die, alternate VDD and VSS in both directions.
The 75.6 um height holds two rows, at y = 12.8 and 62.8 um, and the width
ten columns, from x = 17.136 um, so the last column stands over the east
band. Each bump feeds its own net where its M8 and M9 straps cross inside
the footprint.

The four tiles and the top draw about 67 + 23 = 90 mW under the virus at SS
(the respin's tiles drew 16.7 mW each, and the top's share grows with the
hold register), 143 mA over ten VDD bumps, or 14.3 mA a bump against 16.4
in the eight-tile top. The power density is about 6% higher, because the
row gap is gone, and the bumps stand on the same grid. We estimate the top's own drop at about
1.4% (1.34% in the respin, limit 1.8%) and a tile's total at about 2.1%
(limit 2.4% at the virus power). The end tiles have bumps on both sides in
x only at their inner half, but their current also flows in M8 from the
inner columns, so we expect them within 0.1% of the inner tiles. The die's
corners lie 65 um from the nearest bump of a net, as at the corners of the
eight-tile die.

Timing budgets of the two passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - note
   * - issue ports to S
     - input delay 300 ps, as released
     - S loads only on a first-pass cycle, so it holds both slices
   * - S to T0, first pass
     - 300 ps in the top
     - S of slice 2t, the multiplexer and the short drop to tile t's pins
       below; no run over another tile
   * - S to T0, second pass
     - 300 ps in the top
     - the same path from slice 2t + 1
   * - ``iss_valid`` to the operand stage's clock gates
     - 680 - 300 ps less the gate's setup and its clock's lead
     - about 80 ps with the SLVT gate, see Clock trunk
   * - multiplexer select to T0
     - about 380 ps in the top, 260 ps in the tile
     - the column's second-pass register drives 1,024 selects over two tiles
       (230 um) through six buffers. The tile's own sign-off still takes its
       inputs at 300 ps, so this split is judged by the top's sign-off on the
       tile's view and by flat timing
   * - TR to R, second pass
     - 300 ps in the top
     - slice 2t + 1 from tile t straight to R below it
   * - TR to the hold register, first pass
     - 300 ps in the top
     - slice 2t into the hold register below tile t
   * - hold register to R
     - one cycle, in the south band
     - a short register-to-register path: hold at FF is the concern, and
       the repair covers it
   * - TC to RC, both passes
     - 320 ps in the top, as released
     - the flags of four tiles, with the first pass's lanes held
   * - R and RC to the result ports
     - output delay 340 ps, as released
     -

Latency is one cycle more than released at every class (an add-class
result 5 cycles after its issue, multiply and sum-across 7), exactly the
limits of the requirements, so no stage can be added in the derivative. The workload at four tiles delivers 500 results per
1,000 cycles, the level's throughput goal.

Targets and checks
~~~~~~~~~~~~~~~~~~

``vxu_top4`` has its own sign-off configuration (the top's limits with the
throughput bar at 500 and without the eight-tile outline), with the die
area goal above, its own bench run at four tiles with the workload, and the
same project checks as the other tops: flat timing with the tiles, SLVT
share, the four-state run, scan shift through all 22 chains, IR maps of
every tile, equivalence with the patched RTL, hand-off views read back,
the layout picture and timing excerpts of both modes. We report the top's
synthesized and placed cells, hold buffers, power and the top's own share,
the outline, and the hold at FF on the crossings between the clocks.

Spare cells and the metal-only ECO
----------------------------------

Release 1.6 adds spare cells to the tile and to both tops, so that a
functional fix found after the masks are made can be made on the metal
layers alone. The products are rebuilt on them as three new levels:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - built from
   * - ``vxu_tile_spare``
     - ``vxu_tile``
     - the released tile's RTL and flow
   * - ``vxu_top_spare``
     - ``vxu_top``
     - the release 1.1 RTL, in the respin's outline, tile places and pins,
       on ``vxu_tile_spare``
   * - ``vxu_top4_spare``
     - ``vxu_top4``
     - the derivative's patched copy, in its outline, tile places and pins,
       on ``vxu_tile_spare``

The RTL, bench and model are untouched. Spares are added by the flow, so
they appear in no synthesized netlist, and equivalence with the RTL is
proved on the routed netlist as before.

Cluster mix
~~~~~~~~~~~

Every cluster holds two each of a 2-input NAND, a 2-input NOR, an inverter
and a buffer, one AOI22, one OAI22, one 2-input XOR and one scan flop, with
a tie-low cell that holds every input. The flop is the design's own
register cell (``SDFHx1``, the scan twin of every register), so a register
with its synchronous reset can be made from it and a NOR or AND of the
cluster. The drive strengths are the ones that each level's netlist uses
most for that function (counts from the final netlists of the tile's and
the respin's release runs):

.. list-table::
   :header-rows: 1

   * - kind
     - tile
     - tops
   * - NAND2
     - ``NAND2x1`` (508 of 512)
     - ``NAND2xp33`` (56 of 83)
   * - NOR2
     - ``NOR2x1`` (742 of 757)
     - ``NOR2xp33`` (82 of 142)
   * - inverter
     - ``INVx1`` (3,820 of 4,946)
     - ``INVx1`` (1,961 of 3,944)
   * - buffer
     - ``BUFx2`` (862 of 2,289)
     - ``BUFx2`` (6,017 of 8,554)
   * - AOI22
     - ``AOI22x1`` (34 of 34)
     - ``AOI22xp5`` (21 of 24)
   * - OAI22
     - ``OAI22x1`` (67 of 67)
     - ``OAI22xp5`` (10 of 22)
   * - XOR2
     - ``XOR2x2`` (1,607 of 1,973)
     - ``XOR2xp5`` (147 of 208)
   * - flop
     - ``SDFHx1`` (2,678 of 2,714)
     - ``SDFHx1`` (3,308 of 3,826)

Every spare is RVT. An unused cell only leaks, RVT is the register cells'
most common flavour in both levels, and it adds nothing to the SLVT share.
A fix that puts a spare on a critical path loses some speed against an LVT
cell, which the ECO's own timing run must show.

Placement
~~~~~~~~~

The clusters follow the logic. Once the placement is legal, a greedy cover
picks the fewest sites that leave no cell of the level's own logic farther
than a design radius from one (Manhattan distance, centre to centre), and a
cluster is placed at each and legalized. The radius is 13.5 um in the tile
and 16 um in the tops, 1.5 and 4 um inside the release's limits of 15 and
20 um, because the clock tree and the repairs add and move cells after the
clusters are placed. The monitor keep-out holds no cell and no cluster.

In the tile the logic fills the core, the sites are cell positions, and 35
clusters cover it. The tops need three more rules, each found on an early
build (run record ``Spare levels``):

- The tops' logic lies in the north and south bands, the east band and the
  channels, each under 20 um wide, and stands sparse there. Repair behind
  the clusters put buffers on long wires where no cell stood, 23 um from
  the nearest cluster, so the tops' cover takes every row as well as the
  cells, sampled every 2 um, and holds each sample to the radius.
- Legalizing the logic around the spares moved the operand registers
  enough that the tree builder made about 390 clock nets against the
  respin's 270, for 1.0 mW more clock power under the virus. In the tops the
  logic is therefore held while the spares are legalized, and a site must
  stand on a stretch of row with 6 um free, so that a cluster (4.4 um of
  cells) lands beside its site in one row.
- The spares are fixed at once, and the trunk's held buffers and gates are
  legalized around them.
- The east band and the issue control logic are fence regions, which the
  legalizer keeps every cell outside their groups out of, so it pushes a
  cluster sited in one over the edge: 17 clusters of each top, up to about
  14 um, and one cluster of the eight-tile top split in two parts 28 um
  apart. The flow can put such clusters into the regions' groups
  (``SPARE_FENCE_GROUPS``); it is off at both tops, for the reasons in the
  run record ``Spare distance by kind``.

Global placement still spreads the tops' cells over the tiles' outlines,
which asked for 180 clusters, so the sites are taken from the legal
placement.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - spare area
     - share of the level's cell area
   * - ``vxu_tile_spare``
     - 35
     - 455
     - 50.5 um2
     - 1.4% of 3,709 um2
   * - ``vxu_top_spare``
     - 133
     - 1,729
     - 157.1 um2
     - 5.2% of 3,024 um2
   * - ``vxu_top4_spare``
     - 89
     - 1,157
     - 105.1 um2
     - 3.6% of 2,910 um2

The cell areas are those of the final layouts, spares in, taps, fill and
decap out. The tile meets the release's 1% of cell area within a few
tenths. The tops are set by the release's 20 um reach over thin, sparse
bands, not by area: at 1% the eight-tile top would hold 26 clusters, one
every 80 um of band. The outlines, pins and tile places stay as released,
so the tile's cells and taps take 69.2% of its core less the keep-out with
the spares, where the outline was sized for 68%.

Connection and keeping
~~~~~~~~~~~~~~~~~~~~~~

- Every input of a cluster, the flop's ``D``, ``SE``, ``SI`` and ``CLK``
  included, is on the cluster's tie-low net, so nothing floats or toggles,
  and a metal change lifts a pin off that net. Outputs are left open.
- The flop's clock is tied, not on the tree. It costs no clock power and
  no skew, and the tree builder never sees it. A fix that uses it joins
  ``CLK`` to the nearest leaf clock net, which the ECO's timing run must
  cover.
- No spare is on a scan chain. The chains are stitched before the spares
  exist.
- Spares and their tie nets are ``dont_touch``, so repair neither uses,
  resizes nor removes them, and they are fixed in place once legalized.
- Spare flops have no clock, so the tile's latency view counts only the
  registers of a clock.

Names follow ``spare_<level>_c<NN>_<kind>_<i>``, with level ``tile`` or
``top`` and kind one of ``nand2``, ``nor2``, ``inv``, ``buf``, ``aoi22``,
``oai22``, ``xor2``, ``flop`` and ``tie``. The tie net of cluster NN is
``spare_<level>_c<NN>_tie``. The integration notes give the map.

The eight-tile top on the spare tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vxu_top_spare`` is built as the respin is, from the ECO's synthesized
netlist, with the respin's trunk and its one delay stage ahead of every
tile's clock pin, and it reads hold as the derivative does: the port
budgets are moved per corner to the register nearest the mean, read again
on the global routes, and the operand inputs' delay cells aim at the 8 ps
margin itself. Its operand stage gates take the SLVT cell, as in the
derivative, after ``iss_valid`` to a gate's enable missed setup by 7.4 ps
in RVT. The derivative's tile-by-tile balance and a synthesis against the
spare tile's view were tried and each cost about 1.0 mW of clock power,
over the respin's power goal. A port that repair leaves without a buffer
gets a held buffer back before the final global route.

Checks
~~~~~~

The project's spare-cell check reads each level's final DEF and counts the
spares by kind, checks the mix of every cluster, measures the worst
distance from any cell of the level's logic to its nearest cluster, and
checks that every spare input is on a tie net, no spare output is
connected and no spare is on a chain. It is seen to fail on a copy with a
cluster removed, one with a floating input and one with a spare flop
stitched into a chain. The tops' GDS read-back also compares the tile cell
inside the top's GDS with the tile level's own GDS, layer by layer, and is
seen to fail on a top that carries the release 1.0 tile.

The metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO takes a routed level and a list of edits that use spare
cells only. It reconnects the pins, checks that no cell was added, removed,
moved or resized, reroutes only the touched nets on metal and vias, and
writes the patched database, DEF, GDS and netlist. Cells that the edit
takes out of use stay in place with their inputs tied and their outputs
open. Its sign-off configuration holds the level's own with ``[frozen]``
keeping the base layers against the level's final DEF, so that sign-off
fails any change below the first metal.

The stage is proved on a trial on scratch copies of ``vxu_tile_spare`` and
``vxu_top_spare``, with one function-keeping change each that uses a spare
NAND and two spare inverters. The trial is not a product.
