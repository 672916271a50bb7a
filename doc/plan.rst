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

Both resets are timed against ``clk``, with half the period outside
(500 ps, from the reference register's clock arrival, as for any port
without a budget of its own) and a bound of 1000 ps to their synchronizer
that ignores clock latency and has no hold check. ``presetn`` feeds a
synchronizer on ``pclk``, but timed against ``pclk`` it would need half of
the ``pclk`` period outside and a bound of 10 ns, and the specification
allows no bound over 1 ns (the sign-off's sdc check failed such an SDC on
a placed database).

Their recovery slack at SS is therefore 1000 ps less the 500 ps, the
reference register's late clock arrival (about 500 ps) and the 20 to 25 ps
from the pin through its input buffer, plus the flop's recovery credit: a
few picoseconds either way, set mostly by the clock tree (see Clock tree).
On route-11's ECO database the flow read -3.4 ps, with BUFx3 input buffers.
The fix stage therefore mends each reset endpoint under its setup margin
first, by the Vt twins of the synchronizer flop and the size of the input
buffer, keeping a change only where it lifts the endpoint without lowering
the other reset endpoints or the worst setup slack elsewhere. There the
RVT flop (31.5 ps of recovery credit at SS, against 23.6 for the LVT one
and 17.5 for the SLVT one) and an SLVT BUFx6f gave +2.4 ps.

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
repairs long clock nets. The builder also hangs a few flops directly on
branch nets among the leaf buffers, where they read the branch's slew (77.4
ps at TT against 60 on one core register in run route-12). The tree stage
gives each run of such flops, at most 30 um long, a BUFx8 leaf buffer of
its own.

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
channel has one BUFx12f for the four clock pins in it and, but for the
last, one BUFx12f that carries the clock on to the next channel. The spine
reaches the near channels first, so those are held back by further BUFx12f
stages until the four columns lie within 20 ps. The register tree's input
then moves behind BUFx24 stages at the port until every macro leads the
bank request registers by at least 60 ps at the fast corner. A lead short
by 15 ps or less is first met by swapping the spine's buffers to SLVT,
because a stage adds about 13 ps at FF (26 ps at SS) to every register's
clock. Run route-12 took a third stage for a lead of 58 ps. In run
route-13 the swap took the lead from 57 to 67 ps after two stages. The
tree stage prints each step, and fails if the lead is not reached.

Each of those stages delays every register's clock by about 26 ps at SS
(13 ps at FF), and the core reset's budget counts from the register clock:
``rst_n`` has 500 ps outside, counted from the clock arrival of the
reference register, and a bound of 1000 ps that ignores the synchronizer's
own clock, so its recovery slack at SS is 1000 ps less the input delay,
the reference register's late clock arrival and the 19 ps from the pin.
Run route-9 needed three stages (59 ps of lead after two), its reference
register's clock came 516.2 ps late at SS, and the recovery missed by
14.1 ps. Up to route-9 the last channel also had a spine repeater, which
drove only its column buffer. Without it, on route-9's placement, the last
column arrives 10 ps earlier at the fast corner (189 ps against 199 before
any stage), two stages give a lead of 69 ps, and the mean register clock
arrival at SS on the tree stage's estimate falls from 522.0 to 497.5 ps.

Macros clocked early launch early into the collectors too. A macro that
led by 190 ps had made about 2,200 collector inputs need hold buffers, and
those buffers then cost the crossbar select path 120 ps of setup, which is
why the columns are evened out rather than left early.

