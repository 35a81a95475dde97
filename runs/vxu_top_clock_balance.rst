Top clock balance, hold buffers and the middle channel
======================================================

The routed top of commit ``9276ba3`` met timing on its own by +2.0 ps at SS,
missed flat timing by 0.4 ps, ended global routing 32 tracks over on 32
edges and carried 10,283 hold buffers. These runs took it to a tree whose
registers sit on the tiles' latency at both corners, with 4,797 hold
buffers and no overflow.

Each run below is a full build of the top in a folder of its own, timed
afterwards in three ways: the top alone with the tile's views and the flow's
own extracted parasitics, flat with both levels' flow netlists and
parasitics (``scripts/flat_timing.tcl`` with ``scripts/clock_balance.tcl``),
and, for the final layout, the whole sign-off run. Runs A to I read the views
of the tile as committed before; K and L read the tile of commit ``24b73e6``
(power-map grid), whose registers sit 154.6 ps behind its clock pin at SS and
91.8 ps at FF.

What the layout showed
----------------------

- The top's registers and the tiles' registers were not apart by 57 ps. The
  flat session of the starting layout put the top's registers at a mean of
  348.8 ps at SS against 350.8 to 354.8 ps for the tiles, and 214.0 ps at FF
  against 217.5 to 218.6 ps. The 321 ps seen at the issue registers in the
  earlier flat report is their early (derated) latency, and the 380 ps
  reference is a late one. Of the 59 ps between them, about 35 ps is the 5%
  derate on each side of a 350 ps tree, which the input delay's reference
  pin does not share with the capture register.
- The top's registers were spread over 26 ps at SS (338.7 to 364.5 ps),
  because the tree builder spends skew on timing unless it is bounded.
- The tree was balanced on estimates that priced its own wires at the
  platform's clock figure. Once routed and extracted the top's registers came
  out 24 ps (start) to 30 ps (run C) earlier than the tree had put them.
- 9,144 of the 10,283 hold buffers served the issue inputs, whose minimum
  delay is 0 at the mean arrival, and 752 the TR to R paths. They filled the
  north band, and operand registers and their output inverters spilled into
  the northern half of the channel between columns 1 and 2, right under the
  issue pins. Every overflowed edge lay there (x 233 to 241 um, y 121 to
  126 um).
- The tree builder balances a tile on its view's longest clock tree path,
  which lies about 15 ps past the tile's registers' mean latency at SS. With
  the top's tree held to 10 ps, the top's registers therefore came out 15 ps
  later than the tiles', flat timing counted the port budgets from a mean
  15 ps earlier than the top's own, and the issue inputs missed hold flat by
  3.5 ps at SS (run I).

Runs
----

Where the fourth column says flat, it compares the means in the flat
session. Otherwise it compares the top's registers, timed alone, with the
tiles' clock pins plus the mean latency behind them from the tile's views.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top alone setup SS / hold FF
     - top's registers against the tiles', SS / FF
     - hold buffers
     - global route overflow
   * - start
     - commit ``9276ba3`` settings
     - +1.3 / +4.7 ps
     - -3.7 / -3.7 ps (flat)
     - 10,283
     - 32 edges
   * - A
     - ``set_wire_rc -clock -layer M6`` before the tree
     - layout unchanged (the setting does not reach the tree builder)
     -
     -
     -
   * - B
     - tree bounded to 10 ps of skew
     - +6.6 / -2.1 ps
     - +6.7 / +2.5 ps (flat)
     - 10,459
     - 8 edges
   * - C
     - B, and the HB delay cells freed
     - -0.7 / +6.6 ps
     - +19 / +6 ps
     - 8,927
     - 1 edge
   * - D
     - C, and extraction rules in the tree step
     - +12.5 / +7.9 ps
     - +20 / +4 ps
     - 6,734
     - 43 edges
   * - E
     - D, and the soft blockage in the middle channel
     - -11.4 / +3.6 ps
     - +21 / +5 ps
     - 7,242
     - 2 edges
   * - H
     - E, with HB3 and HB4 barred again
     - -10.4 / +7.9 ps
     - +27 / +11 ps
     - 10,968
     - 1 edge
   * - I
     - E, and setup repaired with a 15 ps margin
     - -4.4 / +2.0 ps
     - +15.2 / +4.0 ps (flat)
     - 6,979
     - none
   * - K
     - I on the new tile, with a delay stage ahead of every tile's clock pin
     - -13.2 / +6.8 ps
     - -2.0 / -4.3 ps (flat)
     - 7,706
     - none
   * - L
     - K, and extraction rules in the global-route step
     - +25.5 / +8.9 ps
     - -2.9 / -4.9 ps (flat)
     - 4,797
     - none

