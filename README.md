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

## Release 1.0

Release 1.0 is commit `00f8441`. One `make signoff` from a clean checkout
of that commit, with `build/` empty, gave SIGNOFF PASS at `vxu_tile` and at
`vxu_top`, and every project check of that target passed (the release record,
`runs/release_1_0.rst`, its timing excerpts, `runs/release_1_0_timing.rst`,
and the release note, `doc/release.rst`). Nothing is left in
`signoff/pending`. The IR maps of the power virus, one per rail for the tile,
the top and each of the eight tiles as placed, are in `doc/images/ir/`.

## Targets and results

Every figure is from that release run, on commit `00f8441`, unless the last
column names another run.

| target | limit | tile | top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | `make signoff` |
| setup slack, func, SS with 5% OCV | >= 0 | +10.7 ps | +17.7 ps | sign-off |
| hold slack, func, FF | >= 0 | +9.0 ps | +7.3 ps | sign-off |
| setup at SS / hold at FF, shift | >= 0 | +7,641.6 / +9.0 ps | +6,489.5 / +7.3 ps | sign-off |
| flat timing of the block, func: setup at SS / hold at FF | >= 0 | | +10.7 / +7.3 ps | `make flat-timing` |
| flat timing of the block, shift: setup at SS / hold at FF | >= 0 | | +6,488.1 / +7.3 ps | `make flat-timing` |
| top's registers against the block's mean, SS / FF | port registers within 34 ps | | -0.8 / -3.6 ps, worst port register 10.1 / 11.7 ps | `make flat-timing` (clock balance) |
| port registers from the level's mean clock arrival | <= 34 ps | 8.6 ps | 9.3 ps | sign-off |
| clock-pin slew at TT | <= 60 ps | 26.2 ps | 28.5 ps | sign-off |
| SLVT share of cells | <= 32% | 29.1% | 9.1% | `make slvt-share` |
| static IR drop at the virus power, own level | tile 0.6%, top 1.8% | 0.28% | 1.35% | sign-off |
| static IR drop, tile and top, 1.25 x virus power | 3% | | 2.04% at the worst tile (VSS, `g_tile[4]`) | `make top-ir` |
| power-virus power, SS | | 16.7 mW | 155.4 mW with the tiles | sign-off |
| router and deck DRC violations | 0 | 0 | 0 | sign-off |
| global-route overflow before detailed routing | 0 | 0 | 0 | the flow |
| hold buffers in the top | | | 5,849 (10,283 before the clock balance) | the flow |
| results per 1,000 cycles, power virus | 1,000 | 1,000 | 1,000 | bench |
| power-virus length | < 50,000 cycles | 20,000 | 20,000 | bench |
| latency, add-class / long | <= 5 / 7 cycles | | 4 / 6 (8 tiles), 5 / 7 (4 and 6 tiles) | bench, `tools/sim/two_pass.sh` |
| mutants caught | 85% all, 70% control | 100%, 100% | 100%, 95% | sign-off |
| RTL line and branch coverage | >= 90% | 100%, 100% | 99.6%, 98.5% | sign-off |
| scan chains shifted | every chain | 4 of 4 | 38 of 38 | `make tile-scan`, `make top-scan` |
| checker coverage of result-corrupting stuck-at faults | measured | 87.48% (86.8 to 88.1% at three sigma) | | `make tile-faults` |
| outline | goal | 5,715.9 um2 | 66,945.8 um2 | sign-off |
| cells | about 300,000 in all | 23,132 synthesized, 26,395 placed | 10,210 synthesized, 26,003 placed, 194,663 with the tiles | sign-off |

## What is closed and what is open

Closed:
- Both levels are signed off (SIGNOFF PASS), with flat timing, the clock
  balance across the hierarchy, the scan shift of every chain, the
  four-state run, the SLVT share, the fault campaign, the IR maps and the
  hand-off views' read-back passing.
