Four-tile derivative
====================

These runs build ``vxu_top4``, the block at ``TILES = 4`` in one row of four
tiles, from the trial synthesis of its patched copy (10,528 cells) to a
signed-off layout. Each run is a full build from the placed database, judged
at global route and, where noted, after detailed routing and by a whole
sign-off run. Floorplan and placement are the plan's throughout: die 484.272
x 75.6 um, bands of 9.72 um, the released pin pitch, and global routing
without overflow in every run.

What the layouts showed
-----------------------

- Run A, built exactly to the plan, missed setup by 12.7 ps in the flow on
  ``iss_valid`` to ``u_issue.g_slice[7].u_gate.u_icg/ENA``. At four tiles the
  operand stage's gate enable passes an AND with the second-pass flag
  (24 ps), and the outer gates hang straight from their lane, so the gate's
  clock leads the input delay's reference register by 214 ps. The ICG's
  enable setup is 58 ps at SS in RVT and about 35 ps in SLVT.
- The operand registers built 10 ps or 0 ps early instead of 20 ps did not
  help: the flow read -11.5 and -23.7 ps at global route, because the whole
  tree moved with them, and hold needed 747 and 915 second delay cells
  against 104. The derivative keeps 20 ps.
- Run B gave the eight operand stage gates the SLVT cell. It met setup
  (flow +10.3 ps after routing, sign-off +29.3 ps) and passed every sign-off
  check but hold at FF, -0.7 ps on five scan links from R into the hold
  register. Flat timing put a port register of tile 2 35.1 ps from the flat
  mean at SS, outside the 34 ps window. The trunk of the eight-tile top,
  which hangs every sink on its nearest lane, had given the lanes 1, 15, 118
  and 415 sinks; the tree builder put tile 2's clock pin behind one more
  buffer than the others, and the tiles' registers lay 41.6 ps apart at SS
  (review finding D3).
- Run C hangs each tile alone on its lane and every other sink on one tap
  for the tree builder, with delay stages added tile by tile. The tiles came
  within 7.8 ps of the top's mean at SS. The flow then read -20.6 ps at
  global route on the error gather into ``res_chk_err``. Its repair had
  stopped on the pass from ``s_axi_aresetn`` to the ready outputs, which the
  flow read at -18.1 ps: the later register clock (355 ps at SS against 323)
  took the pass below zero in the flow's reading, and repair leaves port
  buffers as placed.
- The flow's reading of that pass was taken apart on the respin's final
  layout. The router's timer takes the reference register's late latency
  (375.88 ps at SS) for the input delay and its early latency (328.54 ps) for
  the output delay, with no credit for the clock path that both share; the
  sign-off timer takes the late latency at both ends (375.86 ps). The
  difference is exactly the reference's spread, 47.3 ps. Corners,
  parasitics, the reference pin and the reconvergence setting each moved the
  pass by 0.5 ps or less. Timing the design with the analysis type
  ``bc_wc`` closed the pass but dropped on-chip variation from every capture
  clock, and an early clock derate on the register tree made the crossings
  optimistic, so neither was used.
- Run D reads the block's flow constraints and gives the reference's spread
  back on the ready outputs' setup and hold budgets, measured at every
  loaded corner (46.9 ps at SS on this layout). The flow read the pass at
  +47.6 ps, and repair went on to the other ends: +3.3 ps at global route,
  +25.5 ps after routing. Sign-off failed hold at FF by 0.5 ps on
  ``u_regs.clear_counts`` to ``u_clear_cross.stage1[6]``: the register
  domain launched at 198.4 ps and the crossing's first stage captured at
  239.5 ps, with the 28 ps of the two clock pins on top.
- Run E adds 10 ps of flow-only hold uncertainty between the clocks, and
  moves the second gate of a tile's two slices one row north where the
  legalizer had found both on one site. Sign-off then failed hold at FF by
  0.47 ps on ``iss_op[3]`` to ``u_issue.track_op[3]``, an issue control
  input left to the repair.
- On the final layout (run F) the flow's last report reads the pass from
  ``s_axi_aresetn`` to ``s_axi_arready`` at +47.1 ps at SS and sign-off at
  +47.9 ps, 0.8 ps apart; the respin's flow had read it 47.3 ps below
  sign-off.
- Over runs B, D and E the flow read each of these ends between 6 and 9 ps
  above sign-off's reading, each a different short path. Run F repairs hold
  to 12 ps in place of the respin's 8 ps. It costs 1,640 more hold cells
  (2,732 against 1,092), nearly all on operand and issue inputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup / hold
     - sign-off setup / hold
     - hold cells
   * - A
     - the plan
     - -12.7 ps at global route
     - not run
     - 728 at global route
   * - B
     - SLVT operand gates
     - +10.3 / +1.6 ps
     - +29.3 / -0.7 ps (five scan links); flat window 35.1 ps
     - 728
   * - C
     - tiles alone on their lanes, top's sinks in one tree
     - -20.6 ps at global route
     - not run
     - not counted
   * - D
     - ready outputs' budgets as sign-off reads them
     - +25.5 / +4.5 ps
     - +30.1 / -0.5 ps (clear crossing)
     - 1,092
   * - E
     - 10 ps more hold between the clocks in the flow
     - +18.3 / +6.4 ps
     - +32.3 / -0.47 ps (``iss_op[3]``)
     - not counted
   * - F
     - hold repaired to 12 ps
     - +28.9 / +11.7 ps
     - +38.4 / +5.0 ps (``iss_width[2]``)
     - 2,732

Sign-off lines of run E::

    FAIL  slack        34 of 36 items passed, 30 s
          fail hold/func/FF: -0.000465 ns (at least 0), iss_op[3] to u_issue.track_op[3]$_DFF_P_/D;
          1 of 10100 endpoints miss, by 0.000465 ns in all

Mutants
-------

The first run of the mutant check at four tiles left two survivors. Mutant
26 (``flip_bit[4]`` stuck at 0 in tile 2's injection mask) shows only when an
injection flips bit 4 of a byte in slice 4 or 5. Of the injection runs with
seeds 1 to 100, seeds 9 and 43 catch it in the sign-off's simulator, so the
derivative's extra bench runs ``+test=inject +seed=43``. The catch rests on
that simulator's random sequence for the seed; a directed injection would
not, and was not written.

Mutant 101 (``tr_load`` stuck at 1 in tile 3's ``tr_valid``) changes the
tile's error flags only in cycles where its TC stage holds nothing, and the
top reads a tile's flags only while ``res_valid`` is high (slice 7) or at
the edge before (slice 6, through the hold register). An SBY proof with abc
pdr on the unmutated RTL at four tiles showed that ``res_valid`` implies
tile 3's ``tc_valid`` in that cycle and the one before, from any state after
reset with every input free; two false properties were seen to fail. No
test of the top can therefore catch it, and it stays a survivor. A full
equivalence of the mutated and the unmutated top was undecided after 800 s,
so the argument rests on the invariant and not on a complete proof. The
bars pass with it (29 of 30 and 19 of 20 caught).

Not checked here
----------------

The typical corner was read only by sign-off. The runs A, C and the two
early-branch trials did not reach detailed routing.
