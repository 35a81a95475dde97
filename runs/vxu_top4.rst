Four-tile derivative
====================

These runs build ``vxu_top4``, the block at ``TILES = 4`` in one row of four
tiles, from the trial synthesis of its patched copy (10,528 cells) to a
signed-off layout. Each run is a full build from the placed database, judged
at global route and, where noted, after detailed routing and by a whole
sign-off run. Floorplan and placement are the plan's throughout: die 484.272
x 75.6 um, bands of 9.72 um, the released pin pitch, and global routing
without overflow in every run.

What the layouts showed
-----------------------

- Run A, built exactly to the plan, missed setup by 12.7 ps in the flow on
  ``iss_valid`` to ``u_issue.g_slice[7].u_gate.u_icg/ENA``. At four tiles the
  operand stage's gate enable passes an AND with the second-pass flag
  (24 ps), and the outer gates hang straight from their lane, so the gate's
  clock leads the input delay's reference register by 214 ps. The ICG's
  enable setup is 58 ps at SS in RVT and about 35 ps in SLVT.
- The operand registers built 10 ps or 0 ps early instead of 20 ps did not
  help: the flow read -11.5 and -23.7 ps at global route, because the whole
  tree moved with them, and hold needed 747 and 915 second delay cells
  against 104. The derivative keeps 20 ps.
- Run B gave the eight operand stage gates the SLVT cell. It met setup
  (flow +10.3 ps after routing, sign-off +29.3 ps) and passed every sign-off
  check but hold at FF, -0.7 ps on five scan links from R into the hold
  register. Flat timing put a port register of tile 2 35.1 ps from the flat
  mean at SS, outside the 34 ps window. The trunk of the eight-tile top,
  which hangs every sink on its nearest lane, had given the lanes 1, 15, 118
  and 415 sinks; the tree builder put tile 2's clock pin behind one more
  buffer than the others, and the tiles' registers lay 41.6 ps apart at SS
  (review finding D3).
- Run C hangs each tile alone on its lane and every other sink on one tap
  for the tree builder, with delay stages added tile by tile. The tiles came
  within 7.8 ps of the top's mean at SS. The flow then read -20.6 ps at
  global route on the error gather into ``res_chk_err``. Its repair had
  stopped on the pass from ``s_axi_aresetn`` to the ready outputs, which the
  flow read at -18.1 ps: the later register clock (355 ps at SS against 323)
  took the pass below zero in the flow's reading, and repair leaves port
  buffers as placed.
- The flow's reading of that pass was taken apart on the respin's final
  layout. The router's timer takes the reference register's late latency
  (375.88 ps at SS) for the input delay and its early latency (328.54 ps) for
  the output delay, with no credit for the clock path that both share; the
  sign-off timer takes the late latency at both ends (375.86 ps). The
  difference is exactly the reference's spread, 47.3 ps. Corners,
  parasitics, the reference pin and the reconvergence setting each moved the
  pass by 0.5 ps or less. Timing the design with the analysis type
  ``bc_wc`` closed the pass but dropped on-chip variation from every capture
  clock, and an early clock derate on the register tree made the crossings
  optimistic, so neither was used.
- Run D reads the block's flow constraints and gives the reference's spread
  back on the ready outputs' setup and hold budgets, measured at every
  loaded corner (46.9 ps at SS on this layout). The flow read the pass at
  +47.6 ps, and repair went on to the other ends: +3.3 ps at global route,
  +25.5 ps after routing. Sign-off failed hold at FF by 0.5 ps on
  ``u_regs.clear_counts`` to ``u_clear_cross.stage1[6]``: the register
  domain launched at 198.4 ps and the crossing's first stage captured at
  239.5 ps, with the 28 ps of the two clock pins on top.
- Run E adds 10 ps of flow-only hold uncertainty between the clocks, and
  moves the second gate of a tile's two slices one row north where the
  legalizer had found both on one site. Sign-off then failed hold at FF by
  0.47 ps on ``iss_op[3]`` to ``u_issue.track_op[3]``, an issue control
  input left to the repair.
- On the final layout (run F) the flow's last report reads the pass from
  ``s_axi_aresetn`` to ``s_axi_arready`` at +47.1 ps at SS and sign-off at
  +47.9 ps, 0.8 ps apart; the respin's flow had read it 47.3 ps below
  sign-off.
