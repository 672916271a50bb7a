Run route-3: slew margin, port buffers, VSS bump rows
=====================================================

``make`` at 8 threads from an empty ``build/``, run stage by stage while
the scripts were changed: the placement stage ran again after the slew
margin went in, and the clock tree stage and global route again after the
hold ideas below were dropped. The content stamps rebuild each stage whose
scripts changed, so the databases of this run are those of the scripts of
commit 4cff671; the detailed route and all after it run from ``make
signoff``. The RTL is that of run ``route-2``. The changes against ``route-2`` come from its sign-off
report, one for each open item whose cause was known:

.. list-table::
   :header-rows: 1

   * - open item in route-2
     - cause
     - change
   * - slew, 745 pins over 320 ps at SS
     - repair_design judges slew at the driver, and a BUFx2 on a
       write-data net read 309 ps there while its far loads read up to
       394 ps (placement estimate, 1,113 pins over)
     - ``repair_design -slew_margin 20`` in the placement, clock tree and
       global-route stages; it cleared all 1,113 at the placement stage
       for 897 buffers
   * - port buffers, 62 inputs
     - the flow inserted none
     - ``buffer_ports -inputs`` (BUFx2) before the first repair
   * - IR drop on VSS, 3.70%
     - the first VSS bump row lay 45 um above the bottom edge
     - VSS bumps on the VDD rows (y = 20, 70, 120, 170, 220 um), 25 um
       along them; the sign-off sources follow
   * - detailed route, 5 h 25 min
     - the passes after the seventeenth took 2 h 40 min and ended with
       more markers
     - 17 passes

Ideas judged before routing and dropped
---------------------------------------

Each was tried on a copy of this run's databases and measured at the
placement or global-route estimate. None is in the flow.

- Hold repair on global-route parasitics, after the design repair of the
  global-route stage: 37 minutes on one core without ending its first
  pass (2,827 endpoints, worst -45.0 ps, total -19.9 ns). Stopped.
- Hold repair at the clock tree stage against a trial global route, with
  each register's loss of hold slack between the placement estimate and
  the trial route added as hold uncertainty on its clock pin (5,352 pins,
  up to 48.5 ps): 5,557 more hold buffers (19,533), and the worst hold
  slack on global-route parasitics fell from -41.0 to -93.3 ps, on the
  scan inputs of ``u_write_path.wb_in_data`` whose repair the resizer
  gave up (RSZ-0064).
- Port skew: with the registers on port paths (3,415, from the iss, lr
  and wb inputs and the iss, lr and dsp outputs) the clock tree stage's
  estimate reads -46 to +46 ps about the mean at SS, within the 50 ps
  limit, while the same tree on global-route parasitics reads -53 to
  +73 ps and with the kit's clock wire estimate -67 to +98 ps; route-2's
  sign-off read 92.6 ps. The late registers hang on clock leaves in the
  bottom band (for example ``clkbuf_leaf_195_clk_regs`` at y = 2 um,
  ``u_write_path.wb_in_data``), fed from a level-4 node of the tree at
  y = 114 um through a repeater at y = 60 um that drives twelve leaves:
  92 ps of wire between the repeater and the leaf. Giving the late
  leaves a buffer of their own beside the repeater or part way to them
  left the late side at +97 to +111 ps. The tree builder's
  ``-obstruction_aware`` gave the same tree, and the kit's clock wire
  estimate in place of M5's gave the same topology with the same spread.

Stages to global route
----------------------

::

   place: placed cells 43067 (and 7358 taps), cell area 7638 um2
   place: utilization over the L 48.4% (cells, taps and macros over 67207 um2)
   place: Vt: LVT 10800, RVT 26723, SLVT 5544 (12.9% of cells)
   place: worst setup slack at the slow corner: clk 4.0 ps, pclk 4793.3 ps
   tree: round 9: macro columns at 179 174 178 193 ps, request registers at 266 to 321 ps, lead 73 ps
   cts: clock pins at the fast corner: min 46 mean 285 max 328 ps over 9134
   cts: hold buffers 13976
   cts: worst setup slack at the slow corner: clk -6.8 ps, pclk 4791.2 ps
   cts: worst hold slack at the fast corner: clk -3.3 ps, pclk 10.2 ps
   grt: worst setup slack at the slow corner: clk -17.7 ps, pclk 4791.4 ps
   grt: worst hold slack at the fast corner: clk -40.2 ps, pclk 10.5 ps
   grt: setup TNS -359.2 ps

