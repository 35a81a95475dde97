Integration notes
=================

Fowey-VXU reaches the core as one hard block, ``vxu_top``, which holds eight
copies of the hardened tile ``vxu_tile`` in two rows of four. The block runs
on the core clock at 680 ps and has a register interface on a clock of half
that rate. The ports, operations and registers are specified in the
interface specification, and the floorplan and budgets are derived in the
implementation plan. These notes give what the chip has to provide and how
the hand-off views are read.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - level, edge, layer
     - clock
     - functional
     - shift
   * - ``clk``
     - top, middle of the north edge, M5
     - ``core_clk``
     - 680 ps
     - 10 ns
   * - ``s_axi_aclk``
     - top, middle of the east edge, M4
     - ``axi_clk``
     - 1,360 ps, ``clk`` divided by two
     - 10 ns
   * - ``clk``
     - tile, middle of the west edge, M4
     - ``core_clk``
     - 680 ps
     - 10 ns

``s_axi_aclk`` must come from the core's clock controller, with each rising
edge on every other rising edge of ``clk``. In shift mode both clocks run at
10 ns with their rising edges together. The two clocks are timed as related
clocks, and the paths between them are ordinary timed paths with no
synchronizers.

The skew rule is the one figure that the chip must hold at the block's pins.
The two rising edges must lie within 20 ps of each other at every corner, in
either direction, and so must the falling edge of ``s_axi_aclk`` and the
``clk`` rising edge between its rising edges. The falling edge matters
because a latch on the path from ``rst_n`` to the AXI ready outputs closes
on it. The block's constraints add these 20 ps to the setup and hold
uncertainty of every path between the two clocks (40 ps of setup and 28 ps
of hold in all). Chip timing must check the rule, because the Liberty view
of the top has no internal paths between its two clock pins.

Inside the block, the top's clock tree balances its own core registers onto
the latency of the tiles' registers, so that the paths into and out of the
tiles see the same skew at every tile. Sign-off holds the registers on port
paths within 34 ps (5% of the period) of their mean arrival. The latencies
themselves follow the layout and are read from the views.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - minimum low time
     - budget
   * - ``rst_n``
     - core, synchronous to ``clk``
     - 8 core cycles
     - input delay 300 ps on ``core_clk``
   * - ``s_axi_aresetn``
     - register, synchronous to ``s_axi_aclk``
     - 4 register cycles
     - input delay 600 ps on ``axi_clk``

Both resets are active low, asserted and released synchronously, and either
can come alone, first or together with the other. What each does is given
in the interface specification, section Resets.

We derived the lengths from the reset paths in the RTL:

- Pipeline. The top samples ``rst_n`` in one register before its stages and
  the tiles' reset pins, and each tile delays it by up to two more. Every
  stage drops its work at the first low sample of its own copy, so all
  stages are empty from the second core edge of the reset.
- Crossings. The register domain sees the core reset only through that
  register and only at its own edges. With ``rst_n`` low for one cycle at
  the wrong phase, the core end of a toggle pair would be cleared and the
  register end would not, and the core would then see a clear or an arm that
  nobody wrote. Two core cycles are the least that always reach a register
  edge. The register reset needs one register cycle, which clears the
  register end at once and the core end through one register.
- Margin. 8 core cycles keep four register edges inside a core reset, and
  4 register cycles are the same 8 core cycles. These are the lengths the
  testbench applies, alone, together and in every cycle of a transfer
  between the clocks, and shorter ones are not tested.

The AXI ready outputs, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low in
every cycle in which ``s_axi_aresetn`` is low. They take it through a
combinational path, which the top's Liberty view carries as an arc from
``s_axi_aresetn`` to each of the five outputs. The chip's reset controller
must drive ``s_axi_aresetn`` to arrive within its input budget of 600 ps
after the register edge, and the outputs must be valid 600 ps before the
next one. That leaves 160 ps of the register cycle for the arc, less the
clock uncertainty.

