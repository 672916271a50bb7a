Poyang-RF implementation plan
=============================

Poyang-RF is the register file and operand delivery block of one processing
block of a streaming multiprocessor: 8 warps of 16 lanes, 64 registers of 32
bits per lane, held in 16 SRAM macros. It is one flat level, ``poyang_rf``,
closed at 1.0 GHz on ASAP7 with M8 and M9 removed. The behaviour at the ports
is given in the interface specification. This note gives the structure, the
pipeline, the clocks, the floorplan and the budgets behind them.

Structure
---------

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``rf_issue``
     - two-entry issue buffer, field decode, collision check, binding
   * - ``rf_swap_tracker``
     - outstanding load count per warp and group, ``iss_busy``, read group
       and swap points
   * - ``rf_bank_arbiter``
     - register mapping, bank grants, waiting reads, the dispatch control
       pipeline
   * - ``rf_bank`` (8)
     - bank request register, write-data select, two ``rf_sram_64x256``
   * - ``rf_read_xbar``
     - three read ports, each an 8:1 select of 512 bits
   * - ``rf_collector`` (``NUM_COLLECTORS``)
     - three 512-bit operand registers
   * - ``rf_dispatch``
     - dispatch register at the bottom edge
   * - ``rf_write_path``
     - write-back input and stage registers, load-return buffer and stage
       register
   * - ``rf_csr``
     - APB4 slave in the ``pclk`` domain
   * - ``rf_cdc``
     - request and acknowledge handshake between ``pclk`` and ``clk``
   * - ``rf_core_regs``
     - control, status and counters in the ``clk`` domain
   * - ``rf_sync``, ``rf_reset_sync``, ``rf_clock_gate``,
       ``rf_sram_64x256``
     - wrappers of synchronizers, ICG cells and the macro

Each bank has two ``fakeram7_64x256`` macros. The ``lo`` macro holds lanes 0
to 7 and the ``hi`` macro lanes 8 to 15, and both take the same address. The
kit has no simulation model of this macro, so the project keeps its own
(sim/fakeram7_64x256.v) with the pins of the kit's LEF.

Pipeline
--------

An instruction accepted at edge n is checked, arbitrated and bound in cycle n
(stage C), and its grants are registered in the bank request registers at
edge n+1. The request registers drive both macros of each bank in stage R,
and the macros sample at edge n+2. In stage X the macro output passes the
8:1 crossbar into the collector flops at edge n+3. In stage D the dispatch
register takes the collector at edge n+4, and the lanes capture at n+5.

Only one instruction receives read grants in any cycle, because stage C binds
no instruction while a read of an earlier one waits. An instruction is
therefore dispatched exactly three edges after its last grant, and the
collectors need no selection logic: a three-stage control pipeline carries
the collector number and the instruction's fields from the last grant to the
dispatch register. Collectors are bound in turn. With two collectors the
last grant of instruction k comes before the binding of k+1, so the operands
of k+2 land at the earliest one edge after k leaves its collector. With one
collector stage C waits one cycle after every grant, and the rate halves. A
third collector adds area and no rate, so the plan keeps two.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1000 ps
     - everything but the APB slave
   * - ``pclk``
     - 10 ns, asynchronous
     - ``rf_csr`` and the ``pclk`` side of ``rf_cdc``

The only crossings are the request, the acknowledge and the core-open level
through two-flop synchronizers, and the address, data and read data that
they qualify. Each reset is asserted asynchronously into the first two flops
of ``rf_reset_sync``, the only flops with an asynchronous reset, because no
ASAP7 scan flop has one. Their output changes at any time when the reset
asserts, so two plain flops bring it into the domain before anything else
samples it. The ready flops and the synchronous reset of every other flop
follow the last of them, so the ready outputs fall one edge before the logic
is reset however close the assertion comes to an edge. The ready flops take
``open_next``, which keeps them low for two edges after the logic leaves
reset. The two plain flops add two edges to assertion and release, which
the specification's edge count includes.

Write data reach the macros through one AND-OR cell per bit, selected by a
pair of flops for each 32-bit lane slice. One pair for the whole bank put a
512-load net of about 850 ps into stage W once the macros were clocked ahead
of the registers. The crossbar's select register is copied the same way, one
copy for each lane slice. With a single copy, each select bit drove 512
AND-OR cells along the whole datapath band, about 550 ps of buffered wire
in stage X (run ``route-1``).

