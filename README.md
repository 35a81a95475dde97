# Fowey-VXU

Fowey-VXU is the residue-checked 1,024-bit vector integer unit of a server core, built on ASAP7
for a 1.47 GHz (680 ps) core clock. It takes one decoded operation per cycle on two 1,024-bit
operands (add, subtract, compare, min, max, even/odd multiply and sum-across, at element widths of
8 to 128 bits) and returns a 1,024-bit result with byte parity, followed one cycle later by a
check flag from mod-15 residue checkers. An AXI4-Lite slave holds the check enables, error
injection, status, a first-error log and counters.

The datapath is eight identical hardened 128-bit tiles (`vxu_tile`) in two rows of four, under a
top that stages operands and results and holds the registers. A four-tile derivative
(`vxu_top4`) takes each operation in two passes, for a core that needs half the throughput. From
release 1.6 the tile and both tops hold clusters of spare cells, so that a fix after the masks are
made can be made on the metal layers alone.

![Routed eight-tile block of release 1.6](doc/images/vxu_top_spare_routed.png)

The eight-tile block with spare cells, 484.272 x 138.24 um, release 1.6 sign-off run on `ded8a2c`:
issue pins north, results south, registers east. The integration notes map its 133 spare clusters.

## What to take

The design is signed off at release 1.6: one `make signoff` from a clean checkout of `ded8a2c`, with
`build/` empty, gave SIGNOFF PASS at the three levels below, every project check passed on both tops,
and `signoff/pending` is empty. Later commits change no product: the three levels rebuild to that
run's final DEFs byte for byte (checked on development rebuilds), and the checks added since (the
spare-flop clock rule's probe, the spare distance by kind) were run on that run's build.

| product | level | release, commit | sign-off configuration | hand-off target |
|---|---|---|---|---|
| eight-tile block | `vxu_top_spare` (cell `vxu_top`) | 1.6, `ded8a2c` | `signoff/vxu_top_spare.toml` | `make top-spare-handoff` |
| four-tile derivative | `vxu_top4_spare` (cell `vxu_top4`) | 1.6, `ded8a2c` | `signoff/vxu_top4_spare.toml` | `make top4-spare-handoff` |
| tile, in both | `vxu_tile_spare` (cell `vxu_tile`) | 1.6, `ded8a2c` | `signoff/vxu_tile_spare.toml` | `make tile-spare-handoff` |

A hand-off target writes the views (GDS, LEF, netlists, Liberty and SPEF per corner, SDC per mode),
named after the level's cell, to `build/handoff/LEVEL/` and reads each back. The earlier levels stay
buildable: the tile and the top (1.0, `00f8441`), the ECO of the top (1.1, `d292e07`), the respin (1.2,
`5e4100c`) and the derivative `vxu_top4` (1.5, `9b7557e`). `make released-defs` rebuilds their final
DEFs and compares them byte for byte with `runs/released_defs.sha256`, and `make released-signoff`
signs them off as their releases did. The release note has their figures.

## Targets and results

Each column comes from the release 1.6 sign-off run on `ded8a2c`.

