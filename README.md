# Fowey-VXU

Fowey-VXU is the residue-checked 1,024-bit vector integer unit of a server core, built on ASAP7
for a 1.47 GHz (680 ps) core clock. It takes one decoded operation per cycle on two 1,024-bit
operands (add, subtract, compare, min, max, even/odd multiply and sum-across, at element widths of
8 to 128 bits) and returns a 1,024-bit result with byte parity, followed one cycle later by a
check flag from mod-15 residue checkers. An AXI4-Lite slave holds the check enables, error
injection, status, a first-error log and counters.

The datapath is eight identical hardened 128-bit tiles (`vxu_tile`) in two rows of four, under a
top that stages operands and results and holds the registers. A four-tile derivative
(`vxu_top4`) takes each operation in two passes, for a core that needs half the throughput.

![Routed eight-tile block of release 1.2](doc/images/vxu_top_respin_routed.png)

The eight-tile block as handed off (the respin, 484.272 x 138.24 um), release 1.2 sign-off run on
`5e4100c`: issue pins north, results south, registers east.

## What to take

The design is signed off. One `make signoff` from a clean checkout of commit `9b7557e`, with `build/`
empty, gave SIGNOFF PASS at every level, every project check passed on the four tops (release 1.5),
and `signoff/pending` is empty.

| product | level | release, commit | sign-off configuration | hand-off target |
|---|---|---|---|---|
| eight-tile block | `vxu_top_respin` (cell `vxu_top`) | 1.2, `5e4100c` | `signoff/vxu_top_respin.toml` | `make respin-handoff` |
| four-tile derivative | `vxu_top4` (cell `vxu_top4`) | 1.5, `9b7557e` | `signoff/vxu_top4.toml` | `make top4-handoff` |
| tile, in both | `vxu_tile` | 1.0, `00f8441` | `signoff/vxu_tile.toml` | `make tile-handoff` |

A hand-off target writes the views (GDS, LEF, netlists, Liberty and SPEF per corner, SDC per mode),
named after the level's cell, to `build/handoff/LEVEL/` and reads each back. The released top
(`vxu_top`, 1.0) and its ECO (`vxu_top_eco`, 1.1) stay buildable and signed off by `make signoff`, and
the derivative of 1.3 and 1.4 builds from `932b17a` and `eef168f`. The release note has their figures.

## Targets and results

Each column comes from the sign-off run of its release. Every later release run rebuilt the tile
and the block to the same figures.

