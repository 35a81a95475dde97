# Fowey-VXU

Fowey-VXU is the residue-checked 1,024-bit vector integer unit of a server
core, built on ASAP7 for a 1.47 GHz (680 ps) core clock. It takes one decoded
operation per cycle on two 1,024-bit operands (add, subtract, compare, min,
max, even/odd multiply and sum-across, at element widths of 8 to 128 bits)
and returns a 1,024-bit result with byte parity, followed one cycle later by
a check flag from mod-15 residue checkers. An AXI4-Lite slave holds the check
enables, error injection, status, a first-error log and counters.

The datapath is eight identical hardened 128-bit tiles (`vxu_tile`) in two
rows of four, under a top (`vxu_top`) that stages operands and results and
holds the registers. A four-tile derivative (`vxu_top4`) takes each
operation in two passes, for a core that needs half the throughput.

## Release 1.4

![Routed four-tile derivative of release 1.4](doc/images/vxu_top4_routed.png)

The routed derivative of release 1.4, in the outline, tile places and pins
of release 1.3 (484.272 x 75.6 um).

Release 1.4 rebuilds the four-tile derivative `vxu_top4` in place with a
flow that reads hold as sign-off does, and takes back the hold cells that
release 1.3 spent on a 12 ps repair margin (the release note, section
Release 1.4; the run record "Four-tile derivative", section Flow against
sign-off). The RTL, outline, tile places, pins and sign-off constraints are
those of release 1.3. It is signed off: one `make signoff` from a clean
checkout of commit `eef168f`, with `build/` empty, gave SIGNOFF PASS at
`vxu_tile`, `vxu_top`, `vxu_top_eco`, `vxu_top_respin` and `vxu_top4`, and
every project check passed on the four tops (158 minutes; run record
"Release 1.4 sign-off run" and its excerpts, in `runs/`).

- Cause: the flow kept one reference register for the port budgets at both
  corners, whose latency at FF lay 4.3 ps after that of the register that
  sign-off takes there, and the router's timer swaps a reference's early
  and late latency at output ports. The flow's constraints now move each
  port budget to the register nearest the mean at the corner of its check.
- What remains is the global routes' estimate at repair, which reads the
  clock nets about 10% light: the repair reads the least-slack hold ends
  at most 7.2 ps above sign-off, so hold is repaired to 8 ps again (1.3:
  12 ps). `make top4-correlation` prints the two readings side by side and
  fails where that gap passes the margin at an end under it.
- Hold cells 864 (728 from repair, 136 second delay cells) against 2,732;
  placed cells 17,647 against 19,516; power under the virus at SS 79.37 mW
  against 79.67 mW, the top's own share 12.46 mW against 12.76 mW.
- Sign-off hold at FF +1.7 ps (a scan link) and setup at SS +35.1 ps.
- A directed injection sweep at four tiles catches mutant 26 by
  construction.

## Release 1.3

![Routed four-tile derivative of release 1.3](doc/images/vxu_top4_1_3_routed.png)

The routed derivative of release 1.3 (484.272 x 75.6 um): four tiles of 106.92 x 53.46 um
in one row under the top's M7 wiring, each tile's operand pins above it and
its result pins below it, the register port on the east edge and scan on
the west edge.

