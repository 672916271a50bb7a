Poyang-RF integration notes
===========================

Poyang-RF (``poyang_rf``) is the register file and operand delivery block of
one processing block of a GPU streaming multiprocessor. It holds 8 warps of
16 lanes with 64 registers of 32 bits per lane in 16 SRAM macros, accepts one
decoded instruction per cycle and delivers up to three 512-bit source
operands to the lanes five cycles later, while it writes one lane result and
one load return per cycle. It is one flat level on ASAP7 with M8 and M9
removed, closed at 1.0 GHz, and the chip places it 80 times.

The behaviour at the ports is defined in the Interface specification and the
structure behind it in the Implementation plan. These notes give what the
chip team needs on top of them. Figures come from run route-14, release
1.1, unless another run is named; the current commit differs from the
release by a hold stage in the flow, and its figures are run route-17's
(see Since release 1.1). Route-14 is run route-13 (a ``make signoff`` from an
empty build folder) carried on from its fix stage through a slew stage, the
final stage, GDS, the project's own checks, the hand-off views and the
sign-off. Both runs have run records. The stages up to the fix stage stood
unchanged in route-14, so their figures are route-14's too. Release 1.1
(tag ``v1.1``) is route-14, and release 1.0 (tag ``v1.0``) was route-11.
The sign-off of route-14 ended SIGNOFF PASS, but the block is not signed
off in full, because one of the project's own checks fails (see What was
not checked).

Since release 1.1
-----------------

The flow has a hold stage after the slew stage: it times hold last, on
the routed database extracted with the kit's extraction rules, which the
sign-off reads, and when an endpoint is under 6 ps it mends every
endpoint under 9 ps by register threshold swaps and delay cells
(Implementation plan, Margins). Run route-17 is route-15, one ``make
signoff`` from an empty build folder at f15eed0 whose figures equal
route-14's, carried on from its slew stage with the hold stage. Its
sign-off ended SIGNOFF PASS. What changed against route-14:

.. list-table::
   :header-rows: 1

   * - figure
     - route-14 (release 1.1)
     - route-17
   * - hold at SS, TT, FF
     - +6.3, +10.0, +3.3 ps
     - +10.9, +10.1, +8.0 ps
   * - setup at SS; recovery at SS
     - +16.5 ps; +20.4 ps
     - +17.4 ps; +21.2 ps
   * - max slew at SS
     - 298.4 ps
     - 308.4 ps
   * - port skew at SS; clock skew
     - 31.5 ps; 111.3 ps
     - 31.4 ps; 111.4 ps
   * - cell area; placed cells
     - 8,772.7 um2; 52,996
     - 8,776.7 um2; 53,052
   * - wire length
     - 1,217,884 um
     - 1,218,000 um

Power (132.1 mW), IR drop (2.87% and 2.81%), clock-pin slew (34.0 ps),
the views' clock insertion (415, 328 and 279 ps at SS, TT and FF) and
the bench figures are the same in both. The views of route-17 were built
by its ``make signoff`` and passed the abstract check; they were not
compared with route-14's beyond those figures.

Hand-off views
--------------

``make signoff`` builds the hand-off views into ``build/views/``. It runs
``make views`` after the flow and the project's own checks and before the
sign-off, and route-14 built its views this way. To build the views from the
sources::

    make signoff

``make views`` can also be run alone. It writes the views from the final
files of a finished run (the final database, its DEF, SPEF, netlist and
GDS, and the bump list) and never starts a stage. It stops when one of
those files is missing and redoes the views when one of them changes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - timing models
     - ``poyang_rf_SS.lib``, ``poyang_rf_TT.lib``, ``poyang_rf_FF.lib``
     - one OpenROAD session per corner, with only that corner's libraries,
       in the ``func`` mode, on the routed parasitics with propagated clocks
   * - LEF abstract
     - ``poyang_rf.lef``
     - ``flow/abstract.tcl``, on M1 to M7, with the L outline as OVERLAP
       geometry
   * - SDC
     - ``poyang_rf_func.sdc``, ``poyang_rf_shift.sdc``
     - written by the timer at TT from the two modes' constraints
   * - netlist
     - ``poyang_rf.v``
     - the routed Verilog netlist, with fillers, decaps and taps left out
   * - parasitics
     - ``poyang_rf.spef``
     - the flow's one extraction of the final database
   * - layout
     - ``poyang_rf.gds``
     - the stream of the final database with the seven-layer stack (M1 to
       M7), whose boundary is the L (see Notch)