| target | limit | tile `vxu_tile_spare` | eight-tile block `vxu_top_spare` | four-tile derivative `vxu_top4_spare` | measured by |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | sign-off |
| setup at SS / hold at FF with 5% OCV, func and shift | >= 0 | +9.2 / +7.9, +7,650.6 / +7.9 ps | +25.7 / +4.8, +5,880.9 / +4.8 ps | +48.1 / +1.8, +5,888.5 / +1.8 ps | sign-off |
| hold at FF on the crossings, to the core / to the register domain | >= 0 |  | +19.1 / +20.5 ps | +12.7 / +29.3 ps | crossing script |
| pass `s_axi_aresetn` to the ready outputs, SS | >= 0 |  | +40.9 ps | +48.5 ps | sign-off (correlation table) |
| flat timing, setup at SS / hold at FF, func and shift | >= 0 |  | +11.1 / +4.8, +5,880.9 / +4.8 ps | +11.2 / +0.2, +5,888.5 / +0.2 ps | flat timing |
| port registers from the level's mean clock arrival | <= 34 ps | 15.7 ps | 24.7 ps | 21.6 ps | sign-off |
| clock-pin slew at TT | <= 60 ps | 27.5 ps | 33.3 ps | 35.8 ps | sign-off |
| SLVT share of cells | <= 32% | 29.7% | 7.9% | 7.4% | SLVT count |
| static IR drop, own level at the virus power / tile and top at 1.25 x | 0.6% tile, 1.8% top / 3% | 0.28% | 1.34% / 2.01% (VSS, `g_tile[4]`) | 1.19% / 1.82% (VSS, `g_tile[2]`) | sign-off, IR maps |
| power-virus power at SS (the top's own) | respin 155.4 mW, derivative 79.66 mW | 16.74 mW | 154.81 mW (20.92 mW) | 79.48 mW (12.53 mW) | sign-off |
| router and deck DRC violations / global-route overflow | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | sign-off, the flow |
| hold cells in the top | project's bound |  | 1,461 (at most 2,900) | 534 (at most 950) | hold-cell count |
| equivalence with the RTL | proved | proved | proved (patched RTL) | proved (patched RTL) | sign-off, equivalence |
| results per 1,000 cycles, virus length, latency of add-class / long | 1,000 (four tiles 500), < 50,000 cycles, <= 5 / 7 | 1,000, 20,000 | 1,000, 20,000, 4 / 6 | 500, 20,000, 5 / 7 | bench |
| mutants caught, all / control | 85% / 70% | 100% / 100% | 100% / 100% | 100% / 95.0% (survivor 101) | sign-off |
| RTL line / branch coverage | >= 90% | 100% / 100% | 99.6% / 98.5% | 99.6% / 99.2% | sign-off |
| scan chains shifted | every chain | 4 of 4 | 38 of 38 | 22 of 22 | scan shift |
| checker coverage of result-corrupting stuck-at faults | measured | 87.35% (86.71 to 88.02% at three sigma) |  |  | fault sampling |
| spare clusters, cells, area and share of cell area | about 1% | 35, 455, 50.5 um2, 1.4% | 133, 1,729, 157.1 um2, 5.2% | 89, 1,157, 105.1 um2, 3.6% | spare-cell check |
| farthest cell of the level's logic from a spare cluster | 15 um tile, 20 um top | 13.77 um | 17.12 um | 18.12 um | spare-cell check |
| utilization, cells and taps over the core less keep-outs and tiles | tile sized for 68% | 69.2% | 16.0% | 23.9% | spare-cell check |
| outline | as released | 5,715.9 um2 | 66,945.8 um2 | 36,611 um2 | sign-off |
| cells: synthesized, placed, with the tiles | about 300,000 in all | 23,132, 27,150 | 10,166, 23,522, 194,619 | 10,557, 18,381, 102,778 | sign-off |

## What is closed and what is open

Closed in release 1.6:
- Spare clusters (two NAND2, NOR2, INV and BUF, AOI22, OAI22, XOR2 and a scan flop each, inputs on a
  tie-low cell, outputs open, off the chains and the tree, fixed): 35 in the tile, 133 in the
  eight-tile top, 89 in the derivative, found by `spare_<level>_c<NN>_<kind>_<i>` (integration notes).
- The project's spare-cell check passes at all three levels and fails on a removed cluster, a floating
  input and a spare flop in a chain (`make spare-cells-probe`).
- The tops' hand-off compares the tile inside their GDS with the spare tile's own, and fails on a top
  that carries the release 1.0 tile (`make gds-tile-probe`).
- The metal-only ECO stage passes sign-off's frozen (base layers), routing and equivalence checks on
  its trial at the tile and the eight-tile top, and fails the frozen check on a moved cell.
- The eight-tile block's hold on the clear crossing is +19.1 ps (respin +0.1 ps).
- The released levels rebuild to their recorded final DEFs in every `make signoff`.

Closed earlier (release note): the derivative's own cell name, the GDS read-back, the injection sweep
over every unit, hold buffers of the respin and derivative, ready outputs under each reset (1.1).

Open, and weaknesses we know of:
- The tops' spares take 5.2% and 3.6% of their cell area against about 1%: the 20 um reach over
  sparse bands sets the count. The tile's cells and taps take 69.2% of its core with the spares,
  where the outline was sized for 68%.
- The derivative holds +1.8 ps at FF (`s_axi_wdata[5]` to `u_regs.data_q[5]`) and +0.2 ps flat
  (`iss_src_b[371]` to `u_issue.g_slice[2].b[115]`), under the 2 ps that the release names, from
  the flow's reading of port hold (run record "Release 1.6 sign-off run").
- The spare-cell check limits the distance to a cluster's centre; by kind it reports figures only.
  In the eight-tile top the cluster `spare_top_c78` was legalized in two parts about 28 um apart,
  and one or two cells between them lie 20.1 to 23.3 um from the nearest spare of seven kinds
  (limit 20 um; run record "Spare distance by kind"); the tile and the derivative keep every kind
  within their limits. The cause is the tops' fence regions (east band, issue control), which keep
  the spares out and pushed 17 clusters of each top up to about 14 um from their sites. Putting
  those clusters into the regions' groups (`SPARE_FENCE_GROUPS`, off at both tops) kept every
  cluster at its site, but raised the derivative's hold cells from 534 to 888 and failed its
  correlation check, and in the eight-tile top left the ECO trial without an AND gate near a
  cluster and, searched farther, with seven router violations. A cluster in a top holds two buffers for hold fixes (about 24 ps at FF),
  short of the issue inputs' need (review S6, S9).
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
- `make signoff` signs off the levels of 1.0 to 1.5 no longer, only their DEFs; their last sign-off
  is release 1.5's (`make released-signoff`).
- Derivative mutant 101 (`tr_load` stuck at 1 in tile 3's checker) and control mutant 110 of the top
  (`tr_valid` held set in `g_tile[5]`) survive: the top reads a tile's flags only in cycles that carry
  a check.
- The derivative's repair reads hold ends up to 7.2 ps above sign-off (clock nets estimated about
  10% light on the global routes), and its select path to the tiles' operand pins takes about 380 ps
  against the 300 ps split (finding D2), judged only by the top's sign-off and flat timing.
- A handshake at edge f of a core reset is still taken, and a waiting response completes at edge a of
  a register reset (finding E2), as specified. The functional constraints drop the setup check on the
  scan ports, with the reason in the SDC.
- ASAP7's one set of extraction rules makes the three SPEF files equal. The DRC deck samples windows
  and draws others from run to run. The flow has no antenna or fill rules. The GDS read-back does not
  compare pin shapes with the LEF.
- The sweep takes 65,198 of the bench's 69,900-cycle watchdog, and the landing check runs neither
  extra bench. Some outcomes are tested only through what follows them, and resets at their minimum
  length with fixed seeds.
- The tile's power map caps activity at 0.5 a cycle, and the top's IR analysis lumps each tile into
  one current sink. 5.9% of the tile's result-corrupting stuck-at faults alias under mod 15, and 6.0%
  sit in the operand registers ahead of the residue generators.
- The locked `cells` limits are twice the estimates, so `TILES` stays at 8 and the block holds about
  194,600 cells against 300,000.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: sign-off's lock, design and bench checks of
every level (with mutants and coverage of the tile and the top), the flows of every level at full
size through detailed routing, the spare levels included, with flow checks, equivalence,
`signoff --early` and the spare-cell check, the simulator scripts, scan shift and the tile's fault
sampling. It first checks that 12 GB are free under `build/`. From a clean checkout of `ecdb620`
with an empty HOME it took 33.2 minutes (45 passed, 0 failed) beside a run of `make signoff`
(later commits are documents only); on `8f3fcac`, beside the release run, 28.9 minutes (43 passed).

`make signoff` rebuilds the final DEFs of releases 1.0 to 1.5 and compares them with their record
(`make released-defs`), builds the three spare levels from the sources to GDS, runs the sign-off
command on each and then the project's own checks on the spare tile and both spare tops, the
spare-cell check's bad copies, the spare-flop clock rule's probe, the GDS tile comparison's probe
and the metal-only ECO trial.
It took 86 minutes from a clean checkout of `ded8a2c` (run record "Release 1.6 sign-off run"), before
the probe was added; runs on `cdbad72` and `0065143`, which tried a flow option since left off, took
85 and 93 minutes.
Build results go to `build/`.

| level | build | sign-off | own checks |
|---|---|---|---|
| `vxu_tile_spare` | `make tile-spare-final`, `make tile-spare-gds` | `make tile-spare-signoff` | `make tile-spare-checks`, `make spare-cells-probe`, `make tied-clock-probe` |
| `vxu_top_spare` | `make top-spare-final`, `make top-spare-gds` | `make top-spare-signoff` | `make top-spare-checks`, `make gds-tile-probe` |
| `vxu_top4_spare` | `make top4-spare-final`, `make top4-spare-gds` | `make top4-spare-signoff` | `make top4-spare-checks` |
| metal-only ECO trial | `make tile-spare-trial`, `make top-spare-trial` | `make tile-spare-trial-signoff`, `make top-spare-trial-signoff` | `make trial-moved-probe` |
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
| `eco/` | ECO stage scripts, the metal-only ECO stage and its trial, and the patches that make applies to copies of the RTL and bench |
