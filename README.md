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
holds the registers.

![Routed tile with its clock tree](doc/images/vxu_tile_clock.png)

The routed tile (106.92 x 53.46 um) with its clock tree. The square is the
12 x 12 um keep-out for the thermal and process monitor.

## Targets and results

Tile figures are from the whole sign-off run on commit `07f5aef` (the RTL
and the tile's flow are unchanged since), which ended SIGNOFF PASS and is
recorded in `runs/signoff.csv` and `runs/vxu_tile_signoff_pass.rst`. Top
figures name their run.

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | not run whole | `make tile-signoff` |
| setup slack, SS with 5% OCV | >= 0 | +8.7 ps (routed) | -47.7 ps (placed) | tile: sign-off; top: `make top-flow-check` |
| hold slack, FF | >= 0 | +9.4 ps (routed) | not built | tile: sign-off |
| port registers from mean clock arrival | <= 34 ps | 12.6 ps | not built | tile: sign-off |
| clock-pin slew at TT | <= 60 ps | 31.3 ps | not built | tile: sign-off |
| SLVT share of cells | <= 32% | 30.6% | 7.3% (placed) | `scripts/slvt_share.tcl` |
| static IR drop, virus power | tile 0.6%, top 1.8% | 0.32% (2.04 mV) | not run | tile: sign-off |
| static IR drop, 1.25 x virus power | 3% in all | 0.40% in the tile | not run | `make tile-ir` |
| power-virus power, SS | | 16.6 mW | not run | tile: sign-off |
| router DRC violations | 0 | 0 | not routed | tile: sign-off |
| results per 1,000 cycles, power virus | 1,000 | 1,000 | 1,000 | bench |
| power-virus length | < 50,000 cycles | 20,000 | 20,000 | bench |
| latency, add-class / long | <= 5 / 7 cycles | | 4 / 6 (8 tiles), 5 / 7 (4 and 6 tiles) | bench, `tools/sim/two_pass.sh` |
| mutants caught | 85% all, 70% control | 30/30, 20/20 with the tile bench | passed | `signoff --only mutants` |
| RTL line and branch coverage | >= 90% | 100%, 100% | passed | `signoff --only coverage` |
| checker coverage of result-corrupting stuck-at faults | measured | 86.9% (85.2 to 89.0% at three sigma) | | `make tile-faults` |
| cells | about 300,000 in all | 23,132 synthesized | 10,201 synthesized | first synthesis |

## What is closed and what is open

Closed:
- The specification (`doc/interface.rst`), the plan with its derived sizes
  and budgets (`doc/plan.rst`), the review table (`doc/design_review.rst`)
  and the integration notes (`doc/integration.rst`).
- The RTL at full size, a reference model, the self-checking top-level bench
  (eight runs) and the tile's own bench, the two-pass runs at `TILES` = 4 and
  6, the four-state run and the scan shift simulation of the tile.
- Both levels synthesized and placed on their designed floorplans, with scan
  chains and clock gates, equivalence of both levels' last netlists with the
  RTL, and `signoff --early` on both.
- The tile: routed to GDS, and signed off (SIGNOFF PASS).

Open:
- The top's clock tree (one latency target for every core register),
  routing, GDS and its whole sign-off run. Its placed setup slack is
  -47.7 ps with the routed tile's views, beyond the -34 ps aimed at for
  placement (`signoff/pending`).
- Flat timing across the hierarchy and the top's IR maps and scan shift
  simulation wait for the routed top.
- A mutant of the top's run (the checker's TR valid held set in one tile)
  survives there, because the top reads `out_err` only in cycles that carry
  a check. The tile's own bench catches it on a patched copy.
- The design is not signed off: the top has not reached SIGNOFF PASS.
- The RTL is not frozen yet.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
lock, design, bench, mutant and coverage checks at both levels, the tile's
flow through detailed routing and the top's through placement, the flow
checks, equivalence, `signoff --early`, the simulator scripts, the tile's
scan shift simulation and fault sampling, and ends on a `N passed, N failed`
line. From a clean checkout it took 17 minutes on this machine.

Other targets: `make tile-place`, `make tile-final`, `make tile-gds`,
`make tile-signoff`, `make top-place`, `make equiv`. Build results go to
`build/`.

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and the steps they run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) and for the flow |
| `flow/` | floorplan, pin, grid, scan, clock and repair scripts by level |
| `tools/` | everything that names the tools: make include, synthesis script, simulator and equivalence scripts |
| `scripts/` | the project's own checks and the landing driver |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, plan, review, integration notes |
| `runs/` | the table of runs and the records of runs that decided something |
| `eco/` | ECO stage scripts |