``rst_n`` reaches ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
through a latch that is open while ``s_axi_aclk`` is high. The chip must
drive ``rst_n`` to arrive within its input budget of 300 ps after the core
edge. Where that edge is a register edge, the latch is open and the ready
outputs must be valid 600 ps before the next register edge, which leaves
460 ps for the path, less the uncertainty between the clocks. The block's
sign-off closes that path against the two budgets. The Liberty view has no
arc from ``rst_n`` to the outputs: it gives ``rst_n`` setup and hold checks
against both edges of ``s_axi_aclk``, and the outputs their arcs from the
rising edge, so chip timing must hold ``rst_n`` to its budget. The
edges at which the ready outputs fall and rise under each reset are given in
the interface specification, section Resets, and the writes close to a reset
that still act in its section Requests that meet.

Scheduling
----------

The scheduler must keep to the collision and dropped-issue rules of the
interface specification, section Scheduling rules. A breach costs the
younger operation and is logged, so it shows in ``STATUS``, the log and the
counters.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The Liberty views carry the clock insertion delay, so a
chip timer that reads them times the ports against the clock at the pins
with the block's latency included. Every input, the
clocks included, is taken as driven by a ``BUFx4_ASAP7_75t_L``, and every
output as loaded with 5 fF. The least delay is 0 ps on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional
     - shift
   * - ``iss_*``, ``rst_n``
     - ``core_clk``
     - input 300 ps
     - input 2.0 ns
   * - ``res_*``, ``err_irq``
     - ``core_clk``
     - output 340 ps
     - output 2.0 ns
   * - ``s_axi_*``, ``s_axi_aresetn``
     - ``axi_clk``
     - 600 ps each way
     - 2.0 ns each way
   * - ``scan_en``
     - ``core_clk``
     - held at 0
     - input 2.0 ns
   * - ``scan_in``, ``scan_out`` of the core chains
     - ``core_clk``
     - 300 ps in, 340 ps out, hold only
     - 2.0 ns each way
   * - ``scan_in``, ``scan_out`` of the register chain
     - ``axi_clk``
     - 300 ps in, 340 ps out, hold only
     - 2.0 ns each way

The tile's budgets, which its views carry, are 300 ps on every input, 300 ps
on ``out_data`` and ``out_par``, 340 ps on ``out_err``, 300 ps on the scan
ports, and 2.0 ns on every port in shift mode.

The pins follow the data flow. Issue pins lie on the north edge and result
pins on the south edge, over the column of tiles that holds each slice, the
two slices of a column interleaved bit by bit. ``clk``, ``rst_n`` and the
issue control are in the middle of the north edge, and ``res_valid``,
``res_chk_valid`` and ``res_chk_err`` below them on the south edge.
AXI4-Lite and ``err_irq`` are on the east edge, and scan on the west edge.

Supply
------

The block is fed from bumps of 16 um on a 50 um grid, centred on the die and
alternating VDD and VSS in both directions. The die of 484.272 x 138.24 um
takes 10 columns by 3 rows, and the south-west bump is VDD. Interleaved VDD
and VSS straps of 1.8 um at a 6.0 um pitch on M8 and M9 pass under every
bump, and M8 and M9 carry nothing else. Each bump feeds its own net where
that net's M8 and M9 straps cross inside its footprint. M7 straps join M8 to
the tiles' M6 straps, which are the tiles' supply pins.

The requirements allow 3% static drop per rail at 1.25 times the power-virus
power, which is 2.4% at the virus power that sign-off simulates. We share it
out between the levels, because their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share at the virus power
     - at SS, 0.63 V
     - measured from
   * - top
     - 1.8%
     - 11.3 mV
     - the bumps to the tiles' M6 pins and the top's cells
   * - tile, as placed
     - 0.6%
     - 3.8 mV
     - the tile's M6 pins to its cells

The shares take the whole 3% at the 1.25 margin, and sign-off takes each
bump as an ideal source. The drop of the package and of whatever feeds the
bumps is therefore outside these figures and must be budgeted by the chip.

