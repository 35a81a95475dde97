Release 1.5 sign-off run
========================

``make signoff`` ran once on a clean clone of commit ``9b7557e``, with
``build/`` empty, beside the folder of the locked limits so that the lock was
compared (``lock`` passed at all five levels). It rebuilt release 1.0 from
the locked RTL to GDS at both levels, the release 1.1 ECO on the rebuilt
released top, the respin of release 1.2 from the ECO's netlist and the
four-tile derivative, now ``vxu_top4``, from its own patched copy, ran the
sign-off command on all five levels and then the project's own checks on
the four tops. It took 143 minutes, while the landing check shared the
cores for its first 30 minutes, and ended with exit 0. No line of the run
began with FAIL.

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
   22 passed (two-pass)                                                26 passed (two-pass, four and six tiles, with cancelled_arm and inject_sweep)
                                                                                                         13 passed (two-pass at four tiles, with cancelled_arm and inject_sweep)
   39 passed (38 chains, scan_en)    39 passed (38 chains, scan_en)    39 passed (38 chains, scan_en)    23 passed (22 chains, scan_en)
   18 passed (IR maps)               18 passed (IR maps)               18 passed (IR maps)               10 passed (IR maps)
                                                                       PASS hold cells: 767, at most 2900
                                                                                                         PASS hold cells: 864, target at most 950
                                                                                                         PASS crossings SS, PASS crossings FF
                                                                       PASS correlation (tables)         PASS correlation: no hold end under 8 ps at sign-off read more than that above it
                                                                       EQUIVALENT (exit 0)               EQUIVALENT (exit 0)
   tile: 5 passed (4 chains, scan_en), 2 passed (IR maps), FIGURE fault_coverage_pct tile 87.48 86.85 88.14

The hand-off views were read back in 36 timing sessions, and the LEF,
physical-netlist and GDS read-back passed at each of the five levels. Every
figure that ``runs/signoff.csv`` records came out equal to the recorded one
at all five levels (the ``record`` check passed at each).

What the rebuild compared
-------------------------

The final DEF of the tile, the released top, the ECO and the respin is byte
for byte the one of the release 1.4 run (commit ``eef168f``). For the
derivative we compared the new files with the release 1.4 run's after
replacing the word ``vxu_top4`` by ``vxu_top``
(``sed -E 's/\bvxu_top4/vxu_top/g'``):

.. list-table::
   :header-rows: 1

   * - file of the derivative
     - against release 1.4
   * - synthesized netlist
     - identical
   * - routed DEF (placement, clock tree, routing)
     - identical. Before the replacement nine lines differ: the ``DESIGN``
       line and the four tie cells that the router names after the design
       (``vxu_top4_1`` to ``vxu_top4_4``), with their nets
   * - final netlist
     - identical
   * - routed DEF of run I (commit ``171cb01``)
     - byte for byte identical, name included

Every sign-off figure of the derivative equals the release 1.4 run's but
two: the bench's wall time (11.4 s against 12.8 s) and the deck's count of
markers of the classes that a stock block also shows (138,499 against
140,391, with 0 violations in both). The deck runs on 79 of the die's 392
windows, and its markers lie in other windows than in release 1.4, so it
drew other windows for the same layout. We did not find what sets the draw.
The picture of the routed derivative is pixel for pixel the one of release
1.4, and so are the IR maps of its tiles. Its two top-level IR maps differ
in their caption, which now names ``vxu_top4``. These maps, under the new
name, replace release 1.4's in ``doc/images/ir/top4/``.

The flow-against-sign-off tables of the derivative and the respin give the
summaries of release 1.4 line for line. The least-slack lists differ only in
the order of ends with equal slack and in a column header added after
release 1.4.

GDS read-back
-------------

Each hand-off target now reads the level's GDS back with
``scripts/read_gds.py`` against the level's LEF and netlist. It finds the
pin and label layers in the flow's KLayout technology, which numbers a
metal's pin shapes as datatype 251 and its labels as datatype 2. In this
run:

.. code-block:: text

   PASS GDS read-back vxu_tile: top cell vxu_tile, 260 cells below it, 447 port labels in their pins, 1.0 s
   PASS GDS read-back vxu_top: top cell vxu_top, 360 cells below it, 3392 port labels in their pins, 2.0 s      (released top)
   PASS GDS read-back vxu_top: top cell vxu_top, 360 cells below it, 3392 port labels in their pins, 1.6 s      (ECO)
   PASS GDS read-back vxu_top: top cell vxu_top, 351 cells below it, 3392 port labels in their pins, 1.7 s      (respin)
   PASS GDS read-back vxu_top4: top cell vxu_top4, 360 cells below it, 3360 port labels in their pins, 1.2 s

Every label lies on the label layer of M4 or M5 for the signals, and the
supply has one label for each strap layer. Only texts in the top cell count,
so the tile's labels inside a top cannot stand in for the top's.

Before this run the check was seen to fail on bad copies of the released
top's GDS, each read and written back with KLayout with one change. An
unchanged copy through the same writer passed.

.. list-table::
   :header-rows: 1

   * - bad copy
     - failing line
   * - top cell renamed
     - ``top cell is vxu_top_old, not vxu_top``
   * - a referenced cell removed
     - ``cell A2O1A1Ixp33_ASAP7_75t_R is referenced but not defined``
   * - the tile's cell emptied
     - ``cell vxu_tile is referenced but empty`` (and ``75 top cells, not one``)
   * - contents moved 0.1 um east
     - ``top cell box (400,0;1937488,552960) differs from the LEF outline
       (0,0;1937088,552960) (by 400, 0, 400, 0 database units)``, then one
       line for each of the 3,392 labels
   * - one port label removed
     - ``port iss_src_a[499] has no label on a pin layer of the top cell``
   * - one label moved 0.1 um off its pin
     - ``label res_data[7] at (65152, 168) on 50/2 (M5) lies in none of its
       LEF pin shapes on M5``

Each ended ``FAIL GDS read-back vxu_top: N problems`` with exit 1. The
read-back does not compare the pin shapes of datatype 251 with the LEF,
nor the tile inside a top's GDS with the tile's own hand-off GDS, and it
checks no DRC or LVS, which sign-off makes.

Injection sweep
---------------

``inject_sweep`` ran in the derivative's extra bench under sign-off at four
tiles, in the respin's at eight, and in both two-pass sets in the
simulator, each run printing:

.. code-block:: text

   SWEEP ADD 1024 injections
   SWEEP DIFF 1024 injections
   SWEEP MUL 1024 injections
   SWEEP SUM 1024 injections
   SWEEP CHECK 128 injections
   SWEEP PARITY 128 injections
   SWEEP 65198 cycles

Sign-off's mutant table of the derivative now credits the sweep with
mutant 26, and mutant 101 is again the only survivor (100% of all mutants,
95.0% of the control draw):

.. code-block:: text

   26,all,caught,"vxu_tb.test=inject_sweep,tiles=4", ... g_tile[2].u_tile.u_result.flip_bit[4] stuck at 0 ...
   101,control,survived,, ... g_tile[3].u_tile.u_residue_check.tr_load stuck at 1 ...

Timing excerpts of the derivative are "Timing of the derivative's release
1.5 run", in ``runs/release_1_5_timing.rst``.

Not checked
-----------

- The derivative's and the respin's extra benches (``cancelled_arm`` and
  ``inject_sweep``) ran in the coverage and mutant checks and in the
  two-pass sets, not in the bench checks, whose twelve runs are the
  design's. The respin's two-pass set runs at four and six tiles, so the
  sweep at eight tiles ran under sign-off alone.
- The hand-made stuck bits of each unit were run in the simulator only,
  before this run.
- The GDS read-back checks packaging only, as listed above.