Port skew. The sign-off holds every register on a port path of ``clk``
(3,430 of them: the functional ports' and the scan ports' first and last
flops) within 50 ps (5% of the period) of the mean clock arrival over all
of the clock's registers, at every corner; SS reads the widest spread. In
run route-8 one register was 52.0 ps early at sign-off. On route-8's
databases each port register's deviation from the mean moved by -11.1 to
+12.4 ps between the tree stage's placement estimate and the sign-off's
extracted timing at SS (1st to 99th percentile -7.4 to +8.5 ps); route-7's
databases are no longer at hand, and its tree stage was identical to
route-8's, with 49.7 ps at sign-off on the same register. The tree stage
therefore balances the port registers to 35 ps about the mean on its own
estimate: 12.4 ps for that drift and 2.6 ps for what is left. In route-8
the registers outside 35 ps lay on 27 whole leaves of the register and band
trees (write-path input registers, early by 35 to 47 ps) and none were
late. Each round puts one BUFx8 (about 11 ps) in front of the driver of
each clock net that holds a register more than 35 ps early, and swaps to
their SLVT twins the buffers of each gated branch (from its clock gate
down) or leaf that holds a register more than 35 ps late. In run route-9
the tree stage went from -55.5/+40.9 to -34.9/+32.3 ps with 67 buffers
and 35 swaps, and the sign-off read 33.9 ps at SS. The tree, cts, grt and final
stages print the port skew at SS on their parasitics (flow/port_skew.tcl),
so that a drift shows before the sign-off.

The drift is not bounded by the tree. In route-11 the port registers went
from -35.0/+32.2 ps at the tree stage to -43.8/+41.3 ps on the final
stage's extraction (39.5 ps at sign-off). In route-12 the band tree's
builder gave its second level BUFx12f drivers (route-11: BUFx24) for nets
of 16 to 18 leaf buffers over about 150 um; on global-route parasitics
their worst leaf inputs read 117 to 160 ps of slew at SS, one leaf's input
slew rose from 99 ps on the estimate to 159 ps and its wire took 51 ps
where the estimate gave 28, and a
collector register stood +49.7 ps from the mean (+29.1 ps on the
estimate), with the stage's cell movements changing nothing on the
estimate (-35.0/+32.6 ps on the grt database as on the cts one). The fix
stage therefore balances once more on the routed database's extraction,
by threshold swaps of clock buffers only, which change no outline, pin or
wire: for each port register more than 35 ps late, the buffer on its clock
path nearest to it that is not SLVT yet becomes SLVT; for each one more
than 35 ps early, the nearest LVT one becomes RVT; a round is kept only if
it narrows the spread and keeps the worst setup slack into register data
pins where it was or over the 5 ps margin. On route-11's ECO database,
outside the flow, two rounds swapped 32 buffers and took the port
registers from -43.9/+41.2 to -34.8/+34.6 ps, the worst setup slack
unchanged.

Scan
----

Full scan of both domains, with 16 chains on ``clk`` and one on ``pclk``, no
chain longer than 700 flops, stitched after global placement. The eight
reset synchronizer flops (four in each domain) stay out of the chains.
ASAP7 scan flops have only an inverted output, so each chain inverts at
every stage, and the shift simulation accounts for it.

Chain order. A link from one flop to the next is a hold path whose
requirement grows with the clock path the two do not share (5% derate each
side of it). Up to route-8 the chains were cut from one serpentine over the
L, which stepped between clock-gate branches at 5,450 of its 8,933 links,
and 4,480 of route-8's 9,558 hold buffers sat on scan inputs (1,784 on the
collector inputs from the macros, 1,191 on port inputs, 2,103 elsewhere;
each buffer walked to its loads on route-8's cts database). Now the flops
behind each clock gate form one item, walked in a serpentine of their own,
and each ungated flop is an item; on route-8's placement that leaves 216
links between branches. The items are cut by height into one stripe per
chain with equal flop counts, and each chain runs east along the lower half
of its stripe and back west along the upper half, so that both of its ends
lie at the west edge where the scan ports are: route-8's worst setup path
was a chain's tail 300 um east of its ``scan_out`` (380 ps of repeated
wire). The tree's leaves are built after the chains, so the order follows
the gates' branches and the flops' neighbours, not the leaves.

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
and the right one is not (R0), so both pin edges face a 25.012 um channel. All
521 pins of a macro lie on that edge on M4. A channel takes the 1,042 pins of
its two macros and carries their read and write data to the datapath band on
the vertical layers. In 25 um M3 gives about 690 tracks and M5 about 520, so
the channel holds the pins' fan-out with room for the grid's M5 straps. Four
pair columns of 91.512 um make a row of 366.048 um, which starts at x =
14.372 um, 4 nm west of centred (Pin edges and the M3 tracks, below). The west
two pair columns hold the eight ``lo`` macros (lanes 0 to 7), the east two
the ``hi`` macros, the bottom row group 0 and the top row group 1. A 2 um
halo keeps cells off the macro edges.

