Release 1.3 sign-off run
========================

``make signoff`` ran once on a clean clone of commit ``932b17a``, with
``build/`` empty, beside the folder of the locked limits so that the lock was
compared (``lock`` passed at all five levels). It rebuilt release 1.0 from
the locked RTL to GDS at both levels, the release 1.1 ECO on the rebuilt
released top, the respin of release 1.2 from the ECO's netlist and the
four-tile derivative from its own patched copy, ran the sign-off command on
the tile, the released top, the ECO, the respin and the derivative, and
then the project's own checks on the four tops. It took 142 minutes (2 h 22 min), while the landing check and other runs shared the cores, and ended
with exit 0.

An earlier clean run of commit ``a7d7a99`` built the same layouts byte for
byte and passed every check of the sign-off command on the derivative but
``record``, because ``runs/signoff.csv`` had no rows for it yet. Its
derivative was signed off once more with ``--record`` and the rows were
committed (``932b17a``); that run is not the release run.

Verdicts and checks
-------------------

.. code-block:: text

   SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_respin: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vxu_top4: 31 passed; not applicable: frozen, antenna, faults

   released top                      ECO                               respin                            derivative
   CLOCK BALANCE PASS                CLOCK BALANCE PASS                CLOCK BALANCE PASS                CLOCK BALANCE PASS
   FLAT TIMING PASS                  FLAT TIMING PASS                  FLAT TIMING PASS                  FLAT TIMING PASS
   PASS slvt_share 9.1%              PASS slvt_share 9.1%              PASS slvt_share 9.3%              PASS slvt_share 9.3%
   2 passed (four-state)             2 passed (four-state)             2 passed (four-state)             2 passed (four-state, four tiles)
   22 passed (two-pass)                                                24 passed (two-pass, with cancelled_arm)
   39 passed (38 chains, scan_en)    39 passed (38 chains, scan_en)    39 passed (38 chains, scan_en)    23 passed (22 chains, scan_en)
   18 passed (IR maps)               18 passed (IR maps)               18 passed (IR maps)               10 passed (IR maps)
   PASS timing excerpts              PASS timing excerpts              PASS timing excerpts              PASS timing excerpts
                                                                       PASS hold cells: 767, at most 2900
                                                                                                         PASS hold cells: 2732, at most 2900
                                                                                                         PASS crossings SS, PASS crossings FF
                                                                       EQUIVALENT (exit 0)               EQUIVALENT (exit 0)
   tile: 5 passed (4 chains, scan_en), 2 passed (IR maps), FIGURE fault_coverage_pct tile 87.48 86.85 88.14

The hand-off views were read back in 36 timing sessions (the tile alone and
inside the top, and the four tops, each in both modes at SS, TT and FF),
each with a PASS line, and the LEF and physical-netlist read-back passed at
each of the five levels. No line of the run began with FAIL.

Every figure that ``runs/signoff.csv`` records for the tile, the released
top, the ECO and the respin came out equal to the recorded one (the
``record`` check passed at each level, and a comparison of each report's
figures with the file found no difference), so the release 1.2 figures
reproduced. The final DEF of each of the five levels is byte for byte the
one of the ``a7d7a99`` run, and the derivative's is the one that the
landing check's flow built.

Figures of the derivative
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - respin (release 1.2)
     - derivative
   * - outline
     - 484.272 x 138.24 um, 66,945.8 um2
     - 484.272 x 75.6 um, 36,611 um2 (goal at most 36,611)
   * - synthesized cells of the top; placed cells; logic cells with the
       tiles
     - 10,166; 21,346; 194,619
     - 10,528; 19,516; 102,749
   * - hold buffers in the top (repair's, second delay cells)
     - 767 (354, 413)
     - 2,732 (1,470, 1,262)
   * - power under the virus at SS; the top's own share
     - 154.75 mW; 20.93 mW
     - 79.67 mW; 12.76 mW
   * - setup at SS, func (worst path)
     - +16.3 ps
     - +38.4 ps (``iss_width[1]`` to ``u_issue.inject_taken``)
   * - hold at FF, func and shift
     - +0.1 ps
     - +5.0 ps (``iss_width[2]`` to ``u_issue.column_width[2]``)
   * - hold at FF on the crossings: register domain to core, core to
       register domain
     - +0.10 ps, +21.92 ps
     - +18.27 ps (``u_regs.control[0]`` to ``u_control_cross.stage1[0]``),
       +27.01 ps (``u_errors.error_count[14]`` to ``u_regs.s_axi_rdata[14]``)
   * - setup at SS on the crossings, both directions
     - +70.4 ps, +136.7 ps
     - +82.9 ps, +136.0 ps
   * - pin-to-pin pass ``s_axi_aresetn`` to ``s_axi_arready``, SS: sign-off;
       the flow's last report
     - +48.2 ps; +0.9 ps
     - +47.9 ps; +47.1 ps
   * - flat timing, func: setup at SS / hold at FF
     - +7.4 / +0.1 ps
     - +10.7 / +1.7 ps
   * - top's registers against the flat mean, SS / FF; worst port register
     - -7.0 / -8.0 ps; 23.0 / 23.6 ps
     - +4.7 / +2.5 ps; 25.1 / 17.2 ps
   * - port registers from the level's mean, SS / FF; clock-pin slew at TT
     - 18.8 ps at SS; 33.7 ps
     - 20.4 / 14.6 ps; 31.3 ps
   * - mean clock arrival, ``core_clk`` and ``axi_clk``, SS / FF
     - 369.1 and 352.2 ps / 224.3 and 205.9 ps
     - 342.6 and 346.0 ps / 208.4 and 203.2 ps
   * - static IR drop at the virus power; worst tile total at 1.25 x
     - 1.34%; 2.03% (VSS, ``g_tile[4]``)
     - 1.19%; 1.84% (VSS, ``g_tile[2]``)
   * - SLVT share
     - 9.3%
     - 9.3%
   * - router DRC, deck DRC, global-route overflow
     - 0, 0, 0
     - 0, 0, 0
   * - mutants caught, all and control; line and branch coverage
     - 100%, 100% (own draw); 99.6%, 98.5%
     - 96.7%, 95.0% (own draw, survivor 101); 99.6%, 99.2%
   * - results per 1,000 cycles; virus length; latency add-class / long
     - 1,000; 20,000 cycles; 4 / 6
     - 500; 20,000 cycles; 5 / 7

The respin's crossing figures come from the same script
(``scripts/crossing_margin.tcl``) run on the respin's sign-off outputs of
this run; its worst hold path is the one that sign-off names, at the same
+0.10 ps. The derivative's crossing figures are from ``make top4-crossings``
in this run.

The picture of the derivative, ``doc/images/vxu_top4_1_3_routed.png``, and its
IR maps in ``doc/images/ir/top4_1_3/`` were made by this run. Its timing
excerpts are "Timing of the derivative's release run", in
``runs/release_1_3_timing.rst``.

Not checked
-----------

- The hand-off read-back does not read the GDS, as in the earlier runs.
- The derivative's directed test ``cancelled_arm`` and its injection run
  with seed 43 ran as its extra bench in the coverage and mutant checks,
  not in its bench check, whose twelve runs are the design's.
- The derivative's two-pass runs of the eight-tile bench (the ``TILES = 4``
  and ``6`` runs of ``make two-pass``) are the released RTL's; the
  derivative's own bench at four tiles is its sign-off bench.
