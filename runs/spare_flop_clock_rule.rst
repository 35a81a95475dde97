Spare-flop clock rule
=====================

A spare flop's clock pin sits on its cluster's tie-low net, so the timing
tools list it among the unclocked register pins. Until this change the
landing flow check, the timing read-back of the hand-off and flat timing each
took any register whose clock pin a tie cell holds as a spare. A design
register that lost its clock to a tie cell but still drives its output net
would then have been taken as a spare as well. From commit ``c7687fb`` the
three share one rule,
``scripts/tied_clock.tcl``: a register is a spare flop only when a tie cell
holds its clock pin and none of its outputs drives a net. Any other unclocked
register still fails each check.

Probe of the landing flow check
-------------------------------

``make tied-clock-probe`` writes three copies of the spare tile's final DEF
(``scripts/spare_probe.tcl``) and runs the landing flow check on each with an
empty list of flow reports, so that only its ``constrained`` item is read.
Run on the final DEF of the release 1.6 sign-off run (commit ``ded8a2c``):

.. code-block:: text

   unchanged:         PASS constrained  check_setup on constraints/vxu_tile_flow.sdc, 35 clock pins of spare flops held by a tie cell
   clock_floating:    FAIL constrained  check_setup on constraints/vxu_tile_flow.sdc, 34 clock pins of spare flops held by a tie cell
   design_clock_tied: FAIL constrained  check_setup on constraints/vxu_tile_flow.sdc, 35 clock pins of spare flops held by a tie cell

``clock_floating`` leaves ``spare_tile_c00_flop_0/CLK`` open.
``design_clock_tied`` moves the clock pin of the design register
``t0_a[0]$_DFF_P_`` onto ``spare_tile_c00_tie``: the new rule counts 35 spare
clock pins, not 36, and fails on the register. The rule before this change,
run once on the same copy, counted 36 and still failed the item, on
the four endpoints (``D``, ``SE``, ``SI`` and one more) that the lost clock
leaves unconstrained; the new rule fails on the clock pin itself.

Read-back and flat timing on the release build
----------------------------------------------

The hand-off read-back of the three spare levels and flat timing of both
spare tops ran again with the new rule on a copy of the release 1.6 build
(commit ``ded8a2c``'s products, the scripts of this change;
``make tile-spare-handoff top-spare-handoff top4-spare-handoff
top-spare-flat-timing top4-spare-flat-timing``, 29 minutes). Every session
passed, the summaries of slack were byte for byte those of the release run,
and each session took exactly the level's spare flops as spares:

.. list-table::
   :header-rows: 1

   * - check
     - sessions
     - spare clock pins taken
   * - read-back, spare tile alone and inside the eight-tile top
     - 12 passed
     - 35
   * - read-back, eight-tile spare top
     - 6 passed
     - 133
   * - read-back, four-tile spare derivative
     - 6 passed
     - 89
   * - flat timing, eight-tile spare top
     - 4 passed (func SS setup +11.1 ps, FF hold +4.8 ps)
     - 413 (133 and 8 x 35)
   * - flat timing, four-tile spare derivative
     - 4 passed (func SS setup +11.2 ps, FF hold +0.2 ps)
     - 229 (89 and 4 x 35)

Not done: the read-back and flat timing parse the timing tool's findings in
their own copies of the same loop, and were not run on bad copies; the probe
shows the shared rule failing through the landing flow check only. The fault
sampling keeps its own rule (a flop off every clock with no output net), which
was not probed.
