Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown on a concrete case,
and the plan and the interface were changed before the RTL was written. A
second reading of the plan against the requirements gave findings S1 to S3.
No finding eased a requirement.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A one-shot injection is done and then the register reset alone is
       pulsed. The register-side toggle returns to 0 while the core copy
       stays 1, so a second injection fires that nobody asked for. A core
       reset alone fakes an event the other way.
     - serious
     - Both ends of every toggle pair are cleared when either domain is
       reset.
     - bench: each reset alone right after a one-shot injection and right
       after an error event
   * - R2
     - Under the power virus, with counters and status in the register
       domain, a toggle per event flips twice per register cycle and counts
       nothing, and errors from two tiles in consecutive cycles cancel.
     - serious
     - Counters, sticky status and the first-error log are kept in the core
       domain and read over the timed path, with a snapshot for the 48-bit
       counter. Only configuration, clears and injection requests cross.
     - bench: operation count after the workload equals the issues;
       simultaneous and back-to-back errors
   * - R3
     - With four tiles, a multiply in cycle 0 and an add in cycle 3: the
       add's first pass collides at the result stage, its second pass comes
       out alone and the result stage raises ``res_valid`` on mixed slices
       with no error.
     - serious
     - In two-pass mode distances 2 and 3 collide. The younger issue is
       dropped at the issue stage, before any tile sees it, and logged. The
       dropped-issue rule counts from accepted issues.
     - two-pass run with ``TILES = 4``: collisions at distances 2 and 3
   * - R4
     - An issue in the first cycle after ``rst_n`` rises finds the issue
       stage or T0 still in its registered reset and vanishes with no error.
     - serious
     - Each stage's valid bits are cleared by the reset delayed by exactly
       that stage's distance from the port.
     - bench: issue in the first cycle after each reset
   * - R5
     - In shift mode with ``scan_en`` held at 1, an ASAP7 clock gate whose
       test enable is held at 1 passes no edge in the timer, so the gated
       multiplier registers are untimed and their scan paths get no hold
       repair.
     - serious
     - ``func`` holds ``scan_en`` at 0. ``shift`` and the flow's own
       constraints leave it free as a constrained input.
     - sign-off timing in ``shift`` at FF; scan shift simulation
   * - R6
     - An unsigned byte compare of 200 and 100 with a faulty carry out gives
       0x00, and a max with a flipped select gives 100. Both match their
       predictions, so a wrong decision is never caught.
     - serious
     - For compare, min and max the checker reads a shadow of the adder's
       raw difference and checks it by the subtract rule, and the decision
       is taken from that checked carry out.
     - bench: ``DIFF`` injection into compares and selects; fault sampling
   * - R7
     - A 128-bit add needs 32 nibble residues reduced to one, an end-around
       add, the compare and the width select in one cycle: about 746 ps in
       SLVT from TR to TC, against 660 ps.
     - serious
     - The check is split: a carry-save tree from TR to TC, then the final
       add, compare and OR from TC to the check register in the top.
     - placed timing at SS
   * - R8
     - A 128-bit max adds clock-to-Q, inversion, prefix tree, select fan-out,
       the min/max AO22, the result mux and the injection XOR: about 670 ps
       in SLVT and 830 ps in LVT, before the wire from T0 to TR.
     - serious
     - Adder strip directly under T0 with TR under it, long results merged
       before TR, injection XOR after TR, SLVT on the min/max path.
     - placed timing at SS
   * - R9
     - With only the issue and result stages delayed to the tile insertion
       delay (about 200 ps), the top's other core registers pull the mean,
       and the port registers sit about 36 ps off it, outside the 5% window.
     - serious
     - Every core-domain register of the top shares one latency target.
     - sign-off clocks check at the top; flat timing
   * - R10
     - The unit estimates add up to 32,500 cells, and 32,500 plus 15% is
       37,375, not 34,000, so tile and die sizes came from two budgets.
     - minor
     - One tile budget with scan and clock tree included, and every size
       derived from the first synthesis.
     - first synthesis count
   * - R11
     - Parity injection flips the result before the parity generator, so
       the parity check in the result stage never fires.
     - minor
     - A separate injection target flips one parity bit after the tile's
       parity generator.
     - bench: parity injection
   * - R12
     - ``err_irq`` was a register-domain level timed as a core output.
     - minor
     - ``err_irq`` comes from a core-domain register and is timed on
       ``core_clk`` with the results' budget.
     - sign-off sdc check
   * - R13
     - With four tiles and slices ``t`` and ``t + 4`` on tile ``t``, bits 512 to
       767 sit beside bits 0 to 255 on the north edge, or 1,024 wires run
       120 um sideways in one cycle.
     - minor
     - Slices go to tiles in contiguous groups in bit order.
     - two-pass run with ``TILES = 4``
   * - S1
     - Unsigned byte max of 0x35 and 0x12: the shadow difference 0x23 with
       carry 1 passes the subtract rule. A stuck-at 0 on bit 0 of the select
       mux gives 0x34, parity is generated from it, and the flag stays
       clean. Compare masks are 0 mod 15 either way, and a fault injected on
       the result of these operations is missed too.
     - serious
     - The checker also checks the result: a compare element against the
       mask recomputed from the shadow, and a min or max element's residue
       against the residue of the operand that the shadow selects.
     - bench: ``ADD`` injection into compare, min and max, including this
       case
   * - S2
     - With ``rst_n`` low and ``s_axi_aresetn`` high, a write that sets the
       check enables or arms an injection is accepted and answered OKAY but
       has no effect. It was also unclear whether a core reset clears the
       enables.
     - serious
     - AXI ready outputs are low while either domain is in reset. A core
       reset clears only the toggle pairs, and ``CTRL`` stays in the register
       domain.
     - bench: AXI write during a core-only reset; ``CTRL`` across a core
       reset
   * - S3
     - If ``s_axi_aclk`` reaches the block 25 ps after ``clk``, a short
       core-to-register path repaired to 0 ps of hold slack has -17 ps in
       silicon, and block sign-off does not see it.
     - serious
     - The interface allows 20 ps between the two clock pins in either
       direction, and the constraints add it to the uncertainty of every
       path between the clocks.
     - sign-off timing of inter-clock paths in both modes

