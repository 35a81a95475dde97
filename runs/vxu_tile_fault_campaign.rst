Tile fault campaign by unit
===========================

The fault sampling gave one figure for the whole tile. It now samples each
unit on its own, sorts every escape into a class, and fails with a ``FAIL``
line when it can't run or a figure can't be made. The method and the classes
are in the fault campaign notes.

Command and input
-----------------

.. code-block:: text

   python3 scripts/fault_sample.py --netlist vxu_tile_final.v --out OUT --threads 4 \
     --liberty LIB_FILES_OF_flow/vxu_tile/config.mk

The netlist is the routed ``build/vxu_tile/vxu_tile_final.v`` (MD5
``f9deabad11536001ac7985c403b5c0bb``), read from a copy. It holds 26,509
cells, of which 2,714 are flops and 13 clock gates, and no fill or tap cells.
The options are the defaults (seed 1, four repeats, tile margin 1 point, unit
margin 3 points), which is what ``make tile-faults`` passes.

.. code-block:: text

   fault universe: 197868 stuck-at faults on 98934 pins (both polarities on every pin, uncollapsed)
   fault-free run: 260 results equal to the reference, no check flag
   sampling: tile 23180 result-corrupting faults for +-1 points, each unit 2780 for +-3 points, seed 1
   simulated: 118273 faults (59.8% of the universe)
   tile                26509  98934  197868   40054   23180   20255  87.38     86.7-88.1  94.51  10376
   fault sampling took 107 s with 4 threads

Figures
-------

.. list-table::
   :header-rows: 1

   * - unit
     - sampled coverage
     - three-sigma bound
     - whole universe
   * - adder
     - 88.67%
     - 87.03 to 90.63%
     - 88.31%
   * - multiplier
     - 92.81%
     - 91.50 to 94.44%
     - 93.39%
   * - sum-across
     - 97.88%
     - 97.21 to 98.87%
     - 98.27%
   * - result stage
     - 99.96%
     - 99.93 to 100.00%
     - 99.96%
   * - injection
     - 100.00%
     - exact (all 1,674 faults)
     - 100.00%
   * - control
     - 46.26%
     - exact (all 1,200 faults)
     - 46.26%
   * - operand registers
     - 2.55%
     - 1.81 to 3.62%
     - 2.61%
   * - tile
     - 87.38%
     - 86.75 to 88.05%
     - 87.65%

The whole-universe column comes from one run with ``--exhaustive`` (178 s
with four threads). Every exact figure lies inside its sampled bound. The
escape classes of the tile sample, as shares of its 23,180 result-corrupting
faults, are aliasing 5.93%, operand registers 5.91%, shared control 0.30%,
clock network 0.25%, scan enable 0.13%, shared path 0.06%, compare decision
0.03% and compare sign bits 0.00% (bound 0.04%).

.. list-table::
   :header-rows: 1

   * - tile figure
     - before
     - after
   * - sample
     - 4,756 faults, 2,780 result-corrupting
     - 40,054 faults, 23,180 result-corrupting
   * - coverage
     - 86.91%
     - 87.38%
   * - three-sigma bound
     - 85.15 to 88.98%
     - 86.75 to 88.05%
   * - per-unit figures and classes
     - none
     - 10 units, 8 classes
   * - run time, four threads
     - 9 s
     - 107 s

Unit assignment
---------------

The first split by hierarchy name put 484 result-corrupting faults in the
residue checker. The netlist showed why. Synthesis had moved the output
inverters of some operand registers into the checker module (for example
``u_residue_check/_07952_`` inverts ``QN`` of ``t0_a[91]`` and feeds the
adder, multiplier and sum-across), and repair buffers on those nets sit at
tile level. A cell whose logic reaches several units is now given to the unit
that drives it. After that the checker keeps 112 result-corrupting faults out
of 57,754, on paths still named inside it.

Bad inputs
----------

Each of these ended with exit 1 and no figure.

.. code-block:: text

   netlist cut to its first 2,000,000 bytes:
   FAIL fault_sample: module vxu_tile in .../bad_truncated.v has no endmodule, so the file is cut short

   cell u_adder/_1228_ changed from XOR2x2 to XNOR2x2:
   FAIL fault_sample: the fault-free tile disagrees with the reference:
     CMPGTU at width 8, issued in cycle 10: result ff000000ff00ffff00000000ffffff00, expected ff000000ff00ffff00000000ffffff00, check flags 0800

   netlist path that does not exist:
   FAIL fault_sample: missing .../missing.v

Before the change, the truncated netlist also failed, but with the message
``substring not found``.

Not checked
-----------

The campaign was run on one seed and one workload. ``make tile-faults``
itself was not run, because the netlist in ``build/vxu_tile`` may be rebuilt
in the meantime. The same command was run from the checkout on the copy.

Rerun on the final tile
-----------------------

The tile was routed again after this run (power-map grid, repair behind
global routing without threshold swaps). ``make tile-faults`` on the routed
netlist of commit ``263e395`` (26,395 cells, 197,140 faults) gave, with the
same seeds and plan:

.. code-block:: text

   tile                26395  98570  197140   39773   23180   20277  87.48     86.8-88.1  94.37  10339
   adder                1403   5348   10696    3026    2780    2449  88.09     86.4-90.1  99.50     62
   multiplier          11486  44961   89922    3260    2780    2561  92.12     90.8-93.8  99.93      1
   aliasing               1306   5.63%  (5.20-6.11%)
   operand registers      1396   6.02%  (5.58-6.51%)

The whole universe on that netlist gave 87.52% for the tile, inside the
sampled bound. The fault campaign notes carry these figures.
