Tile sign-off with the passing bench
====================================

After the bench passed on the RTL, we ran the whole sign-off on the routed
tile again, unchanged since its first run, with ``--record``. Every check
passed, and the run wrote the tile's figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        11 of 11 items passed, 832 s
   PASS  gatesim      16 of 16 items passed, 1034 s
   PASS  mutants      2 of 2 items passed, 1134 s
   PASS  slack        30 of 30 items passed, 590 s
   PASS  ir           2 of 2 items passed, 976 s
   PASS  drc          3 of 3 items passed, 1070 s
   SIGNOFF PASS vxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run (bench failing)
     - this run
   * - verdict
     - SIGNOFF FAIL (bench, coverage, mutants, gatesim, record)
     - SIGNOFF PASS
   * - setup slack, SS
     - +8.7 ps
     - +8.7 ps
   * - hold slack, FF
     - +9.4 ps
     - +9.4 ps
   * - power, power virus
     - 16.6 mW
     - 16.6 mW
   * - synthesized cells
     - 23,132
     - 23,132

Three mutants survived, within the bars. Two keep the checker's or the
control's add-class valid set (``rtl/vxu_residue_check.sv:242``,
``rtl/vxu_tile_control.sv:104``), which only shows on ``out_err`` in cycles
that carry no check, and the top reads ``out_err`` only in cycles that do.
The third holds one bit of the ``DIFF`` injection mask at 0
(``rtl/vxu_tile_result.sv:53``), a bit that the bench never injects. A
tile-level bench that watches ``out_err`` in every cycle and sweeps the
injection bits is the better test for all three.

Not checked here: the DRC deck ran on 36 of the die's 66 windows, and the
``rtl`` check rests 41 of 8,302 compare points (multiplier T1 registers) on
20,000 random cycles instead of a proof.