Clock structure review
----------------------

The clock structure of the top was changed after the first routed runs: the
tree is bounded to 10 ps, its wires are estimated with the extraction rules,
a delay stage ahead of every tile's clock pin puts the tiles' registers on
the top's mean, hold at the issue inputs is repaired with delay cells, and
a soft blockage keeps the middle channel clear. With it came the tile's grid
and clock-buffer moves from its power map. A reviewer who had only the
requirements and the plan worked cases through the changed plan. The
figures in the last column are from the whole sign-off runs of the layout of
commit ``98805d9`` and the flat timing made from them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The delay stage is only right if the tree builder never sees it. On
       the tap-to-pin path during the build, the builder would pad the top's
       registers by the stage as well. Repair could also resize or remove it.
     - medium
     - The stage is added after the tree is built, measured on the same
       estimates, and the constraints are read again. It stays ``BUFx12f``
       through every repair in the routed netlist. No change.
     - flat balance check at SS and FF: top's mean 1.3 ps and 4.1 ps
       ahead of the flat mean
   * - C2
     - The 10 ps bound, a residual of half a stage and the 15 ps between a
       tile's mean and its longest clock path add up to more than the 34 ps
       window of port registers for a stage over 18 ps.
     - medium
     - None needed on this layout. The window is checked per register on
       the extracted flat block.
     - flat balance check: worst port register 10.7 ps from the flat mean
       at SS, 15.2 ps at FF
   * - C3
     - S to T0 and TR to R use the whole 660 ps between the levels' shares
       and leave nothing for derate on the split clock branches or for an
       offset between the levels' means.
     - high
     - The plan now says that the shares carry their own level's derates
       only and that flat timing of the routed block judges the rest.
     - flat setup into the tiles +51.7 ps, out of the tiles +45.5 ps at SS
   * - C4
     - The balance is made at SS. The tiles' trees and the top's tree scale
       differently to FF, so TR to R hold and the port windows move there.
     - medium
     - None needed on this layout. The balance is checked at both corners.
     - flat balance check at FF: tiles' means 0.3 ps before to 3.7 ps after
       the flat mean; flat hold +8.1 ps at FF
   * - C5
     - The two clocks enter on separate pins, so paths between them carry
       the full derate of both trees (35 ps at SS) on top of the 20 ps pin
       skew, also on short paths in the east band.
     - medium
     - Found in the runs as well: hold repair with delay cells took up to
       313 ps of setup at SS on these paths. The tree and global-route
       steps now estimate wires with the same rules, and the budgets state
       the derate.
     - top sign-off: setup +24.7 ps, hold +8.1 ps, every path between the
       clocks timed with derates
   * - C6
     - A new tile layout changes the tiles' latency and silently breaks the
       balance.
     - medium
     - The top's tree step reads the tiles' mean latency from the current
       views, which are inputs of that step, so a new tile rebuilds the top's
       tree and recounts the stages.
     - flat balance check fails over the window (seen on a tile SPEF with
       20 times the clock capacitance)
   * - C7
     - The power map that places the tile's clock buffers is not taken again
       after the moves, so several buffers can make a cooler bin hot.
     - medium
     - Not changed. The moves are judged by the tile's sign-off IR drop on
       the real virus activity.
     - tile sign-off: 0.28% drop at the virus power
   * - C8
     - The map caps every propagated rate at 0.5 a cycle, below what
       selects and enables do under the virus, so the mesh is sized on a
       map other than the one sign-off judges.
     - medium
     - Not changed. The cap was chosen because the capped map matched the
       sign-off power map best (correlation 0.81, against 0.33 without it);
       the map is an estimate.
     - tile sign-off IR drop
   * - C9
     - The extra M5 pairs of hot columns run through the keep-out, which
       already crowded routing.
     - low
     - None needed. The keep-out blocks cells and M1 to M4 only, and the
       monitor is fed from M5.
     - tile global route without overflow, router DRC 0
   * - C10
     - A don't-use pattern on xp cells also bars the HB delay cells.
     - low
     - The pattern names the weak xp logic cells and leaves HB free.
     - top netlist holds HB cells
   * - C11
     - The issue-input budget omits the derate against the reference
       register, the delay of hold cells at SS and the clock gates' lead.
     - medium
     - The plan now states the 35 ps of derate. Setup is repaired with a
       15 ps margin.
     - top sign-off setup +24.7 ps; flat setup +10.1 ps at SS
   * - C12
     - The operand gates of columns 0 and 1 stand at the end of their
       registers nearest the issue pins, away from their own lane, so S to T0
       skew differs by column.
     - low to medium
     - Not changed, and not measured per column.
     - flat setup into the tiles +51.7 ps (worst of all columns)
   * - C13
     - Skew between the lanes is not bounded, and cross-column paths and the
       top's scan chains part above the taps.
     - low to medium
     - None needed. The 10 ps bound covers every sink below the taps, and
       shift hold is repaired.
     - top's registers 362.0 to 381.4 ps at SS; shift hold +21.2 ps at SS,
       +8.1 ps at FF
   * - C14
     - No level owns hold from S to T0 in the north row, where S sits right
       above T0.
     - medium
     - None needed. The tile's views carry the hold checks of its inputs, so
       the top's repair mends them.
     - flat hold into the tiles +17.5 ps at FF