Each timing model is written in a session of its own because, with several
corners loaded, the fast model takes the slow clock-to-output and hides hold
misses at the top. The clock is propagated, so the insertion delay of
``clk`` lies inside every clock-to-output arc, and the view session stops if
the shortest such arc is less than half the mean insertion delay. The models
are written without the SDC's port driver, so that the top's own drivers
count. The two SDC files keep the driver. They are written by the timer, so
that the reference pins of the port budgets stand as names and the files
source nothing, and the reference register picked at TT stands for every
corner.

The abstract leaves the notch free on every layer. The keep-out band along
the notch edges lies inside the L and stays obstructed with it, apart from
the openings at the notch pins. Each routing layer is obstructed over the L
except around the pins, which are left open so that a wire of the top can
land on them, and VDD and VSS have their pins on the M7 straps where the
bumps land. The block uses every layer up to M7, so the top has no layer
left to route over it. Note that the kit's technology LEF has its OVERLAP
layer commented out, and a LEF reader without that layer drops the outline
with a warning, so the chip's technology LEF needs an OVERLAP layer to see
the L.

``make signoff`` runs the project's own check of the abstract after the
sign-off (``make own-abstract``). In route-14 it ran that way on route-14's
views and passed. It found every port with the routed name, layer and rectangle,
signal pins on M4 or M5 and supply pins on M7, each of the 56 bumps on an
M7 pin of its net, the OVERLAP geometry covering the L, each routing layer
obstructed over the L only and open only within 0.072 um of its pins,
nothing in the notch, the keep-out band obstructed apart from the notch
pins, and no layer above M7.

The kit has one extraction rule set for ASAP7, so the one SPEF serves every
corner.

Ports
-----

Every budget counts from the mean clock arrival at the block's registers, as
the sign-off measures it on the routed block over all of the clock's
registers, and not from the clock pin. The SDC takes the reference with the
sign-off's ``at_mean_arrival`` procedure, which names the clock pin of the
register nearest that mean at every corner as the reference pin of each input
and output delay. The maximum input delay is the part of the cycle that the
top may use from that clock edge to the pin, and the maximum output delay is
the part that the top needs from the pin to the next edge. Every minimum delay
is 0 ps, so the block's hold repair assumes no external delay at all.

The sign-off drives every input with a ``BUFx4_ASAP7_75t_L`` and loads every
output with 4 fF, the ``dsp_*`` outputs with 8 fF. Clock uncertainty is 30 ps
for setup and 8 ps for hold, cell and net delays are derated by 5% each way,
and the macro's own delay by 10% (see What was not checked).

Pins are 0.3 um deep and as wide as their layer's minimum width, with their
centres on the routing tracks (0.012 + 0.048 n um). Pins on the left edge
span x 0 to 0.3 um and pins on the bottom edge y 0 to 0.3 um. The notch's
side edge lies at x = 101.8 um and its bottom edge at y = 147.0 um (see
Notch). Positions below are pin centres in um, in the block's own
coordinates with the origin at its lower-left corner. A range runs from bit
0 of the bus (or its lowest bit listed) to the highest.

Issue
~~~~~

All issue pins are on M4 on the left edge, at a pitch of 0.384 um.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - max delay (ps)
     - y (um)
   * - ``iss_valid``
     - in
     - 1
     - 400
     - 207.996
   * - ``iss_op``
     - in
     - 64
     - 400
     - 207.612 to 183.420
   * - ``iss_ready``
     - out
     - 1
     - 600
     - 183.036
   * - ``iss_busy``
     - out
     - 16
     - 600
     - 182.652 to 176.892

Dispatch and write-back
~~~~~~~~~~~~~~~~~~~~~~~

