# Fowey-VXU

Fowey-VXU is the residue-checked 1,024-bit vector integer unit of a server core, built on ASAP7
for a 1.47 GHz (680 ps) core clock. It takes one decoded operation per cycle on two 1,024-bit
operands (add, subtract, compare, min, max, even/odd multiply and sum-across, at element widths of
8 to 128 bits) and returns a 1,024-bit result with byte parity, followed one cycle later by a
check flag from mod-15 residue checkers. An AXI4-Lite slave holds the check enables, error
injection, status, a first-error log and counters.

The datapath is eight identical hardened 128-bit tiles (`vxu_tile`) in two rows of four, under a
top that stages operands and results and holds the registers. A four-tile derivative
(`vxu_top4`) takes each operation in two passes, for a core that needs half the throughput. The
tile and both tops hold clusters of spare cells, so that a fix after the masks are made can be made
on the metal layers alone. Release 1.7 mends the register port: a software clear acts before its
write response, a core reset holds the ready outputs low at the edge that resets the logic behind
them, and BVALID and RVALID are low during a register reset.

![Routed eight-tile block of release 1.7](doc/images/vxu_top_port_routed.png)

The eight-tile block, 484.272 x 138.24 um, release 1.7 sign-off run on `a1b215a`: issue pins
north, results south, registers east. The integration notes map its 140 spare clusters.

## What to take

Release 1.7 is not signed off. Each of its levels ends SIGNOFF PASS, but the project's correlation
check fails on both tops (below), so `make signoff` ends with exit 2; `signoff/pending` lists both
misses with their figures and cause. Nor has one `make signoff` run from an empty `build/` on the
release commit: the release run, on a clean clone of `53dbf96` with `build/` empty, rebuilt the
released DEFs and signed off the spare tile, then stopped at the record check of the eight-tile top,
which had no row for its timed endpoints. Commit `a1b215a` adds the two rows, and the rest of
`make signoff` ran on the same clone, pulled to it. Later commits change documents and the pending
list only.

| product | level | release, commit | sign-off | sign-off configuration | hand-off target |
|---|---|---|---|---|---|
| eight-tile block | `vxu_top_port` (cell `vxu_top`) | 1.7, `a1b215a` | not signed off: SIGNOFF PASS, correlation check fails (8.59 ps over sign-off) | `signoff/vxu_top_port.toml` | `make top-port-handoff` |
| four-tile derivative | `vxu_top4_port` (cell `vxu_top4`) | 1.7, `a1b215a` | not signed off: SIGNOFF PASS, correlation check fails (10.57 ps over sign-off) | `signoff/vxu_top4_port.toml` | `make top4-port-handoff` |
| tile, in both | `vxu_tile_spare` (cell `vxu_tile`) | 1.6, `ded8a2c` | SIGNOFF PASS at 1.7 and its checks pass; signed off with release 1.6 | `signoff/vxu_tile_spare.toml` | `make tile-spare-handoff` |

A hand-off target writes the views (GDS, LEF, netlists, Liberty and SPEF per corner, SDC per mode),
named after the level's cell, to `build/handoff/LEVEL/` and reads each back. The earlier levels stay
buildable: the tile and the top (1.0, `00f8441`), the ECO of the top (1.1, `d292e07`), the respin (1.2,
`5e4100c`), the derivative `vxu_top4` (1.5, `9b7557e`) and the spare tops `vxu_top_spare` and
`vxu_top4_spare` (1.6, `ded8a2c`). `make released-defs` rebuilds their final DEFs and compares them
byte for byte with `runs/released_defs.sha256`. `make released-signoff` signs off the levels of 1.0
to 1.5 and `make release-1.6-signoff` those of 1.6 as their releases did, with the metal-only ECO
trial on the 1.6 top. The release note has their figures.

## Targets and results

Each column comes from the release 1.7 sign-off run on `a1b215a`. In both tops the worst setup end
is the D pin of the register port's latch, which borrows time while it is open and so reads 0 ps. The
path that it starts ends at the ready outputs with the slack given.

