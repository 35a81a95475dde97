Residue checker fault campaign
==============================

The tile's residue checkers are meant to flag every result that a single
hardware fault corrupts. We measure how close they come by injecting single
stuck-at faults into the routed tile netlist, running a fixed workload on each
faulty copy next to a fault-free one, and counting the faults that corrupt a
result without being flagged. ``make tile-faults`` runs the campaign
(``scripts/fault_sample.py`` with its bit-parallel engine
``scripts/fault_sample.cpp``). It takes under two minutes with four threads.

Model and workload
------------------

- The netlist is ``vxu_tile_final.v`` as routed, read with the slow-corner
  Liberty functions. It holds no fill or tap cells, so every cell is logic.
- Two-state, zero-delay, cycle-based simulation. Clock gates latch their
  enable, and every flop whose clock path crosses a faulty pin holds its
  state.
- The workload issues each of the 65 legal operation and width pairs four
  times in a seeded random order (260 operations in 328 cycles). Operands mix
  random values with equal, zero, all-ones and sign-boundary elements. An
  add-class operation never follows a long one two cycles later, as the top
  guarantees. ``inj_valid`` and ``scan_en`` stay at 0.
- Before any fault is counted, the fault-free tile must give the reference
  result, even parity and a clean ``out_err`` for all 260 operations.
  Otherwise the campaign fails.

A fault corrupts a result when any bit of ``out_data`` or ``out_par`` differs
from the fault-free tile in an operation's result cycle. A corrupted result is
flagged when ``out_err`` is non-zero in the next cycle or the byte parity of
``out_data`` disagrees with ``out_par``, which is what the top's parity check
sees. The figure we quote is strict: a fault counts as flagged only if every
result that it corrupted was flagged. The share flagged on at least one
corrupted result is listed beside it.

Fault universe
--------------

The universe is every single stuck-at-0 and stuck-at-1 fault on every pin of
every cell, without collapsing: 98,570 pins, so 197,140 faults.

- Logic cells: each input pin as a branch fault and each output net as a stem
  fault.
- Flops: ``D``, ``SE``, ``SI`` and the output. A stuck clock pin, and any pin
  of a clock buffer or clock gate on the way to it, stops every flop below it.
- Clock gates: enable and test-enable pins.

Each cell is given to a unit by its hierarchy name. The tile is synthesized
with its modules kept, and the netlist names them ``u_adder``,
``u_multiplier``, ``u_sum_across``, ``u_result``, ``u_inject``, ``u_control``
and ``u_residue_check``. The operand registers ``t0_a`` and ``t0_addend`` sit
at the tile's own level. Clock buffers and clock gates form the clock
network. A top-level cell inserted by repair goes to the one unit that its
logic reaches, not counting scan inputs. Where it reaches several, it goes to
the unit that drives it. Synthesis moved a few operand-register output
inverters into the adder, sum-across and checker modules, and these are
returned to the operand registers by the same rule. What remains at tile level
is the scan-enable tree, the scan links and the ``in_valid`` and ``rst_n``
input buffers.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - pins
     - faults
   * - adder
     - 1,403
     - 5,348
     - 10,696
   * - multiplier
     - 11,486
     - 44,961
     - 89,922
   * - sum-across
     - 1,862
     - 7,482
     - 14,964
   * - result stage
     - 1,580
     - 5,224
     - 10,448
   * - injection
     - 226
     - 819
     - 1,638
   * - control
     - 228
     - 599
     - 1,198
   * - residue checker
     - 7,457
     - 28,908
     - 57,816
   * - operand registers
     - 1,455
     - 3,806
     - 7,612
   * - clock network
     - 204
     - 435
     - 870
   * - tile level
     - 494
     - 988
     - 1,976
   * - tile
     - 26,395
     - 98,570
     - 197,140

Sampling plan
-------------

We follow the sampling model of *Simulazione di guasto* (fault simulation),
section "Random Fault Sampling". A sample of faults is picked at random from
the population, and its coverage ``x`` over ``Ns`` sampled faults bounds the
population's coverage ``C`` at three sigma (slide "Limiti sull'errore"):