All dispatch and write-back pins are on M5 on the bottom edge. The control
pins sit at the west end, at a pitch of 0.144 um, under the west arm. The
operand and write-back data lie in lane order under the macros that store
each lane. Lane L's 128 pins run at a pitch of 0.144 um, bit by bit, with
the four pins of each bit in the order ``dsp_src_a``, ``dsp_src_b``,
``dsp_src_c``, ``wb_data``. The first pin of lane L lies on the M5 track
nearest to x = 16.595 + 22.878 L um (lane 0 spans x 16.572 to 34.860, lane
15 x 359.772 to 378.060). Bit 32L + k of each bus is the k-th bit of lane
L. These positions are release 1.1's (route-14), on the floorplan that
followed release 1.0 (channel 25.012 um, macro field at x = 14.372 um).
Release 1.0 (route-11) started lane L at 16.620 + 22.875 L um before the
move to the track. From route-12 on, 864 of the 2,835 port pins lie one M5
track (48 nm) east or west of release 1.0's, none further. The pins on the
left edge, those on the notch's side edge and the control pins at the west
end of the bottom edge did not move.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - max delay (ps)
     - x (um)
   * - ``dsp_valid``
     - out
     - 1
     - 450
     - 1.500
   * - ``dsp_warp``
     - out
     - 3
     - 450
     - 1.644 to 1.932
   * - ``dsp_dst``
     - out
     - 6
     - 450
     - 2.076 to 2.796
   * - ``dsp_kind``
     - out
     - 3
     - 450
     - 2.940 to 3.228
   * - ``dsp_info``
     - out
     - 32
     - 450
     - 3.372 to 7.836
   * - ``dsp_src_a``, ``dsp_src_b``, ``dsp_src_c``
     - out
     - 512 each
     - 450
     - in the lane slices, 16.572 to 378.060
   * - ``wb_valid``
     - in
     - 1
     - 550
     - 7.980
   * - ``wb_warp``
     - in
     - 3
     - 550
     - 8.124 to 8.412
   * - ``wb_reg``
     - in
     - 6
     - 550
     - 8.556 to 9.276
   * - ``wb_data``
     - in
     - 512
     - 550
     - in the lane slices, 16.572 to 378.060

The write-back port has no ready signal. Its inputs are sampled at every
edge at which the port is open (see Resets).

Load return
~~~~~~~~~~~

The load-return pins lie on the two notch edges, so that the load/store unit
in the notch reaches them directly. Lanes 0 to 7 of ``lr_data`` and the
control pins are on M4 on the notch's side edge (pins span x 101.5 to 101.8
um), at a pitch of 0.336 um, lane 0 lowest. Lanes 8 to 15 are on M5 on the
notch's bottom edge (pins span y 146.7 to 147.0 um), above the macros that
store them. Lane L's 32 pins run at a pitch of 0.48 um from the M5 track
nearest to x = 201.155 + 22.878 (L - 8) um (lane 8 spans x 201.132 to
216.012, lane 15 x 361.308 to 376.188). Release 1.0's positions differ by
one M5 track in some lanes, as on the bottom edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - max delay (ps)
     - edge, layer
     - position (um)
   * - ``lr_data[255:0]``
     - in
     - 256
     - 350
     - notch side, M4
     - y 147.996 to 233.676
   * - ``lr_data[511:256]``
     - in
     - 256
     - 350
     - notch bottom, M5
     - x 201.132 to 376.188, by lane
   * - ``lr_valid``
     - in
     - 1
     - 350
     - notch side, M4
     - y 235.020
   * - ``lr_warp``
     - in
     - 3
     - 350
     - notch side, M4
     - y 235.356 to 236.028
   * - ``lr_reg``
     - in
     - 6
     - 350
     - notch side, M4
     - y 236.364 to 238.044
   * - ``lr_ready``
     - out
     - 1
     - 600
     - notch side, M4
     - y 238.380

APB
~~~

The APB pins are on M4 on the left edge, at a pitch of 0.288 um, at the top
of the west arm. Their budgets count from the mean arrival of ``pclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - max delay (ps)
     - y (um)
   * - ``apb_paddr``
     - in
     - 12
     - 4500
     - 239.436 to 236.268
   * - ``apb_psel``
     - in
     - 1
     - 4500
     - 235.980
   * - ``apb_penable``
     - in
     - 1
     - 4500
     - 235.692
   * - ``apb_pwrite``
     - in
     - 1
     - 4500
     - 235.404
   * - ``apb_pwdata``
     - in
     - 32
     - 4500
     - 235.116 to 226.188
   * - ``apb_pstrb``
     - in
     - 4
     - 4500
     - 225.900 to 225.036
   * - ``apb_pprot``
     - in
     - 3
     - 4500
     - 224.748 to 224.172
   * - ``apb_prdata``
     - out
     - 32
     - 4500
     - 223.884 to 214.956
   * - ``apb_pready``
     - out
     - 1
     - 4500
     - 214.668
   * - ``apb_pslverr``
     - out
     - 1
     - 4500
     - 214.380