The release run's IR analysis of the power virus gave the drops below, at
1.25 times the virus power. Each tile's total adds the top's drop at the
tile to the tile's own drop, point by point over the tile as placed. The
top's analysis feeds each tile's current into one node near its centre, so
the top's share is one value over each tile, and the sum equals the bound
of the worst with the worst. ``make top-ir`` draws the maps, one per rail
for each tile as placed, from the voltage files of the two sign-off runs
(``build/signoff/vxu_top/ir`` and ``build/signoff/vxu_tile/ir``), and writes
this table.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - top
     - tile
     - total
     - limit
   * - g_tile[0]
     - VDD
     - 1.401%
     - 0.337%
     - 1.737%
     - 3.00%
   * - g_tile[1]
     - VDD
     - 1.515%
     - 0.337%
     - 1.852%
     - 3.00%
   * - g_tile[2]
     - VDD
     - 1.357%
     - 0.337%
     - 1.693%
     - 3.00%
   * - g_tile[3]
     - VDD
     - 1.515%
     - 0.337%
     - 1.851%
     - 3.00%
   * - g_tile[4]
     - VDD
     - 1.379%
     - 0.337%
     - 1.715%
     - 3.00%
   * - g_tile[5]
     - VDD
     - 1.466%
     - 0.337%
     - 1.803%
     - 3.00%
   * - g_tile[6]
     - VDD
     - 1.202%
     - 0.337%
     - 1.538%
     - 3.00%
   * - g_tile[7]
     - VDD
     - 1.320%
     - 0.337%
     - 1.657%
     - 3.00%
   * - g_tile[0]
     - VSS
     - 1.120%
     - 0.354%
     - 1.474%
     - 3.00%
   * - g_tile[1]
     - VSS
     - 1.040%
     - 0.354%
     - 1.395%
     - 3.00%
   * - g_tile[2]
     - VSS
     - 1.533%
     - 0.354%
     - 1.888%
     - 3.00%
   * - g_tile[3]
     - VSS
     - 1.456%
     - 0.354%
     - 1.811%
     - 3.00%
   * - g_tile[4]
     - VSS
     - 1.683%
     - 0.354%
     - 2.037%
     - 3.00%
   * - g_tile[5]
     - VSS
     - 1.592%
     - 0.354%
     - 1.946%
     - 3.00%
   * - g_tile[6]
     - VSS
     - 1.369%
     - 0.354%
     - 1.723%
     - 3.00%
   * - g_tile[7]
     - VSS
     - 1.182%
     - 0.354%
     - 1.537%
     - 3.00%
   * - top, own worst
     - VDD
     - 1.515%
     -
     - 1.515%
     - 2.25%
   * - top, own worst
     - VSS
     - 1.683%
     -
     - 1.683%
     - 2.25%

The last two rows are the top's own worst, against its share of 1.8% at
the virus power (2.25% at 1.25 times). The maps are committed as pictures
in ``doc/images/ir/``.

Test
----

The block is full scan. Every register is an ASAP7 ``SDFH`` scan flop,
swapped in after the floorplan and stitched by location after the first
global placement. No chain leaves a tile or a clock domain, and none holds
more than 1,000 flops. The stitching of the routed layouts gave these
chains:

.. list-table::
   :header-rows: 1

   * - chains
     - holds
     - clock
     - flops
     - sense
   * - ``4t`` to ``4t + 2``
     - tile ``t``, chains 0 to 2
     - ``core_clk``
     - 679 each
     - inverting
   * - ``4t + 3``
     - tile ``t``, chain 3
     - ``core_clk``
     - 677
     - inverting
   * - 32 to 35
     - top, core domain
     - ``core_clk``
     - 742 each
     - true
   * - 36
     - top, core domain
     - ``core_clk``
     - 740
     - true
   * - 37
     - top, register domain
     - ``axi_clk``
     - 118
     - true

Each chain has its own ``scan_in`` and ``scan_out`` port on the west edge,
next to the row of the tile that holds it. The top's own chains and
``scan_en`` sit in the channel between the rows. In a tile, chain k has its
pins at the middle of quarter k of the west edge, counting from 0 at the
south.

The shift protocol is plain:

- ``scan_en`` is held at 1 for the whole shift and at 0 in functional
  operation. It also drives the test enable of every clock gate, so the
  gated registers shift with the others.