.. math::

   C = x + \frac{4.5}{N_s}\left(1 \pm \sqrt{1 + 0.44\,N_s\,x\,(1-x)}\right)

The population here is the result-corrupting faults, so ``Ns`` counts only
the sampled faults that corrupt a result. The bound is widest at ``x = 0.5``,
which sets the sizes below independently of the result.

.. list-table::
   :header-rows: 1

   * - half width of the bound
     - result-corrupting faults needed at x = 0.5
     - at x = 0.874
   * - 3 points
     - 2,780
     - 1,400
   * - 2 points
     - 6,020
     - 2,910
   * - 1 point
     - 23,180
     - 10,720
   * - 0.5 point
     - 90,910
     - 41,050

- The tile is sampled for a half width of 1 point (23,180 result-corrupting
  faults) and each unit for 3 points (2,780).
- Each plan shuffles its population once with Python's ``random.Random``,
  seeded with ``--seed`` (1) for the tile and with the string ``1:UNIT`` for a
  unit. Faults are taken in that order until the count of result-corrupting
  faults reaches the plan's size, so the sample ends at the fault that reaches
  it. A fault drawn by more than one plan is simulated once.
- A unit whose whole universe holds fewer result-corrupting faults than its
  size is simulated whole. Its figure is then exact and carries no bound.
- The reference suggests a sample of about 5% for a large circuit. The tile
  plan needs 39,773 faults (20% of the universe), because only 58% of the
  faults corrupt a result and the bound is set by those.

Results
-------

Seed 1, four threads, 118,301 faults simulated in 129 s, on the routed tile netlist of commit ``263e395`` (26,395 cells).

.. list-table::
   :header-rows: 1

   * - unit
     - faults sampled
     - result-corrupting
     - flagged on every result
     - coverage
     - three-sigma bound
     - flagged at least once
   * - adder
     - 3,026
     - 2,780
     - 2,449
     - 88.09%
     - 86.4 to 90.1%
     - 99.50%
   * - multiplier
     - 3,260
     - 2,780
     - 2,561
     - 92.12%
     - 90.8 to 93.8%
     - 99.93%
   * - sum-across
     - 3,228
     - 2,780
     - 2,729
     - 98.17%
     - 97.6 to 99.1%
     - 99.96%
   * - result stage
     - 5,764
     - 2,780
     - 2,779
     - 99.96%
     - 99.9 to 100.0%
     - 100.00%
   * - injection
     - 1,638 (all)
     - 300
     - 300
     - 100.00%
     - exact
     - 100.00%
   * - control
     - 1,198 (all)
     - 858
     - 374
     - 43.59%
     - exact
     - 90.79%
   * - residue checker
     - 57,816 (all)
     - 96
     - 42
     - 43.75%
     - exact
     - 100.00%
   * - operand registers
     - 3,098
     - 2,780
     - 72
     - 2.59%
     - 1.8 to 3.7%
     - 11.58%
   * - clock network
     - 870 (all)
     - 521
     - 148
     - 28.41%
     - exact
     - 88.29%
   * - tile level
     - 1,976 (all)
     - 212
     - 44
     - 20.75%
     - exact
     - 98.11%
   * - tile
     - 39,773
     - 23,180
     - 20,277
     - 87.48%
     - 86.8 to 88.1%
     - 94.37%

The residue checker's own faults corrupt a result only through the few cells
on operand paths that the netlist still names inside it. Of its faults,
48,717 raise a flag on a correct result, and the rest stay silent until a
second fault. Both are outside the coverage figure, which counts only
result-corrupting faults.

Classes the checkers cannot catch
---------------------------------

Every escape of the tile sample is put in the first of these classes that
explains it. Shares are of the 23,180 result-corrupting faults of the tile
sample, with the three-sigma bound from the same formula.

