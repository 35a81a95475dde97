Release 1.1 sign-off run
========================

``make signoff`` ran once on a clean clone of commit ``d292e07``, with
``build/`` empty, beside the folder of the locked limits so that the lock was
compared (``lock`` passed at all three: 0 of 36 locked files missing or
changed). It rebuilt release 1.0 from the locked RTL to GDS at both levels,
ran the sign-off command on the tile and the top, built the ECO of release
1.1 on the rebuilt released top (synthesis of the patched copy, the changed
cones, the ECO stage, the final views and the GDS), ran the sign-off command
on the ECO configuration, and then the project's own checks on the released
top and on the ECO. It took 52 min 26 s and ended with exit 0.

Verdicts and checks
-------------------

.. code-block:: text

   SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vxu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

   released top                                          ECO
   CLOCK BALANCE PASS                                    CLOCK BALANCE PASS
   FLAT TIMING PASS                                      FLAT TIMING PASS
   PASS slvt_share 29.1% (tile), 9.1% (top)              PASS slvt_share 9.1% of cells, at most 32%
   2 passed, 0 failed   (four-state run)                 2 passed, 0 failed   (four-state run, patched copy)
   22 passed, 0 failed  (two-pass runs, TILES = 4 and 6)
   5 passed, 0 failed   (tile: 4 chains and scan_en)
   39 passed, 0 failed  (top: 38 chains and scan_en)     39 passed, 0 failed  (38 chains and scan_en)
   FIGURE fault_coverage_pct tile 87.48 86.85 88.14
   2 passed, 0 failed   (tile IR maps)
   18 passed, 0 failed  (top and per-tile IR maps)       18 passed, 0 failed  (top and per-tile IR maps)
   PASS timing excerpts                                  PASS timing excerpts

The hand-off views were read back in 24 timing sessions (the tile, the
released top and the ECO top, each in both modes at SS, TT and FF), with a
PASS line each, and the LEF and physical-netlist read-back passed at each
level and on the ECO.

The release 1.0 part reproduced the release run of commit ``00f8441`` to the
last digit: its timing excerpts are identical to ``Timing of the release
run``, and its figures are those of the README's release column. The bench
of ``vxu_top`` now has 12 runs (the directed runs ``meet``, ``core_reset``,
``axi_reset`` and ``both_resets`` were added since release 1.0), and all
pass on the locked release RTL.

Figures of the ECO
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - released top
     - ECO
   * - setup at SS, func (worst path)
     - +17.7 ps (issue decode)
     - +15.4 ps (``rst_n`` to the ready register)
   * - pin-to-pin pass ``s_axi_aresetn`` to the ready outputs, SS / FF
     - none
     - +53.9 / +86.0 ps
   * - hold at FF, func and shift
     - +7.3 ps
     - +7.3 ps
   * - clock latency at SS, skew, port registers from the mean
     - 370.7, 18.4, 9.3 ps
     - 371.0, 18.4, 9.2 ps
   * - static IR drop at the virus power, VDD / VSS
     - 1.21 / 1.35%
     - 1.21 / 1.35%
   * - worst tile total at 1.25 x virus power
     - 2.04% (VSS, ``g_tile[4]``)
     - 2.04% (VSS, ``g_tile[4]``)
   * - power under the virus, SS
     - 155.40 mW
     - 155.40 mW
   * - cells synthesized / placed
     - 10,210 / 26,003
     - 10,166 / 26,028
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 27, 2, 3, 3; 46 (targets 40, 2, 3, 3; 60)
   * - equivalence with the patched RTL (sign-off's ``rtl``)
     - 
     - 1,197 outputs and 3,826 registers proved
   * - bench, coverage lines / branches
     - 16 of 16, 99.6 / 98.5%
     - 16 of 16, 99.6 / 98.5%
   * - mutants caught, all / control
     - 100% (30 of 30) / 95% (19 of 20)
     - 100% (30 of 30) / 100% (20 of 20)
   * - router and deck DRC violations, LVS
     - 0, 0, clean
     - 0, 0, clean

The mutants are drawn from each configuration's own RTL, so the two draws
differ. The released top's survivor is mutant 110, which no test at the
top's ports can see (README). The ECO's draw of 20 control mutants has no
such mutant.

Flat timing of the ECO with the released tile, from both netlists and
parasitics:

.. code-block:: text

   mode   corner  setup_ps  hold_ps  into_tiles_setup_ps  into_tiles_hold_ps  out_of_tiles_setup_ps  out_of_tiles_hold_ps
   func   FF      86.0      7.3      335.7                20.0                307.0                  38.4
   func   SS      10.7      23.6     57.3                 68.3                39.5                   79.2
   shift  FF      5926.0    7.3      7435.1               20.0                7442.1                 38.4
   shift  SS      5893.9    23.6     6992.4               68.3                6838.8                 79.2

The clock balance kept every port register of the top and the tiles within
11.9 ps of the flat mean (window 34 ps). The slack tables of each mode and
corner are in ``Timing of the ECO's release run``; the IR maps of the ECO
are in ``doc/images/ir/eco/``.

What was not run
----------------

- The typical corner in flat timing, and transition or multiple faults in the
  fault campaign (the tile is not touched by the ECO, so its campaign is the
  release's).
- The DRC deck samples windows of each GDS, as in every sign-off run.
- The picture of the ECO layout (``make top-eco-image``) is not part of
  ``make signoff``; it was made afterwards in the same clone, from the same
  DEF. The ECO's 27 added cells are too small to see at its scale.
