Release 1.4 sign-off run
========================

``make signoff`` ran once on a clean clone of commit ``eef168f``, with
``build/`` empty, beside the folder of the locked limits so that the lock was
compared (``lock`` passed at all five levels). It rebuilt release 1.0 from
the locked RTL to GDS at both levels, the release 1.1 ECO on the rebuilt
released top, the respin of release 1.2 from the ECO's netlist and the
four-tile derivative from its own patched copy with the release 1.4 flow,
ran the sign-off command on the tile, the released top, the ECO, the
respin and the derivative, and then the project's own checks on the four
tops. It took 158 minutes, while the landing check shared the cores
for its first 31 minutes, and ended with exit 0.

The derivative's ``runs/signoff.csv`` rows were written before this run by
a whole sign-off run with ``--record`` on the same layout (commit
``eef168f``), whose final DEF this run rebuilt byte for byte.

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
   PASS slvt_share 9.1%              PASS slvt_share 9.1%              PASS slvt_share 9.3%              PASS slvt_share 9.7%
   2 passed (four-state)             2 passed (four-state)             2 passed (four-state)             2 passed (four-state, four tiles)
   22 passed (two-pass)                                                24 passed (two-pass, with cancelled_arm)
                                                                                                         13 passed (two-pass at four tiles, with cancelled_arm and inject_sweep)
   39 passed (38 chains, scan_en)    39 passed (38 chains, scan_en)    39 passed (38 chains, scan_en)    23 passed (22 chains, scan_en)
   18 passed (IR maps)               18 passed (IR maps)               18 passed (IR maps)               10 passed (IR maps)
   PASS timing excerpts              PASS timing excerpts              PASS timing excerpts              PASS timing excerpts
                                                                       PASS hold cells: 767, at most 2900
                                                                                                         PASS hold cells: 864, target at most 950
                                                                                                         PASS crossings SS, PASS crossings FF
                                                                       PASS correlation (tables)         PASS correlation: no hold end under 8 ps at sign-off read more than that above it
                                                                       EQUIVALENT (exit 0)               EQUIVALENT (exit 0)
   tile: 5 passed (4 chains, scan_en), 2 passed (IR maps), FIGURE fault_coverage_pct tile 87.48 86.85 88.14

The hand-off views were read back in 36 timing sessions (the tile alone and
inside the top, and the four tops, each in both modes at SS, TT and FF),
each with a PASS line, and the LEF and physical-netlist read-back passed at
each of the five levels. No line of the run began with FAIL.

Every figure that ``runs/signoff.csv`` records came out equal to the
recorded one at all five levels (the ``record`` check passed at each). The
final DEF of the tile, the released top, the ECO and the respin is byte
for byte the one of the release 1.3 run, and the derivative's is the
layout that the run record calls run H.

