Poyang-RF interface specification
=================================

Poyang-RF is the register file and operand delivery block of one processing
block of a streaming multiprocessor. It holds 8 warps of 16 lanes with 64
registers of 32 bits per lane, so 512 warp registers of 512 bits. Every cycle
it accepts one decoded instruction, reads up to three source registers and
delivers them to the lanes five cycles later, while it writes one lane result
and one load return. This document gives what is seen at the ports and the
registers, fully enough to verify the block from. doc/plan.rst gives the
implementation.

Timing words: edge n is a rising edge of ``clk``, and cycle n is the interval
that follows it. A transfer is accepted at edge n when its valid and ready
signals are both high just before edge n.

Ports
-----

Every port is synchronous to ``clk`` except the APB port and ``presetn``,
which are synchronous to ``pclk``, and ``rst_n``, which is asynchronous.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, up to 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously
   * - ``iss_valid``
     - in
     - 1
     - an instruction is offered
   * - ``iss_op``
     - in
     - 64
     - the decoded instruction (see below)
   * - ``iss_ready``
     - out
     - 1
     - the issue port can accept, from a flop
   * - ``iss_busy``
     - out
     - 16
     - bit 2w+g: warp w has loads outstanding to group g, from a flop
   * - ``lr_valid``
     - in
     - 1
     - a load return is offered
   * - ``lr_warp``, ``lr_reg``
     - in
     - 3, 6
     - the register that the load return writes
   * - ``lr_data``
     - in
     - 512
     - the data, lane L in bits 32L+31 to 32L
   * - ``lr_ready``
     - out
     - 1
     - the load-return port can accept, from a flop
   * - ``wb_valid``
     - in
     - 1
     - a lane write-back is presented (no ready)
   * - ``wb_warp``, ``wb_reg``
     - in
     - 3, 6
     - the register that the write-back writes
   * - ``wb_data``
     - in
     - 512
     - the data, lane L in bits 32L+31 to 32L
   * - ``dsp_valid``
     - out
     - 1
     - an instruction is dispatched to the lanes in this cycle
   * - ``dsp_warp``, ``dsp_dst``, ``dsp_kind``
     - out
     - 3, 6, 3
     - warp, destination register and destination kind
   * - ``dsp_info``
     - out
     - 32
     - the instruction information field, unchanged
   * - ``dsp_src_a``, ``dsp_src_b``, ``dsp_src_c``
     - out
     - 512 each
     - the source operands
   * - ``apb_paddr``
     - in
     - 12
     - APB4 address (byte address, bits 1:0 ignored)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``apb_pwdata``, ``apb_pstrb``
     - in
     - 32, 4
     - APB4 write data and byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - APB4 protection, ignored
   * - ``apb_prdata``
     - out
     - 32
     - APB4 read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - APB4 transfer end and error, from flops
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     - scan chains 0 to 15 on ``clk``, chain 16 on ``pclk``

``pclk`` may stop between APB transfers, and must run through each reset for
at least its minimum length (see Resets). ``scan_out`` is low in the RTL. The
chains are stitched in the layout.

Register mapping
----------------

A register is named by its warp ``w`` (0 to 7) and its number ``r`` (0 to 63).
It lies in group ``g = r[0]`` and bank ``b = r[2:1]`` of that group, at row
``{w, r[5:3]}``. The eight physical banks are numbered ``4g + b``. Two
accesses conflict when they need the same physical bank in the same cycle and
are not reads of the same register.

Issue port
----------

The instruction word ``iss_op`` has these fields.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``info``
     - passed unchanged to ``dsp_info``
   * - 37:32
     - ``src_a``
     - first source register
   * - 43:38
     - ``src_b``
     - second source register
   * - 49:44
     - ``src_c``
     - third source register
   * - 51:50
     - ``nsrc``
     - number of sources, 0 to 3, taken in the order a, b, c
   * - 57:52
     - ``dst``
     - destination register
   * - 60:58
     - ``dkind``
     - ``000`` none, ``001`` write-back, ``1nn`` load of nn+1 registers
   * - 63:61
     - ``warp``
     - warp

The codes ``010`` and ``011`` of ``dkind`` are reserved and act as ``000``
and ``001``. A load of k registers names ``dst``, ``dst+2`` and so on up to
``dst+2(k-1)``, all in the group of ``dst``. Software keeps that last register
at 63 or below.