Notch edges. The notch is a block boundary that the load and store unit
abuts, and that unit may draw its own shapes up to the boundary. Our wires
must then keep the spacing that the kit asks beside a wide shape: 0.072 um
on M4 to M7 (their spacing tables, for a neighbour wider than 0.032 um;
M1 to M3 ask 0.018 um), and a wire's end also the corner spacing, 0.075 um
on M7. Together 0.147 um, rounded up to 0.2 um: the floorplan stage draws a
routing keep-out band 0.2 um wide along both notch edges on every routing
layer, inside the block, and the router treats the band as a wide shape of
its own, so our wires stay another 0.072 um from it. The pin stage opens
the band on M4 (side edge) and M5 (bottom edge) at each port pin, by the
pin's width plus 0.072 um on either side. For placement, the rows stop one
core margin (1.08 um) short of both edges: that is the placement halo, and
no cell can stand in the band. The grid stage fails if a grid shape reaches
into the band or the notch. In runs route-7 and route-8 the last router
marker was an M6 wire ending 61 nm from the bare notch obstruction; a band
of this width, tried on route-8's fix database, routed that net clean.

Channel markers. Since route-4 the router's last markers sit in the
macro channels, among the abutting write-data selects (OAI22x1) and the
read-data selects next to the macro pin edges, and the grid's M3 pieces
between the rails and the M5 straps. In route-9 the route stage left 31 of
its 35 markers in a box of 4 x 3 um in the east channel of the upper row,
where the last column's spine repeater stood with its padding, and the fix
stage, which routes the marked nets again, ended there with one marker
against a grid piece. Taking the wires off every signal net whose
global-route guide came within 1 um of a route-stage marker as well (951
nets), tried on route-9's ECO database, left 31 markers after the fix
stage's twelve passes, so the fix stage routes only the marked nets and
the nets whose pins changed. In route-11, without that repeater, 31 of the
route stage's 38 markers moved to the channel of the third pair column in
the upper row, and the fix stage ended with two M2 spacings between a
macro's obstruction and two of its read-data nets, on its pin edge in the
east channel of the lower row: VIA23s on the M3 track 29 nm from that
edge (Pin edges and the M3 tracks, below). In route-12, with no such
track left, no route or fix stage marker lay at a pin edge; but 232 of
the route stage's 245 markers gathered in the upper row's first channel,
in a box of 16 x 16 um where write-data selects, BUFx16f repeaters and
hold buffers covered 57% of the area, and the fix stage's passes ended at
348 markers, 343 of them in that box. Global placement now caps the
density of the upper row's channels at 40% as well (trial at placement
on route-12's grid database: 18 to 22% in those channels, 29% in the box,
setup +13.3 ps against +6.1; run record route-12). No run has routed it
yet.

Pin edges and the M3 tracks. A macro obstructs M1 to M4 over its whole
outline, and its pins are M4 stubs 36 nm deep on its pin edge, so every
read and write-data net leaves its pin on M4 and turns onto the vertical
M3 tracks (0.009 + 0.036 n um) just outside the edge. By its distance g
from the edge, such a track is of three kinds under the kit's rules: M3
may run there only for g of at least M3's half-width and spacing (9 + 18 =
27 nm); a via down to M2 may stand there only for g of at least VIA23's M2
half-length and M2's spacing (14 + 18 = 32 nm); a via up to M4 only for g
of at least VIA34's M4 half-length and M4's spacing (20 + 24 = 44 nm). On a
track between 27 and 44 nm the router may run M3 that it cannot leave by
every via. With 25.0 um channels and 91.5 um pair columns, six of the
sixteen pin edges had such a track: 29 nm for the R0 macros of banks 1
(``lo``), 3 (``hi``), 5 (``lo``) and 7 (``hi``), 41 nm for banks 1 and 5
(``hi``), 35 nm for the MY macros of banks 2 and 6 (``lo``). The router's
last markers at a pin edge were on one of them: in run ``route-8`` (before
the fix stage) and in ``route-11`` (after it, the two that remained), a
VIA23 on the track 29 nm west of bank 3's ``hi`` macro, its M2 15 nm from
the obstruction. The channel is therefore 25.012 um, 28 nm over a whole
number of M3 pitches, so that a pair column (91.512 um) is a whole number
of pitches and all four meet the tracks alike; with the field at x =
14.372 um, the nearest outside track lies 15 nm from each MY macro's pin
edge and 13 nm from each R0 macro's, both closed to M3, and the next one 51
and 49 nm away, open to both vias. The floorplan stage reads the rules from
the technology, measures the two nearest tracks at every pin edge and stops
if one lies between 27 and 44 nm; on the previous outline it stopped and
named the six macros above. The port lanes follow the field (Pins): at the
pin stage of run ``route-12`` against ``route-11``, 864 of the 2,835 port
pins lie one M5 track (48 nm) east or west of where they were, none
further. In route-12 none of the route stage's 245 markers or the fix
stage's 348 lay within 0.2 um of a pin edge (route-11: three and two, at
bank 3's ``hi`` macro).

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