The misses of runs E, I and K are one kind of path: from the register
domain's reset flag (``u_reset.register_active``) to the core registers of
the clear and injection crossings and, through ``inject_pending``, to the
issue stage's injection decode. Hold at FF across the two clocks carries
28 ps of uncertainty, and the repairs put chains of HB cells on those paths.
An HB cell is about three times slower at SS than at FF, against 1.6 times
for a buffer, so 50 ps of hold at FF cost up to 313 ps at SS (run K). In run
K the global-route step, which estimated wires without the rules, read the
tree differently from the tree step and added 4,342 hold buffers. With the
rules in both steps (run L) it added 1,433, and no such chain is left on a
failing path. Barring HB3 and HB4 (run H) brought the hold buffers back to
10,968 and the band's overflow back into the operand paths, so it was
dropped.

Flat timing of run L, on the flow's own parasitics:

.. code-block:: text

   top                  3708 registers    355.9   364.1   375.0 ps  mean   -2.9 ps from the flat mean, worst  11.1 ps
   g_tile[3] ports       395 registers    362.8   373.8   376.4 ps  mean   +6.8 ps from the flat mean, worst   9.4 ps
   flat mean 367.0 ps, top's own mean 364.1 ps, difference +2.9 ps
   PASS balance func SS: port registers within 34.0 ps of the flat mean 367.0 ps
   PASS flat func SS: setup 4.0 ps, hold 24.6 ps
   flat mean 225.8 ps, top's own mean 220.9 ps, difference +4.9 ps
   PASS balance func FF: port registers within 34.0 ps of the flat mean 225.8 ps
   PASS flat func FF: setup 162.6 ps, hold 8.9 ps

The worst flat setup path at SS lies inside a tile, as in the tile alone.
The balance script was run once on a bad input, a tile SPEF whose clock nets
were given 20 times their capacitance: it put the tiles' registers 70 to
77 ps past the flat mean and ended ``FAIL balance func SS`` on the top's and
every tile's port registers.

Fix
---

The top's flow of commit ``98805d9`` builds the tree with a 10 ps skew bound
and with extraction-rule estimates in the tree and global-route steps, adds
one ``BUFx12f`` stage ahead of each tile's clock pin, frees the HB delay
cells for hold repair, keeps the northern half of the middle channel free of
operand registers by a soft blockage, and repairs setup with a 15 ps margin.
On the tile of that commit (run L) the 10,283 hold buffers became 4,797
(3,364 in the tree step, 1,433 behind global routing), and the top's cell
area fell from 49,497 to 48,868 um2 with the flow's taps.

The tile then changed once more (commit ``263e395``, repair behind global
routing without threshold swaps), and the top built on its views gave, in
the tree step's reading, the tiles' registers 1.1 ps after the top's mean at
SS and 5.3 ps at FF, 5,849 hold buffers (3,408 and 2,441), no overflow, and
+19.4 ps of setup at SS and +8.0 ps of hold at FF alone on the flow's own
parasitics. The sign-off figures of that layout are in the release record.

Not checked
-----------

- One draw of the placement per setting. The spread between runs D, E and I,
  which differ in one setting each, shows that a single change moves the
  worst top-level path by 10 to 25 ps.
- The shift mode and the typical corner in the runs above; the sign-off run
  and flat timing of the release cover both modes at SS and FF.
