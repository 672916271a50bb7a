Run route-11: the closing run
=============================

``make signoff`` at the pinned thread counts (14 from the floorplan through
global placement, 8 after) in a fresh clone of commit b94e9bf with an empty
``build/`` folder, started at 23:35. It carries, against route-9, the macro
spine without a repeater after the last channel column (fewer register
delay stages, implementation plan: Clock tree), the ECO, fix and final
sessions reading the SDC after their parasitics (implementation plan:
Margins), the final stage's L-shaped DEF die area, and the Makefile's
sign-off recipe that runs the own checks after the sign-off in any case.

Make was stopped twice at the start of the fix stage, and no stage had run
under the old scripts either time:

- 02:24, five minutes into the fix stage: the ECO stage's database read
  the four reset-synchronizer recovery paths at -3.4 ps on the flow's
  extraction, and the fix stage's setup guard (keep the worst setup slack
  over the margin or where it was) would then have let its hold repairs
  take any path down to -3.4 ps. The clone was brought forward to commit
  265e462, whose fix stage first mends those endpoints (Asynchronous
  inputs, below), and make went on at 02:29.
- 02:29, 20 seconds later: make had been started with
  ``SIGNOFF_FLAGS="--release --record"``, which the sign-off refuses
  together; it was started again with ``SIGNOFF_FLAGS=--record`` at 02:30,
  so that the run renews ``runs/signoff.csv``.

Stages to global route
----------------------

Through the tree stage every figure equals route-10's (and, before the
tree, route-9's)::

   place: placed cells 43396 (and 7358 taps), cell area 7718 um2
   place: Vt: LVT 10981, RVT 27022, SLVT 5393 (12.4% of cells)
   place: worst setup slack at the slow corner: clk 0.1 ps, pclk 4761.7 ps
   tree: round 9: macro columns at 170 165 168 182 ps, request registers at 251 to 301 ps, lead 69 ps
   tree: port skew ... balance round 3: 3433 port registers from -35.0 to +32.2 ps about the mean of 499.9 ps
   tree: 67 port skew buffers, 34 clock buffers swapped to SLVT
   cts: clock pins at the fast corner: min 44 mean 280 max 305 ps over 9134
   cts: bank request registers at the fast corner: min 251 mean 273 max 301 ps over 328
   cts: macro clock pins at the fast corner: min 162 mean 170 max 182 ps over 16
   cts: hold buffers 6965
   cts: worst setup slack at the slow corner: clk 1.2 ps, pclk 4756.9 ps
   cts: worst hold slack at the fast corner: clk 9.3 ps, pclk 10.4 ps
   grt: port skew at the slow corner on global-route parasitics: 3433 port registers from -29.4 to +28.7 ps about the mean of 515.1 ps
   grt: worst setup slack at the slow corner: clk -31.2 ps, pclk 4762.3 ps
   grt: worst hold slack at the fast corner: clk -9.6 ps, pclk 9.9 ps
   grt: setup TNS -190.4 ps

Route-9 had, at the same stages, a mean register clock arrival of 293 ps
at FF and 524.4 ps at SS on the tree's estimate, 7,380 hold buffers, and
-41.3/+31.6 ps of port skew and -36.5 ps of setup at global route.

Hold buffers
------------