The slave decodes the transfer phase from its own state, so ``apb_penable``
is not read, and neither are ``apb_paddr[1:0]`` and ``apb_pprot``.

Scan ports
~~~~~~~~~~

The scan pins are on M4 on the left edge, at a pitch of 0.384 um.
``scan_en`` enters near the bottom of that edge, nearest the datapath band
that holds most of its loads. Budgets of chains 0 to 15 count from ``clk`` and
those of chain 16 from ``pclk``. The figures are those of the ``func`` mode.
In ``shift`` every port has 4000 ps (see Scan).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - max delay (ps)
     - y (um)
   * - ``scan_in[15:0]``
     - in
     - 16
     - 500
     - 169.980 to 164.220
   * - ``scan_in[16]``
     - in
     - 1
     - 5000
     - 163.836
   * - ``scan_out[15:0]``
     - out
     - 16
     - 500
     - 163.452 to 157.692
   * - ``scan_out[16]``
     - out
     - 1
     - 5000
     - 157.308
   * - ``scan_en``
     - in
     - 1
     - held low (see Scan)
     - 60.012

Clock and reset ports
~~~~~~~~~~~~~~~~~~~~~

All four pins are on M4 on the left edge. ``clk`` and ``rst_n`` enter at the
height of the load-return channel, where the clock tree can run both ways.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - max delay (ps)
     - y (um)
   * - ``clk``
     - in
     - clock
     - 139.020
   * - ``rst_n``
     - in
     - asynchronous
     - 137.004
   * - ``pclk``
     - in
     - clock
     - 240.012
   * - ``presetn``
     - in
     - asynchronous
     - 239.724

Either reset may be released at any time. The synchronizer in the block
takes it in (see Resets). The constraints time both resets against ``clk``,
with an input delay of 500 ps and a bound of 1000 ps from each pin to its
synchronizer that counts the input delay and has no hold check. These
figures time the path from the pin to the synchronizer and are no budget for
the top. The Implementation plan (Clocks and resets) explains why
``presetn`` is timed against ``clk``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``clk``
     - 1000 ps (1.0 GHz)
     - 10 ns
     - everything but the APB slave
   * - ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns
     - the APB slave and the ``pclk`` side of the crossing

The insertion delay of each clock is given as the mean arrival at its
registers. All figures below are from route-14.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, sign-off
     - ``clk``, timing model
     - ``pclk``, sign-off
   * - SS
     - 447.1 ps
     - 415 ps
     - 77.8 ps
   * - TT
     - 346.8 ps
     - 328 ps
     - 60.1 ps
   * - FF
     - 290.4 ps
     - 279 ps
     - 50.0 ps

The sign-off's mean is the one that the port budgets and the port skew
count from. The timing-model column is the mean that each model's session
of ``make views`` prints for its corner. On placement estimates the clock
tree stage read 277 ps at FF (47 to 307 ps over 9,134 clock pins).

The clock-to-output arcs of the Liberty models hold the insertion delay. In
route-14 the ``clk`` arcs run from 509 ps (``iss_ready``) to 850 ps
(``scan_out[5]``) at SS, 387 to 654 ps at TT and 318 to 543 ps at FF, as the
model sessions print them.

Because the budgets count from the mean arrival at the block's registers,
the top must balance its clock tree so that the neighbours' registers at
each port see the edge when the block's registers do. The ``clk`` pin is
then a sink that needs the clock early by the insertion delay above, at
every corner, and the same holds for ``pclk``. Around that mean the block
holds every register on a port path of ``clk`` (3,433 registers in
route-14, those of the functional ports and the first and last flop of each
chain) within 50 ps at every corner. The clock tree stage balances these
registers to 35 ps about the mean on its own estimate, and in route-14 it
left them between -34.7 and +35.8 ps. The fix stage balances them again on
the routed extraction, and the final stage read -34.7 to +35.5 ps at SS on
its own extraction.