Figures of the derivative
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``932b17a``)
     - release 1.4
   * - synthesized cells of the top; placed cells; logic cells with the
       tiles
     - 10,528; 19,516; 102,749
     - 10,528; 17,647; 102,749
   * - hold cells in the top (repair's, second delay cells)
     - 2,732 (1,470, 1,262)
     - 864 (728, 136)
   * - cell area without taps
     - 2,948.7 um2
     - 2,826.1 um2
   * - power under the virus at SS; the top's own share
     - 79.67 mW; 12.76 mW
     - 79.37 mW; 12.46 mW
   * - setup at SS, func (worst path)
     - +38.4 ps (``iss_width[1]`` to ``u_issue.inject_taken``)
     - +35.1 ps (``u_issue.column_second[1]`` to ``g_tile[2].u_tile/in_b[118]``)
   * - hold at FF, func and shift
     - +5.0 ps (``iss_width[2]`` to ``u_issue.column_width[2]``)
     - +1.7 ps (``u_result.g_slice[2].g_first_pass.hold_data[101]`` to
       ``u_result.failed_lane[10]/SI``)
   * - hold at FF on the crossings: register domain to core, core to
       register domain
     - +18.27 ps, +27.01 ps
     - +11.33 ps (``u_regs.control[0]`` to ``u_control_cross.stage1[0]``),
       +23.21 ps (``u_errors.operations[38]`` to ``u_regs.operations_high[6]``)
   * - pin-to-pin pass ``s_axi_aresetn`` to ``s_axi_arready``, SS: sign-off;
       the flow's last report
     - +47.9 ps; +47.1 ps
     - +51.3 ps; +49.9 ps
   * - flat timing, func: setup at SS / hold at FF
     - +10.7 / +1.7 ps
     - +10.7 / +0.2 ps (``iss_src_a[499]`` to ``u_issue.g_slice[3].a[115]``)
   * - top's registers against the flat mean, SS / FF; worst port register
     - +4.7 / +2.5 ps; 25.1 / 17.2 ps
     - +5.0 / +2.8 ps; 28.8 / 20.6 ps
   * - port registers from the level's mean at SS; clock-pin slew at TT
     - 20.4 ps; 31.3 ps
     - 23.7 ps; 31.5 ps
   * - static IR drop at the virus power; worst tile total at 1.25 x
     - 1.19%; 1.84% (VSS, ``g_tile[2]``)
     - 1.19%; 1.84% (VSS, ``g_tile[2]``)
   * - SLVT share
     - 9.3%
     - 9.7%
   * - router DRC, deck DRC, global-route overflow
     - 0, 0, 0
     - 0, 0, 0
   * - mutants caught, all and control; line and branch coverage
     - 96.7%, 95.0%; 99.6%, 99.2%
     - 100%, 95.0% (96.7% by the main bench alone); 99.6%, 99.2%
   * - results per 1,000 cycles; virus length; latency add-class / long
     - 500; 20,000 cycles; 5 / 7
     - 500; 20,000 cycles; 5 / 7

Flow against sign-off
---------------------

``make top4-correlation`` in this run:

.. code-block:: text

   flow after repair against sign-off
   hold at FF: 78 ends, slack in ps
     kind of end                ends least flow least sign-off flow - sign-off: min   mean    max
     input port to register       31       6.65           3.08                -7.39   3.12   7.22
     input port to output port     3      31.54          30.50                 0.87   1.16   1.58
     register to output port       2      54.24          44.01                 8.03   9.13  10.23
     crossing                     13       9.30          11.33               -17.01  -7.75   0.83
     scan link in shift           29       7.54           1.71                -2.27   1.09   7.03
   setup at SS: 54 ends, slack in ps
     kind of end                ends least flow least sign-off flow - sign-off: min   mean    max
     input port to register       17      27.31          36.78               -20.29 -13.93  -3.30
     input port to output port     3      48.35          51.31                -2.96  -2.24  -1.73
     register to output port       4     125.54         102.24                 8.47  21.39  33.23
     register to register         25      15.63          35.08               -37.13 -11.76   9.64
     crossing                      5     114.78         119.54               -13.34  -6.29  -0.53
   PASS correlation: no hold end under 8 ps at sign-off read more than that above it

   flow after final against sign-off
   hold at FF: 60 ends, slack in ps
     kind of end                ends least flow least sign-off flow - sign-off: min   mean    max
     input port to register       32       5.21           3.08                -1.32   1.17   2.68
     input port to output port     3      31.11          30.50                 0.56   0.58   0.61
     register to output port       2      51.52          44.01                 7.20   7.36   7.51
     crossing                     12       7.37          11.33               -14.65  -8.37  -2.27
     scan link in shift           11       2.57           1.71                -1.09   0.49   1.28
   setup at SS: 47 ends, slack in ps
     kind of end                ends least flow least sign-off flow - sign-off: min   mean    max
     input port to register       17      34.20          36.78               -13.80  -8.00   1.18
     input port to output port     3      49.92          51.31                -1.39  -1.29  -1.21
     register to output port       3     131.14         102.24                14.07  23.47  29.22
     register to register         19      32.06          35.08               -11.53  -0.25  10.41
     crossing                      5      80.89         109.86               -28.97  -5.90   0.20

``make respin-correlation`` in this run (the respin's final layout only):

.. code-block:: text

   hold at FF: 67 ends, slack in ps
     kind of end                ends least flow least sign-off flow - sign-off: min   mean    max
     input port to register       22       7.94           1.81                -7.45   5.83   8.76
     input port to output port     3       1.32          26.92               -26.37 -25.88 -25.60
     register to output port       3      28.03          54.28               -26.95 -25.34 -22.83
     crossing                     11       8.29           0.10                -5.70   2.54  10.60
     scan link in shift           28       5.24           3.52                -0.73   0.74   6.85
   setup at SS: 41 ends, slack in ps
     kind of end                ends least flow least sign-off flow - sign-off: min   mean    max
     input port to register       20      23.52          16.30                -7.22  -0.80   7.61
     input port to output port     3       0.87          48.21               -48.46 -47.99 -47.34
     register to output port       3      81.14         121.94               -45.16 -42.43 -37.97
     register to register         10      31.14          50.07               -18.93  -6.77   4.61
     crossing                      5     130.94         136.70                -6.49  -2.81   2.67

The full tables, every end with its start and both readings, are in
``runs/vxu_top4_correlation.rst``.

The picture of the derivative, ``doc/images/vxu_top4_routed.png``, and its
IR maps in ``doc/images/ir/top4/`` were made by this run. Its timing
excerpts are "Timing of the derivative's release 1.4 run", in
``runs/release_1_4_timing.rst``. Release 1.5 replaced those maps with its own of the same layout, under the name ``vxu_top4``.

Not checked
-----------

- The hand-off read-back does not read the GDS, as in the earlier runs.
- The derivative's directed tests ``cancelled_arm`` and ``inject_sweep``
  and its injection run with seed 43 ran as its extra bench in the coverage
  and mutant checks and in ``make top4-two-pass``, not in its bench check,
  whose twelve runs are the design's.
- The correlation reads the router's timer after repair from the slack that
  the global-route step wrote; the reading at the tree step's repair was not
  compared.