The port accepts at most one instruction per cycle and processes instructions
strictly in the order accepted. ``iss_ready`` is high in cycle n when the
issue buffer, as it stands after edge n, holds at most one instruction. The
buffer holds two instructions. An instruction offered while ``iss_ready`` is
low is not accepted and must be held by the sender.

The instruction at the head of the buffer is checked in the cycle in which
it reaches the head. It is held there, and blocks every later instruction, in
any cycle in which one of these conditions is true:

- a source register lies in a group with loads outstanding for its warp;
- ``dkind`` is write-back and ``dst`` lies in a group with loads outstanding
  for its warp;
- ``dkind`` is load and the outstanding count of its warp and group plus the
  number of registers would exceed 63;
- a read of an earlier instruction lost arbitration and is still waiting;
- with ``NUM_COLLECTORS`` = 1, an instruction was bound or a waiting read
  was granted at the edge that began the cycle.

The first two conditions are the collision check and the third is the count
ceiling. If no condition is true, the instruction is bound in that cycle. Its
source reads arbitrate for their banks in the same cycle. A load adds its
number of registers to the outstanding count of its warp and the group of
``dst`` at the end of the cycle in which it is bound.

The outstanding count is 6 bits for each warp and group. ``iss_busy[2w+g]``
is high in cycle n exactly when that count, as it stands after edge n, is not
zero. It therefore reflects loads bound up to edge n, and a load accepted at
edge n is bound at edge n+1 at the earliest. A scheduler that avoids held
instructions must also mark the group of a load that it issued at the
previous edge itself.

Bank arbitration
----------------

Each bank takes one access per cycle. In every cycle the requests are granted
in this priority order:

1. the write-back sampled at the previous edge always gets its bank;
2. the load return at the head of the load-return buffer gets its bank unless
   the write-back takes it;
3. source reads get what is left.

The reads of one cycle come either from the instruction bound in that cycle
or from the waiting reads of one earlier instruction, never both. Two sources
that name the same register are one read, and its data go to both operands.
Between reads of one instruction in one bank, ``src_a`` comes before
``src_b`` and ``src_b`` before ``src_c``. A read that loses waits and
arbitrates again in the next cycle, with the same priority. A write is
performed in the cycle after its grant and a read returns the bank's contents
after the writes granted at earlier edges.

Outcome where requests meet:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two sources name one register
     - one read, no delay, both operands get the value
   * - two sources name different registers of one bank
     - the later source waits one cycle or more, and the next instruction
       is bound one cycle later
   * - an instruction reads a register that a write-back sampled at the same
       edge as its acceptance writes
     - the write comes first and the read sees the new value one cycle later
   * - a write-back and a load return to one bank in one cycle
     - the write-back is written, the load return waits in its buffer
   * - a write-back and a load return to one register in one cycle
     - written in that order, so the load return's value remains
   * - a load return for a warp and group whose count is zero before the
       edge of its grant
     - written, ``STATUS.ORPHAN`` is set, and the count stays at zero or
       becomes the size of a load bound at that edge
   * - a write-back sampled after the acceptance of an instruction that reads
       the same register, before that instruction is dispatched
     - order free: the read may see either value

An instruction is dispatched at the third edge after the edge at which its
last read was granted, or, if it has no source, at the third edge after the
edge at which it was bound. An instruction accepted at edge n into an empty
buffer and bound at once, with no lost read, has ``dsp_valid`` high in cycle
n+4, so the lanes capture it at edge n+5. That is the latency of five cycles.
Dispatch order equals issue order.

With two or three collectors and no lost read, one instruction is bound and
one is dispatched in every cycle. Each cycle in which a read waits costs one
issue cycle, with any number of collectors, so three sources in one bank cost
two cycles. With one collector, at most one instruction is
bound in every two cycles.

Write-back port
---------------

``wb_valid``, ``wb_warp``, ``wb_reg`` and ``wb_data`` are sampled at every
edge at which the port is open (see Resets). A write-back sampled at edge m is
granted its bank at edge m+1 and written at edge m+2. Writes are whole
registers. The sender guarantees that a write-back never targets a register
with a load outstanding. The block holds instructions that could break this
(a write-back destination in a group with loads outstanding), but it does not
check the write-backs themselves. The scheduler keeps the rule for
write-backs in flight. It issues no load to a register whose write-back from
an earlier instruction has not been sampled yet, because the block does not
hold such a load.