.. list-table::
   :header-rows: 1

   * - corner
     - port skew, route-14 sign-off
     - widest register
   * - SS
     - 31.5 ps
     - ``u_dispatch.g_slice[15].src_c[14]``, late
   * - TT
     - 29.7 ps
     - ``u_dispatch.g_slice[15].src_c[14]``, late
   * - FF
     - 30.4 ps
     - ``u_dispatch.g_slice[0].src_c[4]``, late

No register is over 50 ps at any corner. In route-8 one register was
52.0 ps early at SS. The ``pclk`` port registers (45 of them) lie within
3.2 ps of their mean at every corner.

``pclk`` is asynchronous to ``clk``, and the top needs no relation between
them. ``pclk`` may stop between APB transfers, and must run through each
reset for at least its minimum length (see Resets). The block crosses
between the two clocks itself. An access to a register of the core domain
is carried by a four-phase request and acknowledge handshake (``rf_cdc``).
The request, the acknowledge and the core-open level each pass a two-flop
synchronizer. The address, write data and byte strobes are held in the
``pclk`` domain while the request is high, and are taken in ``clk`` only on
the synchronized request. The read data are held
in ``clk`` from the acknowledge until the request falls, and are taken in
``pclk`` only on the synchronized acknowledge. Every path between the
clocks is bounded to one core period (1000 ps) and has no hold check.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and asserted asynchronously, and each is taken into its own
domain by a synchronizer inside the block (``rf_reset_sync``). The reset
asserts at once into its first two flops, the only flops with an
asynchronous reset, and two plain flops bring that into the domain before
anything else samples it. The release passes the same flops, so the top
needs no synchronizer of its own.

Edge E1 is the third edge of the domain's clock after the reset is asserted,
and edge E2 is the edge after E1. The ready outputs (``iss_ready``,
``lr_ready`` or ``apb_pready``) and ``dsp_valid`` are low from E1, and the
logic behind them is reset at every edge from E2 while the reset is
asserted. After the release the ready outputs rise at the seventh edge of
the domain's clock and the write-back port opens at the same edge, so the
first transfer can be accepted at the eighth. A reset edge close to a clock
edge may add one edge through the synchronizer. An APB transfer set up
between the release of ``presetn`` and the eighth edge waits, and ends
within 8 cycles of ``pclk`` from the eighth edge.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 6 cycles of ``pclk`` and 16 cycles of ``clk``, whichever is longer
   * - ``presetn``
     - 4 cycles of ``pclk``

The neighbours must do the following around a core reset:

- The block forgets the loads outstanding at a core reset, and the
  write-back port has no ready. The lanes and the load/store unit must
  therefore drop every instruction dispatched before E1, so that none of
  its write-backs or load returns reaches the block after ``rst_n`` is
  released. A late load return would otherwise be written over a register
  that a load issued after the reset still has to fill, and take that
  load's count.
- The scheduler must hold its offer until ``iss_ready`` rises again. The
  issue buffer, including an instruction accepted at E1, is discarded, and
  no instruction is dispatched at E1 or later.
- Write-backs sampled at E1 or later are discarded. Load returns not
  granted by E1 are discarded, including one accepted at E1 (one granted at
  E1 is written).
- ``dsp_valid`` is low from E1. ``dsp_warp``, ``dsp_dst``, ``dsp_kind`` and
  ``dsp_info`` keep their values at E1 and are zero from E2. The operand
  outputs are not reset.
- The register contents survive ``rst_n`` and are unknown until first
  written. The outstanding counts, read groups, ``CTRL``, ``STATUS`` and the
  counters take their reset values.
- While the core is in reset, an APB access to a core register ends at once
  with ``PSLVERR``, and so does one that was waiting for the core when the
  reset came.

``presetn`` discards the APB transfer in progress. A write that was in
flight to the core may or may not take effect, and the core keeps every
value. The first access after ``presetn`` may wait for the handshake of the
aborted access to end, within the bound given under Control and status
registers.

Control and status registers
----------------------------