- Over runs B, D and E the flow read each of these ends between 6 and 9 ps
  above sign-off's reading, each a different short path. Run F repairs hold
  to 12 ps in place of the respin's 8 ps. It costs 1,640 more hold cells
  (2,732 against 1,092), nearly all on operand and issue inputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup / hold
     - sign-off setup / hold
     - hold cells
   * - A
     - the plan
     - -12.7 ps at global route
     - not run
     - 728 at global route
   * - B
     - SLVT operand gates
     - +10.3 / +1.6 ps
     - +29.3 / -0.7 ps (five scan links); flat window 35.1 ps
     - 728
   * - C
     - tiles alone on their lanes, top's sinks in one tree
     - -20.6 ps at global route
     - not run
     - not counted
   * - D
     - ready outputs' budgets as sign-off reads them
     - +25.5 / +4.5 ps
     - +30.1 / -0.5 ps (clear crossing)
     - 1,092
   * - E
     - 10 ps more hold between the clocks in the flow
     - +18.3 / +6.4 ps
     - +32.3 / -0.47 ps (``iss_op[3]``)
     - not counted
   * - F
     - hold repaired to 12 ps
     - +28.9 / +11.7 ps
     - +38.4 / +5.0 ps (``iss_width[2]``)
     - 2,732
   * - G
     - port budgets at each check's corner, hold repaired to 8 ps
     - +10.9 / +3.1 ps
     - +10.7 / +2.3 ps (scan link into ``u_issue.column_inject_unit[1]``)
     - 1,583
   * - H
     - operand delay cells aimed at the margin (release 1.4)
     - +32.1 / +2.6 ps
     - +35.1 / +1.7 ps (scan link into ``u_result.failed_lane[10]``)
     - 864

Runs G and H were read by sign-off's slack check alone and then, run H,
by a whole sign-off run. Their flow figures are the flow's final report,
which read the same as the correlation below.

Sign-off lines of run E::

    FAIL  slack        34 of 36 items passed, 30 s
          fail hold/func/FF: -0.000465 ns (at least 0), iss_op[3] to u_issue.track_op[3]$_DFF_P_/D;
          1 of 10100 endpoints miss, by 0.000465 ns in all

Flow against sign-off
---------------------

Release 1.3 repaired hold to 12 ps, because the flow had read its shortest
hold ends 6 to 9 ps above sign-off at FF. For release 1.4 we put the two
timers' readings side by side on the 1.3 release layout and on the new one,
found the causes and moved the fix to them. ``make top4-correlation`` reads
the router's timer after repair (the slack at every end, written by the
global-route step) and on the final layout (its own extraction, one SPEF a
corner), and the sign-off timer on sign-off's netlist, parasitics and
constraints, one session a mode and corner. It then takes the 30 least-slack
ends of each check in either reading and the five least-slack ends of each
kind, and groups them by kind. With sign-off's own constraints and
parasitics, this reading of sign-off's timer equals sign-off's worst slack
exactly (+4.98 ps hold and +38.38 ps setup on the 1.3 layout).