Load-return port
----------------

``lr_valid`` and ``lr_ready`` form a valid and ready handshake. ``lr_ready``
is high in cycle n when the two-entry load-return buffer, as it stands after
edge n, holds at most one entry. A load return accepted at edge m arbitrates
from cycle m and decrements the count of ``lr_warp`` and the group of
``lr_reg`` at the edge at which it is granted its bank. An instruction checked
in a later cycle therefore reads the written value.

Dispatch port
-------------

When ``dsp_valid`` is high, ``dsp_warp``, ``dsp_dst`` and ``dsp_info`` carry
the instruction's fields and ``dsp_kind`` repeats ``dkind``: ``000`` none,
``001`` write-back or ``1nn`` load of nn+1 registers. The reserved codes
``010`` and ``011`` go out as ``000`` and ``001``. The load/store unit takes
the number of registers from ``dsp_kind`` and returns exactly that many, so
its count and the block's outstanding count agree. ``dsp_src_a``, ``dsp_src_b`` and ``dsp_src_c`` carry
the operands of the sources that the instruction has. An operand port that the
instruction does not use keeps the value that it last carried. Every
``dsp_*`` output other than ``dsp_valid`` keeps its value while ``dsp_valid``
is low, except that a core reset zeroes ``dsp_warp``, ``dsp_dst``,
``dsp_kind`` and ``dsp_info`` from E2 (see Resets). The operand outputs are
not reset.
The register contents are never reset and are unknown until first written.

Swap points
-----------

For each warp the block keeps its read group, the group of ``src_a`` of its
last bound instruction that had a source (group 0 after reset). A bound
instruction with a source whose ``src_a`` lies in the other group is a swap
point. The block counts swap points (``SWAP_POINTS``) and the cycles in which
a swap point at the head of the issue buffer meets the collision check
(``SWAP_HOLD_CYCLES``).

Control and status registers
----------------------------

The registers are 32 bits wide. ``ID`` is held in the APB domain. Every other
register is held in the core domain and is reached through a request and
acknowledge handshake between the clocks. A write carries its byte strobes to
the core and is merged there. A read returns the core's value at the moment
that the request reaches the core, so each counter read is a snapshot.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x50524601
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``COUNT_EN``: counters count; bit 1 ``CLEAR``: writing 1 clears
       every counter, reads 0; other bits read 0
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0
     - bit 0 ``ORPHAN`` (a load return was granted its bank for a warp and
       group whose count was zero before the edge of the grant), bit 1
       ``CEILING`` (a load at the head met the count ceiling, whatever else
       also held it). Writing 1 to a bit clears it.
   * - 0x010
     - ``DISPATCHED``
     - RO
     - 0
     - instructions dispatched
   * - 0x014
     - ``LOAD_RETURNS``
     - RO
     - 0
     - load returns written
   * - 0x018
     - ``WRITE_BACKS``
     - RO
     - 0
     - write-backs written
   * - 0x01C
     - ``HOLD_CYCLES``
     - RO
     - 0
     - cycles in which the head of the issue buffer met one of the first
       three hold conditions (the collision check or the count ceiling),
       whatever else also held it
   * - 0x020
     - ``SWAP_POINTS``
     - RO
     - 0
     - swap points bound
   * - 0x024
     - ``SWAP_HOLD_CYCLES``
     - RO
     - 0
     - cycles in which a swap point at the head met one of the first two
       hold conditions (the collision check), whatever else also held it
   * - 0x028
     - ``READ_RETRIES``
     - RO
     - 0
     - source reads that lost arbitration, one per read per cycle
   * - 0x02C
     - ``CYCLES``
     - RO
     - 0
     - core cycles

Counters are 32 bits, wrap at 2^32, and count only while ``COUNT_EN`` is 1. An
event and ``CLEAR`` in one cycle leave the counter at zero. A status bit set
and cleared in one cycle stays set. Writes to read-only registers have no
effect and no error. An access to any other offset ends at once with
``PSLVERR``. ``PPROT`` is ignored.

APB timing
~~~~~~~~~~

Every transfer has a setup phase and one or more access phases.
``apb_pready`` and ``apb_pslverr`` come from flops and are low outside the
last access phase of a transfer. ``apb_prdata`` is updated only at the end of
a read without error, and keeps its value otherwise. It is zero after
``presetn``.