The APB4 slave takes word addresses (``apb_paddr[11:2]``). ``ID`` is held in
the ``pclk`` domain and answers in the first access phase. Every other
register is held in the ``clk`` domain and is reached through the crossing.
With ``clk`` at 1.0 GHz an access to it ends within 8 cycles of ``pclk``,
the setup phase included. Below 1.0 GHz such an access may take more than 8
cycles of ``pclk``. A read returns the core's value at the moment that
the request reaches the core. A write carries its byte strobes to the core,
and because the only writable bits lie in byte 0, ``apb_pstrb[0]`` must be
set for a write to ``CTRL`` or ``STATUS`` to act.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x50524601
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``COUNT_EN`` (the counters count), bit 1 ``CLEAR`` (writing 1
       clears every counter, reads 0)
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0
     - bit 0 ``ORPHAN`` (a load return was granted its bank for a warp and
       group whose count was zero before the edge of the grant), bit 1
       ``CEILING`` (a load at the head met the count ceiling, whatever else
       also held it)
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
       three hold conditions of the Interface specification, Issue port (the
       collision check or the count ceiling), whatever else also held it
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

The counters are 32 bits wide, wrap at 2^32 and count only while
``COUNT_EN`` is 1. Writes to read-only registers have no effect and no
error. An access to any other offset, 0x00C included, ends at once with
``PSLVERR``.

Scan
----

The block has full scan of both domains in 17 chains, chains 0 to 15 on
``clk`` and chain 16 on ``pclk``, each from ``scan_in[i]`` to
``scan_out[i]``. No chain may hold more than 700 flops, and the flow stops if
one does. The eight reset synchronizer flops (four in each domain) stay out
of the chains. In route-14 the chains hold 8,950 flops. Chains 0 to 13
take the 8,032 ``clk`` flops below the notch, chains 14 and 15 the 835
``clk`` flops of the west arm above it, and chain 16 the 83 ``pclk``
flops.

.. list-table::
   :header-rows: 1

   * - chains
     - part of the block
     - flops per chain, route-14
   * - 0 to 13
     - below the notch
     - 604, 559, 571, 576, 576, 576, 576, 576, 578, 545, 573, 586, 562, 574
   * - 14, 15
     - west arm, above the notch
     - 417, 418
   * - 16 (``pclk``)
     - APB slave and the ``pclk`` side of the crossing
     - 83

The lengths differ from route-8's (554 or 555 on each ``clk`` chain),
because a gated branch now stays whole and the arm and the body are cut
apart (see Chain order below).

ASAP7 scan flops have only an inverted output, so every stage of a chain
inverts. A chain's output is its input delayed by its length in shift cycles,
inverted when the chain holds an odd number of inversions. The project's
``scan_shift`` check, run by ``make signoff``, traces each chain in the routed
netlist, counts its flops and inversions, and shifts a random pattern through
it in simulation. In route-14 every bit came out equal to the bit shifted
in, after its chain's inversions, on all 17 chains.

Protocol:

- ``scan_en`` is held low in functional operation. The ``func`` mode times
  the block with ``scan_en`` at 0, so the scan inputs of the flops and the
  test pins of the clock gates carry no functional path.
- Shift holds ``scan_en`` high, which selects the scan input of every flop
  and opens every clock gate, and keeps ``rst_n`` and ``presetn`` high, so
  that no flop loses its shifted value.
- In shift both clocks run at 10 ns. Chains 0 to 15 shift on ``clk`` and
  chain 16 on ``pclk``. The clocks stay asynchronous and no chain crosses
  between them. Every port has a budget of 4000 ps in ``shift``, counted
  from the mean arrival of its own clock.
- ``scan_en`` reaches some 8,700 scan flop and clock gate enables through a
  buffer tree, which is not sized for one core period, because ``scan_en``
  settles over many cycles around a shift. Its change is timed in neither
  mode, and no settling time is given.

Chain order. The flow stitches the chains after global placement. The flops
behind each clock gate form one item, walked in a serpentine of their own,
and each ungated flop is an item. The ``clk`` flops of the west arm above
the notch and those of the body below it get chains of their own, in
proportion to their numbers, so that no chain turns across the notch.
Within each part the items are cut by height into one stripe per chain
with equal flop counts, and each chain runs east along the lower half of
its stripe and back west along the upper half, so that both of its ends lie
at the west edge beside the scan ports. Route-9 is the first run stitched
this way. Its chains step between clock-gate branches at 220 links, against
5,450 for the serpentine that route-8 was stitched with. The clock tree
stage then put 407 hold buffers on scan inputs, against 4,480 in route-8.