Release 1.3 is the four-tile derivative `vxu_top4`: the release 1.1 RTL at
`TILES = 4`, the signed-off tile unchanged, one row of four tiles in its own
outline (the plan, section The four-tile derivative; the release note,
section Release 1.3). It issues every other cycle, delivers 500 results per
1,000 cycles, and returns add-class results in 5 cycles and multiply and
sum-across in 7. It is a level of its own with its own sign-off
configuration. It is signed off: one `make signoff` from a clean checkout of commit
`932b17a`, with `build/` empty, gave SIGNOFF PASS at `vxu_tile`,
`vxu_top`, `vxu_top_eco`, `vxu_top_respin` and `vxu_top4`, and every
project check passed on the four tops (142 minutes, with other runs on the
same cores; run record "Release 1.3 sign-off run" and its excerpts "Timing
of the derivative's release run", in `runs/`).

- Outline 484.272 x 75.6 um = 36,611 um2 (55% of the eight-tile block), a
  goal of its sign-off configuration.
- The top: 10,528 synthesized cells, 19,516 placed, 2,732 hold buffers
  (1,470 from repair and 1,262 second delay cells); 102,749 logic cells
  with the tiles.
- Power under the virus at SS 79.67 mW, of which the top's own share is
  12.76 mW.
- Hold at FF on the crossings between the register domain and the core:
  +18.3 ps towards the core and +27.0 ps towards the register domain
  (`make top4-crossings`; the respin had +0.1 ps).
- The flow reads the `s_axi_aresetn` pass to the ready outputs at +47.1 ps
  and sign-off at +47.9 ps (in the respin +0.9 and +48.2 ps). The cause is
  in the run record "Four-tile derivative".

## Release 1.2

![Routed top of release 1.2 with its eight tiles](doc/images/vxu_top_respin_routed.png)

The routed block of release 1.2 (484 x 138 um): eight tiles of 106.92 x
53.46 um under the top's M7 wiring, the issue pins on the north edge, the
result pins on the south edge and the register port on the east edge.

Release 1.2 is the respin of the top: the next full build of `vxu_top`, the
one a respin would tape out, from the release 1.1 RTL, in the released
outline and with the released pins and tile places (the plan, section The
respin's clock and repair plan; the release note, section Release 1.2). It
is a level of its own, `vxu_top_respin`, with its own sign-off
configuration. It is signed off: one `make signoff` from a clean checkout of
commit `5e4100c`, with `build/` empty, gave SIGNOFF PASS at `vxu_tile`,
`vxu_top`, `vxu_top_eco` and `vxu_top_respin`, and every project check
passed on the three tops (84 minutes; run record "Release 1.2 sign-off
run"). The release 1.3 run rebuilt it to the same figures.

- The released top's 5,849 hold buffers served mostly the 2,048 operand
  inputs, which need 33 to 49 ps at FF against a reference register whose
  clock path earns no credit against theirs. The respin builds the operand
  registers 20 ps early, makes each operand port buffer a delay cell sized
  to its bit, adds a second delay cell only where needed, and has repair pad
  only the ends under its margin.
- Hold buffers 5,849 to 767, placed cells 26,003 to 21,346, power under the
  virus 155.4 to 154.8 mW (the top's own share 21.6 to 20.9 mW).
- Its thinnest margin is hold at FF on the clear crossing from the register
  domain, +0.1 ps (below, open).

## Release 1.1

Release 1.1 is a functional ECO of the register port under a core reset,
made on the routed top of release 1.0 (the plan, section The register port
ECO; the release note, section Release 1.1). It is signed off: one `make signoff` from a
clean checkout of commit `d292e07`, with `build/` empty, rebuilt release 1.0
and the ECO and gave SIGNOFF PASS at `vxu_tile`, `vxu_top` and
`vxu_top_eco`, and every project check passed on both tops (52 minutes; run
record "Release 1.1 sign-off run" and its excerpts "Timing of the ECO's
release run", in `runs/`).

The RTL of release 1.0 stays locked. The change is a patch in `eco/`,
applied to a copy, and a stage on the released routed top
(`make top-eco-final`) that synthesizes the copy, finds the changed registers
and outputs by simulating each cone of both netlists, copies their 13 cells
in, sweeps the dead drivers and places, repairs and routes only what
changed. Its own sign-off configuration is `signoff/vxu_top_eco.toml`.

- Under a core reset the AXI ready outputs now fall at the first register
  edge after the reset's first cycle (edge f), one core cycle earlier than in
  release 1.0, so no handshake is taken after edge f. The handshake at f
  cannot be refused within the 300 ps reset and 600 ps AXI budgets (the plan
  derives it), and stays open.
- Under a register reset `s_axi_aresetn` gates the ready outputs, so no
  address or data handshake is taken at the edge that resets the slave.
- The ECO added 27 cells, removed 2, resized and moved the 3 ready port
  buffers and rerouted 46 nets (targets 40, 2, 3, 3 and 60).
- The new directed tests pass on the locked release RTL, so they found no
  fault of release 1.0; they found faults of the bench's model, fixed as the
  specification decides (release note).

The ECO's layout picture is `doc/images/vxu_top_eco_routed.png` (from the
DEF of the release 1.1 run; `make signoff` now makes it as
`make top-eco-image`). Its 27 cells are too small to see at that scale; the
IR maps of the ECO are in `doc/images/ir/eco/`. The release 1.2 and 1.3 runs rebuilt
the ECO to the same figures.

## Release 1.0

Release 1.0 is commit `00f8441`. One `make signoff` from a clean checkout
of that commit, with `build/` empty, gave SIGNOFF PASS at `vxu_tile` and at
`vxu_top`, and every project check of that target passed (the release record,
`runs/release_1_0.rst`, its timing excerpts, `runs/release_1_0_timing.rst`,
and the release note, `doc/release.rst`). The IR maps of the power virus, one
per rail for the tile, the top and each of the eight tiles as placed, are in
`doc/images/ir/`. The release 1.1, 1.2 and 1.3 runs rebuilt it to the same
figures.

## Targets and results

The tile and top columns are release 1.0, from its release run on commit
`00f8441`; the release 1.1, 1.2 and 1.3 runs rebuilt them to the same figures.
The ECO column is the top of release 1.1, from its run on commit `d292e07`.
The respin column is the top of release 1.2, from its run on commit
`5e4100c`. The derivative's columns are release 1.3, from its run on commit
`932b17a`, and release 1.4, from its run on commit `eef168f`. The last column
names the check or target that made each figure.

| target | limit | tile | top, release 1.0 | top, release 1.1 (ECO) | top, release 1.2 (respin) | four-tile derivative, release 1.3 (`vxu_top4`) | four-tile derivative, release 1.4 (`vxu_top4`) | run |
|---|---|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS | `make signoff` |
| setup slack, func, SS with 5% OCV | >= 0 | +10.7 ps | +17.7 ps | +15.4 ps (`rst_n` to the ready register) | +16.3 ps (`iss_valid` to the operand clock gates) | +38.4 ps (`iss_width[1]` to `u_issue.inject_taken`) | +35.1 ps (`u_issue.column_second[1]` to tile 2's `in_b[118]`) | sign-off |
| hold slack, func, FF | >= 0 | +9.0 ps | +7.3 ps | +7.3 ps | +0.1 ps (clear crossing from the register domain) | +5.0 ps (`iss_width[2]` to `u_issue.column_width[2]`) | +1.7 ps (scan link into `u_result.failed_lane[10]`) | sign-off |
| hold at FF on the crossings, register domain to core / core to register domain | >= 0 |  |  |  | +0.1 / +21.9 ps | +18.3 / +27.0 ps | +11.3 / +23.2 ps | `make top4-crossings` (the respin: the same script on its release run) |
| setup at SS / hold at FF, shift | >= 0 | +7,641.6 / +9.0 ps | +6,489.5 / +7.3 ps | +5,893.9 / +7.3 ps | +5,888.2 / +0.1 ps | +5,887.9 / +5.0 ps | +5,891.3 / +1.7 ps | sign-off |
| pin-to-pin pass `s_axi_aresetn` to the ready outputs, SS | >= 0 |  |  | +53.9 ps | +48.2 ps | +47.9 ps (the flow +47.1 ps) | +51.3 ps (the flow +49.9 ps) | sign-off |
| flat timing of the block, func: setup at SS / hold at FF | >= 0 |  | +10.7 / +7.3 ps | +10.7 / +7.3 ps | +7.4 / +0.1 ps | +10.7 / +1.7 ps (`iss_width[2]`, read against the flat mean) | +10.7 / +0.2 ps (`iss_src_a[499]`, read against the flat mean) | `make flat-timing`, `make top-eco-flat-timing`, `make respin-flat-timing`, `make top4-flat-timing` |
| flat timing of the block, shift: setup at SS / hold at FF | >= 0 |  | +6,488.1 / +7.3 ps | +5,893.9 / +7.3 ps | +5,888.2 / +0.1 ps | +5,887.9 / +1.7 ps | +5,891.3 / +0.2 ps | as above |
| top's registers against the block's mean, SS / FF | port registers within 34 ps |  | -0.8 / -3.6 ps, worst port register 10.1 / 11.7 ps | -0.8 / -3.6 ps, worst port register 10.0 / 11.7 ps | -7.0 / -8.0 ps, worst port register 23.0 / 23.6 ps | +4.7 / +2.5 ps, worst port register 25.1 / 17.2 ps | +5.0 / +2.8 ps, worst port register 28.8 / 20.6 ps | as above (clock balance) |
| port registers from the level's mean clock arrival | <= 34 ps | 8.6 ps | 9.3 ps | 9.2 ps | 18.8 ps | 20.4 ps | 23.7 ps | sign-off |
| clock-pin slew at TT | <= 60 ps | 26.2 ps | 28.5 ps | 28.5 ps | 33.7 ps | 31.3 ps | 31.5 ps | sign-off |
| SLVT share of cells | <= 32% | 29.1% | 9.1% | 9.1% | 9.3% | 9.3% | 9.7% | `make slvt-share`, `make top-eco-slvt-share`, `make respin-slvt-share`, `make top4-slvt-share` |
| static IR drop at the virus power, own level | tile 0.6%, top 1.8% | 0.28% | 1.35% | 1.35% | 1.34% | 1.19% | 1.19% | sign-off |
| static IR drop, tile and top, 1.25 x virus power | 3% |  | 2.04% at the worst tile (VSS, `g_tile[4]`) | 2.04% at the worst tile (VSS, `g_tile[4]`) | 2.03% at the worst tile (VSS, `g_tile[4]`) | 1.84% at the worst tile (VSS, `g_tile[2]`) | 1.84% at the worst tile (VSS, `g_tile[2]`) | `make top-ir`, `make top-eco-ir`, `make respin-ir`, `make top4-ir` |
| power-virus power, SS |  | 16.7 mW | 155.4 mW with the tiles | 155.4 mW with the tiles | 154.8 mW with the tiles (155.4 mW at most; the top 20.9 mW, released 21.6 mW) | 79.67 mW with the tiles (the top 12.76 mW) | 79.37 mW with the tiles (the top 12.46 mW; at most 79.66 mW) | sign-off |
| router and deck DRC violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | sign-off |
| global-route overflow before detailed routing | 0 | 0 | 0 | 0 (the stage's incremental route, reported since release 1.2) | 0 (after a full route of the repaired netlist) | 0 | 0 | the flow, the ECO stage |
| hold buffers in the top |  |  | 5,849 (10,283 before the clock balance) | 1 added | 767 (at most 2,900): 354 from repair, 413 second delay cells | 2,732 (at most 2,900): 1,470 from repair, 1,262 second delay cells | 864 (at most 950): 728 from repair, 136 second delay cells | the flow, the ECO stage, `make respin-hold-cells`, `make top4-hold-cells` |
| ECO: cells added, removed, resized, moved; nets rerouted | 40, 2, 3, 3; 60 (the plan's targets) |  |  | 27, 2, 3, 3; 46 |  |  |  | sign-off (`frozen`, goals) |
| equivalence with the RTL | proved | proved | proved | proved (patched RTL) | proved (patched RTL) | proved (patched RTL) | proved (patched RTL) | sign-off, `make top-eco-equiv`, `make respin-equiv`, `make top4-equiv` |
| results per 1,000 cycles, power virus | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | 500 (its limit 500) | 500 (its limit 500) | bench |
| power-virus length | < 50,000 cycles | 20,000 | 20,000 | 20,000 | 20,000 | 20,000 | 20,000 | bench |
| latency, add-class / long | <= 5 / 7 cycles |  | 4 / 6 (8 tiles), 5 / 7 (4 and 6 tiles) | 4 / 6 | 4 / 6 | 5 / 7 | 5 / 7 | bench, `tools/sim/two_pass.sh` |
| mutants caught | 85% all, 70% control | 100%, 100% | 100%, 95% | 100%, 100% (own draw) | 100%, 100% (own draw) | 96.7%, 95.0% (own draw, survivor 101) | 100%, 95.0% (own draw, survivor 101; 96.7% by the main bench alone) | sign-off |
| RTL line and branch coverage | >= 90% | 100%, 100% | 99.6%, 98.5% | 99.6%, 98.5% | 99.6%, 98.5% | 99.6%, 99.2% | 99.6%, 99.2% | sign-off |
| scan chains shifted | every chain | 4 of 4 | 38 of 38 | 38 of 38 | 38 of 38 | 22 of 22 | 22 of 22 | `make tile-scan`, `make top-scan`, `make top-eco-scan`, `make respin-scan`, `make top4-scan` |
| checker coverage of result-corrupting stuck-at faults | measured | 87.48% (86.8 to 88.1% at three sigma) |  |  |  |  |  | `make tile-faults` |
| outline | goal | 5,715.9 um2 | 66,945.8 um2 | 66,945.8 um2 | 66,945.8 um2 (released outline and pins, frozen) | 36,611 um2 (484.272 x 75.6 um, goal at most 36,611) | 36,611 um2 (release 1.3's outline, goal at most 36,611) | sign-off |
| cells | about 300,000 in all | 23,132 synthesized, 26,395 placed | 10,210 synthesized, 26,003 placed, 194,663 with the tiles | 10,166 synthesized, 26,028 placed, 194,619 with the tiles | 10,166 synthesized, 21,346 placed (at most 23,000), 194,619 with the tiles | 10,528 synthesized, 19,516 placed, 102,749 with the tiles | 10,528 synthesized, 17,647 placed (at most 19,515), 102,749 with the tiles | sign-off |

## What is closed and what is open

Closed:
- Release 1.4: the derivative is rebuilt in place with the flow reading
  hold as sign-off does, and signed off beside the four released levels
  (SIGNOFF PASS at all five levels in one `make signoff` from a clean
  checkout of `eef168f`), with every project check of release 1.3 passing
  on it. Hold cells 864 against the target of at most 1,100
  (`make top4-hold-cells` holds them to 950 and was seen to fail with a
  bound of 800); placed cells 17,647 and power 79.37 mW, both goals of its
  sign-off configuration below release 1.3's figures; crossings hold at FF
  +11.3 and +23.2 ps.
- The two timers' readings at the least-slack ends, by kind of end, on the
  1.3 and 1.4 layouts, with paths taken apart term by term (run record
  "Four-tile derivative", section Flow against sign-off). `make
  top4-correlation` makes the table at every release run, and `make
  respin-correlation` reads the respin's released layout the same way
  without a change to its build.
- Mutant 26 of the derivative's draw is caught by construction: the
  directed test `inject_sweep` injects every result bit of every slice once,
  in the derivative's extra bench and in `make top4-two-pass`.
- Release 1.3: the four-tile derivative `vxu_top4` is signed off beside the
  four released levels (SIGNOFF PASS at all five levels in one `make signoff` from a clean checkout of `932b17a`), with flat timing and the clock balance
  across its four tiles, the crossing margins between the clocks, the scan
  shift of all 22 chains with the `scan_en` assertion, the four-state run
  at four tiles, the SLVT share, the IR maps of each tile as placed,
  equivalence with the patched RTL, the hand-off views' read-back, the
  hold-buffer count, the timing excerpts of both modes and the layout
  picture passing.
- The derivative's plan (outline and bands derived, pin map, clock trunk,
  grid and IR estimate, budgets of both passes) was reviewed by a reviewer
  who had no part in it (findings D1 to D6 in `doc/design_review.rst`, all
  fixed or stated). Its runs A to F are in the run record
  "Four-tile derivative".
- The derivative's flow reads the `s_axi_aresetn` pass to the ready outputs
  within 1.4 ps of sign-off at SS (the respin's flow read it 47.3 ps low):
  its flow constraints give every output's reference the spread between its
  early and late latency, which the router's timer swaps at output ports.
  Sign-off reads the block's constraints unchanged.
- Release 1.2: the tile, the released top, the ECO top and the respin are
  signed off (SIGNOFF PASS at all four in one `make signoff` from a clean
  checkout of `5e4100c`), with flat timing, the clock balance across the
  hierarchy, the scan shift of every chain with the `scan_en` assertion,
  the four-state and two-pass runs, the SLVT share, the fault campaign, the
  IR maps, equivalence and the hand-off views' read-back passing on the
  three tops, and the respin's hold-buffer count under its target.
- The respin's three targets: 767 hold buffers (at most 2,900), 21,346
  placed cells (at most 23,000) and 154.8 mW (at most 155.4 mW). Placed
  cells and power are goals of its sign-off configuration. Hold buffers
  have no figure in the sign-off command, so `make respin-hold-cells` counts
  them on the final netlist (seen to fail with a bound of 100).
- The respin's clock plan was reviewed by a reviewer who had no part in it
  (findings P1 to P5 in `doc/design_review.rst`, all fixed).
- The interface's two rows on arming after an injection cancelled by a core
  reset now state one outcome, which the release 1.1 RTL gives. The
  directed test `cancelled_arm` checks it at edges r + 1 to r + 4, in the
  respin's sign-off (as a bench of its own, since the bench holds twelve
  runs at most) and in its two-pass runs (24 passed).
- The ECO stage reports its global-route overflow (0), and `make signoff`
  makes the layout pictures of the ECO and the respin.
- The specification (`doc/interface.rst`), the plan with its derived sizes
  and budgets (`doc/plan.rst`), the review tables (`doc/design_review.rst`),
  the integration notes (`doc/integration.rst`) and the fault campaign notes
  (`doc/fault_campaign.rst`).
- The RTL is frozen at commit `b6a16fa` and locked. The ECO's RTL change is
  a patch in `eco/`.
- The bench tests every row of the interface's table of requests that meet
  and each reset rule at its stated edge (runs `meet`, `core_reset`,
  `axi_reset`, `both_resets`); all 12 runs pass on the release RTL, so the
  new tests found no fault of release 1.0. The two-pass runs at four and six
  tiles include them (22 passed). The bench's model takes the core's `CTRL`
  from the register's trace four cycles late (`core_ctrl` in the bench), so
  the default after a register reset applies from cycle a + 4 as specified.
- `scan_en`'s five-cycle multicycle in the flow's constraints has its
  assertion in the scan shift simulation (a load, a capture and an unload),
  seen to fail with `scan_en` moved 2 ns towards the clock edge.
- The hand-off read-back also reads each level's LEF against its routed
  database and the physical netlist, each seen to fail on a bad copy.

Open, and weaknesses we know of:
- Derivative: mutant 101 of its draw (`tr_load` stuck at 1 in tile 3's
  checker) survives. A proof on the unmutated RTL at four tiles shows that
  the top reads a tile's flags only while its TC stage holds a result, so
  no test at the ports can catch it; the proof is an invariant, and a full
  equivalence of the mutated and unmutated tops was undecided after 800 s.
  The bars pass with it (96.7% all, 95.0% control).
- Derivative: sign-off's mutant table still names the extra injection run
  with seed 43 as the run that caught mutant 26, although `inject_sweep`
  catches it on its own. The sweep arms the adder's injection only; the
  other units' masks rest on the random injection runs.
- Derivative: after repair the flow reads the least-slack hold ends up to
  7.2 ps above sign-off, from the global routes' estimate of the clock
  nets, which no setting of the estimate or of the flow's extraction
  brought closer. The 8 ps margin covers it, and sign-off hold at FF is
  +1.7 ps on a scan link. On the final layout the flow reads hold at
  input ports, scan links and the ready outputs within 2.7 ps of sign-off,
  the crossings 2.3 to 14.7 ps below it with its own 10 ps between the
  clocks, input setup 1 to 14 ps below it, and the other output ports 7 to
  29 ps above it, by the router's credit for a clock path that the
  launching register shares with the output's reference (run record,
  section Flow against sign-off).
- Derivative: the flow keeps 10 ps of hold uncertainty between the clocks
  of its own, since its repair reads the crossings from the register domain
  up to 10.8 ps above sign-off without it.
- Derivative: the select path from a column's second-pass register to its
  tiles' operand pins takes about 380 ps in the top against the released
  300 ps split (review finding D2). It meets because the tile's own path
  from the pin is short; the tile's sign-off still takes its inputs at
  300 ps, so only the top's sign-off on the tile's view and flat timing
  judge it.
- Derivative: flat timing reads hold at FF at +0.2 ps on `iss_src_a[499]`
  to `u_issue.g_slice[3].a[115]`, where sign-off of the level reads
  +3.1 ps: flat timing counts the input delay from the mean over the tiles'
  registers as well, which lies 2.8 ps before the top's at FF. It passes,
  with almost nothing to spare on the operand inputs, whose delay cells now
  aim at the 8 ps margin (release 1.3 read +1.7 ps on `iss_width[2]`).
- Derivative: the module and cell name stay `vxu_top`, so a chip that holds
  both blocks must rename one. Its review was made on two early layouts of
  the plan, not on the released layout.
- The respin's hold at FF has +0.1 ps on the clear crossing from the
  register domain (`u_regs.clear_status` to `u_clear_cross.stage1`). The
  register clock is balanced to the core registers' mean, which the early
  operand stage moves 11 ps, so the register domain runs about 17 ps ahead of
  the crossings' core ends at FF. Balancing it to the registers off the
  early branch missed hold elsewhere (run L in "Respin of the top"). Flat
  hold at FF is +0.1 ps on the same path. Read the derivative's way on its
  released layout (`make respin-correlation`), the respin's flow reads its
  crossings up to 10.6 ps and its input ends up to 8.8 ps above sign-off at
  FF, and its ready outputs 25.6 to 26.4 ps below.
- The flow's own timing reads the `s_axi_aresetn` pass of the respin at
  +0.9 ps where sign-off reads +48.2 ps, the pessimism that the ECO's stage
  showed as well.
- The respin's targets lie far above its figures (767 of 2,900 hold
  buffers), so they would not catch a regression of several hundred
  cells; the run record gives the figures to compare with.
- A control mutant of the top's run survives (number 110, the tile checker's
  `tr_valid` held set in `g_tile[5]`). The top reads `out_err` only in cycles
  that carry a check, so no test at the top's ports can see it. The tile's
  own bench catches it on a patched copy.
- The ECO configuration's draw of mutants differs from the released top's
  (each is drawn from its own RTL), so its 100% control figure does not
  mean that mutant 110 is caught.
- In release 1.0, under a core reset, a register write can still be accepted
  up to the second register edge after the first reset cycle (edge r + 3).
  The ECO closes it down to edge f, the first register edge after edge r,
  whose handshake no design can refuse within the 300 ps reset and 600 ps
  AXI budgets.
- Under a register reset a response that waits at edge a still completes
  there when the master's ready is high, because `bvalid` and `rvalid` are
  registers (review finding E2). The interface states it.
- The functional constraints drop the setup check on the scan ports, with
  the reason in the SDC and the scan_en = 0 equivalence proof behind it.
- The DRC deck samples windows (36 of 66 on the tile, 138 of 686 on the
  top). ASAP7 has no antenna or fill rules in the flow.
- Some outcomes that the interface states cannot be seen at the ports and
  are tested only through what follows them (the default `CTRL` during a
  core reset, whether a clear acts under reset, an arm with r <= x + 6). The
  order of the log across several slices is not tested. The resets are
  tested at their minimum length and never back to back, with fixed seeds.
- The directed test `cancelled_arm` does not run in the landing checks,
  whose bench check runs the design's twelve runs only; it runs in the
  respin's whole sign-off (coverage and mutants) and its two-pass runs.
- The tile's power map caps propagated activity at 0.5 a cycle, and it is
  not taken again after the clock buffers move (review findings C7 and C8).
  Sign-off judges the result on the simulated virus (0.28% drop).
- The top's IR analysis lumps each tile into one current sink near its
  centre, so the per-location sum of the tile's and the top's drop equals the
  worst-with-worst bound. Both are under 3% at every tile.
- About 5.6% of the result-corrupting stuck-at faults of the tile alias
  under mod 15, and 6.0% sit in the operand registers ahead of the residue
  generators. Both are properties of the frozen design (fault campaign
  notes).
- The hand-off read-back does not read the GDS, and ASAP7's single set of
  extraction rules makes the three SPEF files equal.
- The ECO's stage measures its pin-to-pin pass from `s_axi_aresetn` against
  the released constraints, which take about 50 ps more for clock derate
  than sign-off does, so the stage reads +3.5 ps where sign-off reads
  +53.9 ps. The stage fails on a negative slack of its own reading.
- The locked `cells` limits (68,000 for the tile, 50,000 for the top) are
  twice the requirements' estimates. Synthesis gave 23,132 and 10,210 cells,
  so `TILES` stays at 8 and the block holds about 194,600 cells against the
  requirements' 300,000. The plan's sizes follow the synthesized counts.
- The top's bump sources are a committed generated file
  (`signoff/vxu_top.sources.toml`, from `make top-sources`). It was checked
  by hand against a fresh one on this layout; no script compares them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
lock, design, bench, mutant and coverage checks at both levels, the tile's,
the top's, the respin's and the derivative's flows at full size through
detailed routing, the flow checks, equivalence, `signoff --early`, the lock,
design and bench checks of the ECO's, the respin's and the derivative's
configurations, the simulator scripts, the scan shift simulation of both
levels and the tile's fault sampling, and ends on a `N passed, N failed`
line. From a clean checkout of commit `eef168f`, with an empty HOME, it
took 31.3 minutes on this machine (29 passed, 0 failed), while a whole
`make signoff` ran beside it on the same cores; alone, the release 1.2
checks had taken 20.2 minutes. The derivative's steps (its flow at full
size with `signoff --early`, 144 s; its flow check, 16 s; equivalence,
6 s; its lock, design and bench checks, 138 s) took 5.1 minutes of it.

`make signoff` builds both levels from the sources to GDS, the ECO of
release 1.1 on the released top, the respin of release 1.2 and the
derivative of release 1.4, runs the sign-off command on the tile, the top,
the ECO, the respin and the derivative, and then the project's own checks
on the four tops (flat timing with the clock balance,
the SLVT share, the four-state and two-pass simulations, the derivative's
own two-pass runs, scan shift, fault sampling, IR maps, the hand-off views,
equivalence, the respin's and the derivative's hold-buffer counts, the
derivative's crossing margins, the tables of the flow against sign-off on
the derivative and the respin, the timing excerpts and the layout
pictures). It took 158 minutes from a
clean checkout (commit `eef168f`), with the landing check sharing the cores
for its first 31 minutes (release 1.3's run took 142, release 1.2's, with
four levels, 84). `make top4-final` builds the derivative, `make
top4-signoff` runs its sign-off configuration, `make top4-checks` the
project's own checks on it and `make top4-correlation` the table of the
flow against sign-off; `make top4-handoff` writes its views to `build/handoff/vxu_top4/`.
`make respin-final` builds the respin, `make respin-signoff` runs its
sign-off configuration and `make respin-checks` the project's own checks on
it. `make top-eco-final` builds the ECO on the released top,
`make top-eco-equiv` proves it, `make top-eco-signoff` runs its sign-off
configuration and `make top-eco-checks` the project's own checks on it.
Other targets: `make tile-final`, `make tile-gds`, `make top-final`,
`make top-gds`, `make equiv`, `make flat-timing`. `make tile-handoff` and
`make top-handoff` (both: `make handoff`) write each level's hand-off views
to `build/handoff/vxu_tile/` and `build/handoff/vxu_top/` (GDS, LEF, Liberty
at SS, TT and FF, the netlist with and without physical cells, SPEF per
corner and the SDC of each mode) and read them back in timing sessions of
the parent level, failing on a link error, a net without parasitics or an
unconstrained port or endpoint; `make respin-handoff` does the same for the
respin in `build/handoff/vxu_top_respin/`. Build results go to `build/`.

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD
and its `sta`, Verilator, KLayout, ImageMagick's `convert`, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps they run.

## Layout of the repository

| folder | contents |
|---|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) and for the flow |
| `flow/` | floorplan, pin, grid, scan, clock, repair and hand-off scripts by level |
| `tools/` | everything that names the tools: make include, synthesis script, simulator and equivalence scripts |
| `scripts/` | the project's own checks and the landing driver |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, plan, review, integration notes, fault campaign, release note, pictures and IR maps |
| `runs/` | the table of runs and the records of runs that decided something |
| `eco/` | ECO stage scripts |
