Release 1.7 sign-off run
========================

``make signoff`` ran on a clean clone of commit ``53dbf96``, with
``build/`` empty, beside the folder of the locked limits so that the lock
was compared. It rebuilt the final DEFs of releases 1.0 to 1.6 and compared
them with their record, signed off the spare tile, and built the eight-tile
top of release 1.7 to GDS, whose sign-off failed only its record check:
the record had no row for the timed endpoints, because the record runs had
left out the check that counts them. The run stopped there after 49
minutes, while the landing check shared the cores.

Commit ``a1b215a`` adds the two rows, written by sign-off's constrained
check with ``--record`` on that run's layouts, and changes nothing else.
On the same clone, pulled to ``a1b215a``, with its build in place (make
rebuilt nothing), the remaining steps of ``make signoff`` ran: the
sign-off of both tops, then the project's checks on the spare tile and
both tops, the probes and the tile's metal-only trial. They took 87
minutes and ended with exit 2.

The only failures were the project's correlation check on both tops and
the lines that the probes expect from their bad copies.

Released levels
---------------

.. code-block:: text

   sha256sum --check --strict runs/released_defs.sha256
   build/vxu_tile/vxu_tile_final.def: OK
   build/vxu_top/vxu_top_final.def: OK
   build/vxu_top_eco/vxu_top_final.def: OK
   build/vxu_top_respin/vxu_top_final.def: OK
   build/vxu_top4/vxu_top4_final.def: OK
   build/vxu_tile_spare/vxu_tile_final.def: OK
   build/vxu_top_spare/vxu_top_final.def: OK
   build/vxu_top4_spare/vxu_top4_final.def: OK

The record's 1.6 rows were written from this machine's rebuild of the
spare levels, on which the 1.0 to 1.5 DEFs matched the rows written from
release 1.5's run, and the rebuilt eight-tile spare top gave release 1.6's
figures (133 clusters, 17.12 um).

Verdicts and checks
-------------------

.. code-block:: text

   SIGNOFF PASS vxu_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vxu_top_port: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS vxu_top4_port: 32 passed; not applicable: antenna, faults

.. code-block:: text

   spare tile                          eight-tile top                       four-tile derivative
   5 passed (4 chains, scan_en)        3 passed (port tests, eight tiles)   3 passed (port tests, four tiles)
   FIGURE fault_coverage_pct tile      PASS flat timing (hold +1.5 ps FF)   PASS flat timing (hold +2.1 ps FF)
     87.35 86.71 88.02                 PASS slvt_share 7.4%                 PASS slvt_share 8.5%
   2 passed (IR maps)                  2 passed (four-state)                2 passed (four-state, four tiles)
   PASS slvt_share 29.7%               32 passed (two-pass, four and six    16 passed (two-pass at four tiles,
   PASS hand-off read-backs              tiles, with the port tests)          with the port tests)
   EQUIVALENT (exit 0)                 39 passed (38 chains, scan_en)       23 passed (22 chains, scan_en)
   spare-cell check: all passed        18 passed (IR maps)                  10 passed (IR maps)
     (13.77 um, limit 15)              PASS GDS tile comparison (8)         PASS GDS tile comparison (4)
                                       PASS hand-off read-backs             PASS hand-off read-backs
                                       PASS hold cells: 1517, at most 2900  PASS hold cells: 868, at most 950
                                       PASS crossings SS, FF                PASS crossings SS, FF
                                       FAIL correlation                     FAIL correlation
                                       EQUIVALENT (exit 0)                  EQUIVALENT (exit 0)
                                       spare-cell check: all passed         spare-cell check: all passed
                                         (16.28 um, limit 20)                 (16.04 um, limit 20)

   PASS probe cluster_removed: FAIL clusters
   PASS probe input_floating: FAIL spare_inputs
   PASS probe scan_chain: FAIL spare_scan
   PASS probe clock_floating: constrained FAIL
   PASS probe design_clock_tied: constrained FAIL
   PASS GDS tile probe: the released tile inside build/vxu_top_spare/vxu_top.gds fails the comparison
   PASS port tests probe: every port test fails on the release 1.6 RTL
   trial: PASS frozen, PASS routing, PASS equiv on vxu_tile_spare_trial
   moved-cell probe: base_layers fail: 2 changes: spare_tile_c00_xor2_0 (XOR2x2_ASAP7_75t_R gone from 85.428 37.8 R0), ...

.. code-block:: text

   FAIL correlation: hold at u_issue.g_slice[3].b[0]$_DFF_P_/SI read 8.59 ps above sign-off's 1.52 ps, over the 8 ps bound
   FAIL correlation: hold at u_result.g_slice[3].par[15]$_DFF_P_/SI read 9.69 ps above sign-off's 4.09 ps, over the 8 ps bound
   FAIL correlation: hold at u_result.g_slice[2].g_first_pass.hold_par[15]$_DFF_P_/SI read 10.57 ps above sign-off's 4.36 ps, over the 8 ps bound

Both tops' figures equal those of the development runs of "Register port of
release 1.7", run B, and of ``runs/signoff.csv``. The timing excerpts are
"Timing of the eight-tile top of release 1.7" and "Timing of the four-tile
derivative of release 1.7".

Timing of the register port
---------------------------

In both tops the worst setup end at every corner is the D pin of the
register port's latch: ``rst_n`` arrives while the latch is open, so the
latch borrows the time and sign-off reads 0 ps there. The path goes on to
the ready outputs. Read in one session on the run's SS parasitics, func
mode, with the timer on the run's database, parasitics and constraints:

.. code-block:: text

   eight-tile  registers +30.7 ps (u_issue.column_inject_bit[1])  outputs +27.9 ps (s_axi_rvalid)
               through the latch +83.5 ps (s_axi_awready)
   four-tile   registers +33.3 ps (u_issue.inject_taken)          outputs +49.7 ps (s_axi_arready)
               through the latch +110.5 ps (s_axi_awready)

Hold
----

Hold at FF is +1.5 ps in the eight-tile top, on the scan link from
``u_issue.column_inject_unit[4]`` to ``u_issue.g_slice[3].b[0]``, whose
repair reading was 8.59 ps higher, and +2.1 ps in the derivative, from
``u_result.result_width_q[1]`` to ``u_result.checked_width[1]``. The clear
crossing into the core, one core cycle long from this release, holds
+13.7 ps (eight tiles) and +17.5 ps (four tiles) at FF.

Not run: a metal-only ECO trial on the new tops, and ``make signoff``
again from an empty ``build/`` on ``a1b215a``.