- ``ID``, an unmapped offset, and any core register while the core is in
  reset end in the first access phase (no wait state). During the core reset
  an access to a core register ends with ``PSLVERR`` and has no effect.
- Any other access ends after the handshake to the core, without error.
  With ``clk`` at 1.0 GHz it ends within 8 cycles of ``pclk``, the setup
  phase included. Below 1.0 GHz a core register access may take more than 8
  cycles of ``pclk``.

Resets
------

Each reset asserts asynchronously and may be released at any time. It is
taken into its own domain by a synchronizer, both when it is asserted and
when it is released, so that every flop behind it sees it at the same edge.
Edge E1 is the third edge of the domain's clock after the reset is asserted,
and edge E2 is the edge after E1. An assertion close to an edge may add one
edge through the synchronizer.

- The ready outputs (``iss_ready``, ``lr_ready``, or ``apb_pready``) are
  low from E1, and ``dsp_valid`` is low from E1.
- The logic behind them is reset at every edge from E2 while the reset is
  asserted.
- After the reset is released, the ready outputs rise at the seventh edge of
  the domain's clock, and the write-back port is open from the same edge, so
  the first transfer can be accepted at the eighth edge. A release close to an
  edge may add one edge through the synchronizer.
- An APB transfer set up between the release of ``presetn`` and the eighth
  edge waits, and ends within 8 cycles of ``pclk`` from the eighth edge.

``rst_n`` discards:

- instructions in the issue buffer, including one accepted at E1, and every
  instruction that would be dispatched at E1 or later;
- write-backs sampled at E1 or later;
- load returns not granted by E1, including one accepted at E1 (one granted
  at E1 is written);
- the outstanding counts, read groups, ``CTRL``, ``STATUS`` and the counters,
  which take their reset values.

The block forgets the loads outstanding at a core reset, and the write-back
port has no ready. The lanes and the load/store unit must therefore drop
every instruction dispatched before E1, so that none of its write-backs or
load returns reaches the block after ``rst_n`` is released. A late load
return would otherwise be written over a register that a load issued after
the reset still has to fill, and take that load's count.

Register contents survive ``rst_n``. While the core is in reset, a core
register access ends at once with ``PSLVERR``, and one that was waiting for
the core when the reset came ends the same way.

``presetn`` discards the APB transfer in progress. A write that was in flight
to the core may or may not take effect. The core keeps every value. The first
access after ``presetn`` may wait for the handshake of an aborted access to
end, within the bound above.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - why
   * - ``rst_n``
     - 6 cycles of ``pclk`` and 16 cycles of ``clk``, whichever is longer
     - the APB side must see the core reset and drop a waiting request
       before the core leaves reset
   * - ``presetn``
     - 4 cycles of ``pclk``
     - the synchronizer and the request register must clear

Sustained workload
------------------

The workload measures the stated rates. It runs with ``clk`` at 1.0 GHz and
starts at the first edge at which the ports are open after both resets.

Set-up. Every one of the 512 registers is written once by a write-back, one
per cycle from the first open edge, warp by warp and in ascending register
order. In the cycle in which the last one is written (two cycles after it is
sampled) a lone instruction is offered: warp 7, sources ``R(0,0,0)``,
``R(0,1,0)`` and ``R(0,2,0)``, no destination. The loop starts in the cycle
after the lanes capture the lone instruction.

Program. The workload runs one of two software-pipelined loops, the loop of
16 instructions (the default) or the loop of 8. Each of the 8 warps runs 16
iterations of the loop of 16, or 32 of the loop of 8, so both give 2,048
loop instructions and 2,048 load returns. In iteration i the loop computes
on group ``g = i mod 2`` and fills group ``h = 1 - g`` for the next
iteration. Registers are written ``R(group, bank, row)`` for register number
``group + 2 bank + 8 row``.

The loop of 16 has four loads of four registers, in slots 0, 4, 8 and 12,
and twelve three-source instructions in the other slots.