| target | limit | tile, release 1.0 run, `00f8441` | eight-tile block, release 1.2 run, `5e4100c` | four-tile derivative, release 1.5 run, `9b7557e` | measured by |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | sign-off |
| setup at SS / hold at FF with 5% OCV, func and shift | >= 0 | +10.7 / +9.0, +7,641.6 / +9.0 ps | +16.3 / +0.1, +5,888.2 / +0.1 ps | +35.1 / +1.7, +5,891.3 / +1.7 ps | sign-off |
| hold at FF on the crossings, to the core / to the register domain | >= 0 |  | +0.1 / +21.9 ps | +11.3 / +23.2 ps | crossing script |
| pass `s_axi_aresetn` to the ready outputs, SS | >= 0 |  | +48.2 ps | +51.3 ps | sign-off |
| flat timing, setup at SS / hold at FF, func and shift | >= 0 |  | +7.4 / +0.1, +5,888.2 / +0.1 ps | +10.7 / +0.2, +5,891.3 / +0.2 ps | flat timing |
| worst port register from the block's flat mean, SS / FF | within 34 ps |  | 23.0 / 23.6 ps | 28.8 / 20.6 ps | clock balance |
| port registers from the level's mean clock arrival | <= 34 ps | 8.6 ps | 18.8 ps | 23.7 ps | sign-off |
| clock-pin slew at TT | <= 60 ps | 26.2 ps | 33.7 ps | 31.5 ps | sign-off |
| SLVT share of cells | <= 32% | 29.1% | 9.3% | 9.7% | SLVT count |
| static IR drop, own level at the virus power / tile and top at 1.25 x | 0.6% tile, 1.8% top / 3% | 0.28% | 1.34% / 2.03% (VSS, `g_tile[4]`) | 1.19% / 1.84% (VSS, `g_tile[2]`) | sign-off, IR maps |
| power-virus power at SS (the top's own) |  | 16.7 mW | 154.8 mW (20.9 mW) | 79.37 mW (12.46 mW) | sign-off |
| router and deck DRC violations / global-route overflow | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | sign-off, the flow |
| hold cells in the top | project's bound |  | 767 (at most 2,900) | 864 (at most 950) | hold-cell count |
| equivalence with the RTL | proved | proved | proved (patched RTL) | proved (patched RTL) | sign-off, equivalence |
| results per 1,000 cycles, virus length, latency of add-class / long | 1,000 (four tiles 500), < 50,000 cycles, <= 5 / 7 | 1,000, 20,000 | 1,000, 20,000, 4 / 6 | 500, 20,000, 5 / 7 | bench |
| mutants caught, all / control | 85% / 70% | 100% / 100% | 100% / 100% (own draw) | 100% / 95.0% (survivor 101), mutant 26 by `inject_sweep` | sign-off |
| RTL line / branch coverage | >= 90% | 100% / 100% | 99.6% / 98.5% | 99.6% / 99.2% | sign-off |
| scan chains shifted | every chain | 4 of 4 | 38 of 38 | 22 of 22 | scan shift |
| checker coverage of result-corrupting stuck-at faults | measured | 87.48% (86.85 to 88.14% at three sigma) |  |  | fault sampling |
| outline | goal | 5,715.9 um2 | 66,945.8 um2 (released, frozen) | 36,611 um2 | sign-off |
| cells: synthesized, placed, with the tiles | about 300,000 in all | 23,132, 26,395 | 10,166, 21,346, 194,619 | 10,528, 17,647, 102,749 | sign-off |

## What is closed and what is open

Closed in release 1.5:
- The derivative's module and cell name is `vxu_top4` in its netlist, DEF, GDS, LEF, Liberty, SPEF
  and SDC. Its placement and routing are release 1.4's but for the design's name.
- Every hand-off reads its GDS back: one top cell of the level's name, every cell defined and not
  empty, the LEF outline and a label in its pin for every port (seen to fail on six bad copies).
- `inject_sweep` arms all six units of `INJECT` in every slice (4,352 injections) at four tiles and,
  in the respin's extra bench, at eight. The seed-43 run, kept only because its draw flipped mutant
  26's bit, is dropped, so sign-off's mutant table credits `inject_sweep`, which catches it by design.

Closed earlier (release note): hold buffers of the respin and derivative (767, 864), ready outputs
under each reset (1.1), meeting and reset rules in the bench, the `scan_en` multicycle, plan reviews.

Open, and weaknesses we know of:
- Derivative mutant 101 (`tr_load` stuck at 1 in tile 3's checker) survives: the top reads a tile's
  flags only while its TC stage holds a result (an invariant proof, not a full equivalence).
- The derivative's repair reads hold ends up to 7.2 ps above sign-off, since the global routes
  estimate clock nets about 10% light. The 8 ps margin covers it, and the flow keeps 10 ps of its
  own hold between the clocks. Sign-off hold is +1.7 ps and flat hold +0.2 ps (`iss_src_a[499]`).
  On the final layout the flow reads input setup up to 14 ps low and other outputs 7 to 29 ps high,
  by the router's credit for a clock path shared with the output's reference.
- The derivative's select path to the tiles' operand pins takes about 380 ps against the 300 ps
  split (finding D2), judged only by the top's sign-off and flat timing.
- The derivative's review was made on two early layouts of the plan, not on the released layout.
- The respin holds +0.1 ps at FF on the clear crossing, since the early operand stage moves the core
  mean 11 ps. Its flow reads the `s_axi_aresetn` pass at +0.9 ps against sign-off's +48.2 ps (the
  ECO's stage +3.5 against +53.9 ps), and its hold-buffer target (2,900) lies far above its 767.
- Control mutant 110 of the top (`tr_valid` held set in `g_tile[5]`) survives, since the top reads
  `out_err` only in cycles that carry a check. The ECO's own draw of mutants does not hold it.
- A handshake at edge f of a core reset is still taken, and a waiting response completes at edge a
  of a register reset (finding E2), as specified. The functional constraints drop the setup check on
  the scan ports, with the reason in the SDC.
- ASAP7's one set of extraction rules makes the three SPEF files equal. The DRC deck samples windows
  (36 of 66 on the tile, 138 of 686 on the top), and the flow has no antenna or fill rules.
- The GDS read-back does not compare the pin shapes with the LEF, nor the tile inside a top's GDS
  with the tile's own.
- The sweep takes 65,198 of the bench's 69,900-cycle watchdog. Its hand-made mutants ran in the
  simulator only, and the landing check runs neither extra bench.
- Some stated outcomes are tested only through what follows them, the order of the log across
  slices is not tested, and resets are tested at their minimum length with fixed seeds.
- The tile's power map caps activity at 0.5 a cycle and is not taken again after the clock buffers
  move (C7, C8). The top's IR analysis lumps each tile into one current sink.
- 5.6% of the tile's result-corrupting stuck-at faults alias under mod 15, and 6.0% sit in the
  operand registers ahead of the residue generators.
- The locked `cells` limits are twice the estimates, so `TILES` stays at 8 and the block holds about
  194,600 cells against 300,000.
- The top's bump sources (`make top-sources`) were checked by hand against a fresh copy.

## Building and testing

The test command is `make ci`, which `.ci/run` calls: sign-off's lock, design and bench checks of
every level (with mutants and coverage of the tile and the top), the flows of the tile, the top, the
respin and the derivative at full size through detailed routing with flow checks, equivalence and
`signoff --early`, the simulator scripts, scan shift and the tile's fault sampling. From a clean
checkout of `9b7557e` with an empty HOME it took 29.9 minutes (30 passed, 0 failed) beside a whole
`make signoff`.

`make signoff` builds every level from the sources to GDS, runs the sign-off command on each and
then the project's own checks on the four tops. It took 143 minutes from a clean checkout of
`9b7557e`. Build results go to `build/`.

| level | build | sign-off | own checks |
|---|---|---|---|
| `vxu_tile` | `make tile-final`, `make tile-gds` | `make tile-signoff` | `make tile-scan`, `make tile-faults`, `make tile-ir` |
| `vxu_top` | `make top-final`, `make top-gds` | `make top-signoff` | `make flat-timing`, `make equiv`, `make top-scan`, `make top-ir`, `make top-handoff` (`make handoff` with the tile's) |
| `vxu_top_eco` | `make top-eco-final` | `make top-eco-signoff` | `make top-eco-checks`, `make top-eco-equiv` |
| `vxu_top_respin` | `make respin-final` | `make respin-signoff` | `make respin-checks`, `make respin-correlation`, `make respin-handoff` |
| `vxu_top4` | `make top4-final` | `make top4-signoff` | `make top4-checks`, `make top4-two-pass`, `make top4-handoff` |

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
| `eco/` | ECO stage scripts and the patches that make applies to copies of the RTL and bench |
