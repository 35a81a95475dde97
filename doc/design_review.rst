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