Flow minus sign-off, in ps, hold at FF (minimum, mean and maximum over the
table's ends of each kind). A positive figure is the flow reading more
slack than sign-off:

.. list-table::
   :header-rows: 1

   * - kind of end
     - 1.3 after repair
     - 1.3 final
     - 1.4 after repair
     - 1.4 final
   * - input port to register
     - +0.5 / +5.2 / +8.8
     - -7.1 / +3.6 / +6.7
     - -7.4 / +3.1 / +7.2
     - -1.3 / +1.2 / +2.7
   * - input port to output port (ready outputs)
     - +21.6 / +21.7 / +21.8
     - +22.5 / +22.6 / +22.6
     - +0.9 / +1.2 / +1.6
     - +0.6 / +0.6 / +0.6
   * - register to output port
     - -23.2 / -21.2 / -20.2
     - -25.3 / -22.1 / -20.5
     - +8.0 / +9.1 / +10.2
     - +7.2 / +7.4 / +7.5
   * - crossing (flow with its 10 ps)
     - -12.5 / -8.0 / -2.6
     - -13.4 / -9.0 / -3.8
     - -17.0 / -7.8 / +0.8
     - -14.7 / -8.4 / -2.3
   * - scan link in shift
     - -2.1 / +0.9 / +5.8
     - -1.1 / -0.3 / +1.8
     - -2.3 / +1.1 / +7.0
     - -1.1 / +0.5 / +1.3

Setup at SS, same form:

.. list-table::
   :header-rows: 1

   * - kind of end
     - 1.3 after repair
     - 1.3 final
     - 1.4 after repair
     - 1.4 final
   * - input port to register
     - -17.0 / -11.5 / -5.1
     - -14.2 / -7.7 / +1.7
     - -20.3 / -13.9 / -3.3
     - -13.8 / -8.0 / +1.2
   * - input port to output port
     - +0.8 / +0.9 / +1.0
     - -0.8 / -0.7 / -0.6
     - -3.0 / -2.2 / -1.7
     - -1.4 / -1.3 / -1.2
   * - register to output port
     - -26.1 / -17.3 / -7.5
     - -25.3 / -21.6 / -15.3
     - +8.5 / +21.4 / +33.2
     - +14.1 / +23.5 / +29.2
   * - register to register
     - -37.4 / -17.9 / +2.5
     - -9.0 / -2.0 / +5.7
     - -37.1 / -11.8 / +9.6
     - -11.5 / -0.3 / +10.4
   * - crossing
     - -9.7 / -3.9 / +1.4
     - -28.1 / -11.6 / +0.4
     - -13.3 / -6.3 / -0.5
     - -29.0 / -5.9 / +0.2

The 1.3 "after repair" reading was made again from that run's global-route
database and constraints, with the flow's estimate on the same extraction
rules; on the 1.4 layout this gives the slack that the step itself wrote,
to 0.1 ps. The full tables, with every end, are
``build/correlation/top4/flow_repair.txt`` and ``flow_final.txt``.

Paths taken apart
~~~~~~~~~~~~~~~~~

Each line below is one term of ``report_checks -format full_clock_expanded``
in the router's timer after repair, on the final layout, and in sign-off's,
on the 1.4 release layout. Times in ps.

``iss_src_a[499]`` to ``u_issue.g_slice[3].a[115]/D``, hold at FF (input
port to register):

.. list-table::
   :header-rows: 1

   * - term
     - after repair
     - final
     - sign-off
   * - reference register's early latency and port delay
     - 195.45 - 3.02
     - 196.74 - 3.02
     - 197.41
   * - data path
     - 42.98
     - 42.23
     - 41.38
   * - capture clock's late latency
     - 217.77
     - 220.85
     - 225.68
   * - uncertainty, shared-path credit, library hold
     - 8.00, 0, 1.10
     - 8.00, 0, 1.77
     - 8.00, 0, 2.03
   * - slack
     - 8.54
     - 5.33
     - 3.08

``u_result.g_slice[2].g_first_pass.hold_data[101]`` to
``u_result.failed_lane[10]/SI``, hold at FF (scan link, the layout's least
hold slack at sign-off):

.. list-table::
   :header-rows: 1

   * - term
     - after repair
     - final
     - sign-off
   * - launch clock's early latency
     - 198.13
     - 196.70
     - 201.54
   * - data path
     - 36.58
     - 36.82
     - 35.97
   * - capture clock's late latency
     - 223.58
     - 227.96
     - 232.97
   * - uncertainty, shared-path credit, library hold
     - 8.00, -8.80, 3.61
     - 8.00, -8.61, 3.60
     - 8.00, -8.71, 3.53
   * - slack
     - 8.33
     - 2.57
     - 1.71

``u_regs.control[0]`` to ``u_control_cross.stage1[0]/D``, hold at FF
(crossing from the register domain):

.. list-table::
   :header-rows: 1

   * - term
     - after repair
     - final
     - sign-off
   * - launch clock (axi_clk) early latency
     - 191.86
     - 191.93
     - 190.80
   * - data path
     - 77.00
     - 78.28
     - 75.55
   * - capture clock (core_clk) late latency
     - 221.14
     - 223.38
     - 227.32
   * - uncertainty, library hold
     - 38.00, -0.07
     - 38.00, -0.24
     - 28.00, -0.29
   * - slack
     - 9.79
     - 9.06
     - 11.33

``u_issue.g_slice[0].a[2]`` to ``scan_out[19]``, hold at FF (register to
output port), and ``s_axi_aresetn`` to ``s_axi_awready``, hold at FF
(input to output port):

.. list-table::
   :header-rows: 1

   * - term
     - scan_out[19] after repair
     - sign-off
     - s_axi_awready after repair
     - sign-off
   * - launch (register clock, or reference and port delay)
     - 185.91
     - 190.25
     - 191.20 - 0.07
     - 190.28
   * - data path
     - 59.90
     - 59.17
     - 39.52
     - 38.50
   * - output reference's latency
     - 223.11 (late)
     - 197.41 (early)
     - 217.70 (late)
     - 190.28 (early)
   * - uncertainty, shared-path credit, output delay
     - 8.00, -8.80, 30.73
     - 8.00, 0, 0
     - 8.00, 0, 26.59
     - 8.00, 0, 0
   * - slack
     - 54.24
     - 44.01
     - 31.54
     - 30.50

Setup at SS, final layout against sign-off, for an input port, a path
into a tile and a crossing (``iss_valid`` to
``u_issue.g_slice[1].u_gate.u_icg/ENA``; ``u_issue.column_second[1]`` to
``g_tile[2].u_tile/in_b[118]``; ``u_regs.inject_bit[5]`` to
``u_issue.column_inject_bit[5]/D``):

.. list-table::
   :header-rows: 1

   * - term
     - input, final
     - sign-off
     - into the tile, final
     - sign-off
     - crossing, final
     - sign-off
   * - launch clock's late latency (and port delay)
     - 366.96 + 300
     - 367.92 + 300
     - 373.79
     - 379.11
     - 373.95
     - 370.90
   * - data path
     - 103.94
     - 104.90
     - 426.24
     - 422.08
     - 485.70
     - 462.12
   * - capture clock's early latency, period included
     - 871.29
     - 875.51
     - 851.75
     - 853.17
     - 1012.06
     - 1014.36
   * - shared-path credit, uncertainty, library setup
     - 0, 20, 45.55
     - 0, 20, 45.91
     - 7.01, 20, 4.37
     - 7.00, 20, 3.90
     - 0, 40, 31.52
     - 0, 40, 31.48
   * - slack
     - 34.84
     - 36.78
     - 34.36
     - 35.08
     - 80.89
     - 109.86

At SS the flow's extraction puts the capture clocks 1.4 to 4.2 ps early and
the long data paths up to 23.6 ps slow (on the crossing's 462 ps path), so
setup reads low in the flow; the launch terms go both ways by up to 5 ps.

What the terms show
~~~~~~~~~~~~~~~~~~~

- **Port budgets.** Sign-off times each corner in a session of its own, so
  a port's delay counts from the register nearest that corner's mean
  arrival. The flow loads both corners, and the block's constraints take
  the one register nearest the mean at both; the tree step picks it on
  placement estimates and writes it into the saved constraints by name. On
  the 1.3 layout that register (``u_issue.track_op[5]``) came 199.13 ps
  early at FF in sign-off's parasitics, against 194.81 ps for the register
  that sign-off took there (``u_control_cross.stage1[2]``): every input end
  read 4.3 ps more hold in the flow from this term alone. At SS the same
  term moves input setup.
- **Outputs in the router's timer.** For an output's hold the router's
  timer takes the reference's late latency and gives credit for the clock
  path that it shares with the launching register; for setup it takes the
  early latency. Sign-off takes the early latency for hold and the late
  latency for setup, without credit. On the 1.3 layout the flow read
  register-to-output hold 20 to 25 ps below sign-off; the ready outputs,
  whose 1.3 fix gave back the slow corner's spread (44.6 ps) at both
  checks, read hold 22 ps above it. With sign-off's own constraints and
  parasitics loaded in both timers, every kind of end agreed within
  0.15 ps except these outputs (-18.5 to -26.3 ps) and a few input paths
  (-2.8 to -7.2 ps, all with the flow below sign-off, in the port's drive
  and one AO32 arc).
- **The global routes' estimate.** At repair the flow estimates wires from
  the global routes. Against sign-off's extraction it reads the clock
  tree's nets about 10% lighter (``clock_top_clk`` 28.43 against
  31.52 fF, ``clkbuf_1_1__f_clock_top_clk`` 18.89 against 20.62 fF) and short
  data nets 18 to 28% heavier. At FF the clock arrives 5 to 9 ps early by
  branch, so that the skew between two branches reads up to 6 ps short (the
  scan link above: 25.5 ps after repair, 31.4 ps at sign-off), and the data
  paths read 1 to 2 ps long. This is the repair's remaining gap: up to
  7.2 ps on input ends and 7.0 ps on scan links in the 1.4 table, and
  10.8 ps on the crossings from the register domain without the flow's 10 ps
  between the clocks.
- **The flow's extraction.** On the final layout the flow's own extraction
  reads the nets' capacitance about 14% over sign-off's (median over 22,314
  nets) with the same resistance, and its clock nets 3 to 5% light. None of
  the extraction's settings changed that: the coupling reach and context
  depth at OpenROAD's defaults, a coupling threshold of 0.1 fF and the four
  older extraction versions each moved the table by 0.5 ps or less, and the
  plain wire model for the estimate made it worse (crossings -37 to
  +21 ps). Where it matters, the flow's final reading therefore lies within
  about 3 ps of sign-off's, not 2.

The fix
~~~~~~~

- The derivative's flow constraints move every port delay by the
  difference between its reference and the register nearest the mean at the
  corner where its check binds: the minimum delays by the early latencies at
  fast, the maximum delays by the late latencies at slow. Output delays also
  give back the reference's spread between early and late latency, the
  router's timer's swap of the two at outputs, at that same corner. This
  replaces the 1.3 fix of the ready outputs. The shifts are queried
  whenever the constraints are read after the tree, and once more on the
  global routes' estimate before repair (on the release layout: core inputs
  -3.0 ps at hold, outputs +30.7 ps at hold and -45.6 ps at setup; register
  domain outputs +26.6 and -48.4 ps). Sign-off reads the block's
  constraints unchanged.
