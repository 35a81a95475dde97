Release 1.0 sign-off run
========================

``make signoff`` ran once on a clean clone of commit ``00f8441``, with
``build/`` empty, beside the folder of the locked limits so that the lock was
compared. It built both levels from the RTL to GDS, ran the sign-off command
on the tile and then on the top, and then the project's own checks. It took
40 min 39 s and ended with exit 0.

An earlier run of the same kind on commit ``fe0e6e0`` (39 min 40 s, exit 0)
gave the same figures to the last digit, but its clone stood where the lock
could not be compared (``lock`` not applicable), and ``make signoff`` did not
yet run the four-state and two-pass simulations. The run below replaces it.

Verdicts and checks
-------------------

.. code-block:: text

   SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CLOCK BALANCE PASS
   FLAT TIMING PASS
   PASS slvt_share 29.1% of cells, at most 32%          (tile)
   PASS slvt_share 9.1% of cells, at most 32%           (top)
   2 passed, 0 failed                                   (four-state run)
   14 passed, 0 failed                                  (two-pass runs, TILES = 4 and 6)
   4 passed, 0 failed                                   (tile scan chains)
   38 passed, 0 failed                                  (top scan chains)
   FIGURE fault_coverage_pct tile 87.48 86.85 88.14     (fault sampling)
   2 passed, 0 failed                                   (tile IR maps)
   18 passed, 0 failed                                  (top and per-tile IR maps)
   PASS timing excerpts: build/signoff/timing_excerpts.rst

The hand-off views were read back in all 18 sessions with a PASS line each.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup at SS, func / shift
     - +10.7 / +7,641.6 ps
     - +17.7 / +6,489.5 ps
   * - hold at FF, func and shift
     - +9.0 ps
     - +7.3 ps
   * - clock latency at SS, skew, port registers from the mean
     - 181.0, 16.7, 8.6 ps
     - 370.7, 18.4, 9.3 ps
   * - static IR drop at the virus power
     - 0.28%
     - 1.35%
   * - power under the virus, SS
     - 16.7 mW
     - 155.4 mW with the tiles
   * - cells synthesized / placed
     - 23,132 / 26,395
     - 10,210 / 26,003 (194,663 with the tiles)
   * - global-route overflow, router DRC, deck DRC
     - 0, 0, 0
     - 0, 0, 0

Flat timing of the block, from both levels' netlists and parasitics:

.. code-block:: text

   mode   corner  setup_ps  hold_ps  into_tiles_setup_ps  into_tiles_hold_ps  out_of_tiles_setup_ps  out_of_tiles_hold_ps
   func   FF      159.4     7.3      335.7                20.8                307.8                  38.4
   func   SS      10.7      26.8     57.3                 68.0                40.9                   79.2
   shift  FF      7198.3    7.3      7435.9               20.8                7441.3                 38.4
   shift  SS      6488.1    26.8     6992.0               68.0                6839.2                 79.2

The clock balance put the top's registers 0.8 ps ahead of the block's mean
at SS and 3.6 ps at FF, with every port register of the top and the tiles
within 11.7 ps of it (window 34 ps). The worst tile total of IR drop at 1.25
times the virus power is 2.04% (VSS at ``g_tile[4]``), against 3%.

What was not run
----------------

- No ECO stage: both levels met every check from the flow itself.
- The typical corner in flat timing, and transition or multiple faults in the
  fault campaign.
- The DRC deck samples windows of each GDS, as in every sign-off run.