Clock gates are ICG cells, one for each 32-bit lane slice of each collector
operand, of each dispatch operand and of the two write stage registers.
``scan_en`` opens every gate during shift.

Clock tree
----------

The register tree comes from the tree builder, with the macro clock pins
taken off before it runs. Its upper levels are placed for the whole core,
so a level-four buffer could sit 110 um from its leaves, which gave one leaf
122 ps of delay and about 3,500 hold buffers on the write-back inputs behind
it. The builder therefore puts a buffer every 40 um on those nets and
repairs long clock nets.

The datapath band below the macro rows still hung on 130 to 180 um of wire
from a level-four buffer over the macro field, and its port registers were
the late side of the port skew (92.6 ps at sign-off in run route-2). The
band's sinks (930, with 160 clock gates) therefore get a tree of their own,
from a BUFx24 root beside the main tree's at the clock port. The tree
builder stops when it runs twice in one session, so the main tree is built
in a stage of its own (clock_main) and the band's in the tree stage. On the
same placement the port registers then read -45 to +35 ps about their mean
at SS on the stage's estimate, against -46 to +46, and -49 to +37 ps on
global-route parasitics, against -53 to +73.

The macros hang on a spine of their own that starts at the clock port. Each
channel has one BUFx12f for the four clock pins in it and one BUFx12f that
carries the clock on to the next channel. The spine reaches the near
channels first, so those are held back by further BUFx12f stages until the
four columns lie within 20 ps. The register tree's input then moves behind
BUFx24 stages at the port until every macro leads the bank request
registers by at least 60 ps at the fast corner. The tree stage prints each
step, and fails if the lead is not reached.

Macros clocked early launch early into the collectors too. A macro that
led by 190 ps had made about 2,200 collector inputs need hold buffers, and
those buffers then cost the crossbar select path 120 ps of setup, which is
why the columns are evened out rather than left early.

Scan
----

Full scan of both domains, with 16 chains on ``clk`` and one on ``pclk``, no
chain longer than 700 flops, stitched by location after global placement. The
eight reset synchronizer flops (four in each domain) stay out of the chains.
ASAP7 scan flops have only an inverted output, so each chain inverts at
every stage, and the shift simulation accounts for it.

Floorplan
---------

The outline is an L: a box with its upper-right corner cut out for the load
and store unit. It was set at the first synthesis and is fixed from now on.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - box
     - 394.8 x 246.7 um (1.60:1)
   * - notch, upper right
     - 293.0 x 99.7 um (30% of the box)
   * - core over the L
     - 67,207 um2
   * - cells at the floorplan (synthesized and scan-replaced)
     - about 6,150 um2 (5,505 um2 before the flop swap)
   * - macros
     - 24,898 um2 (16 x 33.25 x 46.8 um)
   * - utilization at the floorplan, over the L
     - 46.2% (45.2% before the flop swap), run ``route-1``; 46.4% (45.4%
       before the flop swap), run ``route-2``, on the RTL with a select
       register for each lane slice

The core was sized so that cells and macros fill 46% of the L:
(6,000 + 24,898) / 0.46 = 67,170 um2. The box keeps 1.6:1 and the notch 30%
of it.

Macro field. Two rows of eight macros run across the width, at y = 34.0 and
84.8 um, in four pair columns. In each pair the left macro is mirrored (MY)
and the right one is not (R0), so both pin edges face a 25 um channel. All
521 pins of a macro lie on that edge on M4. A channel takes the 1,042 pins of
its two macros and carries their read and write data to the datapath band on
the vertical layers. In 25 um M3 gives about 690 tracks and M5 about 520, so
the channel holds the pins' fan-out with room for the grid's M5 straps. Four
pair columns of 91.5 um make a row of 366 um, centred in the box. The west
two pair columns hold the eight ``lo`` macros (lanes 0 to 7), the east two
the ``hi`` macros, the bottom row group 0 and the top row group 1. A 2 um
halo keeps cells off the macro edges.

Around the field:

- The datapath band, about 30 um tall along the bottom edge, holds the
  crossbar, the collectors, the dispatch register and the write registers in
  lane slices under their pins.
- A channel of about 15 um between the field and the notch takes the
  load-return data down into both halves.
- The west arm, about 102 x 100 um above the field, holds the issue logic,
  tracker, arbiter, bank request registers, APB slave and crossing, next to
  the issue and APB pins on the left edge.