.. list-table::
   :header-rows: 1

   * - slot
     - sources
     - destination
   * - 0, 4, 8, 12 (load j = slot / 4)
     - ``R(g, j mod 3, 7)``
     - load of 4 from ``R(h,0,j)``, so ``R(h,0,j)`` to ``R(h,3,j)``
   * - three-source k = 0, 4, 8 (slots 1, 6, 11)
     - ``R(g,0,0)``, ``R(g,1,0)``, ``R(g,2,0)``
     - write-back ``R(g,3,4)``
   * - three-source k = 1, 5, 9 (slots 2, 7, 13)
     - ``R(g,0,1)``, ``R(g,1,1)``, ``R(g,2,1)``
     - write-back ``R(g,3,5)``
   * - three-source k = 2, 6, 10 (slots 3, 9, 14)
     - ``R(g,1,2)``, ``R(g,2,2)``, ``R(g,0,2)``
     - write-back ``R(g,3,6)``
   * - three-source k = 3, 7, 11 (slots 5, 10, 15)
     - ``R(g,2,3)``, ``R(g,0,3)``, ``R(g,1,3)``
     - write-back ``R(g,3,7)``

The loop of 8 has two loads of four registers, in slots 0 and 4.

.. list-table::
   :header-rows: 1

   * - slot
     - sources
     - destination
   * - 0
     - ``R(g,0,7)``
     - load of 4 from ``R(h,0,0)``
   * - 1
     - ``R(g,0,0)``, ``R(g,1,0)``, ``R(g,2,0)``
     - write-back ``R(g,3,2)``
   * - 2
     - ``R(g,0,1)``, ``R(g,1,1)``, ``R(g,2,1)``
     - write-back ``R(g,3,3)``
   * - 3
     - ``R(g,1,0)``, ``R(g,2,1)``, ``R(g,0,0)``
     - write-back ``R(g,3,4)``
   * - 4
     - ``R(g,1,7)``
     - load of 4 from ``R(h,0,1)``
   * - 5
     - ``R(g,2,0)``, ``R(g,0,1)``, ``R(g,1,1)``
     - write-back ``R(g,3,5)``
   * - 6
     - ``R(g,0,0)``, ``R(g,2,1)``, ``R(g,1,0)``
     - write-back ``R(g,3,6)``
   * - 7
     - ``R(g,1,1)``, ``R(g,0,0)``, ``R(g,2,0)``
     - write-back ``R(g,3,7)``

Every loop instruction carries ``warp << 16 | iteration << 8 | slot`` in
``info``. Slot 0 of every iteration after the first is a swap point.

Scheduler. In each cycle with no offer pending, the scheduler offers the next
instruction of the first warp, in round-robin order starting after the warp
that issued last (warp 7 before the loop), whose next instruction would not be
held by the collision check, as judged from ``iss_busy`` and from a load that
it issued at the previous edge. If no warp qualifies it offers nothing in that
cycle. An offer is held until accepted.

Lanes. The write-back of a three-source instruction dispatched in cycle t
(``dsp_valid`` high in cycle t) is presented in cycle t+6 (sampled at edge
t+7), with the operands' lane-wise sum modulo 2^32 as data.

Memory. The four load returns of a load dispatched in cycle t join a FIFO and
can be offered from cycle t+20, in order, one per cycle, as ``lr_ready``
allows, for registers ``dst``, ``dst+2``, ``dst+4`` and ``dst+6``.

Figures. The run prints these lines. The dispatch rate divides the loop
instructions by the number of edges from the acceptance of the first loop
instruction to the dispatch of the last one (``dsp_valid`` high in the cycle
after that edge), both counted. The load-return rate divides the load
returns by the number of edges from the first acceptance of a load return to
the last, both counted. Rates are rounded down to whole percent.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``FIGURE dispatch_rate_pct N``
     - instructions dispatched per cycle, in percent
   * - ``FIGURE load_return_rate_pct N``
     - load returns accepted per cycle, in percent, over the window from the
       first to the last accepted load return of the loop
   * - ``FIGURE latency_cycles N``
     - cycles from the acceptance of a lone instruction, before the loop, to
       the edge at which the lanes capture it

With two collectors both rates must reach 90% on each loop, and with one
collector 45%. The rates depend on the loop length. Just after a swap point
the source reads of the early warps lose their banks to the load returns of
the late warps into the same group, because a load return is granted ahead
of source reads (Bank arbitration), and the loop of 8 has twice as many
swap points per instruction as the loop of 16. With two collectors the
design gives 92% dispatch rate and 93% load-return rate on the loop of 16,
and 87% and 88% on the loop of 8, short of the 90%. One collector gives 49%
and 50% on both loops.

Revision
--------

The RTL that this specification describes was frozen at commit 28cc5c8.
A later change to it names, in its commit message, the report, review row
or failing test that calls for it.