- The specification (`doc/interface.rst`), the plan with its derived sizes
  and budgets (`doc/plan.rst`), the review tables (`doc/design_review.rst`),
  the integration notes (`doc/integration.rst`) and the fault campaign notes
  (`doc/fault_campaign.rst`).
- The RTL is frozen at commit `b6a16fa`; no RTL changed since.

Open, and weaknesses we know of:
- A control mutant of the top's run survives (number 110, the tile checker's
  `tr_valid` held set in `g_tile[5]`). The top reads `out_err` only in cycles
  that carry a check, so no test at the top's ports can see it. The tile's
  own bench catches it on a patched copy.
- Under a core reset, a register write can still be accepted up to the
  second register edge after the first reset cycle. The interface states
  this window exactly. A zero-lag ready would need a combinational path from
  the core reset to the AXI outputs inside their 600 ps budget.
- The functional constraints drop the setup check on the scan ports, with
  the reason in the SDC and the scan_en = 0 equivalence proof behind it. The
  flow's own constraints give `scan_en` a five-cycle multicycle in
  functional mode (sign-off times it at 10 ns in shift mode), and that flow
  exception has no proof or assertion of its own.
- The DRC deck samples windows (36 of 66 on the tile, 138 of 686 on the
  top). ASAP7 has no antenna or fill rules in the flow.
- The bench does not test every outcome that the interface now states for
  requests that meet: among them the edge at which a software clear takes
  effect (the bench accepts reads up to three cycles late), a read and write
  of an injection field in one cycle, an arm while another is pending with
  ARM at 0, the exact edges under a register reset and under both resets,
  and the results due in the first two reset cycles (the bench allows them).
  The bench's model also applies the default `CTRL` after a register reset
  two cycles before the RTL does; no check fails in that window, so it has
  never shown.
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
- The hand-off read-back times the netlists, SPEF and SDC. It does not read
  the LEFs, the GDS or the physical netlist, and ASAP7's single set of
  extraction rules makes the three SPEF files equal.
- The locked `cells` limits (68,000 for the tile, 50,000 for the top) are
  twice the requirements' estimates. Synthesis gave 23,132 and 10,210 cells,
  so `TILES` stays at 8 and the block holds about 194,600 cells against the
  requirements' 300,000. The plan's sizes follow the synthesized counts.
- The top's bump sources are a committed generated file
  (`signoff/vxu_top.sources.toml`, from `make top-sources`). It was checked
  by hand against a fresh one on this layout; no script compares them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
lock, design, bench, mutant and coverage checks at both levels, the tile's
and the top's flows through detailed routing, the flow checks, equivalence,
`signoff --early`, the simulator scripts, the scan shift simulation of both
levels and the tile's fault sampling, and ends on a `N passed, N failed`
line. From a clean checkout, with an empty HOME, it took 17.5 minutes on this
machine (commit `00f8441`).

`make signoff` builds both levels from the sources to GDS, runs the
sign-off command on each, the tile first, and then the project's own checks
(flat timing with the clock balance, the SLVT share, the four-state and
two-pass simulations, scan shift, fault sampling, IR maps, the hand-off
views and the timing excerpts). It took 41 minutes from a clean
checkout. Other targets: `make tile-final`,
`make tile-gds`, `make top-final`, `make top-gds`, `make equiv`,
`make flat-timing`. `make tile-handoff` and `make top-handoff` (both:
`make handoff`) write each level's hand-off views to
`build/handoff/vxu_tile/` and `build/handoff/vxu_top/` (GDS, LEF, Liberty at
SS, TT and FF, the netlist with and without physical cells, SPEF per corner
and the SDC of each mode) and read them back in timing sessions of the
parent level, failing on a link error, a net without parasitics or an
unconstrained port or endpoint. Build results go to `build/`.

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD
and its `sta`, Verilator, KLayout, ImageMagick's `convert`, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and the steps they run.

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
| `eco/` | ECO stage scripts |