Pins. Dispatch and write-back pins are on M5 along the bottom edge in lane
order, so that lane L's slices of the three operands and of its write-back
lie together under x = 14.4 + 22.9 L um. Issue, APB, scan, clocks and resets
are on M4 on the left edge. Load-return lanes 8 to 15 are on M5 on the
notch's bottom edge above the ``hi`` macros, and lanes 0 to 7 with the
load-return control are on M4 on the notch's vertical edge.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - placed slack (run ``place-1``)
   * - stage C: buffer head, collision check, grants, bank request register
     - about 800 ps of logic
     - +180 ps
   * - read path (stage X): macro, 8:1 crossbar, collector flop
     - 240 (macro, 10% derate) + 110 (select) + 130 (wire) + 30 (setup)
       + 30 (uncertainty) = 540 ps
     - +468 ps
   * - stage R: request register to both macros of a bank
     - 1000 - 50 (macro setup) - 30 (uncertainty) - 60 (early macro clock)
       = 860 ps for up to 300 um
     - not the worst path

The placed slacks are taken with ideal clocks, so they leave out the tree's
skew and the early macro clock.

Hold at the macro inputs. Every macro input needs 50 ps of hold at every
corner, and the 4,224 inputs (256 write data, six address, write and enable
bits on each macro) come from the bank request and write stage registers.
The macro clock pins are taken off the register tree and clocked at least
60 ps ahead of those registers at the fast corner (see Clock tree). With a
clock-to-output of about 20 ps the hold slack is then 20 + 60 - 50 - 8 = 22 ps
before any wire, with no hold buffers. The same 60 ps also adds to the read
path.

Power grid
----------

The stack is M1 to M7. A build step (scripts/platform) derives the platform
from the kit and removes M8, M9 and the vias V7, V8 and V9, with every entry
that names them in the technology LEF, the RC settings, the track file, the
KLayout layer map and the extraction rules. It also removes the kit's Pad
layer above M9, which has no via left once V9 is gone. Note that this goes
beyond the two metals and their vias: left in, Pad became an eighth routing
layer and OpenRCX crashed against the seven-layer rules. The DRC deck is the
kit's, unchanged.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
   * - M1, M2
     - rails on every row
   * - M5
     - 0.12 um pairs on a 2.7 um pitch
   * - M6
     - 0.544 um pairs on a 5.4 um pitch
   * - M7
     - 0.544 um straps on a 10 um pitch, carrying the bumps

The grid takes 23.9% of the M6 tracks and 12.6% of the M7 tracks across the
block, and 24.0% of M6 over the macro field, below the cap of about half
that keeps M6 free for the sideways spread of read data. We assume bumps of
each rail on a 50 um pitch, in rows 20 um from the bottom edge and 50 um
apart, with VSS 25 um along the row from VDD (28 of each over the L), and
the IR analysis feeds the grid at those points only. The first layout had
the VSS rows 25 um higher, and its drop on VSS (3.70%, run route-2) lay
along the bottom edge, 45 um from the nearest VSS bump. The static drop limit is 3% per rail with 3 mW per macro
at full access. An estimate with OpenROAD's own analysis (slow-corner
libraries, 0.2 input activity, 3 mW per macro, feeds at the bumps only) gave
2.67% on VDD and 2.93% on VSS for this grid, and 4.3% and 4.5% for a grid
like the kit's, which is why M5 and M6 are denser than stock. The figure
that counts is sign-off's (see the README for the run that made it).

The stacks from the rails up to the M5 straps are the generator's default:
three cuts, and a 90 nm M3 piece half a track off the M3 grid, at each of
some 52,000 rail crossings. In run route-1 about a fifth of the markers left
after the router's second pass (4,254 of 20,441) were spacing between those
pieces and signal wires. A trial with one cut a layer and the pieces on
routing tracks (add_pdn_connect -max_columns 1 -ongrid) gave the global
router 1% more capacity but no fewer markers after two passes (21,336,
against 19,324 for run route-2 with the default stacks); its placement and
clock tree came out differently (1,375 more hold buffers), so the two runs
do not isolate the stacks, and the default stays until a run does.

With this grid, global routing needs less held back on the lower layers
than the stock quarter: run route-1 reached no overflow with 0.25 on M2,
0.20 on M3 and 0.10 on M4 to M7, and left 2,318 overflows with 0.25 on
every layer (see the run records).