By the class of path they sit on (``scripts/maps/hold_buffers.tcl`` on each
run's cts database):

.. list-table::
   :header-rows: 1

   * - class
     - route-8
     - route-9
     - route-11
   * - scan inputs
     - 4,480
     - 407
     - 406
   * - collector inputs driven by a macro
     - 1,784
     - 2,022
     - 1,878
   * - port inputs
     - 1,191
     - 1,683
     - 1,654
   * - other
     - 2,103
     - 3,268
     - 3,027
   * - all
     - 9,558
     - 7,380
     - 6,965

With one register delay stage fewer, every register's clock comes about
13 ps earlier at FF while the macros lead the bank request registers by
69 ps (71 in route-9), so the count fell by 415 in the macro, port and
other classes alike.

Detailed route
--------------

Markers after each of the 13 passes (1 hour 23 minutes)::

   pass      0     1     2    3   4   5   6  7  8  9 10 11 12
   markers 48651 16608 14807 2460 708 389 158 84 74 63 45 43 38

With the last column's spine repeater gone from the east channel of the
upper row, where route-9 left 31 of its 35 markers, 31 of the 38 markers
gathered instead in the channel of the third pair column in the upper row
(x 242.6 to 245.5 um, y 108.6 to 111.2 um), 3 stayed in the east channel
near route-9's spot and 4 lay elsewhere; 14 corner spacings, 9 end-of-line keep-outs, 8 shorts, 4 metal
spacings, 2 cut spacings, 1 end-of-line spacing.

ECO stage
---------

::

   eco: routed: worst setup slack at the slow corner: clk -32.0 ps, pclk 4765.9 ps
   eco: routed: worst hold slack at the fast corner: clk -2.5 ps, pclk 8.1 ps
   eco: 6 cells swapped to another threshold flavour, no cell moved or resized, no connection or wire changed
   eco: after eco: worst setup slack at the slow corner: clk 0.4 ps, pclk 4765.9 ps
   eco: after eco: setup TNS -13.2 ps

The TNS left is the four reset-synchronizer recovery paths, at -3.4 ps
each on the flow's extraction: the reference register's late clock
arrival at SS was 501.8 ps, and the input buffers had become BUFx3 (20.9 ps
against route-9's BUFx6f at 16.4 ps).

Fix stage
---------

::

   fix: 63 drivers swapped to SLVT for slew, 5 pins still over 300 ps at the slow corner
   fix: 3 drivers upsized: OR4x2_ASAP7_75t_SL, SDFHx2_ASAP7_75t_SL, OR4x2_ASAP7_75t_SL
   fix: asynchronous inputs from -3.4 to 2.4 ps at the slow corner: u_core_reset.stage1 RVT, input13938 BUFx6f_ASAP7_75t_SL, u_core_reset.stage2 RVT, u_apb_reset.stage2 RVT, input13937 BUFx6f_ASAP7_75t_SL, u_apb_reset.stage1 RVT
   fix: 218 registers swapped to RVT for hold
   fix: 19 delay cells
   fix: 24 cells to place
   fix: 80 nets to route again
   final: DEF die area is the L: ( 0 0 ) ( 394800 0 ) ( 394800 147000 ) ( 101800 147000 ) ( 101800 246700 ) ( 0 246700 )
   final: port skew at the slow corner on extracted parasitics: 3433 port registers from -43.8 to +41.3 ps about the mean of 499.9 ps
   final: worst setup slack at the slow corner: clk 0.1 ps, pclk 4765.9 ps
   final: worst hold slack at the fast corner: clk 6.3 ps, pclk 8.2 ps
   final: worst hold slack at the slow corner: clk 0.8 ps
   final: setup TNS 0.0 ps

The fix stage found 237 endpoints under its 7 ps hold margin (route-9: 139
with the SDC read before the parasitics), the worst collector inputs from
the macros at -14.4 ps. Its router stopped once on a pin without an access
point (DRT-1231, ``g_collector[0]...value[20]/SE``, net
``scan_en_tree_0_695_out``) and routed again with that net's wires taken
off; its twelve passes went from 27,082 markers to 2,
both M2 spacings between the obstruction of ``g_bank[3].u_bank.u_sram_hi``
and its read-data nets ``rdata[205]`` and ``rdata[215]`` at x = 347.14 um,
on that macro's pin edge in the east channel of the lower row.

The flow's final session reads hold at SS down to +0.8 ps on a read path
from ``g_bank[3].u_bank.u_sram_lo`` into
``g_collector[0].u_collector.g_port[2].g_slice[2].value[4]``, a register
the fix stage had swapped to RVT to lift it from +3.1 ps over the 7 ps
margin; after the fix stage's routing the margin was gone. The worst setup
slack is +0.1 ps, into ``u_dispatch.g_slice[0].src_c[3]``, and the reset
recovery +2.6 ps (``presetn``) and +7.7 ps (``rst_n``) on the flow's
extraction.

Sign-off
--------

``signoff run signoff/poyang_rf.toml -j 8 --record`` from the Makefile,
03:43 to 04:33, after the own checks (all passed: x-after-reset,
floorplan, scan-shift, vt-mix, utilization, pin-sides, gds-layers) and
the views::

   PASS x-after-reset
   PASS floorplan
   PASS scan-shift
   PASS vt-mix
   PASS utilization
   PASS pin-sides
   PASS gds-layers
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (not applicable in a clone: no locked limits to compare)
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 77 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  grid         7 of 7 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  bench        15 of 15 items passed, 251 s
   PASS  crossings    7 of 7 items passed, 330 s
   PASS  lvs          7 of 7 items passed, 492 s
   PASS  coverage     3 of 3 items passed, 679 s
   PASS  macros       7 of 7 items passed, 679 s
   PASS  power        4 of 4 items passed, 791 s
   PASS  electrical   13 of 13 items passed, 807 s
   PASS  parasitics   3 of 3 items passed, 808 s
   PASS  slack        39 of 39 items passed, 810 s
   PASS  corners      11 of 11 items passed, 810 s
   PASS  rtl          6 of 6 items passed, 901 s
   PASS  ir           2 of 2 items passed, 1421 s
   PASS  gatesim      22 of 22 items passed, 1555 s
   OPEN  routing      5 of 6 items passed, 1991 s
   PASS  exceptions   3 of 3 items passed, 2274 s
   PASS  clocks       16 of 16 items passed, 2275 s
   PASS  constrained  19 of 19 items passed, 2276 s
   PASS  sdc          23 of 23 items passed, 2279 s
   PASS  mutants      2 of 2 items passed, 2385 s
   PASS  drc          3 of 3 items passed, 2842 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   PASS grid-share
   PASS bench-figures
   PASS abstract
   SIGNOFF OPEN poyang_rf (not signed off): 26 passed; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks after it passed too: grid-share, bench-figures, abstract.
The one open item is the two router markers of the fix stage (see above).
Figures, all from the sign-off's report:

.. list-table::
   :header-rows: 1

   * - figure
     - route-9
     - route-11
   * - setup at SS (func)
     - -19.5 ps
     - +10.8 ps, ``lr_valid`` into ``u_write_path.lr_slot_data_0[214]``
   * - recovery at SS
     - -15.6 ps
     - +6.2 ps (``presetn``), +11.2 ps (``rst_n``)
   * - setup at TT, FF
     - +98.0, +161.7 ps
     - +112.2, +171.8 ps (recovery), +151.3, +227.5 ps (setup)
   * - hold at SS, TT, FF
     - +9.4, +14.6, +3.6 ps
     - +1.4, +14.6, +4.3 ps
   * - port skew at SS, TT, FF
     - 33.9, 27.5, 24.3 ps
     - 39.5, 32.2, 29.0 ps
   * - mean ``clk`` arrival at SS, TT, FF
     - 482.1, 376.3, 316.5 ps
     - 464.9, 364.6, 307.6 ps
   * - clock skew; clock-pin slew at TT
     - 109.0 ps; 49.0 ps
     - 118.8 ps; 47.2 ps
   * - max slew at SS
     - 316.0 ps
     - 310.1 ps
   * - static IR drop, VDD and VSS
     - 2.89%, 2.80%
     - 2.89%, 2.80%
   * - power
     - 131.8 mW
     - 131.6 mW
   * - cell area; placed cells
     - 8,770.1 um2; 52,446
     - 8,717.9 um2; 51,921
   * - wire length (M6, M7)
     - 1,194,520 um (187,549, 94,079)
     - 1,185,400 um (186,145, 97,281)
   * - router markers; DRC deck markers judged
     - 1; 0
     - 2; 0

``runs/signoff.csv`` now holds route-11's figures as the sign-off wrote
them. The mean clock arrival at SS fell by 17.2 ps with the register delay
stage taken out, less than the 24.5 ps on the tree stage's estimate. The
port skew grew by 5.6 ps at SS: the final stage read its widest register,
``u_write_path.lr_slot_data_0[222]``, 43.8 ps early on the flow's
extraction where the tree stage had left every port register within
35.0 ps; the cause was not traced in this run.

The hand-off views (``build/views``): Liberty at SS, TT and FF (clk
insertion 435, 347 and 297 ps), the SDC of both modes, the LEF abstract,
the netlist, the SPEF and the GDS with the L as its boundary.