- Both clocks run at 10 ns with their rising edges together. Scan inputs may
  change up to 2.0 ns after a rising edge, and scan outputs leave 2.0 ns to
  the tester.
- ``scan_en`` is timed in shift mode only, as an input 2.0 ns after the
  clock. Capture and every change of ``scan_en`` are therefore timed at the
  shift period, and none at 680 ps.

The ASAP7 scan flop has only an inverted output, and the chains are
stitched from ``QN`` to ``SI`` with no other inversion. Every flop therefore
inverts what it passes on. A value shifted in reaches flop k of a chain
inverted k - 1 times, and a chain with an odd number of flops (every tile
chain) delivers its input inverted.

``make tile-scan`` and ``make top-scan`` run the shift simulation on the
routed netlist of each level. It checks the following:

- It reads each chain's length from the stitching report and traces the
  chain in the netlist from ``scan_out`` back to ``scan_in``, counting the
  scan flops and inversions. A cell other than a scan flop, buffer or
  inverter on the chain, or a net with no driver, fails.
- It then shifts a random 256-bit pattern through every chain at once, at
  zero delay with the kit's cell models, from an unknown start state, with
  ``scan_en`` at 1 and both clocks on one 10 ns clock. Inputs change and
  outputs are compared at the falling edge.
- A chain passes when every bit of the pattern leaves it after exactly its
  length, with its traced sense. A chain without a pass, or a simulator
  error, fails the run.

It does not check timing, capture, the switching of ``scan_en`` or the order
of flops in a chain, and it runs the low and super-low threshold cells as
the regular-threshold models of the same function.

Monitor keep-out
----------------

Every tile leaves a 12 x 12 um keep-out for the thermal and process monitor
that the power manager reads. It is centred at 40% of the tile's width and
55% of its height, at (36.768, 23.403) to (48.768, 35.403) um from the
tile's origin. That puts it over the multiplier, whose columns draw most of
the tile's current, so the monitor reads the tile where it runs hottest. The
multiplier pieces, their pipeline clock buffers and a denser M5 and M6 mesh
are placed around it.

.. list-table::
   :header-rows: 1

   * - tiles
     - keep-out in the top, x (um)
     - y, north row (um)
     - y, south row (um)
   * - 0 and 1
     - 47.568 to 59.568
     - 96.843 to 108.843
     - 34.203 to 46.203
   * - 2 and 3
     - 162.912 to 174.912
     - 96.843 to 108.843
     - 34.203 to 46.203
   * - 4 and 5
     - 278.256 to 290.256
     - 96.843 to 108.843
     - 34.203 to 46.203
   * - 6 and 7
     - 393.600 to 405.600
     - 96.843 to 108.843
     - 34.203 to 46.203

The keep-out blocks standard cells and routing on M1 to M4. The rows stop
0.2 um short of it, so the M1 and M2 rails end there, and M5 straps on both
flanks join the cut rails to the mesh. The tile's M5 and M6 straps and its
M6 signal wires pass over the keep-out, and the top's M7 passes over the
whole tile. The monitor itself is not part of this block, and the keep-out
is empty in every view. Note that the tile's LEF obstructs M1 to M6 over the
whole tile, so the keep-out shows in the GDS and not in the LEF.

Hand-off views
--------------