- The hold margin stays at the respin's 8 ps, now from the measured gap of
  the repair's reading: at most 7.2 ps above sign-off at the table's hold
  ends, apart from two scan outputs that the router's shared-path credit
  puts 8.0 and 10.2 ps above, at 44 and 49 ps of sign-off slack.
  ``make top4-correlation`` fails where sign-off reads a hold end under the
  margin and the repair read it more than the margin above sign-off. With
  a 4 ps bound it was seen to fail on the release layout, first at the
  scan link into ``u_result.failed_lane[10]`` (6.62 ps above sign-off's
  1.71 ps).
- The flow-only 10 ps of hold between the clocks stays: without it the
  repair would read the crossings from the register domain up to 10.8 ps
  above sign-off, over the margin.
- The operand inputs' delay cells aim at the margin itself at the tree step
  and on the global routes, where the respin aims 2 and 4 ps over it. Those
  4 ps were a guess at what detailed routing takes from them, which the
  margin now covers by measurement.
- A first run with the budgets fixed and the respin's aims (run G) gave
  1,583 hold cells and sign-off setup of only +10.7 ps at SS: the extra
  delay on the issue inputs slowed ``iss_valid`` into the operand stage
  gates. With the aims at the margin (run H, the release layout) the
  operand ports need 136 second delay cells instead of 1,010.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (932b17a)
     - release 1.4 layout (run H)
   * - flow hold at FF after repair / final
     - +11.38 / +7.91 ps
     - +6.65 / +2.57 ps
   * - sign-off hold at FF
     - +4.98 ps (``iss_width[2]``)
     - +1.71 ps (scan link into ``u_result.failed_lane[10]``)
   * - sign-off setup at SS
     - +38.38 ps
     - +35.08 ps (``iss_valid`` to an operand stage gate)
   * - hold cells (repair, second delay cells)
     - 2,732 (1,470, 1,262)
     - 864 (728, 136)
   * - placed cells
     - 19,516
     - 17,647
   * - power under the virus at SS (the top's own)
     - 79.67 mW (12.76)
     - 79.37 mW (12.46)

The respin read the same way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make respin-correlation`` reads the respin's released layout with the
same scripts and no change to its build. Its flow wrote no reading after
repair, so only the final layout is compared. Flow minus sign-off in ps
(minimum / mean / maximum):

.. list-table::
   :header-rows: 1

   * - kind of end
     - hold at FF
     - setup at SS
   * - input port to register
     - -7.5 / +5.8 / +8.8
     - -7.2 / -0.8 / +7.6
   * - input port to output port (ready outputs)
     - -26.4 / -25.9 / -25.6
     - -48.5 / -48.0 / -47.3
   * - register to output port
     - -27.0 / -25.3 / -22.8
     - -45.2 / -42.4 / -38.0
   * - register to register
     -
     - -18.9 / -6.8 / +4.6
   * - crossing
     - -5.7 / +2.5 / +10.6
     - -6.5 / -2.8 / +2.7
   * - scan link in shift
     - -0.7 / +0.7 / +6.9
     -

The respin shows the same causes: its input ends read up to 8.8 ps of hold
above sign-off (its one port reference for both corners), its outputs read
low by the router's swap of early and late latency, and its crossings from
the register domain read up to 10.6 ps above sign-off on its own
extraction. The clear crossing that sign-off reads at +0.1 ps, the respin's
thinnest margin, reads +8.3 ps in its flow.

Mutants
-------

The first run of the mutant check at four tiles left two survivors. Mutant
26 (``flip_bit[4]`` stuck at 0 in tile 2's injection mask) sits in the gate
of byte 12 alone, so it shows only when an injection flips bit 100 of slice
4 or 5. Of the injection runs with seeds 1 to 100, seeds 9 and 43 catch it
in the sign-off's simulator, and the derivative's extra bench took
``+test=inject +seed=43`` for that reason. In the simulator of the two-pass
runs the same seed misses it.

The directed test ``inject_sweep`` (``tb/vxu_tb_sweep.svh``, called from the
derivative's patch) now catches it by construction:

- Each of the 128 bits of a tile's result mask is its own gate (byte select
  and bit select), so the test arms one ``ADD`` injection at every bit of
  every slice, 1,024 in all, which covers each tile in both passes.
- For each injection it checks the whole result (exactly the armed bit
  flipped), ``res_chk_err`` in the next cycle, and the first-error log
  (``RESIDUE``, the slice, the byte as element), then clears the log. At
  the end ``ERR_RESIDUE`` must read 1,024.
- A flipped bit moves its byte's residue by a power of two, never by a
  multiple of 15, so the flag must rise whatever the operands.
- It takes about 22,700 cycles (1.5 s in the sign-off's simulator). It
  runs in the sign-off's extra bench ahead of the seeded run, which stays
  as one more injection run, and in ``make top4-two-pass`` (13 passed).

The flag alone does not catch mutant 26, because the byte's parity
correction still acts and the parity check fails in place of the residue
check. The log shows it (kind 1, ``PARITY``). Under mutant 26 of the
sign-off's draw (``+signoff_mutant=26``) the sweep fails with::

    ERROR cycle 13488: res_data of the ADD injection into slice 4 bit 100: slices 00010000 differ
    ERROR cycle 13494: LOG after the ADD injection into slice 4 bit 100, register 10: 80000c41, expected 80000c40
    BENCH FAIL 13 errors

We also made the mutant by hand in a scratch copy of the derivative's
sources (tile 2's mask bit 100 held at 0) and a second bad copy (tile 1's
``flip_bit[7]`` held at 1 in byte 3), and ran them in the simulator of the
two-pass runs:

.. list-table::
   :header-rows: 1

   * - sources
     - ``inject_sweep``
     - ``inject``, seed 43
   * - patched copy
     - PASS
     - PASS
   * - mutant 26 by hand
     - FAIL (the same lines)
     - PASS
   * - byte 3 bit 7 stuck at 1 in tile 1
     - FAIL (slice 2 bit 24 first)
     - not run

The mutant check, run again with the sweep in the extra bench (547 s),
caught 30 of 30 and 19 of 20, with mutant 101 the only survivor. Its table
records one catching run for each mutant and still names the seeded one
for mutant 26 (``26,all,caught,"vxu_tb.test=inject,seed=43,tiles=4"``).

The release 1.4 sweep uses the ``ADD`` unit only. The shadow's mask of
unit ``DIFF``, the parity-only unit and the bit index carried through the
long operations' stages (``MUL``, ``SUM``) are not swept there, and stay
with the random injection runs until release 1.5 (section Injection sweep
over every unit).

Mutant 101 (``tr_load`` stuck at 1 in tile 3's ``tr_valid``) changes the
tile's error flags only in cycles where its TC stage holds nothing, and the
top reads a tile's flags only while ``res_valid`` is high (slice 7) or at
the edge before (slice 6, through the hold register). An SBY proof with abc
pdr on the unmutated RTL at four tiles showed that ``res_valid`` implies
tile 3's ``tc_valid`` in that cycle and the one before, from any state after
reset with every input free; two false properties were seen to fail. No
test of the top can therefore catch it, and it stays a survivor. A full
equivalence of the mutated and the unmutated top was undecided after 800 s,
so the argument rests on the invariant and not on a complete proof. The
bars pass with it (29 of 30 and 19 of 20 caught).

The derivative as vxu_top4
--------------------------

Release 1.5 gives the derivative its own cell name. The patch that sets
``TILES`` to 4 in the copy of the release 1.1 RTL now also renames the top
module to ``vxu_top4`` (file ``rtl/vxu_top4.sv`` of the copy) and the
bench's instance of it. The tile keeps its name. Flow, sign-off
configuration, design description, equivalence, scan shift, flat timing,
crossings, correlation and hand-off take the new name. Outline, tile
places, pins, constraints and every flow setting are those of release 1.4.

Run I rebuilt the derivative from synthesis to GDS on commit ``171cb01``
and ran its whole sign-off and ``make top4-checks`` on it. We compared its
results with those of the release 1.4 run (run H) after replacing the word
``vxu_top4`` by ``vxu_top`` in the new files:

.. code-block:: text

   $ sed -E 's/\bvxu_top4/vxu_top/g' build/vxu_top4/synth/vxu_top4.v | cmp - RUN_H/vxu_top4/synth/vxu_top.v
   $ sed -E 's/\bvxu_top4/vxu_top/g' build/vxu_top4/vxu_top4_final.def | cmp - RUN_H/vxu_top4/vxu_top_final.def
   $ sed -E 's/\bvxu_top4/vxu_top/g' build/vxu_top4/vxu_top4_final.v | cmp - RUN_H/vxu_top4/vxu_top_final.v

All three are identical, so placement, clock tree and routing are those of
release 1.4. The routed DEF differs from run H's in nine lines before the
replacement: the ``DESIGN`` line and four tie cells (and their four nets'
connections), which the router names after the design (``vxu_top4_1`` to
``vxu_top4_4`` in place of ``vxu_top_1`` to ``vxu_top_4``). The synthesized
netlist differs in the module name only.

Sign-off gave SIGNOFF PASS with the figures of run H: setup +35.1 ps at SS,
hold +1.7 ps at FF, 17,647 placed cells, 79.37 mW, IR drop 1.19%, mutants
100% and 95% with the same draw (only the source paths in the table
changed). Every project check passed on the new name, among them the
hand-off read-back, whose views now carry ``vxu_top4``:

.. code-block:: text

   MACRO vxu_top4                         (vxu_top4.lef)
   library (vxu_top4_SS) { cell ("vxu_top4")   (vxu_top4_SS.lib)
   *DESIGN "vxu_top4"                     (vxu_top4_SS.spef)
   current_design vxu_top4                (vxu_top4_func.sdc)
   module vxu_top4 (clk,                  (vxu_top4.v)
   PASS GDS read-back vxu_top4: top cell vxu_top4, 360 cells below it, 3360 port labels in their pins, 1.3 s

Injection sweep over every unit
-------------------------------

``inject_sweep`` now arms every unit of ``INJECT`` in every slice, one
injection at a time. ADD, MUL and SUM invert every result bit with an
operation of their class (the add-class opcodes in turn, the four
multiplies, ``SUMWU`` and ``SUMWS``, all at 8-bit source elements). DIFF
inverts every bit of the raw-difference shadow under a compare, min or max.
PARITY inverts each of the 16 parity bits of every slice, under add-class,
multiply and sum-across in turn, and CHECK moves the prediction of each of
the 16 byte elements. Each injection checks ``res_data`` and ``res_par``
against the model with the fault applied where the interface specification
says it shows, the check flag in the next cycle, and the ``LOG`` word. At
the end ``ERR_RESIDUE`` must read 4,224, ``ERR_PARITY`` 128 and ``OPS_LO``
4,352, and the bench prints one ``SWEEP <unit> <n> injections`` line a unit.

ADD, MUL and SUM share one result mask in the tile, and PARITY shares the
byte mask of the parity correction with them. MUL, SUM and PARITY on a long
operation share the stages that carry the bit index. DIFF's shadow mask and
CHECK's lane decode are their own.

At the old 22 cycles an injection the sweep would pass the bench's watchdog
at 69,900 cycles. The log clear is now written six edges before the log
read, which the specification allows, and the next arm takes effect two
cycles after the read. An injection takes 14 cycles with an add-class
operation and 16 with a long one at four and at eight tiles, and the sweep
65,198 cycles: 1.75 s at four tiles and 2.26 s at eight in Verilator with
sign-off's options, and 4.5 s and 7.8 s in the simulator, compilation
included. The respin's extra bench and ``make respin-two-pass`` run it at
eight tiles, from a copy of the bench of its own (``make respin-src``), and
the derivative's extra bench and ``make top4-two-pass`` at four.

We made one stuck bit a unit by hand, in tile 2 alone (slices 4 and 5 at
four tiles, slice 2 at eight), plus mutant 26 (tile 2, pin B bit 4 of the
result mask's AND for byte 12, stuck at 0), in copies of the sources, and
ran the sweep in the simulator on each:

.. list-table::
   :header-rows: 1

   * - unit
     - swept
     - injections
     - cycles
     - stuck bit in tile 2
     - caught (4 / 8 tiles)
     - by the 1.4 sweep
   * - ADD
     - 128 result bits x 8 slices
     - 1,024
     - 14,336
     - add-class bit index, bit 2 stuck at 1
     - yes / yes
     - yes
   * - DIFF
     - 128 shadow bits x 8 slices
     - 1,024
     - 14,336
     - shadow mask bit 77 stuck at 0
     - yes / yes
     - no
   * - MUL
     - 128 result bits x 8 slices
     - 1,024
     - 16,384
     - long bit index at T1, bit 0 stuck at 1
     - yes / yes
     - no
   * - SUM
     - 128 result bits x 8 slices
     - 1,024
     - 16,384
     - sum-across term of the unit decode stuck at 0
     - yes / yes
     - no
   * - CHECK
     - 16 byte elements x 8 slices
     - 128
     - 1,792
     - lane 5 of the check decode stuck at 0
     - yes / yes
     - no
   * - PARITY
     - 16 parity bits x 8 slices
     - 128
     - 1,962
     - parity request into byte 9's mask stuck at 0
     - yes / yes
     - no
   * - ADD, MUL, SUM
     - (mutant 26)
     -
     -
     - result mask byte 12, ``flip_bit[4]`` stuck at 0
     - yes / yes
     - yes

The clean sources pass at four and eight tiles. The first failing lines at
four tiles, and the counter check at eight tiles on the CHECK mutant:

.. code-block:: text

   ERROR cycle 8594: res_data of the ADD injection into slice 4 bit 100 (op 00): slices 00010000 differ
   ERROR cycle 8598: LOG after the ADD injection into slice 4 bit 100 (op 00): read at edge 8597 returned 80000c41, expected 80000c40
   ERROR cycle 22609: res_chk_err of the DIFF injection into slice 4 bit 77 (op 04): 0, expected 1
   ERROR cycle 36892: res_data of the MUL injection into slice 4 bit 0 (op 0c): slices 00010000 differ
   ERROR cycle 53277: res_chk_err of the SUM injection into slice 4 bit 0 (op 10): 0, expected 1
   ERROR cycle 62433: res_chk_err of the CHECK injection into slice 4 bit 41 (op 07): 0, expected 1
   ERROR cycle 64378: res_par of the PARITY injection into slice 4 bit 77 (op 0d): got ...f542... expected ...f742...
   ERROR cycle 65214: ERR_RESIDUE after the sweep: 0000107f, expected 00001080

The mutant runs were made in the simulator only. A Verilator build of a
mutated copy had not finished after an hour and was stopped, so sign-off's
own mutant check is the only Verilator run on mutants.

The random injection run with seed 43 is dropped from the derivative's
extra bench. It was kept in release 1.4 only because its draw happens to
flip the bit that mutant 26 needs, and while it stood, sign-off's mutant
table named it as the catching run. The sweep catches that mutant by
construction.

Not checked here
----------------

The typical corner was read only by sign-off. The runs A, C and the two
early-branch trials did not reach detailed routing.
