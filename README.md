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

![Routed top with its eight tiles](doc/images/vxu_top_routed.png)

The routed block (484 x 138 um): eight tiles of 106.92 x 53.46 um under the
top's M7 wiring, the issue pins on the north edge and the result pins on the
south edge.

## Targets and results

Tile figures are from its whole sign-off run on commit `07f5aef`, which ended
SIGNOFF PASS (`runs/vxu_tile_signoff_pass.rst`, `runs/signoff.csv`). Top
figures are from its whole sign-off run on the layout of commit `9276ba3`
(`runs/vxu_top_routed.rst`), which failed only `crossings` (the scan inputs,
listed since) and `record`. The RTL is the same in both, at commit `b6a16fa`.

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | FAIL: crossings (passes since the scan inputs were listed), record | `make tile-signoff`, `make top-signoff` |
| setup slack, SS with 5% OCV | >= 0 | +8.7 ps | +2.0 ps | sign-off |
| hold slack, FF | >= 0 | +9.4 ps | +6.8 ps | sign-off |
| setup slack, flat across both levels, func SS | >= 0 | | -0.4 ps | `make flat-timing` |
| port registers from mean clock arrival | <= 34 ps | 12.6 ps | 14.1 ps | sign-off |
| clock-pin slew at TT | <= 60 ps | 31.3 ps | 27.1 ps | sign-off |
| SLVT share of cells | <= 32% | 30.6% | 10.7% | `scripts/slvt_share.tcl`, top run record |
| static IR drop at the virus power | tile 0.6%, top 1.8% | 0.32% | 1.51% | sign-off |
| static IR drop, tile and top, 1.25 x virus power | 3% | | 2.29% at the worst tile | `make top-ir` |
| power-virus power, SS | | 16.6 mW | 159.2 mW with the tiles | sign-off |
| router DRC violations | 0 | 0 | 0 | sign-off |
| results per 1,000 cycles, power virus | 1,000 | 1,000 | 1,000 | bench |
| power-virus length | < 50,000 cycles | 20,000 | 20,000 | bench |
| latency, add-class / long | <= 5 / 7 cycles | | 4 / 6 (8 tiles), 5 / 7 (4 and 6 tiles) | bench, `tools/sim/two_pass.sh` |
| mutants caught | 85% all, 70% control | 30/30, 20/20 | passed, one survivor | sign-off |
| RTL line and branch coverage | >= 90% | 100%, 100% | passed | sign-off |
| scan chains shifted | every chain | 4 of 4 | 38 of 38 | `make tile-scan`, `tools/sim/scan_shift.sh vxu_top` |
| checker coverage of result-corrupting stuck-at faults | measured | 86.9% (85.2 to 89.0% at three sigma) | | `make tile-faults` |
| cells | about 300,000 in all | 23,132 synthesized | 10,310 synthesized, 30,771 placed | sign-off |

## What is closed and what is open

The RTL is frozen at commit `b6a16fa`. Later RTL changes need a reason from
a report, a review or a failing test.

Closed:
- The specification (`doc/interface.rst`), the plan with its derived sizes
  and budgets (`doc/plan.rst`), the review table (`doc/design_review.rst`)
  and the integration notes (`doc/integration.rst`).
- The RTL at full size, a reference model, the self-checking top-level bench
  and the tile's own bench, the two-pass runs at `TILES` = 4 and 6, the
  four-state run and the scan shift simulation of both levels.
- Both levels routed to GDS, with equivalence of the last netlists with the
  RTL and `signoff --early` on both in the landing checks.
- The tile is signed off (SIGNOFF PASS).

Open (see `signoff/pending`):
- The top is not signed off. Its last whole run failed `crossings` on the
  scan inputs, which the configuration now lists (`--only crossings` on the
  same layout then passed), and `record`, because no run of the top was
  recorded. A whole run with `--record` is next.
- Flat timing misses by 0.4 ps at SS in func mode. The port budgets'
  reference register averages the tiles' registers in, and the top's own
  registers sit up to 57 ps from the tiles' (review finding R9 is not fully
  met).
- A mutant of the top's run (the checker's TR valid held set in one tile)
  survives there, because the top reads `out_err` only in cycles that carry
  a check. The tile's own bench catches it on a patched copy.
- Global route of the top ends 32 tracks over on 32 edges by the issue pins;
  detailed route closes them.
- The design is not signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
lock, design, bench, mutant and coverage checks at both levels, the tile's
and the top's flows through detailed routing, the flow
checks, equivalence, `signoff --early`, the simulator scripts, the scan shift
simulation of both levels and the tile's fault sampling, and ends on a
`N passed, N failed` line. From a clean checkout, with an empty HOME, it
took 15 minutes on this machine (commit `fe1c402`).

`make signoff` builds both levels from the sources to GDS, runs the
sign-off command on each, the tile first, and then the project's own checks
(flat timing, scan shift, fault sampling, IR maps). Other targets:
`make tile-final`, `make tile-gds`, `make top-final`, `make top-gds`,
`make equiv`, `make flat-timing`. Build results go to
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