``make tile-handoff`` writes the tile's views to ``build/handoff/vxu_tile/``
and ``make top-handoff`` the top's to ``build/handoff/vxu_top/``.
``make handoff`` builds both. Every file is named after its level (``NAME``
is ``vxu_tile`` or ``vxu_top``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - the layout, merged with the cell layouts
   * - ``NAME.lef``
     - the abstract: outline, pins and obstructions
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - the timing model at each corner
   * - ``NAME.v``
     - the netlist without physical cells
   * - ``NAME_physical.v``
     - the netlist with the fill, tap and decap cells
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - the extracted parasitics at each corner
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the constraints of each mode

To read them:

- Each Liberty view is written with one corner loaded, because a view
  written with several gets the slow clock-to-output at every corner. It is
  written from the routed layout with its parasitics and its clock tree, so
  its arcs count from the clock pin and include the insertion delay.
- The views are written without the ports' driving cells, so the parent
  applies its own drivers and no arc counts a driver twice.
- The LEF of the tile obstructs every layer that the tile uses, M1 to M6, so
  the parent routes over it on M7 and above. Its supply pins are the M6
  straps. The top's supply pins are its M9 straps, and its signal routing
  stops at M7.
- ``NAME.v`` serves timing and simulation, and ``NAME_physical.v`` the
  layout and supply checks. Flat timing reads the top's ``NAME.v`` with the
  tile's linked under the eight ``g_tile[t].u_tile`` instances, and each
  SPEF of the tile once for every instance, with that instance's path.
- The SDC files are the block's own constraints in each mode, with the port
  budgets above and the 20 ps clock-pin rule in the uncertainty.

Each target reads its views back in a timing session of the parent and fails
on a link error, a missing annotation or an unconstrained port. It also
reads the GDS back and fails unless the file has exactly one top cell, named
as the level's cell, every cell that it references is defined and not
empty, the top cell's bounding box equals the LEF's outline, and every port
of the netlist has a text label on a pin layer inside that port's pin shape
in the LEF. This checks the packaging of the view only. DRC and LVS are
made by sign-off. The release
run read every view back in all 18 sessions (both modes, SS, TT and FF, the
tile alone, the tile inside the top and the top alone). The slack of each
level and of the flat block in both modes, with the worst paths, stands in
the timing record of the release.

The respin of release 1.2 (``vxu_top_respin``) has the released top's
outline, ports, pins and pin order, which its sign-off holds frozen against
the released layout, so it takes the released top's place in the core
without change. Its views come from ``make respin-handoff`` into
``build/handoff/vxu_top_respin/`` under the same names and are read back in
the same sessions. Two things differ at its ports, both inside the budgets
above: its operand inputs enter through delay cells (HB4 for most bits), so
a bit's input pin capacitance is the delay cell's, and its issue-stage
registers sit about 20 ps ahead of its other registers. Its mean clock
arrival, from which its port budgets count, is 369.1 ps at SS and 224.3 ps
at FF (released top: 370.1 and 225.6 ps).

Spare cells
-----------

From release 1.6 the products hold spare cells for metal-only fixes: the
tile (``vxu_tile_spare``, cell ``vxu_tile``), and in release 1.7 the
eight-tile block (``vxu_top_port``, cell ``vxu_top``) and the derivative
(``vxu_top4_port``, cell ``vxu_top4``). Their views come from ``make
tile-spare-handoff``, ``make top-port-handoff`` and ``make
top4-port-handoff`` into ``build/handoff/LEVEL/``. The tops' own clusters are named
``spare_top_...``, and each tile inside them carries its own
``spare_tile_...`` clusters.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - spare area
     - farthest cell of the level's logic from a cluster
   * - ``vxu_tile_spare``
     - 35
     - 455
     - 50.5 um2
     - 13.77 um (limit 15)
   * - ``vxu_top_port``
     - 140
     - 1,820
     - 165.3 um2
     - 16.28 um (limit 20)
   * - ``vxu_top4_port``
     - 89
     - 1,157
     - 105.1 um2
     - 16.04 um (limit 20)

Every cluster holds:

.. list-table::
   :header-rows: 1

   * - kind
     - count
     - tile cell
     - top cell
   * - ``nand2``
     - 2
     - ``NAND2x1_ASAP7_75t_R``
     - ``NAND2xp33_ASAP7_75t_R``
   * - ``nor2``
     - 2
     - ``NOR2x1_ASAP7_75t_R``
     - ``NOR2xp33_ASAP7_75t_R``
   * - ``inv``
     - 2
     - ``INVx1_ASAP7_75t_R``
     - ``INVx1_ASAP7_75t_R``
   * - ``buf``
     - 2
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``
   * - ``aoi22``
     - 1
     - ``AOI22x1_ASAP7_75t_R``
     - ``AOI22xp5_ASAP7_75t_R``
   * - ``oai22``
     - 1
     - ``OAI22x1_ASAP7_75t_R``
     - ``OAI22xp5_ASAP7_75t_R``
   * - ``xor2``
     - 1
     - ``XOR2x2_ASAP7_75t_R``
     - ``XOR2xp5_ASAP7_75t_R``
   * - ``flop``
     - 1
     - ``SDFHx1_ASAP7_75t_R``
     - ``SDFHx1_ASAP7_75t_R``
   * - ``tie``
     - 1
     - ``TIELOx1_ASAP7_75t_R``
     - ``TIELOx1_ASAP7_75t_R``

Names follow ``spare_<level>_c<NN>_<kind>_<i>``, with level ``tile`` or
``top``, so ``spare_tile_c07_nand2_1`` is the second NAND of the tile's
cluster 7. The tie net of a cluster is ``spare_<level>_c<NN>_tie``, and it
holds every input of the cluster, the flop's ``D``, ``SE``, ``SI`` and
``CLK`` included. Every output is open. The spares are fixed and
``dont_touch``, on no scan chain and on no clock tree. The flow's report
``3_spare_cells.txt`` of each level gives every cluster's site, and these
maps show them in red over the level's cells:

The check also gives the worst distance to the nearest spare of each kind:
within 14.31 um in the tile, 18.01 um in the eight-tile block and 16.25 um
in the derivative (release 1.7 run). The clusters that the tops site in a
fence region (the east band and the issue control region) join its group,
so every cluster stands at its site, within a box of at most 4.4 x 1.6 um
from cell edge to cell edge.

.. image:: images/spare/vxu_tile_spare.png

.. image:: images/spare/vxu_top_port.png

.. image:: images/spare/vxu_top4_port.png

Using them on metal only
~~~~~~~~~~~~~~~~~~~~~~~~

A fix is made with the metal-only ECO stage (``eco/metal_eco.mk``) on a
copy of the routed level, from a list of edits. The stage reconnects pins,
fails if any cell was added, removed, moved or resized, reroutes only the
touched nets and writes the patched database, DEF, GDS and netlist. The
rules for the edits:

- A spare input is lifted off its tie net and joined to the function's
  net. Unused inputs of a used spare stay tied.
- A cell taken out of use stays where it is. Its functional inputs go to
  the cluster's tie net and its output is left open. A register taken out
  of use keeps its scan and clock connections, or its chain is cut.
- A spare flop takes the clock leaf of its register's domain, gate and
  branch (``core_clk`` or ``axi_clk``, gated or free, the early operand
  branch or not), not the nearest leaf. Its ``SE`` joins the scan enable
  net, and ``SI`` and ``QN`` join the nearest chain of its domain, whose
  length and polarity then change for the scan shift.
- Sign-off of the patched level runs with the level's own configuration
  and ``[frozen]`` keeping ``base_layers`` against the level's final DEF,
  so that any change below the first metal fails.

A fix inside the tile changes the tile's views. The tile's views are then
written again from the patched database, both tops' GDS are merged again
with the patched tile, and the tops' sign-off, flat timing and the GDS
tile comparison run on the patched tile. This release makes no real ECO,
so that path is not built yet.

The four-tile derivative
------------------------

Release 1.3 adds ``vxu_top4``, the block at ``TILES = 4`` for a core that
needs half the throughput. It is the release 1.1 RTL with four tiles in one
row, in its own outline of 484.272 x 75.6 um (36,611 um2). From release 1.5
its module and cell name are ``vxu_top4``: the netlist module, the LEF
macro, the Liberty library and cell, the GDS top cell, the SPEF design and
the SDC's design all carry it, so one library can hold the eight-tile and
the four-tile block side by side. The tile keeps its name ``vxu_tile``. From
release 1.7 the derivative carries the register port of that release, as
the eight-tile block does, and its views come from ``make
top4-port-handoff`` into ``build/handoff/vxu_top4_port/``. Release 1.5's
views come from ``make top4-handoff`` into ``build/handoff/vxu_top4/``,
under the names of the table above with ``NAME`` = ``vxu_top4``, and are
read back in the same sessions as the other tops', with four
``g_tile[t].u_tile`` instances.

Ports
~~~~~

The ports are the eight-tile block's, with two differences:

- ``scan_in`` and ``scan_out`` are 22 bits wide: bits 0 to 15 are the tiles'
  chains, four a tile in tile order (``4t`` to ``4t + 3``, as in the table
  of Test), bits 16 to 20 the top's core chains of 873 flops each, and bit
  21 the register domain's chain of 119 flops on ``axi_clk`` (stitching of
  the release 1.3 layout).
