Top issue control
=================

The first top routed to GDS with the clock tree of "Top clock tree" and
missed setup by 48 ps at SS in sign-off, on 17 endpoints. All of them take
``iss_op``, ``iss_width`` or ``iss_valid`` through the issue decode into the
per-column control copies (``column_first``, ``column_op``), the injection tag
(``stage_inject``, ``inject_taken``) and the clock gates of the operand stage.

.. code-block:: text

   fail setup/func/SS: -0.048047 ns (at least 0), iss_op[4] to u_issue.column_first[0]$_SDFF_PP0_/D; 17 of 9869 endpoints miss, by 0.3671 ns in all

Cause
-----

The input delay is 300 ps, and the decode is eight gates deep (234 ps at SS).
The placer had put the decode at x 340 um in the gap between the rows, 100 um
east of the issue pins and drawn towards the error collection, and the
``column_first`` copies back west of it. The path spent 106 ps on buffered
wire from the pin to the decode and 46 ps from the decode to the register.
With the 5% derates on about 370 ps of clock on either side of a port path,
that left nothing.

Fix
---

- A second placement region (``issue_control`` in ``flow/vxu_top/regions.tcl``)
  holds the fanout of the issue control ports, 113 cells, in the north band
  near the pins. The clock gates stay out of it. The S to T0 cycle has about
  330 ps for the run from the middle to the outer columns, against 170 ps
  needed.
- The operand stage's clock gates take their enable from ``iss_valid`` too,
  and their own clock runs about 125 ps ahead of the registers. Left to the
  tree builder, they stood at the middle of their registers, up to 240 um from
  the pin. ``flow/vxu_top/clock_trunk.tcl`` now holds each one at the end of
  its registers nearest the pins, level with their middle.

Attempts
--------

- A region reaching from the gap between the rows up to the north band, 50 um
  either side of the pins. The placer then pushed operand registers of slices
  3 and 5 into the middle channel below the row gap, and the router stopped
  on congestion (up to 804% of the tracks at x 242 um, y 32 um). We dropped it.
- The north band alone, 50 um either side. Setup improved to -25 ps, but the
  decode stood at the east end of the region and global route left 419 tracks
  of overflow on 316 edges around the pins, where the operand nets of the two
  middle columns pass. Detailed routing closed it.
- The north band, 30 um either side, with the clock gates held towards the
  pins. This met setup with 20 ps to spare, and overflow went back to one
  track on one edge.

Results
-------

Slacks are sign-off's, at SS, on the routed top. Overflow is the flow's
global route after repair.

.. list-table::
   :header-rows: 1

   * - run
     - setup
     - TNS
     - hold
     - overflow
     - cells (taps included)
   * - no issue region
     - -48.0 ps
     - -367.1 ps
     - -0.6 ps
     - 1 track on 1 edge
     - 35,117
   * - row gap to north band, 50 um
     - not routed
     - not routed
     - not routed
     - router stopped
     - not read
   * - north band, 50 um
     - -25.0 ps
     - -126.9 ps
     - +5.0 ps
     - 419 tracks on 316 edges
     - 31,897
   * - north band, 30 um, gates towards the pins
     - +19.9 ps
     - 0
     - +6.5 ps
     - 1 track on 1 edge
     - 35,113

The worst setup endpoints are now the clock gates of slices 1, 3 and 7 and
the check flags of ``u_result``, all within 26 ps.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 113 s
   figures: period_ns=0.68 setup_slack_ns=0.01988 hold_slack_ns=0.006533

Open
----

- The hold miss of the first run (0.6 ps at SS, ``iss_op[3]`` to
  ``column_op[13]``) was closed by raising the hold margin of repair from 5 to
  8 ps. That and the input ports' zero minimum delay cost 9,569 hold buffers,
  a quarter of the top's cells.
- Each of these runs placed from scratch, so part of the difference between
  them is the placer's own spread, which we did not measure.
