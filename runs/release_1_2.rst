Release 1.2 sign-off run
========================

``make signoff`` ran once on a clean clone of commit ``5e4100c``, with
``build/`` empty, beside the folder of the locked limits so that the lock was
compared (``lock`` passed at all four levels). It rebuilt release 1.0 from
the locked RTL to GDS at both levels, built the release 1.1 ECO on the
rebuilt released top and the respin of release 1.2 from the ECO's netlist,
ran the sign-off command on the tile, the released top, the ECO and the
respin, and then the project's own checks on the three tops. It took
84 min 17 s and ended with exit 0.

Verdicts and checks
-------------------

.. code-block:: text

   SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_respin: 31 passed; not applicable: antenna, rebuilt, faults

   released top                      ECO                               respin
   CLOCK BALANCE PASS                CLOCK BALANCE PASS                CLOCK BALANCE PASS
   FLAT TIMING PASS                  FLAT TIMING PASS                  FLAT TIMING PASS
   PASS slvt_share 9.1%              PASS slvt_share 9.1%              PASS slvt_share 9.3%
   2 passed (four-state)             2 passed (four-state)             2 passed (four-state)
   22 passed (two-pass)                                                24 passed (two-pass, with cancelled_arm)
   39 passed (38 chains, scan_en)    39 passed (38 chains, scan_en)    39 passed (38 chains, scan_en)
   18 passed (IR maps)               18 passed (IR maps)               18 passed (IR maps)
   PASS timing excerpts              PASS timing excerpts              PASS timing excerpts
                                                                       PASS hold cells: 767, target at most 2900
                                                                       EQUIVALENT (exit 0)
   tile: 5 passed (4 chains, scan_en), 2 passed (IR maps), FIGURE fault_coverage_pct tile 87.48 86.85 88.14

The hand-off views were read back in 30 timing sessions (the tile and the
three tops, each in both modes at SS, TT and FF), each with a PASS line, and
the LEF and physical-netlist read-back passed at each level. The ECO stage
printed its global-route overflow:

.. code-block:: text

   [INFO FLW-0974] Global route overflow after the edits: 0 tracks on 0 gcell edges.
   [INFO FLW-0974] Global route overflow after the ECO: 0 tracks on 0 gcell edges.

The tile, the released top and the ECO reproduced the release 1.1 run of
commit ``d292e07``: every figure of their sign-off reports is the same. The
respin's final DEF is byte for byte the one of its recorded sign-off run,
and its figures are those recorded in ``runs/signoff.csv``.

Figures of the respin
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - released top
     - respin
   * - hold buffers in the top (target at most 2,900)
     - 5,849
     - 767: 354 from repair, 413 second delay cells
   * - placed cells (at most 23,000)
     - 26,003
     - 21,346
   * - power under the virus at SS (at most 155.4 mW); the top's own share
     - 155.40 mW; 21.58 mW
     - 154.75 mW; 20.93 mW
   * - setup at SS, func (worst path)
     - +17.7 ps
     - +16.3 ps (``iss_valid`` to the operand clock gates)
   * - hold at FF, func and shift
     - +7.3 ps
     - +0.1 ps (``u_regs.clear_status[0]`` to ``u_clear_cross.stage1[0]``)
   * - pin-to-pin pass ``s_axi_aresetn`` to ``s_axi_arready``, SS
     - none (release 1.1: +53.9 ps)
     - +48.2 ps
   * - flat timing, func: setup at SS / hold at FF
     - +10.7 / +7.3 ps
     - +7.4 / +0.1 ps
   * - top's registers against the flat mean, SS / FF; worst port register
     - -0.8 / -3.6 ps; 10.1 / 11.7 ps
     - -7.0 / -8.0 ps; 23.0 / 23.6 ps
   * - port registers from the level's mean, clock-pin slew at TT
     - 9.3 ps, 28.5 ps
     - 18.8 ps, 33.7 ps
   * - static IR drop at the virus power; worst tile total at 1.25 x
     - 1.35%; 2.04% (VSS, ``g_tile[4]``)
     - 1.34%; 2.03% (VSS, ``g_tile[4]``)
   * - router DRC, deck DRC, global-route overflow
     - 0, 0, 0
     - 0, 0, 0
   * - mutants caught, all and control; line and branch coverage
     - 100%, 95%; 99.6%, 98.5%
     - 100%, 100% (own draw); 99.6%, 98.5%

The timing excerpts of the respin's run are ``Timing of the respin's
release run``, made from this run's reports with the excerpt script of the
following commit, which names the path of least slack where the script of
``5e4100c`` named the first path of each report. The released top's and the
ECO's excerpts of this run equal the committed ones in every slack.

The pictures of the respin and of the ECO in ``doc/images/`` and the
respin's IR maps in ``doc/images/ir/respin/`` were made by this run.

Not checked
-----------

- The hand-off read-back does not read the GDS, as in the earlier runs.
- The directed test ``cancelled_arm`` ran as the respin's extra bench in
  its coverage and mutant checks and in its two-pass runs, not in its bench
  check, whose twelve runs are the design's.