The reviewer also listed assumptions that the plan left unstated. The plan
now says which registers the mean covers (the top's alone in its own
sign-off, every register of the block in flat timing), that the port budgets
count from a reference register, and when the delay stage is added.
Whether the tiles' view arcs already carry the tile's derates, so that the
top's own timing derates them twice, was not checked. Flat timing reads the
tiles as netlists and derates once.

The register port ECO
---------------------

The plan's section on the register port ECO, with the interface's new edges,
was reviewed by one reviewer who had only the requirements, the plan and the
interface. Findings E1 to E7 were worked out edge by edge. The reviewer found
the fall and rise edges, the 340 ps and 140 ps budgets, the toggle pairs, a
write held across a core reset and the overlapping resets sound.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A read of ``OPS_LO`` presented in the cycle before edge a is refused
       at the port, but the slave's own handshake ignores the register reset
       gate, and the ``OPS_HI`` copy could be loaded by it.
     - medium
     - None needed in the RTL. The copy has a register reset, so it is
       cleared at edge a whatever the handshake does. The plan lists it with
       the registers that a register reset clears, and the interface states
       that ``OPS_HI`` takes its reset value at edge a.
     - bench: reads of ``OPS_HI`` after a register reset
   * - E2
     - A response waits with ``bready`` high in the cycle before edge a. At
       edge a ``bvalid`` and ``bready`` are both high, so a response
       handshake happens, against "no handshake happens at edge a".
     - medium
     - The interface is narrowed to address and data handshakes, and states
       that a waiting response completes at edge a when its ready is high
       and is dropped otherwise. ``bvalid`` and ``rvalid`` stay registers,
       because gating them adds two pin-to-pin passes for a case in which the
       master is in reset too.
     - bench: a waiting response at each register reset edge
   * - E3
     - The row for write channels presented while the ready outputs are low
       promises that a held channel completes after the reset, but a
       register reset clears the held flags.
     - medium
     - The row now holds for a core reset only, and the register reset's
       rules say that a held channel is dropped at edge a. Release 1.0 does
       the same.
     - bench: a write with one channel accepted at each reset
   * - E4
     - The section named no bench change, so the released bench would check
       the old edges, or the new ones would go untested.
     - medium
     - The ECO carries a bench patch beside its RTL patch. The patched bench
       expects edge f and no address or data handshake at edge a, and the
       released bench keeps release 1.0's edges.
     - the ECO's bench runs in its sign-off
   * - E5
     - The budgets left out the 20 ps of clock-pin skew on paths between the
       clocks (-240 ps should be -260 ps, 60 ps should be 40 ps), and argued
       the second case from tree latency, which the port budgets already
       count from.
     - low
     - The arithmetic and the reasoning are corrected. The conclusion, that
       edge f is the earliest edge, stands.
     - plan, section The register port ECO
   * - E6
     - The stage repairs the ready register, while the targets allowed no
       released cell to be resized or moved.
     - low
     - The targets allow the three port buffers to be sized up and moved,
       which the pass from ``s_axi_aresetn`` needs. The ready register is
       free for repair and was not changed.
     - ECO sign-off: frozen and goals
   * - E7
     - A register reset that covers edge f of a core reset refuses the
       handshake that the core reset's rule accepts. A second core reset
       that starts at q + 1 keeps the ready outputs low, against the rise
       edge stated.
     - low
     - The interface now accepts the handshake at f only where the ready
       output was high in cycle f - 1, and gives the rise as the first
       register edge e with ``rst_n`` high in cycles e - 2 and e - 1.
     - bench: both resets in each order

