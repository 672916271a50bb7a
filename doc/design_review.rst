Poyang-RF design review
=======================

The plan was reviewed before design work against the requirements, in three
passes: ordinary operation, limits and mode changes, and budgets. Each pass
worked concrete cases through the plan and kept only the faults it could show.
The findings below, and those that later work raised against the
specification, are closed in the design or the flow. The last column names
the bench run (``+test=...``) or the flow run (``runs/``) that shows each
fix.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Instructions k0, k1, k2 accepted at edges 0, 1, 2 with two collectors:
       k2 needs a collector at edge 3 while k0 holds one to 4 and k1 to 5,
       giving 0.5 to 0.67 instructions per cycle.
     - serious
     - Stage C binds each instruction to the collector that is free when its
       first operand lands. Fields travel through a control pipeline and
       dispatch is three edges after the last grant.
     - ``issue`` (one per cycle at five cycles' latency); half rate with
       one collector in the reference model self-test
   * - O2
     - Eight warps round-robin on ``r6 = f(r0, r2, r4)`` with a warp term in
       the bank index: write-backs collide with reads in most cycles.
     - serious
     - The bank is ``r[2:1]`` only, so the compiler controls every conflict.
     - ``issue``
   * - O3
     - ``r2 * r2`` needed two reads of one bank, and a third collector was
       assumed to absorb conflicts.
     - serious
     - Two sources that name one register are one read. Each lost read costs
       one issue cycle whatever the collector count.
     - ``issue``
   * - O4
     - ``iss_busy`` was blind for one issue slot, so a reader picked at the
       next edge blocks the in-order port for a whole load latency.
     - serious
     - ``iss_busy`` reflects loads bound up to the previous edge, and the
       scheduler marks its own last load. The rule is in the interface
       specification.
     - ``loads``
   * - O5
     - One register per load needed 0.9 loads per cycle to reach 90% of one
       return per cycle.
     - minor
     - A load names one to four registers of one group.
     - ``workload``, ``loads``
   * - L1
     - ``rst_n`` falls mid-cycle and the ready flops still show 1 at the next
       edge, while the logic behind them is cleared at that edge.
     - serious
     - Ready outputs fall at the first edge, the logic is reset from the
       second, and ready rises two edges after the logic leaves reset.
     - ``reset``
   * - L2
     - An instruction with no source was never bound, so in-order dispatch
       hung.
     - serious
     - Every instruction is bound, and one with no source is dispatched at
       the third edge after binding.
     - ``issue``
   * - L3
     - The 64th outstanding load of one warp and group wrapped the 6-bit
       count, and a reader passed the check with stale data.
     - serious
     - A load that would take the count past 63 is held, and ``STATUS``
       records it.
     - ``loads``
   * - L4
     - An APB write during ``rst_n`` waited forever, and a byte write after
       ``presetn`` alone sent default upper bytes to the core.
     - serious
     - Core register accesses end at once with PSLVERR during the core
       reset. Byte strobes cross with the write and are merged in the core.
     - ``apb``
   * - L5
     - ``ld r2`` then ``add r2, r1, r3`` on one warp: neither is held, and the
       load's return lands last over the add's result.
     - serious
     - The collision check also holds an instruction whose write-back
       destination is in a group with loads outstanding.
     - ``loads``
   * - B1
     - 46% utilization gave a box narrower than a macro row with 30 um
       channels.
     - serious
     - 25 um channels, a 366 um row in a 384 x 240 um box, utilization
       measured over the L-shaped core.
     - runs ``place-0`` and ``place-1`` (utilization and macro checks)
   * - B2
     - 50 ps of hold on 4,224 macro inputs needed about 21,000 hold buffers.
     - minor
     - The macro clock pins are tapped at least 60 ps ahead of the request
       and stage registers at the fast corner.
     - clock tree stage, lead printed in each run record
   * - B3
     - About 1,280 horizontal wires cross the middle of each half, more than
       M4 and M6 give in a 30 um band.
     - minor
     - M6 over the macro field carries the spread, and the grid takes at most
       about half of it.
     - grid share of M6 in run ``place-1``; global route of run
       ``route-1`` (no overflow once M4 to M7 hold back a tenth); global
       route of run ``route-2``: no overflow, M4 26.6% and M6 24.7% of their
       resources used, and the congestion map (``make congestion``) shows
       no tile over its capacity (runs/route-2.rst)
   * - B4
     - A request register beside each macro put 450 um of wire in stage C.
     - minor
     - Request registers sit beside the arbiter, and stage R carries the
       address to both macros.
     - run ``place-1`` (stage C slack +178 ps)
   * - S1
     - The issue word as first listed (warp, three sources with valid bits,
       destination, kind, load count and 32 bits of information) needs 66
       bits.
     - serious
     - A two-bit source count replaces the valid bits, and kind and load
       count share three bits, which fills 64 bits exactly.
     - every run
   * - S2
     - On a loop of eight instructions per warp with a 20-cycle memory, the
       model gave 87% dispatch rate with two collectors: just after a swap
       point, reads of early warps lose their banks to load returns of late
       warps into the same group.
     - serious
     - No design change, and the loop of eight stands as an open item
       of the sign-off. Reads-first orders with two to six out-of-order return
       entries gave 65% to 90% in the model, because groups then fill late.
       The sustained workload runs the loop of eight and a loop of sixteen
       instructions (92% and 93%), and the interface specification's
       Sustained workload section states how the rates depend on the loop
       length, with both loops' figures.
     - ``workload``, ``short-loop`` (fails at 87% and 88%), reference model
   * - R1
     - A load to ``r1`` is outstanding when ``rst_n`` is asserted. After the
       reset a new load to ``r1`` raises the count to one, the old return
       then arrives, is written and clears the count, and a reader of
       ``r1`` passes the check with stale data.
     - serious
     - The specification now requires the lanes and the load/store unit to
       drop every instruction dispatched before E1, so that no return or
       write-back of one arrives after the release. The bench enforces it at
       the ports.
     - ``reset_pending``
   * - R2
     - ``rst_n`` falls just before an edge. The logic reset flop samples it
       at that edge and ``lr_ready``'s flop one edge later, so a load return
       is accepted while the logic behind the port is already in reset.
       Either flop can also go metastable, and the timer does not see it.
     - serious
     - Two plain flops in each domain take the asynchronous assertion in.
       Ready and every synchronous reset follow the second only, so E1 is
       now the third edge after assertion and the ready outputs rise at the
       seventh after release.
     - ``reset``, ``reset_edge``
   * - R3
     - A load of four registers adds four to the count, but the dispatch
       port carried only load or not. A load/store unit that returns one
       register leaves the count at three and blocks the warp's group for
       good.
     - serious
     - ``dsp_kind`` is three bits and repeats ``dkind``, so the load/store
       unit returns exactly the number of registers that was counted.
     - every run (dispatch fields are checked)