Repeatability
-------------

Every stage runs at a pinned thread count and reads the database of the
stage before, so two runs of a stage on the same database should write the
same one. Runs route-7 and route-8 agreed on every figure up to the clock
tree and then parted at global route (5 far-end slew buffers against 2,
setup -17.0 against -56.1 ps). We traced it by running stages again beside
route-8's databases and comparing the DEF that each run writes:

- floorplan, scan, pins and grid from route-8's netlist, and global
  placement from its grid database: the same DEF as route-8's (one run of
  each);
- the global-route stage from route-8's cts database, twice at 7 threads in
  two folders: the same DEF as route-8's at 8 threads;
- the placement stage, five times from one global-placement database: two
  different results. Checkpoints inside the stage agreed up to its second
  legalization, and the two results differed in one cell of 43,424
  (``_29261_``, mirrored or not: 16,427 against 16,426 mirrored cells).

The mirroring pass breaks ties between equal wire lengths in the order that
the cells lie in memory, and at the end of a stage that order follows the
stage's own repairs. Started six times on the same database read from
file, the pass gave one result. The pass therefore runs first in the next
stage (clock_main after placement, grt after cts), on a database read
afresh. The project's own Tcl iterates only over lists and over Tcl
dictionaries, which keep their insertion order, and sets no seed.

Run route-15, a clean clone of f15eed0 with an empty build folder, gave
route-13's and route-14's figures at every stage and at sign-off. A build
of the same commit on other machines gave another layout, whose sign-off
read -2.9 ps of hold at FF on a path that the flow's extraction reads at
+9.9 ps here. So a build repeats on this machine; across machines it was
not shown, and the cause of that difference was not found.

Margins
-------

The flow repairs on its own parasitics (placement estimates, then global
route, then its own extraction), and the sign-off extracts and times the
design again. The repair targets leave room for what the two disagree on,
measured on run route-8's routed database:

.. list-table::
   :header-rows: 1

   * - figure
     - flow (fix stage, own extraction)
     - sign-off
     - difference
   * - worst setup slack at SS
     - -8.5 ps
     - +2.3 ps
     - sign-off 10.8 ps better
   * - worst hold slack at FF
     - +3.7 ps
     - +1.2 ps
     - sign-off 2.5 ps worse
   * - worst hold slack at SS
     - +1.2 ps
     - +2.2 ps
     - sign-off 1.0 ps better
   * - port skew at SS, each register's deviation (tree stage estimate)
     - -47.0 to +31.1 ps
     - -52.0 to +37.5 ps
     - -11.1 to +12.4 ps per register

- Hold: the fix stage repairs to 7 ps at both corners (4 ps before), which
  leaves 4.5 ps at sign-off over the 2.5 ps it read worse.
- Setup: the ECO stage swaps thresholds to 0 ps on the flow's extraction and
  the fix stage keeps 5 ps; with the sign-off 10.8 ps better, 0 ps in the
  flow stands for about +10 ps at sign-off.
- Port skew: 35 ps at the tree stage and again on the fix stage's
  extraction, against the limit of 50 (see Clock tree).

The run-to-run spread adds nothing to these once a stage repeats itself
(see Repeatability).

