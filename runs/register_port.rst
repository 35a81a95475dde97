Register port of release 1.7
============================

Three faults of the register port were found in the RTL of releases 1.1 to
1.6, at every tile count:

- A software clear acted at edge b + 6 (counters and ``OPS`` at b + 7),
  after its write response at edge b + 2 at the earliest. A read accepted
  after the B handshake returned the old value, an error that reached
  collection after the handshake was erased when the clear acted, and a
  register reset right after the handshake dropped the clear in flight.
- Where edge r of a core reset is a register edge (f = r + 2), the ready
  outputs stayed high through cycle r + 1, so a handshake was taken at the
  edge that resets the logic behind the port.
- ``s_axi_bvalid`` and ``s_axi_rvalid`` were the registers themselves and
  stayed high while ``s_axi_aresetn`` was low, so a waiting response could
  complete at edge a.

Change
------

The change is a patch of its own on the copies of the release 1.1 RTL
(``eco/vxu_top_port_rtl.patch``), applied after the derivative's patch for
the four-tile top:

- The clear crossing compares the register-domain toggle with a copy taken
  at every core edge, so the strobe is high in cycle b and the error
  collection applies it at edge b + 2 (counters and ``OPS`` at b + 3). The
  collection's own registers are unchanged. A clear needs ``rst_n`` high in
  cycles b - 2 and b - 1, and a register reset after the write no longer
  stops it.
- ``rst_n`` reaches the ready outputs through a latch (``vxu_latch``, the
  library's ``DHLx1``) that is open while ``s_axi_aclk`` is high. In the
  first core cycle of a register cycle the outputs follow ``rst_n`` of that
  cycle; in the second they hold it, so they stay steady when ``rst_n``
  falls there. A flop taken at the non-register edge would have left
  80 ps of the cycle before the 600 ps output budget, which the clock tree
  alone exceeds. The slave's own handshakes read the same value from
  ``rst_east_n``, so no flop reads the latch at the edge where it opens.
- ``s_axi_bvalid`` and ``s_axi_rvalid`` are their registers gated by
  ``s_axi_aresetn``, as the ready outputs are. The strong port buffers of the
  ready outputs are given to both, because the pass from ``s_axi_aresetn``
  has about 80 ps at the slow corner.

The arm crossing, ``CTRL`` and every other register keep their timing.

Tests
-----

The bench copy of each top takes ``eco/vxu_top_port_tb.patch``, which moves
its reference model and the copies of the meet and reset tests to the new
timing, and ``tb/vxu_tb_port.svh`` with three directed tests:
``port_clear``, ``port_core_reset`` and ``port_axi_reset``. The locked bench
files are unchanged. On the patched RTL every bench test and the three new
ones passed at eight and four tiles, in the simulator and in Verilator. On
the release 1.6 RTL each new test failed (``make port-tests-probe``):

.. code-block:: text

   FAIL TILES=8 port_clear       ERROR cycle 62: err_irq 1, expected 0
   FAIL TILES=8 port_core_reset  ERROR cycle 139: s_axi_awready 1, expected 0
   FAIL TILES=8 port_axi_reset   ERROR cycle 41: s_axi_bvalid 1, expected 0
   0 passed, 3 failed

Layout runs
-----------

Both tops were built anew on the spare tile, with release 1.6's settings.
Three placements of the spare clusters were tried, on the same netlists.
Slacks and power are sign-off's, on development builds of this machine.

.. list-table::
   :header-rows: 1

   * - run
     - spare distance, eight / four tiles
     - correlation, eight / four tiles
     - hold at FF, eight / four tiles
     - power, eight / four tiles
   * - A, clusters outside the fence regions, as in release 1.6
     - 21.33 / 21.17 um (limit 20)
     - pass / pass
     - +2.8 / +3.2 ps
     - not run
   * - B, clusters in a fence region join its group
     - 16.28 / 16.04 um
     - fail (8.59 ps) / fail (10.57 ps)
     - +1.5 / +2.1 ps
     - 155.23 / 79.32 mW
   * - C, only the issue control region's clusters join its group
     - 16.31 / 15.90 um
     - pass / fail (9.88 ps)
     - +3.0 / +1.3 ps
     - 155.97 / 79.13 mW

In run A the farthest cells are repair buffers on scan links in the issue
control region, near the middle of the north edge, whose clusters the
legalizer had pushed out of the fence. Run C put the eight-tile block over
its power goal of 155.4 mW. Run B keeps every goal and every sign-off
check, so both tops take it. Its whole sign-off runs passed every check
but the placed-cell goal, set for 133 clusters where the top now holds 140
(raised by the 91 cells of the seven clusters), and the record, which had
no rows for the new levels yet.

In run B the project's correlation check fails on both tops. The flow's
hold repair on the global routes read a scan link of the eight-tile top
8.59 ps above sign-off's 1.52 ps, and two scan links of the derivative
9.69 and 10.57 ps above sign-off's 4.09 and 4.36 ps, over the 8 ps hold
margin. Sign-off passes at every end. The same happened to the derivative
in release 1.6 when its clusters joined the groups. Release 1.7 keeps run B
and lists both misses in ``signoff/pending``, so it is not signed off.

Where the gap lies was read afterwards on the release run's layouts
(commit ``a1b215a``), one timer session each, with the path reports of
``scripts/timing_correlation.tcl`` (``CORR_PATHS``): the flow's timer on the
final database and extraction, as the correlation check runs it, and the
sign-off timer on sign-off's netlist and shift-mode constraints at FF, once
with sign-off's parasitics and once with the flow's final extraction.
Hold slack in ps:

.. list-table::
   :header-rows: 1

   * - scan link (end)
     - repair on the global routes
     - flow, final extraction
     - sign-off timer, flow's extraction
     - sign-off
   * - eight tiles, ``u_issue.g_slice[3].b[0]``
     - +10.11
     - +8.93
     - +8.95
     - +1.52
   * - four tiles, ``u_result.g_slice[3].par[15]``
     - +13.78
     - +10.33
     - +10.30
     - +4.09
   * - four tiles, ``u_result.g_slice[2].g_first_pass.hold_par[15]``
     - +14.93
     - +9.00
     - +8.98
     - +4.36

The two timers agree on the same parasitics, so the gap is the global
routes' estimate (1.18, 3.45 and 5.93 ps) and the difference between the
flow's extraction and sign-off's (7.41, 6.24 and 4.64 ps). At each end the
launch and capture clocks part high in the tree, and sign-off's parasitics
delay the capture branch more. In the eight-tile top the capture clock
arrives 7.5 ps later past the clock root than with the flow's extraction
(the east trunk branch buffer 3.4 ps, its lane buffer 2.4 ps), the launch
clock 0.5 ps later. In the derivative's ``par[15]`` link the capture clock
arrives 5.9 ps later past ``clock_top`` (the tree buffer that
``clock_top``'s net feeds on that branch 3.5 ps, its leaf buffer 1.6 ps),
the launch clock 0.7 ps later. On the eight-tile top's trunk nets the two
extractions' total resistance agrees within 1.1% and total capacitance within
7%, where sign-off's extraction has 8 to 26 resistors a net and the flow's
45 to 62. What in the extractions makes the difference was not found.

Not run: a metal-only ECO trial on the new tops, and a whole sign-off run
of runs A and C (sign-off's slack and parasitics checks read them, and the
power of run C comes from its record run).