- ``ID`` reads ``0x5658_0140`` (four tiles).

The port budgets, drivers and loads are those of the table in Port budgets.
They count from the mean clock arrival at the block's registers, which on
the release 1.3 layout is 342.6 ps at SS and 208.4 ps at FF for
``core_clk`` and 346.0 and 203.2 ps for ``axi_clk`` (sign-off of the
release run). Its operand inputs enter through delay cells, as in the
respin, and its issue-stage registers sit about 20 ps ahead of the others.

Pin map
~~~~~~~

Tile ``t`` (``g_tile[t]``, t = 0 to 3) has its origin at x = 10.8 +
115.344 t um, y = 10.8 um, and takes slices 2t and 2t + 1, one a pass.
Its pins are placed over it, at the eight-tile block's x positions for
those two slices:

.. list-table::
   :header-rows: 1

   * - pins
     - edge, layer
     - order
   * - ``iss_src_a``, ``iss_src_b`` of slices 2t and 2t + 1 (512 pins)
     - north, M5, spread evenly over tile t's width (x = 10.8 + 115.344 t
       to 117.72 + 115.344 t um, a pitch of 0.209 um)
     - from the west, for each bit 0 to 127 of the slice: ``a`` and ``b``
       of slice 2t, then ``a`` and ``b`` of slice 2t + 1
   * - ``res_data`` and ``res_par`` of slices 2t and 2t + 1 (288 pins)
     - south, M5, spread evenly over tile t's width
     - from the west, for each byte lane 0 to 15: its eight bits, each bit
       of slice 2t then of slice 2t + 1, then the lane's parity bit of both
       slices
   * - ``rst_n``, ``iss_valid``, ``iss_width[0:2]``, ``clk``,
       ``iss_op[0:4]``
     - north, M5, in the channel between tiles 1 and 2
     - in that order from the west
   * - ``res_valid``, ``res_chk_valid``, ``res_chk_err``
     - south, M5, in the same channel
     - in that order from the west
   * - ``err_irq``, ``s_axi_aresetn`` and the write channels
     - east, M4, from 4 um above the south corner to the middle less 0.5 um
     - ``err_irq``, ``s_axi_aresetn``, AW, W, B
   * - ``s_axi_aclk``
     - east, M4, at the middle of the edge
     -
   * - the read channels
     - east, M4, from the middle plus 0.5 um to 4 um below the north corner
     - AR, R
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - west, M4, along the tiles' height
     - the tiles' chains (in, out of each) from the south, then
       ``scan_en``, then the top's chains

