Flat timing of the routed block
===============================

Sign-off times the top with the tile's Liberty views and each tile on its own,
so no sign-off run sees a path that starts in a tile and ends in the top with
the top's clock tree driving both ends. ``make flat-timing`` reads both levels
as their routed netlists and parasitics and times the whole block in one
session for each mode and corner.

What was read
-------------

- The top's ``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef``
  from its whole sign-off run on the routed top.
- The tile's ``layout/final.v`` from its sign-off run, linked under all eight
  ``g_tile[t].u_tile`` instances, and its ``SS.spef`` or ``FF.spef`` read
  once for each instance with ``-path``.
- The flow's slow (SS) and fast (FF) cell Liberty for LVT, RVT and SLVT. The
  tile's own views are not read.
- ``constraints/vxu_top_func.sdc`` or ``vxu_top_shift.sdc``, sourced after
  the parasitics with the clocks propagated.

The linked block holds 242,851 cell instances. Every loaded driver was
annotated, every parasitics file was read with no warning, and no endpoint
was left unconstrained. Each session took about two minutes in 4.3 GB with
three threads.

Results
-------

.. code-block:: text

   FAIL flat func SS: setup -0.4 ps, hold 24.0 ps
   PASS flat func FF: setup 151.1 ps, hold 7.4 ps
   PASS flat shift SS: setup 6266.4 ps, hold 24.0 ps
   PASS flat shift FF: setup 7095.7 ps, hold 7.4 ps
   FLAT TIMING FAIL: 1 of 4 mode and corner runs

Two endpoints fail in func at SS, for a TNS of -0.9 ps. Every other TNS is 0.
The table sets the flat figures beside the sign-off runs of each level alone.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, top alone
     - setup, tile alone
     - setup, flat
     - hold, top alone
     - hold, tile alone
     - hold, flat
   * - func, SS
     - +2.0 ps
     - +8.7 ps
     - -0.4 ps
     - +24.0 ps
     - +23.8 ps
     - +24.0 ps
   * - func, FF
     - +154.4 ps
     - +168.0 ps
     - +151.1 ps
     - +6.8 ps
     - +9.4 ps
     - +7.4 ps
   * - shift, SS
     - +6268.8 ps
     - +7643.8 ps
     - +6266.4 ps
     - +24.0 ps
     - +23.8 ps
     - +24.0 ps
   * - shift, FF
     - +7099.1 ps
     - +7788.9 ps
     - +7095.7 ps
     - +6.8 ps
     - +9.4 ps
     - +7.4 ps

The worst paths that cross a tile's boundary:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - into a tile, setup
     - into a tile, hold
     - out of a tile, setup
     - out of a tile, hold
   * - func, SS
     - +51.9 ps
     - +54.9 ps
     - +18.8 ps
     - +70.0 ps
   * - func, FF
     - +316.1 ps
     - +11.4 ps
     - +292.7 ps
     - +33.8 ps
   * - shift, SS
     - +6543.3 ps
     - +54.9 ps
     - +7080.5 ps
     - +70.0 ps
   * - shift, FF
     - +7224.9 ps
     - +11.4 ps
     - +7555.9 ps
     - +33.8 ps

Worst paths
-----------

- Setup, func SS: ``iss_op[0]`` to ``u_issue.stage_inject[4]`` and
  ``stage_inject[5]``, at -0.4 ps. The top alone gives the same path +2.0 ps.
  The input delay counts from the register nearest the mean clock arrival,
  which is 380.0 ps here, against 377.5 ps in the top alone, because the flat
  mean takes in the tiles' registers as well. The capture register sees
  321.1 ps, so 59 ps of the cycle go to skew.
- Out of a tile, func SS: the residue check from TC to RC, from
  ``g_tile[3].u_tile/u_residue_check/tc_shadow[104]`` to
  ``u_result.failed_lane[12]``, at +18.8 ps. The launch register in the tile
  sees 386.7 ps of clock latency and the capture register in the top
  329.7 ps, of which the common path returns 7.0 ps.
- Into a tile, func SS: ``u_issue.column_op[19]`` to
  ``g_tile[7].u_tile/t0_addend[24]`` at +51.9 ps.
- Inside a tile, func SS: the T0 to TR path (``u_control/t0_op[1]`` to
  ``u_residue_check/tr_b[3]``) at +8.7 ps in every copy, as in the tile
  alone.
- Hold, func FF: ``s_axi_awaddr[1]`` to ``u_regs.address_q[1]`` at +7.4 ps.
  The worst hold path inside a tile (``u_multiplier/t1_piece_low[97]`` to
  ``t1_piece_low[98]``) is +9.4 ps, the same as in the tile alone.
- Hold into a tile, func FF: ``scan_in[0]`` to
  ``g_tile[0].u_tile/u_multiplier/t1_piece_low[54]`` at +11.4 ps. The top
  alone gives ``scan_in[0]`` to the tile's view +6.8 ps.

Checks on bad inputs
--------------------

Each of these ended the session with exit 1 and a FAIL line, in func at SS:

- a tile SPEF that is missing: ``missing input``;
- the tile's netlist left out: ``vxu_top did not link``;
- the top's SPEF read as the tile's: 168,687 warnings;
- the tile's SPEF with its last 200 nets cut: 1,600 loaded drivers without
  parasitics;
- the core clock shortened to 640 ps with the register clock left at
  1,360 ps: setup -537.2 ps, between the two clocks;
- one tile clock gate's enable held at 1 by case analysis: 1,088
  unconstrained endpoints.

The driver also exits 1 when a level's run folder is missing.

Not checked
-----------

- The typical corner, pulse width, slew, capacitance and fanout.
- Coupling between the top's M7 wires and the tile's wires below them, which
  neither level's extraction sees.
- Port budgets against the top's own registers. The SDC places them at the
  register nearest the mean arrival of every register in the session, which
  is a tile register for ``core_clk`` at FF
  (``g_tile[2].u_tile/u_multiplier/t1_piece_high[83]``) and a top register at
  SS (``u_result.g_slice[5].data[62]``).
- Sign-off times with a copy of the sequential Liberty whose clock-gate arcs
  have no ``when`` condition. The flat run reads the flow's files as they
  are. Neither mode holds a clock gate's enable at 1, and no endpoint was left
  unconstrained.