Notch
-----

The outline is an L, a box of 394.8 x 246.7 um with its upper-right corner
cut out for the load/store unit. The notch is 293.0 x 99.7 um (30% of the
box) and spans x 101.8 to 394.8 um and y 147.0 to 246.7 um. The die in our
database is the whole box, and the notch is blocked for placement and for
routing on every layer, so nothing of ours lies in it.

The final stage writes the DEF's die area as the six corners of the L, so
that the GDS boundary is the L too, and the abstract's OVERLAP geometry
draws the L. Route-11 was the first full run with that. Route-14's final
stage printed the die area ( 0 0 ) ( 394800 0 ) ( 394800 147000 )
( 101800 147000 ) ( 101800 246700 ) ( 0 246700 ).

The load/store unit abuts both notch edges and may draw its own shapes up to
the boundary. To keep the spacing that the kit asks beside a wide shape
(0.072 um on M4 to M7, plus 0.075 um corner spacing on M7, 0.147 um in all),
the floorplan stage draws a routing keep-out band 0.2 um wide along both
notch edges on every routing layer, inside the block (x 101.6 to 101.8 um
along the side edge, y 146.8 to 147.0 um along the bottom edge). The router
treats the band as a wide shape, so our wires keep another 0.072 um from it.
The band is opened only at each port pin on its own layer (M4 on the side
edge, M5 on the bottom edge), by the pin's width plus 0.072 um on either
side. The placement rows stop 1.08 um short of both edges, so no cell lies
within 1.08 um of them, and the grid stage fails if a grid shape reaches
into the band or the notch.

Route-9 was the first run with the band in its database. In route-14 the
floorplan stage drew it as 14 shapes, and the pin stage opened it at 267
pins on M4 and 256 pins on M5. Route-8's last router marker, an M6 wire end
61 nm from the notch's obstruction, did not come back in route-9, route-11
or route-14. The two markers that release 1.0 (route-11) left open lay on a
macro's pin edge in the lower macro row, 110 um below the notch. The
floorplan has since put every macro pin edge 13 or 15 nm from the nearest
M3 track outside it, and route-14 ended with no router marker.

The pins on the notch edges are the load-return pins listed under Load
return. ``lr_data[255:0]`` and the load-return control are on M4 on the
side edge, and ``lr_data[511:256]`` is on M5 on the bottom edge.

Power grid and bumps
--------------------

The block uses all seven metal layers. Its grid has rails on M1 and M2 on
every row, 0.12 um pairs on a 2.7 um pitch on M5, 0.544 um pairs on a 5.4 um
pitch on M6, and 0.544 um straps on M7 that carry the bumps. On M7, VDD and
VSS alternate every 5 um, so each rail has a strap every 10 um. The macros'
M4 supply bars take vias from the M5 straps that cross them. The grid's
supply pins are on M7.

The block assumes bumps of each rail on a 50 um pitch, in rows 20 um from
the bottom edge and 50 um apart, with VSS 25 um along the row from VDD, so
that every bump lands on an M7 strap of its own net. Over the L that gives
28 bumps of each rail:

.. list-table::
   :header-rows: 1

   * - rows (y, um)
     - VDD (x, um)
     - VSS (x, um)
   * - 20, 70, 120
     - 8.08 to 358.08, every 50 um (8 a row)
     - 33.08 to 383.08, every 50 um (8 a row)
   * - 170, 220 (west arm)
     - 8.08 and 58.08
     - 33.08 and 83.08

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - route-14
   * - grid share of the M6 tracks, over the core
     - below 50%
     - 24.0% (24.0% over the macro field)
   * - grid share of the M7 tracks, over the core
     - below 50%
     - 12.7% (12.6% over the macro field)
   * - static IR drop, VDD
     - 3%
     - 2.87% (20.1 mV)
   * - static IR drop, VSS
     - 3%
     - 2.81% (19.7 mV)
   * - power at TT
     - (report)
     - 132.1 mW (macros 95.2 mW)