- Aliasing. The element error of the first missed result is a multiple of 15
  (for signed multiply and sum-across, of the signed value). A fault of this
  class is usually flagged on other operations and misses one or two.
- Operand registers. Faults in ``t0_a``, ``t0_addend``, their input buffers
  and their output inverters. The adder, multiplier and sum-across read the
  same registers as the residue generators, so the prediction moves with the
  result.
- Compare sign bits. Escapes confined to signed compare, min and max that are
  not aliasing. The checker takes the operand signs from ``t0_a`` and
  ``t0_b``, so the sign bits are shared with the adder's decision only in the
  operand registers. Those faults fall in the operand-register class and are
  also counted on their own below.
- Compare decision. A missed compare mask. The mask is checked bit by bit
  against the decision from the shadow, so such a fault moved the shadow and
  the result together.
- Shared control. The opcode, width and valid registers feed both the units
  and the checker, so a wrong operation is checked as that operation.
- Clock network. A stuck clock buffer or clock gate freezes units and checker
  registers alike.
- Scan enable. A stuck-at-1 on the scan-enable tree makes its flops load their
  scan inputs, which corrupts the unit and its check together.
- Shared path. The rest, where result and prediction moved together through
  cells outside the classes above.

.. list-table::
   :header-rows: 1

   * - class
     - faults
     - share
     - three-sigma bound
   * - aliasing
     - 1,306
     - 5.63%
     - 5.20 to 6.11%
   * - operand registers
     - 1,396
     - 6.02%
     - 5.58 to 6.51%
   * - of which sign-bit registers (bits 8k+7)
     - 45
     - 0.19%
     -
   * - compare sign bits
     - 0
     - 0.00%
     - 0.00 to 0.04%
   * - compare decision
     - 4
     - 0.02%
     - 0.00 to 0.07%
   * - shared control
     - 91
     - 0.39%
     - 0.29 to 0.54%
   * - clock network
     - 66
     - 0.28%
     - 0.20 to 0.41%
   * - scan enable
     - 27
     - 0.12%
     - 0.07 to 0.21%
   * - shared path
     - 13
     - 0.06%
     - 0.03 to 0.13%

These classes are properties of the frozen design and stay listed. Aliasing
and the operand registers account for nearly all escapes, in equal parts.
Most faults that alias on one result are flagged on others, so 94.37% of the
result-corrupting faults are flagged on at least one of their results,
against 87.48% on every one.

Check against the whole universe
--------------------------------

With ``--exhaustive`` every one of the 197,140 faults was simulated once (197
s with four threads). Every exact figure lies inside the sampled bound.

.. list-table::
   :header-rows: 1

   * - unit
     - result-corrupting faults
     - exact coverage
     - sampled bound
   * - adder
     - 9,845
     - 88.69%
     - 86.4 to 90.1%
   * - multiplier
     - 77,345
     - 93.35%
     - 90.8 to 93.8%
   * - sum-across
     - 12,841
     - 98.26%
     - 97.6 to 99.1%
   * - result stage
     - 5,036
     - 99.96%
     - 99.9 to 100.0%
   * - operand registers
     - 6,832
     - 2.61%
     - 1.8 to 3.7%
   * - tile
     - 113,886
     - 87.52%
     - 86.8 to 88.1%

What was run and what was not
-----------------------------

- Run: the sampled campaign above, the whole universe once with
  ``--exhaustive`` to compare the sampled figures with the exact ones, and
  three bad inputs, each of which ended in a ``FAIL`` line and exit 1. The
  run record is ``runs/vxu_tile_fault_campaign.rst``.
- Not run: transition, bridging and multiple faults, faults in the top and
  its result-stage parity check, and faults active only with ``scan_en`` high
  or an injection armed. Faults in the tile's scan-out path are in the
  universe but never corrupt a result here.
- The universe is not collapsed, so equivalent faults on a net with one
  reader are counted twice, and both polarities of a stuck clock pin give the
  same frozen flops.
- One workload and one seed. A fault whose effect needs an operand pattern
  that the workload lacks counts as not corrupting.
