Run route-12: pin edges off the M3 tracks that a via cannot leave
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` at the pinned thread counts (14
from the floorplan through global placement, 8 after) in a fresh clone of
commit 6ca55f1 with an empty ``build/`` folder, started at 05:51. Against
route-11 it carries the floorplan that keeps every macro pin edge 13 or
15 nm from the nearest M3 track outside it (implementation plan,
Floorplan: Pin edges and the M3 tracks). At 07:29, during the route
stage, the clone was brought forward to commit 42b582a, which changes
``flow/fix.tcl`` (step 0, the port-skew balance on the routed extraction)
and the plan; no stage had read ``flow/fix.tcl`` before, and the fix
stage's stamp read its new content at 09:45. Every other stage ran with
the contents of 6ca55f1.

From 07:30 to 08:00 continuous integration ran beside it on commit 42b582a,
with the run's processes held to cores 0 to 7 and the integration's to
cores 8 to 14; the stages' thread counts did not change. The route stage
took 2 hours 30 minutes (route-11: 1 hour 23 minutes), most of it in the
passes over the cluster described below.

Floorplan and pins
------------------

::

   floorplan: nearest outside M3 track 13 or 15 nm from every pin edge (closed to M3 under 27 nm, open to both vias from 44 nm)

With the channel at 25.012 um and the field at x = 14.372 um, 864 of the
2,835 port pins lie one M5 track (48 nm) east or west of route-11's,
none further. The same stage on the previous outline stopped and named the
six macros with a track 29, 35 or 41 nm from their pin edge.

Stages to global route
----------------------

::

   place: placed cells 43317 (and 7358 taps), cell area 7691 um2
   place: Vt: LVT 10917, RVT 26781, SLVT 5619 (13.0% of cells)
   place: worst setup slack at the slow corner: clk 6.1 ps, pclk 4759.5 ps
   tree: round 10: macro columns at 170 165 168 182 ps, request registers at 254 to 313 ps, lead 71 ps
   tree: port skew ... balance round 3: 3433 port registers from -35.0 to +32.6 ps about the mean of 516.8 ps
   tree: 39 port skew buffers, 0 clock buffers swapped to SLVT
   cts: clock pins at the fast corner: min 44 mean 288 max 316 ps over 9134
   cts: bank request registers at the fast corner: min 254 mean 284 max 313 ps over 328
   cts: macro clock pins at the fast corner: min 163 mean 170 max 182 ps over 16
   cts: hold buffers 8078
   cts: worst setup slack at the slow corner: clk 8.7 ps, pclk 4754.5 ps
   cts: worst hold slack at the fast corner: clk 9.3 ps, pclk 10.5 ps
   grt: port skew at the slow corner on global-route parasitics: 3433 port registers from -42.9 to +49.7 ps about the mean of 532.9 ps
   grt: worst setup slack at the slow corner: clk -36.5 ps, pclk 4760.8 ps
   grt: worst hold slack at the fast corner: clk -19.2 ps, pclk 8.8 ps
   grt: setup TNS -150.3 ps

The tree stage's ninth round left the macros 58 ps ahead of the bank
request registers, under the 60 ps that it asks, so a tenth round put a
third register delay stage behind the port (route-11 reached 69 ps after
its ninth). Every register's clock then came about 8 ps later at FF (mean
288 ps against 280), and the hold buffers rose to 8,078 (route-11: 6,965).
By class (``scripts/maps/hold_buffers.tcl`` on the cts database): scan
inputs 466, collector inputs driven by a macro 2,193, port inputs 1,559,
other 3,860.

Port skew at global route. The tree stage held the port registers to
-35.0/+32.6 ps on its estimate, and the grt database read the same on the
estimate, so the grt stage's repairs moved nothing there. On global-route
parasitics one collector register,
``g_collector[1].u_collector.g_port[1].g_slice[1].value[0]``, stood +49.7
ps from the mean (+29.1 on the estimate). Its clock path runs through the
band tree's second level, where the builder put BUFx12f drivers (route-11:
BUFx24) on nets of 16 to 18 leaf buffers across about 150 um of the band;
their worst leaf inputs read 117 to 160 ps of slew at SS on global-route
parasitics, and the wire to this register's leaf took 51 ps where the
estimate gave 28. That finding made the fix stage's step 0 (commit
42b582a), tried first on route-11's ECO database (-43.9/+41.2 to
-34.8/+34.6 ps in two rounds, 32 swaps, setup unchanged).

Detailed route
--------------

Markers after each of the 13 passes (2 hours 30 minutes)::

   pass      0     1     2    3    4    5   6   7   8   9  10  11  12
   markers 51400 19977 18331 3786 1794 1180 779 610 565 534 410 259 245

None of the 245 lies within 0.2 um of a macro pin edge (route-11: 3 at
the edge of ``g_bank[3].u_bank.u_sram_hi``, route-8: 1). 232 lie in the
channel of the first pair column in the upper row, in a box of about 16 x
16 um at x 54 to 70 um, y 100 to 116 um, where write-data selects
(OAI22x1, 345 of them) and BUFx16f repeaters (210) with 89 hold buffers
covered 58% of the area on the grt database (route-11: 57% in the same
box, where its route stage left one marker; its cluster lay in the third
channel). 11 lay
in the east channel of the upper row, 2 elsewhere; 77 end-of-line
keep-outs, 61 shorts, 55 corner spacings, 21 metal spacings, 20
end-of-line spacings, 10 cut spacings, 1 cut short.

ECO stage
---------

::

   eco: routed: worst setup slack at the slow corner: clk -43.5 ps, pclk 4778.0 ps
   eco: routed: worst hold slack at the fast corner: clk -5.6 ps, pclk 6.7 ps
   eco: 5 cells swapped to another threshold flavour, no cell moved or resized, no connection or wire changed
   eco: after eco: worst setup slack at the slow corner: clk 4.0 ps, pclk 4778.0 ps
   eco: after eco: setup TNS 0.0 ps

Fix stage
---------

::

   fix: port skew at the slow corner on extracted parasitics, before the balance: 3433 port registers from -38.4 to +37.6 ps about the mean of 489.7 ps
   fix: port balance round 0: 6 clock buffers swapped, port registers -34.3 to +35.0 ps, setup 4.0 ps
   fix: port balance round 1: 1 clock buffers swapped, port registers -34.3 to +34.5 ps, setup 4.0 ps
   fix: 72 drivers swapped to SLVT for slew, 4 pins still over 300 ps at the slow corner
   fix: 3 drivers upsized: BUFx3_ASAP7_75t_SL, BUFx3_ASAP7_75t_SL, SDFHx2_ASAP7_75t_SL
   fix: 1 pins still over 300 ps at the slow corner: wire16752/A
   fix: asynchronous inputs from 8.5 to 8.5 ps at the slow corner:
   fix: 190 registers swapped to RVT for hold
   fix: 69 delay cells
   fix: 72 cells to place
   fix: 297 nets to route again
   final: port skew at the slow corner on extracted parasitics: 3433 port registers from -34.4 to +34.5 ps about the mean of 489.7 ps
   final: worst setup slack at the slow corner: clk 4.2 ps, pclk 4778.1 ps
   final: worst hold slack at the fast corner: clk 6.3 ps, pclk 8.7 ps
   final: worst hold slack at the slow corner: clk 18.6 ps
   final: setup TNS 0.0 ps

Step 0 swapped seven clock buffers and held through the stage's routing:
the final stage read -34.4/+34.5 ps (route-11: -43.8/+41.3 ps). The
router stopped twice on a pin without an access point (DRT-1231, the scan
enable pins of ``g_collector[1]...g_slice[5].value[23]`` and
``u_write_path.lr_slot_data_0[396]``) and routed a third time with those
two nets' wires taken off; its twelve passes went from 7,030 markers to
348 and stood between 348 and 372 from the seventh on (1 hour 21
minutes)::

   pass     0    1   2   3   4   5   6   7   8   9  10  11  12
   markers 7030 1073 801 464 408 395 379 372 372 372 351 348 348

343 of the 348 lie in the upper row's first channel, at x 58.1 to 65.2 um,
y 106.8 to 114.3 um, 4 in its east channel and 1 in the band; none at a
pin edge. 111 end-of-line keep-outs, 92 shorts, 64 corner spacings, 33
metal spacings, 23 end-of-line spacings, 23 cut spacings, 2 cut shorts.
The shorts join different nets, so this database is not a candidate for
release.

Upper row's channels, a trial at placement
------------------------------------------

The route stage has now left its cluster in an upper-row channel three
times (route-9: 31 of 35 in the east one; route-11: 31 of 38 in the
third; route-12: 232 of 245 in the first), where global placement has no
density cap (the lower row's channels have one, 40%, since route-5). The
global placement and placement stages were run again outside the flow on
route-12's grid database with the cap over the upper row's channels too,
at 7 threads:

.. list-table::
   :header-rows: 1

   * - placement stage
     - route-12
     - with the upper row capped
   * - cell fill of the upper row's channels (first to fourth)
     - 28.6, 20.3, 24.5, 21.4%
     - 22.0, 18.2, 19.5, 19.2%
   * - cell fill of the lower row's channels
     - 21.2, 20.7, 21.0, 20.5%
     - 19.6, 20.5, 19.3, 19.7%
   * - the box at x 54 to 70, y 100 to 116 um
     - 57.2%
     - 28.5%
   * - worst setup slack at SS
     - +6.1 ps
     - +13.3 ps
   * - cell area
     - 7,691 um2
     - 7,621 um2

Commit a1bed4b makes the cap part of the flow. No run has routed it yet.

Sign-off
--------

The own checks passed (x-after-reset, floorplan, scan-shift, vt-mix,
utilization, pin-sides, gds-layers), and then ``signoff run
signoff/poyang_rf.toml -j 8 --record`` from the Makefile, about 11:50 to
12:45, beside continuous integration on commit 526f89d from 11:37 (held to
cores 8 to 14)::

   FAIL  lvs          6 of 7 items passed, 645 s
   FAIL  clocks       14 of 16 items passed, 2178 s
   FAIL  routing      4 of 39 items passed, 2219 s
   FAIL  drc          3 of 12 items passed, 2976 s
   SIGNOFF FAIL poyang_rf (not signed off): 23 passed; failed: routing, drc, lvs, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other 23 checks passed (slack, corners, electrical, parasitics, power,
ir, grid, gatesim, equiv, rtl, crossings, mutants, bench, coverage,
design, structure, placement, size, macros, exceptions, constrained, sdc,
goals), and the own checks after it (grid-share, bench-figures,
abstract). The four failures:

- routing: the 348 router markers of the fix stage, in rows that the open
  item of route-11 does not match.
- drc: 81 deck markers in 9 rules (corner spacing on M2 and M3, M4 bends,
  spacing on M4, M5, M7, V4 and V6), all at x 59 to 63 um, y 108 to 113
  um, in the box above.
- lvs: 36 shorts, among them VDD and VSS to signal nets and write-data
  nets of ``g_bank[5].u_bank.u_sram_lo`` to each other, the router's
  shorts in the same box.
- clocks: clock-pin slew at TT 77.4 ps against 60 at
  ``u_core_regs.write_backs[13]``, one of 8,958 pins, in both modes. That
  register hangs directly on ``clknet_4_5_0_clk_regs``, a BUFx12f branch
  net of the register tree with 15 loads, whose inputs read up to 119 ps
  of slew at SS on global-route parasitics; step 0 did not touch that
  branch (its one RVT swap was ``clkbuf_leaf_45_clk_band_regs``).

Figures, from the sign-off's report:

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - route-12
   * - setup at SS, TT, FF (func)
     - +10.8, +151.3, +227.5 ps
     - +13.2, +123.1, +183.8 ps
   * - hold at SS, TT, FF
     - +1.4, +14.6, +4.3 ps
     - +19.8, +11.8, +4.9 ps
   * - port skew at SS, TT, FF
     - 39.5, 32.2, 29.0 ps
     - 30.9, 26.9, 24.8 ps
   * - mean ``clk`` arrival at SS
     - 464.9 ps
     - 454.7 ps
   * - clock skew; clock-pin slew at TT
     - 118.8 ps; 47.2 ps
     - 108.6 ps; 77.4 ps
   * - static IR drop, VDD
     - 2.89%
     - 2.86%
   * - power
     - 131.6 mW
     - 131.7 mW
   * - cell area; placed cells
     - 8,717.9 um2; 51,921
     - 8,814.1 um2; 53,040
   * - wire length (M6, M7)
     - 1,185,400 um (186,145, 97,281)
     - 1,198,624 um (186,090, 93,792)
   * - router markers; DRC deck markers judged; LVS shorts
     - 2; 0; 0
     - 348; 81; 36

The port skew at SS fell from 39.5 to 30.9 ps with step 0, and the hold
at SS rose to +19.8 ps (the read paths from the macros were no longer the
worst there). ``runs/signoff.csv`` was written in the clone by
``--record`` and not taken into the repository: it stays route-11's, the
release's record.