The respin's clock and repair plan
----------------------------------

The plan's section on the respin's clock and repair plan was reviewed by one
reviewer who had no part in it, with the requirements, the plan, the released
top's sign-off run and a respin layout built to the plan (the issue stage
20 ps early, delay cells at the operand inputs), timed on the flow's own
parasitics. Findings P1 to P5 were worked out on concrete paths.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The hold table charged 5% on each side of a 225.6 ps tree (22.6 ps).
       The timer's early and late arrivals also differ by their slews: in
       the released top at FF the reference register arrives 15.0 ps before
       its mean latency and a capture register 15.4 ps after its own, so
       30.4 ps. Each bit needs 33 to 49 ps, not 25 to 41.
     - medium
     - The table takes the term from the timer, and the need is derived
       again. It explains why a single HB4 at the port did not cover most
       bits without the early branch.
     - plan, section The respin's clock and repair plan; run record of the
       respin
   * - P2
     - 53 operand bits ended under the 8 ps hold margin after detailed
       routing (worst ``iss_src_a[394]``, 4.97 ps at FF), with over 170 ps
       of setup slack, although the sizing behind global routing left none
       under it.
     - medium
     - The delay cells behind global routing aim 4 ps over the margin in
       place of 2.
     - sign-off hold slack of the respin
   * - P3
     - The plan said that the reference register becomes the latest S
       register. At SS the timer picks an issue control register at the
       mean, with every S register 3 to 15 ps before it, and at FF an S
       register at the mean, with 208 S registers up to 2.3 ps after it.
     - low
     - The text gives the measured offsets.
     - plan
   * - P4
     - The 277 ps quoted for the issue stage to the farthest tile was one
       bit. The tightest operand path to a tile had 88.3 ps at SS in the
       released top, and the control copies, which are not on the early
       branch, had 59.2 ps.
     - low
     - The plan quotes both and says that the control copies gain nothing.
     - sign-off setup slack of the respin
   * - P5
     - The placed-cell target was derived as the released top less its hold
       buffers plus 2,900, which is 23,054 and over the 23,000 target.
     - low
     - The derivation is corrected: the cell target leaves room for 2,846
       hold cells and binds slightly first. The targets stand as set.
     - respin sign-off goals and the hold-cell check

