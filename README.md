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

## Release 1.1, in progress

Release 1.1 is a functional ECO of the register port under a core reset,
made on the released top (plan, section The register port ECO). The RTL of
release 1.0 stays as it is. The change is a patch in `eco/`, applied to a
copy, and a stage on the released routed top (`make top-eco-final`) that
synthesizes the copy, finds the changed registers and outputs by simulating
each cone of both netlists, copies their 13 cells in, sweeps the dead drivers
and places, repairs and routes only what changed. Its own sign-off
configuration is `signoff/vxu_top_eco.toml`.

- Under a core reset the AXI ready outputs now fall at the first register
  edge after the reset's first cycle (edge f), one core cycle earlier than in
  release 1.0, so no handshake is taken after edge f. The handshake at f
  cannot be refused within the 300 ps reset and 600 ps AXI budgets (the plan
  derives it), and stays open.
- Under a register reset `s_axi_aresetn` gates the ready outputs, so no
  address or data handshake is taken at the edge that resets the slave.

Figures of the ECO layout so far, from the development runs of commit
`0a2f525` (`signoff run --only logic,timing,layout,decks,levels,goals`, and
flat timing on that run): every layout, timing and deck check passes, with
setup +15.4 ps at SS (the new `rst_n` run), hold +7.3 ps at FF, IR drop
1.35%, DRC and LVS clean, equivalence with the patched RTL proved, 27 cells
added, 2 removed, 3 port buffers resized and 46 nets rerouted. Flat timing
passes in both modes (+10.7 ps at SS). The scan shift of all 38 top chains,
the four-state run, the SLVT share (9.1%) and the hand-off read-back pass on
it.

Not done yet, so release 1.1 is not signed off:
- The bench patch for the ECO's new edges (`eco/vxu_top_tb.patch`) passes
  all 16 bench items on the patched RTL and fails on the release RTL exactly
  at the moved ready edges, but has run only with `--only design,bench`.
- No whole sign-off run of `vxu_top_eco` (bench, coverage, mutants and
  `--record` included) and no `make signoff` from a clean checkout has run
  on the ECO. The IR maps and timing excerpts of the ECO are not made.

## Release 1.0

Release 1.0 is commit `00f8441`. One `make signoff` from a clean checkout
of that commit, with `build/` empty, gave SIGNOFF PASS at `vxu_tile` and at
`vxu_top`, and every project check of that target passed (the release record,
`runs/release_1_0.rst`, its timing excerpts, `runs/release_1_0_timing.rst`,
and the release note, `doc/release.rst`). The IR maps of the power virus, one
per rail for the tile, the top and each of the eight tiles as placed, are in
`doc/images/ir/`. The sign-off figures below are that run's. Since then the
top bench has new directed tests (below) and the hand-off read-back also reads
the LEFs and the physical netlists.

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
- The RTL is frozen at commit `b6a16fa` and locked. The ECO's RTL change is
  a patch in `eco/`.
- The bench tests every row of the interface's table of requests that meet
  and each reset rule at its stated edge (runs `meet`, `core_reset`,
  `axi_reset`, `both_resets`); all 12 runs pass on the release RTL, so the
  new tests found no fault of release 1.0.
- `scan_en`'s five-cycle multicycle in the flow's constraints has its
  assertion in the scan shift simulation (a load, a capture and an unload),
  seen to fail with `scan_en` moved 2 ns towards the clock edge.
- The hand-off read-back also reads each level's LEF against its routed
  database and the physical netlist, each seen to fail on a bad copy.

Open, and weaknesses we know of:
- A control mutant of the top's run survives (number 110, the tile checker's
  `tr_valid` held set in `g_tile[5]`). The top reads `out_err` only in cycles
  that carry a check, so no test at the top's ports can see it. The tile's
  own bench catches it on a patched copy.
- Release 1.1 is not signed off (see above): the ECO's whole sign-off run
  with coverage, mutants and `--record`, and a clean `make signoff`, are
  still to come.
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
- The mutant figures of the new bench come from a run of an earlier state
  of the new tests (every mutant caught but 110). The whole run of the final
  state has not been made. Whether the model's early default `CTRL` after a
  register reset was corrected has not been checked apart from the new
  register reset run passing.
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
lock, design, bench, mutant and coverage checks at both levels, the tile's
and the top's flows through detailed routing, the flow checks, equivalence,
`signoff --early`, the simulator scripts, the scan shift simulation of both
levels and the tile's fault sampling, and ends on a `N passed, N failed`
line. From a clean checkout, with an empty HOME, it took 19.5 minutes on this machine
(commit `97a2e7c`, 20 passed, 0 failed).

`make signoff` builds both levels from the sources to GDS, runs the
sign-off command on each, the tile first, and then the project's own checks
(flat timing with the clock balance, the SLVT share, the four-state and
two-pass simulations, scan shift, fault sampling, IR maps, the hand-off
views and the timing excerpts). It took 41 minutes from a clean
checkout. `make top-eco-final` builds the ECO of release 1.1 on the released top,
`make top-eco-equiv` proves it, `make top-eco-signoff` runs its sign-off
configuration and `make top-eco-checks` the project's own checks on it; the
landing checks run the first two and the ECO's bench. Other targets:
`make tile-final`,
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
