Fowey-VXU interface
===================

Fowey-VXU is the 1,024-bit vector integer unit of one server core. The
scheduler issues one decoded operation per core cycle on two 1,024-bit
operands, and the unit returns a 1,024-bit result with byte parity and, one
cycle later, a check flag from its mod-15 residue checkers. A 32-bit
AXI4-Lite slave holds check enables, error injection, error status, a
first-error log and counters.

This document states what is seen at the ports and registers of ``vxu_top``.
The tile partition ``vxu_tile`` is specified at its own ports in the last
section. Cycle numbers count core cycles, and edge n is the rising edge of
``clk`` that starts cycle n. An input "in cycle n" is sampled at edge n + 1,
and an output "in cycle n" is driven from a register loaded at edge n. The
register edges are the edges at which ``s_axi_aclk`` rises as well, every
other core edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.47 GHz (680 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous to ``clk``, active low
   * - ``iss_valid``
     - in
     - 1
     - an operation is issued in this cycle
   * - ``iss_op``
     - in
     - 5
     - opcode (see Operations)
   * - ``iss_width``
     - in
     - 3
     - element width code: 0 = 8, 1 = 16, 2 = 32, 3 = 64, 4 = 128 bits
   * - ``iss_src_a``
     - in
     - 1024
     - operand A
   * - ``iss_src_b``
     - in
     - 1024
     - operand B
   * - ``res_valid``
     - out
     - 1
     - ``res_data`` and ``res_par`` hold a result in this cycle
   * - ``res_data``
     - out
     - 1024
     - result
   * - ``res_par``
     - out
     - 128
     - even byte parity: ``res_par[i]`` is the XOR of ``res_data[8i+7:8i]``
   * - ``res_chk_valid``
     - out
     - 1
     - high one cycle after each cycle with ``res_valid`` high (see Resets for the one exception)
   * - ``res_chk_err``
     - out
     - 1
     - an enabled check failed on the result of the previous cycle
   * - ``err_irq``
     - out
     - 1
     - level interrupt: any ``STATUS`` error bit [4:0] set while ``CTRL.IRQ_EN`` is 1
   * - ``s_axi_aclk``
     - in
     - 1
     - register clock, ``clk`` divided by two (735 MHz)
   * - ``s_axi_aresetn``
     - in
     - 1
     - register reset, synchronous to ``s_axi_aclk``, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[7:0]``
     - in, out, in
     - 1, 1, 8
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[7:0]``
     - in, out, in
     - 1, 1, 8
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; held at 0 in functional operation
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - scan chain outputs

The parameter ``TILES`` (default 8, accepted 4 to 8) sets the number of
tiles. ``SCAN_CHAINS`` is ``4 * TILES + 6``: chain ``4t + k`` is chain ``k`` of
tile ``t``, chains ``4 * TILES`` to ``4 * TILES + 4`` are the top's core-domain
chains and chain ``4 * TILES + 5`` is its register-domain chain.

Operand and result bit ``128s + k`` belong to slice ``s`` (0 to 7). Element
``e`` of width ``w`` occupies bits ``w*e`` to ``w*e + w - 1`` of the vector, so
an element never crosses a slice except at width 128, where each slice is
one element.

Clocks
------

``s_axi_aclk`` is made from ``clk`` by the core's clock controller. Each of its
rising edges coincides with every other rising edge of ``clk``, and it is
high for the first core cycle of each register cycle and low for the
second. At the block pins, every rising edge of ``s_axi_aclk`` must lie
within 20 ps of its ``clk`` rising edge at every corner, in both directions.
Its falling edge must lie within 20 ps of the ``clk`` rising edge between
its rising edges, because a latch on the path from ``rst_n`` to the ready
outputs closes on it. The block's constraints model ``s_axi_aclk`` with a
waveform of 0 and 680 ps on a 1,360 ps period and add the 20 ps to the
setup and hold uncertainty of every path between the two clocks. Chip
integration must check both rules. Transfers between the two domains are
timed paths, with no synchronizers.

Because the register clock runs at half the core rate, a register-domain
output holds for two core cycles, except the ready outputs under a core
reset (see Resets), and the register domain samples a core-domain value on
alternate core edges only.

Operations
----------

``iss_op`` takes the values below. Bit 0 selects signed arithmetic where an
operation has a signed form.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 60

   * - code
     - name
     - widths
     - result element
   * - 0x00
     - ``ADD``
     - 8 to 128
     - ``(A + B) mod 2^w``
   * - 0x01
     - ``SUB``
     - 8 to 128
     - ``(A - B) mod 2^w``
   * - 0x02
     - ``CMPEQ``
     - 8 to 128
     - all ones if ``A == B``, else 0
   * - 0x04, 0x05
     - ``CMPGTU``, ``CMPGTS``
     - 8 to 128
     - all ones if ``A > B`` (unsigned, signed), else 0
   * - 0x06, 0x07
     - ``MINU``, ``MINS``
     - 8 to 128
     - the smaller of A and B
   * - 0x08, 0x09
     - ``MAXU``, ``MAXS``
     - 8 to 128
     - the larger of A and B
   * - 0x0C, 0x0D
     - ``MULEU``, ``MULES``
     - 8, 16, 32
     - product of the even elements, ``2w`` bits wide
   * - 0x0E, 0x0F
     - ``MULOU``, ``MULOS``
     - 8, 16, 32
     - product of the odd elements, ``2w`` bits wide
   * - 0x10, 0x11
     - ``SUMWU``, ``SUMWS``
     - 8, 16
     - sum of the bytes or halfwords of A in each 32-bit word
   * - 0x12, 0x13
     - ``SUMDU``, ``SUMDS``
     - 32
     - sum of the two words of A in each 64-bit doubleword
   * - 0x14, 0x15
     - ``SUMQU``, ``SUMQS``
     - 32
     - sum of the four words of A in each 128-bit slice

Multiply writes result element ``i`` of width ``2w`` from operand elements
``2i`` (even) or ``2i + 1`` (odd) of width ``w``, as ``A[j] * B[j]`` with both
operands zero-extended (unsigned) or sign-extended (signed). Sum-across
extends each source element of A in the same way and adds the extended
values, so the result never overflows. Sum-across ignores operand B.
Add-class operations are ``ADD`` to ``MAXS``. Multiply and sum-across are the
long operations.

Every other combination of opcode and width is illegal: the codes 0x03, 0x0A,
0x0B and 0x16 to 0x1F at any width, width codes 5 to 7 with any opcode,
multiply at 64 or 128 bits, ``SUMW`` at 32 bits or more, and ``SUMD`` or ``SUMQ``
at any width other than 32. An illegal issue is not accepted. It produces no
result, and it is logged as an ``ILLEGAL`` error.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - operations
     - ``TILES = 8``
     - ``TILES`` 4 to 7
   * - add-class, issue in cycle n
     - result in cycle n + 4
     - result in cycle n + 5
   * - multiply and sum-across, issue in cycle n
     - result in cycle n + 6
     - result in cycle n + 7
   * - check flag
     - one cycle after its result
     - one cycle after its result
   * - issue rate
     - one per cycle
     - one every other cycle

With fewer than eight tiles, the first ``8 - TILES`` tiles each take two
neighbouring slices (tile ``t`` takes slices ``2t`` and ``2t + 1``) in
consecutive cycles, the other tiles take one slice each, and every operation
takes two passes. All slices of one result appear in the same cycle.

An accepted operation's result appears exactly once, with ``res_valid`` high,
and its check flag follows in the next cycle with ``res_chk_valid`` high,
unless a core reset clears it (see Resets).
``res_valid`` is low in every other cycle, and ``res_data`` and ``res_par``
are then undefined.

Scheduling rules
----------------

The scheduler must keep to the rules below. The unit detects each breach,
drops the younger issue and logs it, so a breach never corrupts a result.

- Collision. An add-class operation issued 2 cycles after an accepted long
  operation, or, with fewer than eight tiles, 2 or 3 cycles after one, would
  share the result stage with it. The older operation is delivered normally.
  The add-class issue is not accepted and every pass of it is dropped, with no
  ``res_valid``. It is logged as a ``COLLISION`` error.
- Dropped issue. With fewer than eight tiles, an issue in the cycle after an
  accepted issue is not accepted and is logged as a ``DROPPED`` error. The
  rule counts from accepted issues only, so after a dropped issue the next
  cycle's issue is judged against the last accepted one.
- Where more than one rule applies to one issue, the first of ``ILLEGAL``,
  ``DROPPED`` and ``COLLISION`` is logged and counted, and the others are
  not.

No other combination of operations conflicts. Long operations follow each
other at any distance, and an add-class operation never collides with a long
operation issued after it.

Checks
------

Each tile checks every result of its slices.

- Residue. The mod-15 residue of each result element is compared with a
  residue predicted from the operand residues. 0 and 15 both stand for zero.
  Add predicts ``rA + rB - cout`` and subtract ``rA - rB + 1 - cout``, where
  ``cout`` is the element's own carry out. Multiply predicts ``rA * rB`` and
  sum-across the sum of the source residues, with signed operands and results
  corrected by their sign bits.
- Compare, min and max. The tile keeps a shadow of the adder's raw difference
  ``A + ~B + 1`` and its carry out, and checks it by the subtract rule. It also
  recomputes the decision from the shadow and checks the result against it: a
  compare element must equal the mask implied by the shadow, and a min or max
  element's residue must equal the residue of the operand that the shadow
  selects.
- Parity. The top recomputes the byte parity of the result at its result
  stage and compares it with ``res_par``.

``res_chk_err`` is high when an enabled check failed on any element of any
slice. ``CTRL`` holds one enable for the adder (add-class operations), the
multiplier, sum-across and parity. A disabled check sets no flag and logs
nothing. The setting that applies is the one the core domain holds in the
cycle in which the flag is formed, one cycle before it is driven.

Not checked: the sign bits used in the signed compare decision, and the
operand registers ahead of the residue generators.

Error injection
---------------

``INJECT`` names a slice, a unit and a bit. Arming it makes the fault happen
once, on the next accepted operation of the unit's class.

.. list-table::
   :header-rows: 1
   :widths: 10 12 30 48

   * - unit
     - name
     - next operation
     - fault
   * - 0
     - ``ADD``
     - add-class
     - result bit ``BIT`` of the slice is inverted
   * - 1
     - ``DIFF``
     - compare, min or max
     - bit ``BIT`` of the raw-difference shadow is inverted
   * - 2
     - ``MUL``
     - multiply
     - result bit ``BIT`` of the slice is inverted
   * - 3
     - ``SUM``
     - sum-across
     - result bit ``BIT`` of the slice is inverted
   * - 4
     - ``CHECK``
     - any
     - the predicted residue of the result element holding bit ``BIT`` is off by one
   * - 5
     - ``PARITY``
     - any
     - parity bit ``BIT / 8`` of the slice is inverted after the parity generator

An inverted result bit is seen at ``res_data`` and gives a wrong residue
(``res_par`` is generated after the fault, so parity still matches). A
``PARITY`` fault is seen at ``res_par`` only. Every fault sets
``res_chk_err`` on that result, if its check is enabled, and is logged as a
``RESIDUE`` or ``PARITY`` error.

An arming write that takes effect at edge b makes the injection pending in
the core from cycle b + 4. It is taken by the first operation of its class
that is issued in cycle b + 4 or later and accepted. An issue that is not
accepted never takes it. ``INJECT.ARM`` and ``STATUS.INJ_PENDING`` read 1
in reads accepted after edge b. When the operation that takes the fault is
issued in cycle n, they read 0 in reads accepted at edge n + 3 or later.

An arming write while an injection is pending is ignored whole, fields
included, whatever its unit. A write with ``ARM`` at 0 while one is pending
changes the fields that read back, and the pending injection keeps the
fields it was armed with. A write that arms unit 6 or 7 while none is
pending stores the fields and arms nothing. An arm that a reset stops reads
1, and refuses a second arm, until the reset cancels it. The edges are
given in the section Requests that meet.

Errors
------

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - event
     - counted
   * - 0
     - ``RESIDUE``
     - residue, shadow or decision check failed
     - once for each slice that failed, up to 8 for one result
   * - 1
     - ``PARITY``
     - parity check failed
     - once for each result
   * - 2
     - ``COLLISION``
     - issue dropped by the collision rule
     - once
   * - 3
     - ``DROPPED``
     - issue dropped by the dropped-issue rule
     - once
   * - 4
     - ``ILLEGAL``
     - illegal opcode and width
     - once

Errors are collected in the core domain. Each event reaches collection at
one edge:

- An issue-time error (kinds 2 to 4) of an issue in cycle n reaches
  collection at edge n + 2.
- A check error (kinds 0 and 1) reaches collection at the edge that starts
  the cycle in which its ``res_chk_err`` is driven.

An event that reaches collection at edge e sets its ``STATUS`` bit at edge
e + 1, and is written to the first-error log at the same edge if the log is
empty. Its counter takes it at edge e + 2. ``OPS`` counts a result at edge
m + 2, where m is the cycle in which its check flag is driven. ``err_irq``
follows ``STATUS`` one edge later, and follows an ``IRQ_EN`` written at
edge b from edge b + 5.

Several events that reach collection at one edge are all counted, and the
log takes the one with the lowest kind. Among residue errors it takes the
lowest slice, then the lowest element. For a parity error the log names the
lowest failing byte: its slice, and as element the byte's lane within the
slice divided by the result element's size in bytes.

Registers
---------

All registers are 32 bits at word addresses. Reserved bits read 0. An
unmapped address, which includes every address whose two low bits are not
0, reads 0 and ignores writes, and every response is OKAY
(``bresp`` and ``rresp`` are 0). Byte strobes apply to every write: a
byte whose strobe is low is neither written nor acted on.

.. list-table::
   :header-rows: 1
   :widths: 9 12 9 20 50

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5658_01T0
     - [31:16] 0x5658, [15:8] version 1, [7:4] ``TILES``
   * - 0x04
     - ``CTRL``
     - RW
     - 0x0000_000F
     - [0] ``CHK_ADD``, [1] ``CHK_MUL``, [2] ``CHK_SUM``, [3] ``CHK_PAR``, [4] ``IRQ_EN``
   * - 0x08
     - ``STATUS``
     - RO, W1C
     - 0
     - [4:0] sticky error bits by kind; [8] ``INJ_PENDING`` (RO)
   * - 0x0C
     - ``INJECT``
     - RW
     - 0
     - [2:0] ``SLICE``, [6:4] ``UNIT``, [14:8] ``BIT``, [31] ``ARM``
   * - 0x10
     - ``LOG``
     - RO, W1C
     - 0
     - [31] ``VALID``, [2:0] kind, [6:4] slice, [11:8] element, [20:16] opcode, [26:24] width code
   * - 0x14
     - ``OPS_LO``
     - RO
     - 0
     - results delivered, bits [31:0]; a read copies bits [47:32] to ``OPS_HI``
   * - 0x18
     - ``OPS_HI``
     - RO
     - 0
     - [15:0] the copy taken by the last read of ``OPS_LO``
   * - 0x1C
     - ``ERR_RESIDUE``
     - RO
     - 0
     - count of kind 0, saturating at 0xFFFF_FFFF
   * - 0x20
     - ``ERR_PARITY``
     - RO
     - 0
     - count of kind 1, saturating
   * - 0x24
     - ``ERR_COLLISION``
     - RO
     - 0
     - count of kind 2, saturating
   * - 0x28
     - ``ERR_DROPPED``
     - RO
     - 0
     - count of kind 3, saturating
   * - 0x2C
     - ``ERR_ILLEGAL``
     - RO
     - 0
     - count of kind 4, saturating
   * - 0x30
     - ``COUNT_CLEAR``
     - WO
     - --
     - [0] writing 1 clears ``OPS`` and every error counter

Field notes:

- ``ID`` [7:4] holds ``TILES`` (8 reads 0x5658_0180).
- ``STATUS`` [4:0] bits are set by events and cleared by writing 1.
- ``LOG`` is cleared by writing 1 to bit 31. Its element field is the index of
  the failing result element within its slice (0 to 15), and the result
  element is ``2w`` bits for multiply and the sum's width for sum-across. For
  check errors, opcode and width code are those of the operation whose
  result failed. For issue-time errors, slice and element are 0, and opcode
  and width are those of the dropped issue.
- ``INJECT`` reads back its fields, and ``ARM`` equals ``STATUS.INJ_PENDING``.
- ``OPS`` is 48 bits and wraps. The ``OPS_HI`` copy is taken at the edge that
  accepts the ``OPS_LO`` read, so the two reads form one value.
- ``COUNT_CLEAR`` reads 0.

The core domain holds ``STATUS``, ``LOG``, the counters and the pending
injection. ``CTRL`` and the ``INJECT`` fields live in the register domain.
A read accepted at edge e returns every register as it was just before
edge e.

A ``CTRL`` write that takes effect at edge b is used by the core from cycle
b + 4. Operations in flight when ``CTRL`` changes have their check flags
formed under whichever setting the core holds at that time. A software
clear (``STATUS``, ``LOG`` or ``COUNT_CLEAR``) that takes effect at edge b
acts on ``STATUS`` and ``LOG`` at edge b + 2 and on the counters and ``OPS``
at edge b + 3.

AXI4-Lite behaviour
-------------------

- The write address and write data are accepted independently, in either
  order or in one cycle. ``s_axi_awready`` is high while no address is held
  and no response is waiting, and ``s_axi_wready`` likewise for data. The
  write takes effect at the register edge at which the later of the two is
  accepted (edge b), and ``s_axi_bvalid`` is high from edge b until
  ``s_axi_bready``, so the earliest B handshake is at edge b + 2.
- A read address is accepted while no read data is waiting. ``s_axi_rvalid``
  is high from the edge that accepts the address and holds the data until
  ``s_axi_rready``.
- Reads and writes use separate channels. A read never waits for a write,
  and a write never waits for a read.
- The slave completes at most one write in two register cycles, so a clear,
  arm or counter clear written back to back is seen as two requests, and each
  ``CTRL`` value lasts at least four core cycles.
- Either reset holds the ready outputs low, and a register reset holds
  ``s_axi_bvalid`` and ``s_axi_rvalid`` low as well (see Resets).

Resets
------

Both resets are synchronous and active low. ``rst_n`` must be held low for at
least 8 core cycles, and ``s_axi_aresetn`` for at least 4 register cycles.
These lengths cover the reset registers of the top and the tiles, the
pipeline, both ends of every crossing, and four register edges. For a core
reset, cycle r is the first cycle with ``rst_n`` low and cycle q the first
with it high again. For a register reset, edge a is the first register edge
that samples ``s_axi_aresetn`` low and edge z the first that samples it high
again.

Core reset alone:

- Issues in cycles r to q - 1 are ignored and leave no trace.
- Results due in cycles r and r + 1 appear with their data, and check flags
  due in cycles r and r + 1 appear, so the result of cycle r + 1 has no flag.
  No result or flag due later appears. None of them is counted.
- ``STATUS``, ``LOG``, the counters, ``OPS`` and ``err_irq`` are cleared at
  edge r + 2. A pending injection is cancelled, and ``INJECT.ARM`` and
  ``STATUS.INJ_PENDING`` read 0 from edge r + 2.
- ``CTRL`` and the ``INJECT`` fields keep their values. The core uses the
  default ``CTRL`` from cycle r + 2 and ``CTRL`` again from cycle q + 4.
- The AXI ready outputs (``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready``) take ``rst_n`` through a latch that is open while
  ``s_axi_aclk`` is high and holds while it is low. In the first core cycle
  of a register cycle they follow ``rst_n`` of that cycle once it arrives,
  and in the second they keep ``rst_n`` of the first. Edge f is the first
  register edge after edge r (r + 1 or r + 2).
- Where f is r + 2, the ready outputs fall in cycle r once ``rst_n``
  arrives and are low in cycle r + 1, so no handshake happens at edge f.
  Where f is r + 1, they stay high through cycle r, and a handshake at edge
  f is still accepted. It is the last one until the ready outputs rise
  again.
- The ready outputs rise at the first register edge e with ``rst_n`` high
  in cycles e - 2 and e - 1, which is the first register edge after edge
  q + 1.
- An issue in cycle q is accepted and completes with the latency above, and
  its check flag is formed under ``CTRL``.

Register reset alone:

- The ready outputs, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low in every
  cycle in which ``s_axi_aresetn`` is low, so no handshake of any channel
  happens at edge a. A response still waiting never completes at edge a and
  is dropped. From edge a until edge z every AXI output is low, and the
  ready outputs can rise at edge z.
- A write channel accepted before edge a and still held is dropped, and the
  ``OPS_HI`` copy takes its reset value at edge a.
- ``CTRL`` and the ``INJECT`` fields take their reset values at edge a, and
  the core uses the default ``CTRL`` from cycle a + 4.
- A pending injection is cancelled from cycle a.
- ``STATUS``, ``LOG``, the counters and operations in flight are kept. No
  issue is delayed or dropped.

A reset of either domain never causes an event in the other. An injection, a
clear or a counter clear happens only when written. Writes close to a reset
are covered in the section Requests that meet.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register
or resource. The design fixes every one of them, so no order is free. Edges
are core edges, b or x is the edge at which the write named takes effect,
and r, q, f, a and z are as in the section Resets.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - a read and a write of one register, accepted at one edge
     - The read returns the value from before the write, for ``CTRL``, the
       ``INJECT`` fields and ``ARM`` alike.
   * - reads of ``STATUS``, ``LOG``, a counter or ``OPS`` after a clear of it
       at edge b
     - Reads accepted at edges b and b + 2 return the value without the
       clear, and reads accepted at edge b + 4 or later see it. The earliest
       B handshake is at edge b + 2, so every read accepted after the
       write's response sees the clear.
   * - write address and write data in different cycles
     - The write takes effect at the edge of the later handshake, with the
       data and strobes of the write data channel. The held channel's ready
       stays low until then. A read in between returns the old value.
   * - a read of ``STATUS``, ``LOG``, a counter or ``OPS`` at the edge at
       which it changes
     - The read returns the value from before that edge. An event that
       reaches collection at edge e is first seen in ``STATUS`` and ``LOG``
       by a read accepted at edge e + 2, and in its counter by a read
       accepted at edge e + 3.
   * - a ``STATUS`` clear and an event of a kind that it clears
     - An event that reaches collection at edge b + 1 or later keeps its bit
       set. One that reached collection at edge b or earlier is cleared.
   * - a ``LOG`` clear and an event
     - An event that reaches collection at edge b + 1 is written to the log
       at edge b + 2. The log entry of an earlier event is cleared.
   * - a ``COUNT_CLEAR`` and an event or a result
     - Each counter then holds exactly the increments of events that reach
       collection at edge b + 1 or later, and ``OPS`` the results whose check
       flag is driven in cycle b + 1 or later.
   * - several events at one edge
     - All are counted, and the log takes the lowest kind, as in the section
       Errors.
   * - two issues for the result stage
     - The rules of the section Scheduling rules decide, in the order given
       there. Two results never meet at the result stage or in a tile.
   * - an arming write at edge x and an injection armed earlier
     - The write is refused whole while the earlier injection is pending at
       edge x, which is when a read accepted at edge x returns ``ARM`` at 1.
       This holds close to a reset as well, where the rows below say that
       the values are written. The injection is no longer pending once an
       operation issued in cycle x - 3 or earlier has taken it, or from
       edge r + 2 of a core reset or edge a of a register reset, which
       cancel it. A write that is not refused writes its fields and arms,
       unless a reset stops the arm as the rows below state.
   * - a clear or counter clear written at edge x, and a core reset
     - It acts only if ``rst_n`` is high in cycles x - 2 and x - 1. A core
       reset that starts later clears those registers itself at its edge
       r + 2.
   * - an arm written at edge x, and a core reset
     - It acts only if ``rst_n`` is high in cycles x - 2 to x + 3, and can
       then be taken by an operation issued in cycles x + 4 to r - 1. An arm
       that the reset stops reads 1, and refuses a second arm, until the
       reset cancels it at edge r + 2. Where f is r + 1, an arm at edge f is
       therefore refused whole if an injection is pending, and is stopped
       otherwise. No other write takes effect after edge r until the ready
       outputs rise, and an arm that takes effect then acts normally.
   * - a clear or counter clear written at edge x, and a register reset
     - It acts. A register reset never stops a clear or counter clear once
       its write has taken effect.
   * - an arm written at edge x, and a register reset
     - It acts only if edges x + 2 and x + 4 sample ``s_axi_aresetn`` high,
       and can then be taken by an operation issued in cycles x + 4 to
       a - 1. An arm that the reset stops reads 1, and refuses a second arm,
       until the reset cancels it at edge a.
   * - a clear or counter clear written at edge x, and both resets
     - It acts only if the condition for a core reset holds.
   * - an arm written at edge x, and both resets
     - It acts only if the conditions for both resets hold.
   * - a write or read at edge f of a core reset
     - Where f is r + 2, no handshake happens at edge f. Where f is r + 1,
       the handshake is accepted unless a register reset holds the ready
       outputs low in cycle r. The write then takes effect at edge f. Its
       ``CTRL`` and ``INJECT`` values are written, and a clear, counter clear
       or arm in it does not act, because ``rst_n`` is low in cycle r. A
       read returns the registers as they were just before edge f.
   * - a ``CTRL`` or ``INJECT`` write close to a core reset
     - The values are written at edge x wherever the later handshake is
       accepted, even where a clear or arm in the same write does not act.
   * - write channels presented while the AXI ready outputs are low
     - No handshake happens. Under a core reset, a write with one channel
       accepted before is held, takes effect once the ready outputs rise
       again, and then acts normally. A register reset drops it.
   * - both resets together
     - Each has its own effects above. The AXI ready outputs rise at the
       later of the two edges given for each reset alone.

Earlier releases
----------------

The register port of release 1.0 differs from that of release 1.1 at two
edges, and is otherwise the same. Under a core reset its ready outputs fall
at the first register edge after edge r + 1, so where r + 1 is a register
edge a handshake is still accepted at edge r + 3. Under a register reset a
handshake at edge a is accepted and lost. Release 1.1 closes both.

The register port of releases 1.1 to 1.6 differs from the one specified
here in three ways. A software clear that takes effect at edge b acts on
``STATUS`` and ``LOG`` at edge b + 6 and on the counters and ``OPS`` at edge
b + 7, and reads accepted up to edge b + 6 return the value without it.
Under a core reset a handshake at edge f is accepted where f is r + 2 as
well as r + 1. Under a register reset a response still waiting completes at
edge a if its ready input is high in the cycle before.

Tile partition
--------------

``vxu_tile`` computes one 128-bit slice. It takes one operation per cycle at
its north edge and returns the result at its south edge. The top guarantees
that no two operations reach the tile's result stage together.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, one register from the top's port
   * - ``in_valid``
     - in
     - 1
     - north
     - an accepted operation enters the tile
   * - ``in_op``
     - in
     - 5
     - north
     - opcode
   * - ``in_width``
     - in
     - 3
     - north
     - width code
   * - ``in_a``, ``in_b``
     - in
     - 128
     - north
     - operands
   * - ``inj_valid``
     - in
     - 1
     - west
     - the operation entering now carries an injection
   * - ``inj_unit``
     - in
     - 3
     - west
     - unit code, as in ``INJECT``
   * - ``inj_bit``
     - in
     - 7
     - west
     - bit within the slice
   * - ``out_data``
     - out
     - 128
     - south
     - result, from the result stage
   * - ``out_par``
     - out
     - 16
     - south
     - even byte parity of ``out_data``
   * - ``out_err``
     - out
     - 16
     - south
     - residue check failed on the element whose lowest byte is at this lane
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - west
     - scan chains

An operation that enters in cycle n (``in_valid`` high) shows its result on
``out_data`` and ``out_par`` in cycle n + 2 (add-class) or n + 4 (long), and
its ``out_err`` in the cycle after that. ``out_err`` bits are zero in cycles
that carry no check. ``out_data`` and ``out_par`` are undefined in cycles
that carry no result.

The tile's ``rst_n`` is synchronous and active low. An operation entering in
the first cycle after ``rst_n`` rises completes. Every stage is empty from the
second cycle of a tile reset, so nothing due after its first cycle appears,
check flags included. Operations presented while ``rst_n`` is low leave no
trace. ``inj_valid`` is meaningful only with ``in_valid``, and only legal
operations with an injection unit of their own class are sent to a tile. The top forms ``res_chk_err`` from ``out_err`` with the
check enables, and keeps the operation's class for that purpose.