The reviewer found no fault in these cases, on the layout built to the
plan: hold at FF on the shortest operand path (positive, worst 4.97 ps
before P2's fix), setup from the issue stage to the tiles at SS (worst
104.1 ps) and its hold side at FF (worst 32.5 ps), the top's own window
(-14.2 to +15.5 ps around the mean at SS, -14.9 to +13.2 ps at FF), the flat
window from the tiles' views (issue stage 8.7 to 20.7 ps before the flat
mean at SS, everything inside 34 ps), shift mode at FF across the early and
the other registers in one chain (worst 10.9 ps), the crossings between the
clocks (worst hold 11.2 ps, worst setup 55.6 ps), and the claim that listing
the issue stage under ``[[timing.offset]]`` would not help. The typical
corner, shift mode at SS, power and IR drop were not part of the review.

The four-tile derivative
------------------------

The plan's section on the four-tile derivative was reviewed by one reviewer
who had no part in it, with the requirements, the plan, the patched RTL at
four tiles, its trial synthesis, the respin's sign-off run and two trial
layouts built to the plan (the first exactly as planned, the second with
SLVT gates on the operand stage), timed on the flow's own parasitics, with
IR drop from a copy of the sign-off's grid analysis. Findings D1 to D6 were
worked out on concrete paths.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - At four tiles the operand stage's gate enable is ``iss_valid &
       ~track_valid[0]``, so an AND2 (24.3 ps) sits on the port path, and
       the gates' clock leads the reference register by 214.4 ps (202.5 in
       the respin). ``iss_valid`` to ``u_issue.g_slice[7].u_gate.u_icg/ENA``
       missed by 12.7 ps in the flow on the first layout, and repair gave
       up. The budget table had no row for it.
     - high
     - The gates take the SLVT cell (enable setup about 23 ps shorter); the
       path is in the budget table. An RTL change was not needed.
     - flow setup after global route; sign-off setup at SS
   * - D2
     - The select path from ``column_second[0]`` to tile 0's operand pins
       takes 370 to 379 ps in the top, through six buffers and the
       multiplexer, against the 300 ps of the budget. It meets (+91 to +107
       ps) only because the tile's own path from the pin to T0 is short.
     - medium
     - The budget is restated as about 380 ps in the top and 260 ps in the
       tile; the top's sign-off on the tile's view and flat timing judge
       it. No register is added.
     - flat timing into the tiles at SS
   * - D3
     - The tiles' registers sat 41.6 ps apart at SS (tile 2's pin behind an
       extra buffer of the tree builder on its lane), and the operand
       registers of slices 0 and 1 23 ps before those of slices 4 and 5.
       The earliest operand register came 31.7 ps before the flat mean and
       tile 2's port registers about 34.4 ps after it. Shift hold at FF was
       +1.63 ps on a scan link across lanes.
     - medium
     - Each tile hangs alone on its lane, the top's sinks on one tap and one
       tree, and each tile gets its own delay stages onto the top's mean.
       The first layout's sign-off and flat timing confirmed the fault (a
       port register of tile 2 35.1 ps from the flat mean, hold -0.7 ps at
       FF on five scan links), see the derivative's run record.
     - flat clock balance at SS and FF; sign-off hold at FF
   * - D4
     - The crossings' core ends lay only 0.9 and 3.0 ps after the mean of
       all core registers, not 9 ps, and at FF the register domain still ran
       8 ps ahead of them (``u_regs.clear_log`` to
       ``u_clear_cross.stage1[5]`` +8.2 ps). The ``OPS_HI`` copy is one
       gate deep, so the core-to-register direction has a short path too
       (11.8 ps of hold).
     - low
     - The plan states the measured offsets and that both directions need
       hold. The release reports the hold at FF in both directions. The
       layouts then missed by 0.5 ps at sign-off on the clear crossing
       (run D of the derivative's run record), so the flow adds 10 ps of
       hold between the clocks. Release 1.3 also repaired hold to 12 ps.
       Release 1.4 measured the cause: the global routes' estimate reads
       the crossings from the register domain up to 10.8 ps above sign-off
       after repair, and the port budgets' reference register and the
       estimate of the clock nets made the other short ends read up to
       8.8 ps above. The port budgets now follow each check's corner, the
       10 ps between the clocks stays for the crossings, and hold is
       repaired to 8 ps again (the plan, section Hold repair margin; the
       run record, section Flow against sign-off).
     - sign-off hold at FF between the clocks
   * - D5
     - The plan said that the core's instance needs no edit, but
       ``scan_in`` and ``scan_out`` shrink from 38 to 22 bits and ``ID``
       reads ``0x5658_0140``.
     - low
     - Stated in the plan and the integration notes.
     - hand-off views read back
   * - D6
     - Wrong figures: 256 multiplexers per tile, not 512 per pair of
       slices; 10,166 cells in the release 1.1 top, not 10,170; and the die's
       corners lie 65.1 um from the nearest bump of a net, not within 36 um.
     - low
     - Corrected. The bump distance does not change the IR estimate.
     - plan; sign-off IR

The reviewer found no fault in these cases: setup at SS from the operand
stage to the tiles on either pass (at least +214.7 ps) and its hold at FF
(at least +32.1 ps); operand input hold at FF on the first layout (every
bit at or over 8 ps); the two passes at the result stage (tile to hold
register setup +217 ps and hold +8.7 ps, tile to R setup +277 ps and hold
+20 ps, hold register to R hold +13.2 ps without a hold cell, latency 5 and
7 cycles, 500 results per 1,000 cycles); IR drop (top 1.21% VDD and 1.23%
VSS, end tiles no worse than inner ones, 3.6 mV under the east band); pin
pitch (0.209 um on the north edge, 0.617 and 0.724 um on the east edge);
global routing without overflow; crossing setup at SS (+63 ps or more both
ways); shift hold at FF from the operand registers to the others in one
chain (+11.1 ps); and the outline (484.272 x 75.6 um = 36,611 um2). The
reviewer did not cover sign-off extraction, the typical corner, flat timing
with the tiles' netlists, power from the virus's own activity, DRC, LVS,
equivalence or the bench.

Spare cells and the metal-only ECO
----------------------------------

The plan's section on spare cells and the metal-only ECO was reviewed by
one reviewer who had no part in it, with the requirements and the plan
only. Findings S1 to S11 were worked out on concrete cases. S12 to S15
came from the first builds of the spare levels, and S16 to S20 are the
cases that the release asks its checks to catch.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A metal fix in ``vxu_tile_spare`` writes the tile's database, DEF,
       GDS and netlist only. Both tops would keep the unpatched tile's
       views and GDS, and the GDS tile comparison would still pass,
       because it compares against the tile level's own GDS.
     - high
     - The integration notes state that a tile ECO is followed by the
       tile's views (``make tile-spare-views`` on the patched database),
       the tops' GDS merge, their sign-off and flat timing, and the
       comparison against the patched tile. Not built in this release,
       because no real ECO is made.
     - not covered until the first real tile ECO
   * - S2
     - The trial keeps the function with a NAND and two inverters. It
       never uses the spare flop, never joins a clock leaf or a chain,
       carries no RTL patch and no tile edit into a top, and leaves out
       ``vxu_top4_spare``.
     - high
     - None in this release: the trial proves the stage's mechanics
       (reconnection, metal-only rerouting, the frozen base layers and
       equivalence). A flop, a clock leaf and a chain are the first real
       ECO's cases, and the integration notes give the rules for them.
     - metal-only ECO trial (both levels)
   * - S3
     - The cover was computed on the placement, and repair behind it put
       buffers on long wires where no cell stood: the first build of the
       eight-tile top had a buffer 23.08 um from the nearest cluster, and
       the derivative two at 22.49 and 20.09 um.
     - medium
     - In the tops the cover takes every row as well as the cells, sampled
       every 2 um, and holds every sample to a 16 um radius: 133 and 89
       clusters, worst 17.12 and 18.12 um.
     - spare-cell check, distance
   * - S4
     - A spare flop put to use sits off the chains, and the chain checks
       pass it, because spare flops are exempt by name.
     - medium
     - The integration notes require a used flop to join the nearest chain
       in metal (``SE`` to the scan enable, ``SI`` and ``QN`` into the
       chain) and the ECO's records to list the spares used, which then
       leave the exempt set.
     - the first real ECO's scan shift
   * - S5
     - The nearest leaf clock net to a cluster can be a gated clock, the
       register clock or the early operand branch, so a new register would
       load on the wrong edges.
     - medium
     - The integration notes state that the clock leaf is chosen by
       domain, gate and branch, not by distance.
     - the first real ECO's equivalence and timing
   * - S6
     - In the tops a cluster has two BUFx2, about 24 ps at FF, where the
       issue inputs' hold needs 33 to 49 ps over a plain buffer.
     - medium
     - None in this release: a hold fix there chains buffers of two
       clusters. The mix stays as the release asks.
     - not covered
   * - S7
     - A released scan register taken out of use with all its inputs tied
       and its output open cuts its chain.
     - medium
     - The stage's rule is that a cell taken out of use keeps its scan and
       clock connections, and only its functional inputs are tied. The
       trial retires a buffer and an AND gate only.
     - integration notes; scan shift after a real ECO
   * - S8
     - With the spares the tile's cells and taps take 69.2% of the core
       less the keep-out, against the 68% of the outline.
     - medium
     - The outline stays as released, as the release asks. The figure is
       reported with the spares in.
     - spare-cell check, utilization
   * - S9
     - The check measures the distance to a cluster's centre, not to the
       spare of the kind that a fix needs, and legalization spreads a
       cluster over a few um.
     - low
     - The check reports the worst distance to the nearest spare of each
       kind and the largest cluster box as figures. Those figures show the
       premise wrong at one cluster: ``spare_top_c78`` of the eight-tile top
       lies in two parts about 28 um apart, and one or two cells are 20.1 to
       23.3 um from the nearest spare of seven kinds (limit 20 um). The tile
       and the derivative keep every kind within their limits. The cause
       is the fence regions, which keep the spares out. A flow option that
       puts such clusters into the regions' groups was tried and left off
       at both tops (it cost the derivative hold cells and its correlation
       check, and the eight-tile trial a routable pick). The split cluster
       stays in this release, listed as open.
     - spare-cell check, figures by kind (run record "Spare distance by
       kind")
   * - S10
     - The plan's share for the derivative (about 2.4%) did not match the
       check's count (3.6% in the final layout).
     - low
     - The plan gives the check's figures.
     - spare-cell check
   * - S11
     - Spare cells serve no function of the RTL, and the plan did not say
       where the 1%, 15 um and 20 um figures come from.
     - low
     - They are the release's targets for an ECO-ready base, and the plan
       says so.
     - plan
   * - S12
     - The first eight-tile build on the spare tile failed at the clock
       tree: the respin's trunk holds each operand stage gate at the end
       of its registers with no check of its neighbours, and two gates
       and a tap cell overlapped.
     - high
     - The spare top legalizes the held trunk cells after the trunk and
       holds them again.
     - the flow's placement check
   * - S13
     - ``iss_valid`` to the operand stage gate of slice 1 missed setup by
       7.4 ps at SS in sign-off (RVT gates, as in the respin).
     - high
     - The gates take the SLVT cell, as in the derivative.
     - sign-off setup at SS
   * - S14
     - A tie cell and its net named alike made the netlist unreadable to
       sign-off (a cell and a wire of one name), and the parasitics of the
       tie nets went missing.
     - high
     - The tie cell is named ``..._tie_0``.
     - sign-off parasitics and netlist
   * - S15
     - The eight-tile spare top drew 155.76 mW under the virus against the
       respin's goal of 155.4 mW: its tree builder made about 450 clock nets
       on a synthesis of its own, and 390 with the logic legalized around
       the spares, against the respin's 270 (1.0 mW more clock power).
     - high
     - The spare top takes the ECO's netlist as the respin does, holds the
       logic while the spares are legalized into free stretches of row,
       and keeps the respin's one delay stage at every tile.
     - sign-off power goal
   * - S16
     - A cluster removed from a level.
     - medium
     - The spare-cell check compares the clusters with the placement record.
     - ``make spare-cells-probe`` (cluster removed)
   * - S17
     - A spare input left floating.
     - medium
     - The check requires every spare input on a net that only a tie cell
       drives.
     - ``make spare-cells-probe`` (input floating)
   * - S18
     - A spare flop stitched into a scan chain.
     - medium
     - The check requires the flop's ``SI``, ``SE`` and ``CLK`` tied and its
       ``QN`` open, and no spare net reaching an ``SI``.
     - ``make spare-cells-probe`` (scan chain)
   * - S19
     - A top whose GDS carries another tile than the one it was signed off
       with (the release 1.0 tile).
     - high
     - The tops' hand-off compares the tile cell inside the top's GDS with
       the spare tile's own GDS, layer by layer.
     - ``make gds-tile-probe``
   * - S20
     - A metal-only ECO that moves a cell.
     - high
     - The ECO's sign-off keeps the base layers frozen against the level's
       final DEF, and the stage itself refuses a moved, added, removed or
       resized cell.
     - ``make trial-moved-probe``