| target | limit | tile `vxu_tile_spare` | eight-tile block `vxu_top_port` | four-tile derivative `vxu_top4_port` | measured by |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | sign-off |
| setup at SS, func: registers / outputs / through the latch | >= 0 | +9.2 ps (registers) | +30.7 / +27.9 / +83.5 ps | +33.3 / +49.7 / +110.5 ps | the timer on sign-off's layout (run record) |
| hold at FF with 5% OCV, func / shift | >= 0 | +7.9 / +7.9 ps | +1.5 / +1.5 ps | +2.1 / +2.1 ps | sign-off |
| hold at FF on the crossings, to the core / to the register domain | >= 0 |  | +13.7 / +31.3 ps | +17.5 / +25.6 ps | crossing script |
| flat timing, hold at FF, func / shift | >= 0 |  | +1.5 / +1.5 ps | +2.1 / +2.1 ps | flat timing |
| port registers from the level's mean clock arrival | <= 34 ps | 15.7 ps | 23.1 ps | 19.2 ps | sign-off |
| clock-pin slew at TT | <= 60 ps | 27.5 ps | 35.9 ps | 36.2 ps | sign-off |
| SLVT share of cells | <= 32% | 29.7% | 7.4% | 8.5% | SLVT count |
| static IR drop, own level at the virus power / tile and top at 1.25 x | 0.6% tile, 1.8% top / 3% | 0.28% | 1.35% / 2.01% (VSS, `g_tile[4]`) | 1.19% / 1.82% (VSS, `g_tile[2]`) | sign-off, IR maps |
| power-virus power at SS (the top's own) | respin 155.4 mW, derivative 79.66 mW | 16.74 mW | 155.23 mW (21.34 mW) | 79.32 mW (12.38 mW) | sign-off |
| router and deck DRC violations / global-route overflow | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | sign-off, the flow |
| repair's hold reading above sign-off's, at ends under 8 ps at sign-off | <= 8 ps |  | 8.59 ps, fails | 10.57 ps, fails | correlation check |
| hold cells in the top | project's bound |  | 1,517 (at most 2,900) | 868 (at most 950) | hold-cell count |
| equivalence with the RTL | proved | proved | proved (patched RTL, with the latch) | proved (patched RTL, with the latch) | sign-off, equivalence |
| results per 1,000 cycles, virus length, latency of add-class / long | 1,000 (four tiles 500), < 50,000 cycles, <= 5 / 7 | 1,000, 20,000 | 1,000, 20,000, 4 / 6 | 500, 20,000, 5 / 7 | bench |
| register port tests: own tile count / on the release 1.6 RTL | pass / fail | | 3 of 3 pass / 3 of 3 fail | 3 of 3 pass | port tests, probe |
| mutants caught, all / control | 85% / 70% | 100% / 100% | 100% / 100% | 100% / 95.0% (survivor 101) | sign-off |
| RTL line / branch coverage | >= 90% | 100% / 100% | 99.5% / 98.5% | 99.6% / 99.2% | sign-off |
| scan chains shifted | every chain | 4 of 4 | 38 of 38 | 22 of 22 | scan shift |
| checker coverage of result-corrupting stuck-at faults | measured | 87.35% (86.71 to 88.02% at three sigma) |  |  | fault sampling |
| spare clusters, cells, area and share of cell area | about 1% | 35, 455, 50.5 um2, 1.4% | 140, 1,820, 165.3 um2, 5.3% | 89, 1,157, 105.1 um2, 3.6% | spare-cell check |
| farthest cell of the level's logic from a spare cluster / from a spare of each kind | 15 um tile, 20 um top | 13.77 / 14.31 um | 16.28 / 18.01 um | 16.04 / 16.25 um | spare-cell check |
| outline | as released | 5,715.9 um2 | 66,945.8 um2 | 36,611 um2 | sign-off |
| cells: synthesized, placed, with the tiles | about 300,000 in all | 23,132, 27,150 | 10,220, 24,805, 194,673 | 10,487, 18,812, 102,708 | sign-off |

## What is closed and what is open

Closed in release 1.7:
- A software clear (`STATUS`, `LOG`, `COUNT_CLEAR`) acts at edge b + 2 (counters and `OPS` at b + 3),
  before its write response, so every read accepted after the response sees it, every error that
  reaches collection after the response is kept, and a register reset after it leaves the clear in place.
- A core reset holds the ready outputs low in the register cycle before the edge that resets the logic
  behind the port, where that edge is r + 2, through a latch on `rst_n`; where it is r + 1 the
  handshake at that edge is still taken, as specified.
- `s_axi_bvalid` and `s_axi_rvalid` are low in every cycle with `s_axi_aresetn` low, so no response
  completes at edge a.
- The three directed tests of these faults pass at eight and four tiles and fail on the release 1.6 RTL
  (`make top-port-tests`, `make top4-port-tests`, `make port-tests-probe`).
- Every spare cluster of both tops stands at its site: the clusters sited in a fence region join its
  group, so release 1.6's split cluster and its 17 displaced clusters per top are gone.

Closed earlier (release note): spare clusters and the metal-only ECO stage (1.6), the derivative's own
cell name, the GDS read-back, the injection sweep, hold buffers, ready outputs under each reset (1.1).

Open, and weaknesses we know of:
- The project's correlation check fails on both tops of release 1.7, so the release is not signed
  off (`signoff/pending`, rows `vxu_top_port.correlation.hold` and `vxu_top4_port.correlation.hold`).
  The flow's hold repair on the global routes read a scan link of the eight-tile top
  (`u_issue.g_slice[3].b[0]`) at +10.11 ps where sign-off reads +1.52 ps, and two of the derivative
  (`u_result`) at +13.78 and +14.93 ps where sign-off reads +4.09 and +4.36 ps, over the 8 ps bound.
  Sign-off's hold check passes at every end. At each of these ends the launch and capture clocks part
  high in the tree, and sign-off's parasitics delay the capture branch more than the flow's
  extraction does: that accounts for 7.41 ps of the eight-tile gap and 6.24 and 4.64 ps of the
  derivative's, the global routes' estimate for the rest. What in the two extractions makes the
  difference was not found. The check fails with the spare clusters in the fence regions' groups;
  with the clusters outside the regions it passed and the spare-cell check failed instead (21.33 and
  21.17 um), and with only the issue control region's clusters in its group the eight-tile block went
  over its power goal (run record "Register port of release 1.7").
- Thin hold at sign-off: the eight-tile top holds +1.5 ps at FF (that scan link) and the derivative
  +2.1 ps (`u_result.result_width_q[1]` to `u_result.checked_width[1]`). The crossing of the clears into
  the core, now one core cycle long, holds +13.7 ps at FF (release 1.6: +19.1 ps).
- The ready outputs depend on the falling edge of `s_axi_aclk`, which chip integration must hold within
  20 ps of the `clk` edge between (interface specification, Clocks). The top's Liberty view gives `rst_n`
  setup and hold checks against both edges of `s_axi_aclk` and has no arc from `rst_n` to the ready
  outputs, so chip timing must hold `rst_n` to its 300 ps budget (integration notes, Resets).
- A handshake at edge f is still taken where f = r + 1, because the ready outputs cannot fall within the
  output budget once `rst_n` falls in the second core cycle of a register cycle.
- The tops' spares take 5.3% and 3.6% of their cell area against about 1%: the 20 um reach over
  sparse bands sets the count. The tile's cells and taps take 69.2% of its core with the spares, where
  the outline was sized for 68%.
- The tops of release 1.7 have had no metal-only ECO trial; the trial of release 1.6 ran on its spare
  tile and eight-tile top (`make tile-spare-trial-signoff` in `make signoff`, the top's in
  `make release-1.6-signoff`, last run on `ded8a2c`).
- The trial keeps the function with a NAND and inverters only: no spare flop, clock leaf, chain, RTL
  patch or tile edit carried into a top, and no derivative trial. Its sign-off covers the frozen base
  layers, routing and equivalence, not timing, DRC or LVS. A tile ECO's path into the tops (views,
  GDS merge, the tops' sign-off) is not built (review S1, S2).
- The landing flow check, the timing read-back and flat timing take a register as a spare flop only
  when a tie cell holds its clock pin and its outputs drive no net (one shared rule). `make
  tied-clock-probe` sees the flow check fail on a floating spare clock pin and on a design
  register's clock moved onto a tie net; the read-back and flat timing, which parse the findings in
  their own copies of the loop, were not run on bad copies, and the fault sampling's own rule was
  not probed (run record "Spare-flop clock rule").
- `make signoff` signs off the levels of 1.0 to 1.6 no longer, only their DEFs; their last sign-offs
  are their releases' (`make released-signoff`, `make release-1.6-signoff`).
- Derivative mutant 101 (`tr_load` stuck at 1 in tile 3's checker) and control mutant 110 of the top
  (`tr_valid` held set in `g_tile[5]`) survive: the top reads a tile's flags only in cycles that carry
  a check.
- The derivative's repair reads hold ends up to 7.2 ps above sign-off (clock nets estimated about
  10% light on the global routes), and its select path to the tiles' operand pins takes about 380 ps
  against the 300 ps split (finding D2), judged only by the top's sign-off and flat timing.
- The functional constraints drop the setup check on the scan ports, with the reason in the SDC.
- ASAP7's one set of extraction rules makes the three SPEF files equal. The DRC deck samples windows
  and draws others from run to run. The flow has no antenna or fill rules. The GDS read-back does not
  compare pin shapes with the LEF.
- The sweep takes 65,198 of the bench's 69,900-cycle watchdog. Sign-off's bench check runs the
  twelve runs of each design file, not its extra runs (the sweep, the cancelled arm and the port
  tests), which run in the two-pass and port-test targets. Some outcomes are tested only through
  what follows them, and resets at their minimum length with fixed seeds.
- The tile's power map caps activity at 0.5 a cycle, and the top's IR analysis lumps each tile into
  one current sink. 5.9% of the tile's result-corrupting stuck-at faults alias under mod 15, and 6.0%
  sit in the operand registers ahead of the residue generators.
- The locked `cells` limits are twice the estimates, so `TILES` stays at 8 and the block holds about
  194,700 cells against 300,000.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: sign-off's lock, design and bench checks of
every level (with mutants and coverage of the tile and the top), the flows of every level at full
size through detailed routing, the spare levels and both tops of release 1.7 included, with flow
checks, equivalence, `signoff --early` and the spare-cell check, the register port's tests and their
probe, the simulator scripts, scan shift and the tile's fault sampling. It first checks that 12 GB are
free under `build/`. From a clean checkout of `53dbf96` with an empty HOME it took 54.6 minutes
(57 passed, 0 failed) beside the first release run. On `99a4f6b`, which adds the pending rows, it
took 65 minutes: 56 passed, and the lock check failed only because that checkout stood where there
were no locked limits to compare; `signoff lock` on a checkout beside them passed. Later commits
change documents only.

`make signoff` rebuilds the final DEFs of releases 1.0 to 1.6 and compares them with their record
(`make released-defs`), builds the spare tile and both tops of release 1.7 from the sources to GDS,
runs the sign-off command on each and then the project's own checks on the spare tile and both tops,
the spare-cell check's bad copies, the spare-flop clock rule's probe, the GDS tile comparison's
probe, the register port tests' probe and the tile's metal-only ECO trial. The release run (run
record "Release 1.7 sign-off run") took 49 minutes to the stop and 87 minutes for the rest.
Build results go to `build/`.

| level | build | sign-off | own checks |
|---|---|---|---|
| `vxu_tile_spare` | `make tile-spare-final`, `make tile-spare-gds` | `make tile-spare-signoff` | `make tile-spare-checks`, `make spare-cells-probe`, `make tied-clock-probe` |
| `vxu_top_port` | `make top-port-final`, `make top-port-gds` | `make top-port-signoff` | `make top-port-checks`, `make port-tests-probe`, `make gds-tile-probe` |
| `vxu_top4_port` | `make top4-port-final`, `make top4-port-gds` | `make top4-port-signoff` | `make top4-port-checks` |
| metal-only ECO trial | `make tile-spare-trial`, `make top-spare-trial` | `make tile-spare-trial-signoff`, `make top-spare-trial-signoff` | `make trial-moved-probe` |
| levels of 1.6 | `make released-defs` | `make release-1.6-signoff` | the targets that it names |
| levels of 1.0 to 1.5 | `make released-defs` | `make released-signoff` | the targets that `make released-signoff` names |

The project needs the machine's installed tools: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and its `sta`, Verilator, KLayout,
ImageMagick's `convert`, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the steps they run.

## Layout of the repository

| folder | contents |
|---|---|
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
| `eco/` | ECO stage scripts, the metal-only ECO stage and its trial, and the patches that make applies to copies of the RTL and bench, the register port's among them |
