Run route-13: the upper row's channels capped, and two tree-stage mends
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` at the pinned thread counts (14
from the floorplan through global placement, 8 after) in a fresh clone of
commit 13432bb with an empty ``build/`` folder, started at 19:22 on a
newly installed machine. Against route-12 it carries the density cap over
the upper row's channels at global placement (commit a1bed4b). At 19:23,
during synthesis, the clone was brought forward to commit e17d28c, which
changes ``flow/tree.tcl`` and the plan, so the tree stage, reached at
19:37, ran with the new tree stage:

- a BUFx8 leaf buffer for each run of flops that the tree builder hangs
  directly on a branch net of the register tree (route-12's clock-pin slew
  miss);
- the macro spine's buffers swapped to SLVT before a whole register delay
  stage is added, when the macro lead is short by 15 ps or less.

Every other stage ran with the contents of 13432bb. From 19:41 the run's
processes were held to cores 0 to 7, and continuous integration ran
beside it on commit a4c5b14, held to cores 8 to 14 (passed, 830 s); the
stages' thread counts did not change.

Stages to global route
----------------------

::

   global_place: 8 channel density caps, taken off after global placement
   place: placed cells 43150 (and 7358 taps), cell area 7621 um2
   place: Vt: LVT 10893, RVT 26478, SLVT 5779 (13.4% of cells)
   place: worst setup slack at the slow corner: clk 13.3 ps, pclk 4764.2 ps
   tree: 1 branch nets with flops, 1 leaf buffers added
   tree: round 9: macro columns at 170 165 167 182 ps, request registers at 239 to 283 ps, lead 57 ps
   tree: round 9: 17 macro spine buffers swapped to SLVT
   tree: round 10: macro columns at 162 156 158 172 ps, request registers at 239 to 283 ps, lead 67 ps
   tree: 134 port skew buffers, 80 clock buffers swapped to SLVT
   cts: clock pins at the fast corner: min 47 mean 277 max 307 ps over 9134
   cts: macro clock pins at the fast corner: min 154 mean 161 max 172 ps over 16
   cts: hold buffers 8009
   cts: worst setup slack at the slow corner: clk 0.4 ps, pclk 4755.4 ps
   cts: worst hold slack at the fast corner: clk 9.2 ps, pclk 10.5 ps
   grt: port skew at the slow corner on global-route parasitics: 3433 port registers from -32.7 to +36.5 ps about the mean of 512.0 ps
   grt: worst setup slack at the slow corner: clk -28.2 ps, pclk 4760.6 ps
   grt: worst hold slack at the fast corner: clk -15.1 ps, pclk 8.9 ps
   grt: setup TNS -133.0 ps

The placement stage printed the same cell area and setup slack as the
trial of the cap on route-12's grid database (7,621 um2, +13.3 ps).

The tree stage's ninth round stood at a lead of 57 ps after two register
delay stages, as route-12's did at 58, and the SLVT swap of the 17 spine
and column buffers took it to 67 ps, where route-12 took a third stage.
The mean clock arrival at FF fell to 277 ps (route-12: 288), and the port
registers' mean at SS on the tree stage's estimate to 496.9 ps (516.8).
The hold buffers did not follow: 8,009 (route-12: 8,078, route-11: 6,965),
by class (``scripts/maps/hold_buffers.tcl`` on the cts database) scan 422,
macro to collector 2,255, port inputs 1,594, other 3,738. So route-12's
rise over route-11 did not come from its third stage.

The builder hung one flop directly on a branch net this time
(``clknet_4_2_0_clk_regs``), which got its own leaf buffer. Port skew on
global-route parasitics was -32.7/+36.5 ps (route-12: -42.9/+49.7).

Detailed route
--------------

Markers after each of the 13 passes (46 minutes; route-12: 2 hours 30
minutes)::

   pass      0     1     2    3    4   5   6   7   8   9  10 11 12
   markers 53064 21939 17898 3876 1597 702 399 250 156 115 37 22  8

The eight lie in the datapath band (y 22 to 28 um), one each at x 72,
131 (two), 270, 274, 282, 290 and 296 um: five metal spacings, one short,
one corner spacing and one cut spacing. None lies in a channel of either
macro row or at a macro pin edge.

ECO stage
---------

::

   eco: routed: worst setup slack at the slow corner: clk -20.1 ps, pclk 4766.6 ps
   eco: routed: worst hold slack at the fast corner: clk -20.8 ps, pclk 7.8 ps
   eco: 3 threshold swaps found
   eco: after the swaps, in the finding session: worst setup slack at the slow corner: clk 10.7 ps, pclk 4766.6 ps
   eco: after the swaps, in the finding session: setup TNS 0.0 ps

Fix stage
---------

::

   fix: port skew at the slow corner on extracted parasitics, before the balance: 3433 port registers from -53.4 to +45.9 ps about the mean of 481.7 ps
   fix: port balance round 0: 68 clock buffers swapped, port registers -41.1 to +35.0 ps, setup 11.2 ps
   fix: port balance round 1: 7 clock buffers swapped, port registers -35.1 to +34.6 ps, setup 11.2 ps
   fix: port balance round 2: 1 clock buffers swapped, port registers -34.9 to +34.5 ps, setup 11.2 ps
   fix: 113 drivers swapped to SLVT for slew, 21 pins still over 300 ps at the slow corner
   fix: 12 drivers upsized
   fix: 5 pins still over 300 ps at the slow corner: _27070_/A1, _28677_/A1, dsp_info[19], _31321_/A1, _30660_/A1
   fix: 218 registers swapped to RVT for hold
   fix: 52 delay cells
   fix: 64 cells to place
   fix: 156 nets to route again
   final: port skew at the slow corner on extracted parasitics: 3433 port registers from -34.8 to +35.6 ps about the mean of 481.7 ps
   final: worst setup slack at the slow corner: clk 9.3 ps, pclk 4766.6 ps
   final: worst hold slack at the fast corner: clk 4.3 ps, pclk 7.8 ps
   final: worst hold slack at the slow corner: clk 5.5 ps
   final: setup TNS 0.0 ps

On the routed extraction the port registers stood wider than in route-12
(-53.4/+45.9 ps against -38.4/+37.6), and step 0 needed 76 clock-buffer
swaps in three rounds (route-12: 7 in two) to bring them to -34.9/+34.5
ps, with setup unchanged. The hold repairs were larger too: the eco
stage's routed hold at FF read -20.8 ps (route-12: -5.6), mostly scan
inputs between bank select registers of banks 2 and 6, and the stage
swapped 218 registers to RVT and put in 52 delay cells (route-12: 190 and
69). The router took the 156 nets again in 28 minutes without stopping
(no DRT-1231) and ended at no marker::

   pass     0     1    2    3    4  5  6  7  8
   markers 12762 1498  935  233  105 60 45 45  0

The stages from synthesis to GDS took 2 hours 8 minutes (19:22 to
21:31).

Sign-off
--------

The own checks passed (x-after-reset, floorplan, scan-shift, vt-mix,
utilization, pin-sides, gds-layers), and then ``signoff run
signoff/poyang_rf.toml -j 8 --record`` from the Makefile, which ended at
21:57. Before it, the clone was brought forward to commit b1e1255, which
brought the open items (route-12's four layout rows taken off, since a row
under which nothing fails fails its check, and the loop-of-8 row) and the
testbench's rate check and loop of 8 (commit b044e0f); no input of a flow
stage changed::

   FAIL  electrical   7 of 13 items passed, 216 s
         fail slew/func/SS: 3 pins over; worst _27070_/A1 0.3495 ns (at most 0.32), _28677_/A1 0.3464 ns (at most 0.32)
   PASS  routing      6 of 6 items passed, 686 s
   PASS  clocks       16 of 16 items passed, 913 s
   PASS  drc          3 of 3 items passed, 1237 s
   SIGNOFF FAIL poyang_rf (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check but electrical passed, and the own checks after it
(grid-share, bench-figures, abstract). The one failure is a single net,
``net16388``: an SLVT BUFx16f at x 117.6, y 31.3 um, a long-wire buffer
of the placement's repair, drives four write-data selects (OAI22x1) of
``g_bank[6]`` at x 144 to 159, y 50 to 89 um over 210 um of routed wire,
45 um of it on M2 and 30 on M3, with 40 fF of wire. Its driver's output
slew is 19.7 ps, and the far loads read 328 to 361 ps at SS on the flow's
extraction. The fix stage had listed these four pins as still over its
300 ps target after its SLVT swap and upsizing, which a stronger driver
cannot mend. Commit 2674225 adds step 1a to the fix stage: such a net gets
an SLVT BUFx12f halfway between its driver and its far loads, and those
loads move to it (on this run's ECO database: one repeater at x 134.5, y
50.2 um). Run ``route-14`` takes it.

Figures, from the sign-off's report:

.. list-table::
   :header-rows: 1

   * - figure
     - route-12
     - route-13
   * - setup at SS, TT, FF (func)
     - +13.2, +123.1, +183.8 ps
     - +17.3, +127.5, +188.4 ps
   * - hold at SS, TT, FF
     - +19.8, +11.8, +4.9 ps
     - +6.3, +10.0, +3.3 ps
   * - recovery at SS
     - not in its record
     - +21.3 ps (``presetn``)
   * - port skew at SS, TT, FF
     - 30.9, 26.9, 24.8 ps
     - 31.5, 29.7, 30.5 ps
   * - mean ``clk`` arrival at SS
     - 454.7 ps
     - 447.2 ps
   * - clock skew; clock-pin slew at TT
     - 108.6 ps; 77.4 ps
     - 111.3 ps; 34.0 ps
   * - max slew at SS
     - (within the limit)
     - 349.5 ps on ``net16388``, against 320
   * - static IR drop, VDD and VSS
     - 2.86%
     - 2.87% and 2.81%
   * - power
     - 131.7 mW
     - 132.1 mW
   * - cell area; placed cells
     - 8,814.1 um2; 53,040
     - 8,772.4 um2; 52,995
   * - wire length (M6, M7)
     - 1,198,624 um (186,090, 93,792)
     - 1,217,971 um (182,191, 99,476)
   * - router markers; DRC deck markers judged; LVS shorts
     - 348; 81; 36
     - 0; 0; 0

The hold at FF, +3.3 ps, is a collector register into the dispatch
register of its slice (``g_collector[0]...g_slice[5].value[2]`` to
``u_dispatch.g_slice[5].src_a[2]``), and the SS hold, +6.3 ps, a macro
read path into a collector. The record that ``--record`` wrote to the
clone's ``runs/signoff.csv`` was not taken, since the run failed.