The placed cell area rose from 7,236 to 7,638 um2 (the slew buffers and
the port buffers). The global route has no overflow (total use 24.11%,
M2 27.68% to M7 10.33%, against 23.50% in route-2).

On the global-route database, read again with its own parasitics: every
input port but the clocks drives a buffer only, and 10 pins are over the
320 ps slew limit at SS (745 in route-2's sign-off). The worst is
``wire14624/A`` at 549 ps, a repeater on a write-data net driven by a
BUFx2 at the channel between the lo macros of banks 2 and 3; the ten are
all repeater inputs on such nets. They are not repaired in this run.

Kept for the next run
---------------------

A clock tree of its own for the datapath band, committed after this run's
tree was built (so not in it): the 930 sinks below the lower macro row,
with their 160 clock gates, hang on a BUFx24 root beside the main tree's
at the clock port, and the tree builder builds the band's tree in a second
stage, since it stops with CTS-0065 when run twice in one session (and
crashed while placing dummy loads on the band's nets, so they are left
out). On this run's placement, copied:

.. list-table::
   :header-rows: 1

   * - port registers about their mean at SS (FF)
     - one tree (this run)
     - band tree
   * - clock tree stage estimate, M5 clock wires
     - -46 to +46 ps (-30 to +45)
     - -45 to +35 ps (-28 to +22)
   * - global-route parasitics
     - -53 to +73 ps (-39 to +68)
     - -49 to +37 ps (-32 to +25)

The macro lead came out at 67 ps after three BUFx24 stages (73 ps in this
run). Hold was not repaired in that trial, so its effect on the hold
misses of ``u_write_path.wb_in_data`` is not known yet.

Pictures
--------

``route-3-place.png`` is the placement stage's picture (flow/picture.py)
and ``route-3-congestion.png`` the global route's use per tile of 10 x 10
gcells (``scripts/maps``, made from this run's global-route database by
the commands of ``make congestion``), in the bands of route-2's map:

::

   congestion: M2 usage 80.9% of capacity
   congestion: M3 usage 78.8% of capacity
   congestion: M4 usage 73.8% of capacity
   congestion: M5 usage 68.2% of capacity
   congestion: M6 usage 64.1% of capacity
   congestion: M7 usage 51.7% of capacity
   congestion: 3080 tiles, highest tile 100.0%

The map is route-2's within a few tenths of a point on every layer; no
tile is over 100%.

Detailed route so far, and the cause of the channel spot
--------------------------------------------------------

Markers after each pass. The run ended with the working session during
its thirteenth pass of seventeen, about 2 hours 40 minutes in, so it has
no routed database, ECO, final stage, GDS or sign-off; run ``route-4``
took its build folder:

::

   54405 21842 21489 6463 3635 2651 2271 1949 1656 1343 1231 998

This is slower than route-2 (525 after its tenth pass). The router's
report after the tenth pass puts the markers in tight clusters in the
channels, not in the cell rows: 663 at x 328 to 332, y 54 to 64 um in the
channel between the hi macros of banks 2 and 3, 255 at x 146 to 149 in the
channel where route-2's spot was, and 184 in the channel of the hi macros
of banks 0 and 1. 660 of the 1,102 there are on M2 and M3 and 268 are
shorts; 36 involve VDD or VSS.

Each cluster sits on a stack of big buffers: the long-wire repeaters
(``wire*``, BUFx16f) and slew buffers (``load_slew*``, BUFx12f) that
design repair puts on the write-data nets. The nets of one channel run in
parallel from the write path to the macro pins, so their repeaters fall on
the same point and the legalizer piles them up a row apart at nearly one
x: in the 4 x 8 um boxes with the most of them there are 108 and 109 in the
channel of the hi macros of banks 2 and 3 (y 56 and 104 um), 73 to 83 in
the channel of route-2's spot, 70 to 81 and 58 to 75 in the other two. The
densest stack is where the router fails; in route-2, before the slew
margin, that was the other channel. The cell counts of earlier probes
missed it because these buffers are few among the muxes but have wide
pins.

The stacks already stand after the placement stage. On a copy of this
run's placed database, placement padding of 4 and 8 sites on each side of
every BUFx12f and BUFx16f, with one more legalization, brought the densest
4 x 8 um box from 109 of them down to 88 and 60 (cells moved up to 7.2 and
8.8 um); timing and the router were not run on it.

Candidates for the next run, to be judged at the global route with the
router's pin access: keep design repair's buffers on the write-data nets
apart (placement padding on BUFx12f and BUFx16f, or a cap on their size
so that more, smaller repeaters spread along the nets), or buffer the
write-data buses as a placed tree of their own, like the scan enable.
