Release 1.0
===========

Release 1.0 of Fowey-VXU is commit ``00f8441``. It holds the RTL frozen at
commit ``b6a16fa``, the tile's layout with the grid and clock buffers placed
from its power map and repair by sizing behind global routing, and the top's
clock tree balanced onto the tiles' registers.

What is signed off
------------------

One ``make signoff`` from a clean checkout of the release commit, with
``build/`` empty, rebuilt both levels from the RTL to GDS and ran the
sign-off command and the project's own checks. It took 41 minutes and ended
with exit 0.

.. code-block:: text

   SIGNOFF PASS vxu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   CLOCK BALANCE PASS
   FLAT TIMING PASS
   PASS slvt_share 29.1% of cells, at most 32%
   PASS slvt_share 9.1% of cells, at most 32%

Both levels end SIGNOFF PASS, so the design is signed off. Flat timing, the
clock balance, the SLVT share, the four-state and two-pass simulations, the
scan shift of all 42 chains, the fault sampling, the IR maps and the
read-back of the hand-off views all passed in the same run. Its figures are
in the README's table, the release run record and its timing excerpts.

What is handed back
-------------------

- The routed databases of both levels, which ``make tile-final`` and
  ``make top-final`` rebuild from the committed files. They are not
  committed.
- The hand-off views of both levels from ``make handoff``: GDS, LEF, Liberty
  at SS, TT and FF, the netlist with and without physical cells, SPEF per
  corner and the SDC of each mode, read back in timing sessions of the
  parent level.
- The IR maps of the power virus, one per rail for the tile, for the top and
  for each of the eight tiles as placed, at 1.25 times the virus power, with
  the table of totals in the integration notes.
- Timing of both modes at SS and FF, at each level and flat, in the timing
  excerpts of the release run.

Pending
-------

Nothing is pending. The weaknesses that we know of, on which no check
fails, are listed in the README.