The limit is 3% static drop per rail, with 3 mW per macro at full access.
The sign-off computes it in the ``func`` mode on its simulated workload,
with the bumps above as ideal sources that feed the grid at one point each.
The repository states no share of the chip's IR budget for the block. The
3% therefore counts from ideal bumps, and whatever drops in the chip's bumps,
package and upper grid comes on top of it.

What was not checked
--------------------

- The macro ``fakeram7_64x256`` has a typical Liberty view only, which
  serves every corner. Both SDCs derate its own delay by 10% each way (0.90
  early, 1.10 late) in place of real corner views. The kit has no simulation
  model of it, so the project keeps its own with the pins of the kit's LEF,
  and the macro has no layout, so its cells are empty in the GDS.
- The sign-off of route-14 ended SIGNOFF PASS. 27 checks passed, and
  lock, frozen, antenna, rebuilt, levels, faults and record did not apply.
  The block is still not signed off in full, because the project's own
  check ``short-loop`` fails and is listed as the one open item. On the
  sustained workload's loop of 8 instructions the block reaches 87%
  dispatch rate and 88% load-return rate, against at least 90%. The loop
  of 16, which the sign-off's bench runs, gives 92% and 93%. No design
  change has been made for it.
- The margins are thin. In route-14 the sign-off read setup +16.5 ps and
  reset recovery +20.4 ps at SS, and hold +6.3 ps at SS, +10.0 ps at TT and
  +3.3 ps at FF; in route-17, with the hold stage, setup +17.4 ps,
  recovery +21.2 ps, and hold +10.9, +10.1 and +8.0 ps. The Implementation
  plan (Margins) compares them with the flow's own figures, and shows that
  the flow's extraction rules, except in the hold stage, differ from the
  sign-off's. Route-11 was the first full run with the flow's ECO,
  fix and final sessions reading the SDC after their parasitics, the fix
  stage's mending of the reset synchronizers, one register delay stage
  fewer behind the macro spine, and the DEF's die area written as the L.
  Route-14 is the first with the slew stage, which put an SLVT BUFx12f
  repeater on ``net16388``, whose far loads still read over 310 ps at SS
  after the fix stage. The output ``dsp_info[19]`` reads 352 ps of slew at
  SS on the flow's extraction and passes the sign-off's 320 ps limit with
  the sign-off's port load. The slew stage leaves ports to the top.
- Route-7 and route-8 agreed on every figure up to the clock tree and then
  parted at global route. We traced this to the placement stage's
  mirroring pass. It broke ties between equal wire lengths in the order
  that the cells lay in memory, which follows the stage's own repairs, so
  one cell was mirrored in one run and not in another, and every later
  stage differed. The pass now runs first in the next stage, on a database
  read afresh (see the Implementation plan, Repeatability). In route-9 each
  stage from placement to global route was run a second time from
  route-9's own database of the stage before, and each wrote the same DEF
  as the run. The stages before placement were not run twice in route-9
  (they had repeated on route-8's netlist), and detailed route, the ECO,
  the fix stage and the final stage were not run twice at all. Route-14's
  stages were not run twice either. A trial of the slew stage's two
  sessions on a copy of route-13's fix database read the same setup at SS
  and hold at FF on the flow's extraction (+9.4 and +4.3 ps) as route-14's
  final stage. Route-15, a clean clone of f15eed0 with an empty build
  folder, then ran every stage once more and gave route-13's and
  route-14's figures at each stage and at sign-off. A clean build of the
  same commit on other machines gave another layout, whose sign-off read
  -2.9 ps of hold at FF; what differs there was not found, so
  repeatability across machines is not shown.
- DRC ran on 200 of the deck's 1,000 windows, and the 155,176 markers in
  16 rules that stock blocks break too are not judged (route-14). LVS checks
  connectivity only. The antenna check does not apply, because the kit
  has no antenna rules.
- The IR figure is static only, with ideal sources at the bumps. No dynamic
  analysis was run.
- Route-14's views were built by ``make signoff``, and the own check of the
  abstract passed on them (see Hand-off views). No check of the sign-off
  judges the views. The timing models and the SDC files were not compared
  with the sign-off's timing, apart from the insertion delay that each
  model's session checks inside its clock-to-output arcs.
- Only the shift of the chains was simulated. There is no capture mode
  besides ``func``, the change of ``scan_en`` is not timed, and the
  repository holds no test patterns.
