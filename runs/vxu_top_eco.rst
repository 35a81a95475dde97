Top register port ECO
=====================

The ECO of release 1.1 changes the register port's ready logic (the plan,
section The register port ECO) on the routed top of release 1.0. These runs
took the stage from a first working copy of the cones to a layout that
passes sign-off's layout, timing and deck checks. All of them started from the
released top database, rebuilt from commit ``00f8441``'s scripts, and read
sign-off's figures from ``signoff run --only logic,timing,layout,decks`` on
the result.

Changed points
--------------

Synthesis of the patched copy rebuilt much of the unchanged logic. A first
comparison of the two netlists by cone structure found 980 changed
endpoints, and 394 once drive strength, threshold, buffers and inverter pairs
were left out, most of them error counters that synthesis had merely built
another way. Simulating each cone of both netlists on the same 4,096 random
values at its registers and ports found the four points that the patch
changes, with 13 cells in their cones::

    changed: 4
      port s_axi_arready
      port s_axi_awready
      port s_axi_wready
      reg u_regs.ready D

Joining the cones
-----------------

The first stage joined each boundary at the net of its buffer tree nearest
the endpoints and ran no repair. The pass from ``s_axi_aresetn`` then ran
through a hold delay cell and the old port buffers, and the ``rst_n`` run
through eight buffers of the released reset tree::

    s_axi_aresetn -> s_axi_wready     -96.0 ps
    rst_n -> u_regs.ready/D           -42.8 ps

Each boundary now joins at its source's own net, the pin for a port, and the
new cells start at the middle of the pins that they drive, so that the long
``rst_n`` input is one net that repair can buffer.

Containing the repair
---------------------

Repair on global-route estimates over the whole top touched 1,586 nets and
added 506 buffers and 395 hold buffers, because those estimates read released
paths below the flow's margins that the extracted layout meets. The stage now
holds every released cell and net in repair (``dont_touch``) except the new
cells, the ready register, the three port buffers and the 29 nets whose pins
changed.

Port buffers
------------

Driving the ready outputs straight from the cone failed sign-off's
``port_buffers`` item on two of them. Keeping the released port buffers on
the new cone then left the weakest of them (BUFx2 in LVT) on the pin-to-pin
pass, at -19.5 ps in the stage. They are now sized to BUFx6f.

.. list-table::
   :header-rows: 1

   * - run
     - stage setup / hold
     - sign-off setup / hold
     - cells added, removed, resized
     - nets rerouted
     - failed
   * - nearest tree net, no repair
     - -97.8 / +7.6 ps
     - not run
     - 13, 2, 0
     - 25
     - timing
   * - repair over the whole top
     - -32.1 / +7.6 ps
     - not run
     - about 519, 5, 286 (the stage's log)
     - 1,586
     - timing, containment
   * - repair held, ports driven by the cone
     - +5.7 / +4.5 ps
     - +17.9 / +7.3 ps
     - 29, 5, 0
     - 47
     - electrical: port_buffers
   * - port buffers kept and sized
     - +3.5 / +5.5 ps
     - +15.4 / +7.3 ps
     - 27, 2, 3
     - 46
     - none of the layout, timing and deck checks

The stage reads the released top's constraints, which take the input delay
from the reference register's late clock latency and the output delay from
its early one. Sign-off counts both from the same latency, so the pass from
``s_axi_aresetn`` to the ready outputs has about 50 ps more there (+53.9 ps
against +3.5 ps). Sign-off's worst setup path of the last layout is the new
``rst_n`` run into the ready register (+15.4 ps at SS, against +17.9 ps on
the issue decode before). Flat timing of the last layout with the released tile
passed in both modes (func setup +10.7 ps at SS, hold +7.3 ps at FF), with
the clock balance within its window.

Not run on these layouts: the bench, coverage and mutants of the patched
copy, which the whole run of the ECO configuration adds.

The whole run of the ECO configuration, with the bench, coverage and mutants
of the patched copy, came later, in the release run of release 1.1 (its own
record, "Release 1.1 sign-off run"), which rebuilt the last row's layout to the same figures.