Run route-9 showed that the setup difference depends on the kind of path.
Hold at sign-off came out at +3.6 ps at FF for the flow's +6.8 ps, within
the margin. Setup on four port inputs from ``lr_valid`` read +8.2 ps in
the fix stage, after it had put a hold-delay cell on each, and -19.5 ps at
sign-off: 27.7 ps worse, not better. The port budgets count from a
reference register that the SDC picks nearest the mean clock arrival when
it is read, and the ECO, fix and final stages read the SDC before their
parasitics, so their reference differed from the sign-off's. On route-9's
fix database, with the SDC read after the parasitics, the flow reads that
path at -24.4 ps and the reset recovery at -20.0 ps (sign-off -19.5 and
-15.6), where it read +6.0 and +10.4. The ECO, fix and final sessions now
read the SDC after their parasitics, which leaves the flow about 5 ps on
the safe side of the sign-off on those paths.

Run route-11 is the first complete run with that order. Its final session
and the sign-off read:

.. list-table::
   :header-rows: 1

   * - figure
     - flow (final stage, own extraction)
     - sign-off
     - difference
   * - worst setup slack at SS
     - +0.1 ps (``u_dispatch.g_slice[0].src_c[3]``)
     - +10.8 ps (``u_write_path.lr_slot_data_0[214]``, +2.8 ps in the flow)
     - sign-off 8.0 ps better on the same endpoint
   * - reset recovery at SS
     - +2.6 ps
     - +6.2 ps
     - sign-off 3.6 ps better
   * - worst hold slack at SS
     - +0.8 ps
     - +1.4 ps, on the same endpoint
     - sign-off 0.6 ps better
   * - worst hold slack at FF
     - +6.3 ps
     - +4.3 ps (a scan input)
     - sign-off 2.0 ps worse

So the flow's extraction now errs on the safe side for setup and recovery,
by 4 to 8 ps, and by up to 2 ps on the unsafe side for hold at FF, as in
route-8. The fix stage's hold margin of 7 ps covers that at FF; at SS the
sign-off read +1.4 ps because the fix stage's routing took the margin of a
macro read path that it had just lifted over 7 ps by an RVT swap.

Hold is therefore timed once more, last, on the routed database, and on
the sign-off's extraction rules. The fix stage mends hold on the ECO
stage's extraction, and its own router and the slew stage's repeaters come
after it. The hold stage after the slew stage extracts the database that
the final stage takes with the kit's ``rcx_patterns.rules``, which the
sign-off reads, and times both corners; when an endpoint is under 6 ps, it
mends every endpoint under 9 ps, first by the launching or capturing
register's RVT twin, then by one delay cell in front of the endpoint,
routes only the changed nets, and extracts again, in up to three rounds.
Routing moves a mended endpoint by up to 2 ps.

The other stages extract with the platform's copy of those rules, from
which the tables of M8 and above were taken out (Power grid), and
the two disagree: on one scan input's net 10.07 fF against 8.27 fF, and
that endpoint read +10.6 ps of hold at FF in the flow and +4.7 ps at
sign-off (run route-16). On route-15's slew database the kit's rules give
the sign-off's hold figures (+3.3 ps at FF, +6.3 ps at SS) and setup at
SS 2.2 ps better than the sign-off (+18.7 against +16.5 ps); the
platform's rules gave +4.3, +5.5 and +9.4 ps. The margins of the ECO and
fix stages above were measured against the platform's rules.

In run route-17 the hold stage found 73 endpoints under 6 ps on the kit's
rules, mended 386 under 9 ps (329 RVT swaps, 56 delay cells) in one
round, and read +8.0 ps at FF and +10.9 ps at SS after its routing; the
sign-off read the same, +8.0 and +10.9 ps.

Slew reads the other way. In route-13 the fix stage's extraction read
the four far loads of ``net16388`` at 328 to 361 ps at SS and the
sign-off at up to 349.5 ps, one of them (327.8 ps in the flow) under the
limit of 320. The fix stage's target stays 300 ps for its swaps and
sizes, which change no wire. A net that is still over 310 ps after them
has too much wire for any driver, and the slew stage after the fix stage
splits it with an SLVT BUFx12f between the driver and its far loads, 5
um clear of every macro. The stage routes only the nets that it splits,
because the repeater inside the fix stage, where the router takes all of
that stage's nets again, left it stalled in the band's crossbar (run
route-14).
