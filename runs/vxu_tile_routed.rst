First routed tile and its whole sign-off run
============================================

The tile went from the placement through the clock tree, global and detailed
route, filler cells and the GDS merge in one pass, with the settings of
``flow/vxu_tile/backend.mk``. The whole sign-off run on the final DEF and GDS
passed every layout and timing check. It failed only on the bench and the
checks that run it, which are not part of the layout.

Layout
------

- The tree starts at the west pin and reaches all 2,714 registers at 181 ps
  (SS), 131 ps (TT) and 103 ps (FF), with 23.6 ps of skew. Port registers lie
  within 12.6 ps of the mean arrival, against the 34 ps allowed, and the
  largest clock-pin slew at TT is 31.3 ps, against 60 ps.
- The multiplier has two clock gates (``u_t1_gate`` and ``u_t2_gate``). The
  tree builder put each gate and its first buffer just east of the keep-out,
  2.6 to 5.2 um from its edge, and spread their 25 and 9 buffers over all
  four quadrants around it and across the width of the tile, where the
  multiplier's registers lie. Twelve of the 143 clock cells lie within 3 um
  of the keep-out, most of them the two sum-across gates and their root
  buffers on its east flank.
- Detailed routing ended with no violation, and no signal wire or via lies on
  M1 to M4 inside the keep-out. Global route left two edges one track over
  its margin (see "Tile global route at the keep-out").
- Repair kept SLVT at 30.6% of 26,509 cells.

Sign-off
--------

.. code-block:: text

   PASS  slack        30 of 30 items passed, 56 s
   PASS  routing      5 of 5 items passed, 82 s
   PASS  lvs          7 of 7 items passed, 88 s
   PASS  clocks       10 of 10 items passed, 230 s
   PASS  drc          3 of 3 items passed, 293 s
   PASS  power        3 of 3 items passed, 356 s
   PASS  ir           2 of 2 items passed, 375 s
   SIGNOFF FAIL vxu_tile (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, record

.. list-table::
   :header-rows: 1

   * - figure
     - flow, after routing
     - sign-off
   * - setup slack, SS
     - +1.2 ps
     - +8.7 ps
   * - hold slack, worst corner
     - +9.6 ps (BC)
     - +9.4 ps (FF)
   * - power, power-virus workload, SS
     - not measured
     - 16.6 mW
   * - static IR drop, worst rail
     - not measured
     - 0.32% (2.04 mV), limit 0.6%

The worst drop lies at x 74 um on the north edge, outside the multiplier
mesh. The gates and buffers on the keep-out's east flank see 0.6 mV on VDD
and 0.7 mV on VSS, so they are no hot spot at this power.

Open
----

- Five of the eight bench runs fail in the top's register and reset tests
  (``STATUS`` reads and ``s_axi_awready`` during ``rst_n``), so bench,
  coverage, mutants and gatesim fail with them. None of them touches the
  tile's layout.
- ``record`` has no row for the tile yet in ``runs/signoff.csv``.
- The run used the sign-off configuration with its files set to the final
  DEF and GDS. The DRC deck ran on 36 of the die's 66 windows.