The supply is the eight-tile block's grid and bumps on the smaller die: two
rows of bumps, at y = 12.8 and 62.8 um, and ten columns from x = 17.136 um
on the 50 um grid, VDD and VSS alternating in both directions, with the top
straps on M8 and M9 and the block's signals at M7 and below.

Issue rule for the scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each operation takes two passes through the tiles, so the derivative
accepts one issue every other cycle. The rules are those of the interface
specification, section Scheduling rules, at fewer than eight tiles:

- Issue at most every other cycle. An issue in the cycle after an accepted
  issue is dropped and logged as ``DROPPED``. The rule counts from accepted
  issues only.
- An add-class operation issued 2 or 3 cycles after an accepted long
  operation (multiply or sum-across) is dropped and logged as
  ``COLLISION``. Issue it 4 or more cycles after, or before the long one.
- Results come 5 cycles after the issue for add-class operations and 7 for
  multiply and sum-across (one more than the eight-tile block), with the
  check flag a cycle later. A scheduler that issues every other cycle and
  keeps add-class operations out of the two cycles behind a long operation
  gets 500 results per 1,000 cycles.

A scheduler written for the eight-tile block breaks the first rule on every
back-to-back issue, and the block drops the second issue: the core must
read ``ID`` (tile count in bits 7:4) or be built for four tiles.
