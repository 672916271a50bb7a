Run route-7: channel density caps and far-branch repeaters
==========================================================

``make signoff`` at 8 threads on the scripts of commit ea989f4, in a
build folder of its own, beside run ``route-6``. The content stamps of
synthesis, the floorplan, scan, pins and the grid matched (those
databases are route-4's); global placement and every stage after it ran
again. The RTL is that of run ``route-2``. The changes against
``route-6``:

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - change (commit)
   * - the channel spot (routing, DRC, LVS)
     - the channels of the lower macro row carry the pins of both rows'
       macros; route-5's placement filled 26 to 29% of them, 51% in the
       box of 20 x 20 um at x 140 to 160, y 50 to 70 um where most of the
       router's markers lay, against 17% in the upper row's channels,
       which route clean
     - a partial placement blockage at 40% over each of those channels
       for global placement only, taken off before legalization
       (57845c9)
   * - clock slew and hold under far leaves of the register tree
     - route-6's ``clknet_4_10__leaf_clk_regs`` drives four leaf buffers
       90 um from its BUFx24 (322 to 326 ps of slew at SS on global-route
       parasitics), and route-6's worst hold paths at FF end under them
     - loads of a register-tree net more than 80 um from its driver get a
       BUFx12f repeater at their centre (ea989f4)

Stages to global route
----------------------

::

   global_place: 4 channel density caps, taken off after global placement
   place: 17 scan_out buffers
   place: placed cells 43424 (and 7358 taps), cell area 7718 um2
   place: utilization over the L 48.5% (cells, taps and macros over 67207 um2)
   place: Vt: LVT 11006, RVT 26975, SLVT 5443 (12.5% of cells)
   place: worst setup slack at the slow corner: clk 4.8 ps, pclk 4743.5 ps
   place: big buffers (BUFx12f, BUFx16f): 3058, at most 64 in one box of 4 x 8 um
   tree: 41 spread leaves cut, 47 leaf buffers added
   tree: far branch clknet_4_8_0_clk_regs: 1 loads to clkbuf_4_8_0_clk_regs_far_0 at 243.2 46.3
   tree: far branch clknet_4_10_0_clk_regs: 4 loads to clkbuf_4_10_0_clk_regs_far_0 at 334.0 60.5
   tree: far branch clknet_4_11_0_clk_regs: 2 loads to clkbuf_4_11_0_clk_regs_far_0 at 333.8 111.7
   tree: round 11: macro columns at 180 174 180 193 ps, request registers at 263 to 314 ps, lead 70 ps
   cts: clock pins at the fast corner: min 43 mean 285 max 313 ps over 9134
   cts: hold buffers 9558
   cts: worst setup slack at the slow corner: clk -12.5 ps, pclk 4738.9 ps
   cts: worst hold slack at the fast corner: clk 8.8 ps, pclk 10.7 ps
   cts: worst hold slack at the slow corner: clk 23.5 ps
   grt: far-end slew mend, round 0: 2 buffers
   grt: worst setup slack at the slow corner: clk -56.1 ps, pclk 4744.2 ps
   grt: worst hold slack at the fast corner: clk -11.4 ps, pclk 10.1 ps
   grt: setup TNS -394.5 ps
   grt: hold buffers 9558
   grt: 0 pins over the slew limit

The global route has no overflow, at a total use of 25.11%. Counted on
the databases (cells whose centre lies in the box, taps left out):

.. list-table::
   :header-rows: 1

   * - box
     - route-6, global route
     - route-7, placement
     - route-7, global route
   * - lower row's channel at x 139 to 164 um
     - 2,593 cells, 32%
     - 1,254 cells, 18%
     - 1,579 cells, 21%
   * - lower row's channel at x 231 to 256 um
     - 2,545 cells, 30%
     - 1,199 cells, 17%
     - 1,409 cells, 19%
   * - lower row's channel at x 48 to 73 um
     - 2,533 cells, 31%
     - 1,199 cells, 17%
     - 1,322 cells, 18%
   * - upper row's channel at x 139 to 164 um
     - 1,073 cells, 17%
     - 1,143 cells, 18%
     - 1,159 cells, 18%
   * - box x 140 to 160, y 50 to 70 um
     - 1,321 cells, 53%
     - 561 cells, 25%
     - 691 cells, 28%

The read-data selects (AO22x1, OR4x1) left the channels for the band
under the macros (732 AO22x1 in the channel at x 139 to 164 um in
route-6's placement, 159 in route-7's); the write-data selects (OAI22x1)
stayed near the macros' pins. Setup at the placement stage was +4.8 ps
against route-5's -10.6 ps, and at the clock tree stage -12.5 ps against
route-6's -44.0 ps. On global-route parasitics setup ends at -56.1 ps on
the dispatch slices' ``src_c`` flops (``u_dispatch.g_slice[0].src_c[0]``),
left to the ECO stage; hold at FF ends at -11.4 ps on ``wb_in_data`` scan
inputs (route-6: -86.6 ps under the far leaves), and no pin is over the
slew limit (route-6: four, the far leaves' inputs).

Detailed route
--------------

Markers after each pass, with the elapsed minutes of each pass (1 hour
42 minutes in all; run ``route-6`` routed beside it until its ninth pass):

::

   pass      0     1     2    3   4   5   6   7  8  9 10 11 12
   markers 48053 16854 14776 2319 816 357 173 100 64 59 23 23  1
   minutes  20    20    20   12   5   3   2   1  9  2  3  1  4

Route-6 had 59,444, 27,353, 25,390, 8,347, 5,052, 3,710, 3,327 and 2,806
after its first eight passes, and route-4 358 after seventeen (4 hours
26 minutes for eighteen). The one marker left is a metal spacing on M6
at (101.74, 157.70) um between ``net13817`` and the obstruction that
keeps routing out of the notch, whose edge lies at x = 101.8 um.

ECO and final stages
--------------------

::

   eco: routed: worst setup slack at the slow corner: clk -30.6 ps, pclk 4791.9 ps
   eco: routed: worst hold slack at the fast corner: clk -10.7 ps, pclk 5.9 ps
   eco: routed: worst hold slack at the slow corner: clk 9.3 ps
   eco: 4 cells swapped to another threshold flavour, no cell moved or resized, no connection or wire changed
   eco: after eco: worst setup slack at the slow corner: clk -2.3 ps, pclk 4791.9 ps
   final: worst setup slack at the slow corner: clk -2.3 ps, pclk 4791.9 ps
   final: worst hold slack at the fast corner: clk -10.7 ps, pclk 5.9 ps
   final: worst hold slack at the slow corner: clk 9.3 ps

The project's own checks all passed (x-after-reset, floorplan, scan-shift,
vt-mix, utilization, pin-sides, gds-layers; grid-share and bench-figures
run by hand after the sign-off, as ``make signoff`` stops at a failing
verdict before them). ``route-7-layout.png`` is the routed design
(flow/layout_picture.py on the GDS), ``route-7-place.png`` the placement
stage's picture and ``route-7-congestion.png`` the global route's map.

Sign-off
--------

The sign-off command's own lines for each check that did not pass
(``make signoff``; pending rows of route-4 in force; the bracketed
pending texts cut here):

::

   FAIL  lvs          7 of 8 items passed, 598 s
           fail pending/shorts: nothing fails under the pending row poyang_rf:lvs:shorts: remove the row
   FAIL  electrical   11 of 14 items passed, 1225 s
           fail pending/port_buffers: nothing fails under the pending row poyang_rf:electrical:port_buffers: remove the row
           fail slew/func/SS: 56 pins over; worst _43963_/B1 0.4011 ns (at most 0.32), hold21826/Y 0.3991 ns (at most 0.32)
           fail slew/shift/SS: 56 pins over; worst _43963_/B1 0.4011 ns (at most 0.32), hold21826/Y 0.3991 ns (at most 0.32)
   OPEN  slack        37 of 39 items passed, 1228 s
           fail hold/func/FF: -0.01042 ns (at least 0), g_bank[4].u_bank.g_slice[13].select_lr$_DFF_P_/QN to g_bank[7].u_bank.g_slice[4].select_lr$_DFF_P_/SI; 12 of 22303 endpoints miss, by 0.02769 ns in all
           fail hold/shift/FF: (the same)
   FAIL  routing      5 of 7 items passed, 2107 s
           fail pending/shorts: nothing fails under the pending row poyang_rf:routing:shorts: remove the row
           fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: net13817 and obstruction: ... at 101.769 157.712 um
   FAIL  clocks       16 of 17 items passed, 2455 s
           fail pending/slew/*: nothing fails under the pending row poyang_rf:clocks:slew/*: remove the row
   FAIL  drc          3 of 4 items passed, 2807 s
           fail pending/rule/*: nothing fails under the pending row poyang_rf:drc:rule/*: remove the row
           note: the deck ran on 200 of the die's 1000 windows; --seed draws others
           note: 151620 markers lie in 15 rules that stock blocks break too, and are not judged
   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 8970.7, recorded as 8751.1 (within 175)
           fail wire_length_um: 1.1831e+06, recorded as 1.1433e+06 (within 2.29e+04)
   SIGNOFF FAIL poyang_rf (not signed off): 22 passed; failed: routing, drc, lvs, clocks, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Passed with figures: setup +5.8 ps at SS (``lr_valid`` to
``u_write_path.lr_write_ptr``), +110.7 at TT, +160.7 at FF; hold +6.0 ps at
SS and +0.8 ps at TT; port skew 49.7 ps at SS (limit 50); clock-pin slew
31.0 ps at TT; static IR drop 2.88% (VDD) and 2.79% (VSS); power 131.5 mW
at TT; 54,451 placed cells, 8,970.7 um2 of cell area, 1,183,146 um of wire.

The worst hold path at FF is a scan-chain link with no buffer between
two register-tree leaves: launched through ``clkbuf_leaf_140_clk_regs``
(clock at 260.8 ps) and captured through the repeater ``wire17723`` and
``clkbuf_leaf_152_clk_regs`` (342.7 ps). The slew pins at SS are outputs
of hold-delay cells (HB4xp67) and the pins they drive, scan outputs into
the next flop's scan input, and long-wire repeaters' inputs; the worst
is ``_43963_/B1`` at 401 ps. Of the stale rows, ``signoff/pending`` lost
five (routing shorts, DRC, LVS, clock slew, port buffers) and got this
run's figures in the other three (commit 30ac13e).

With the open items renewed (commit 30ac13e), ``signoff run
signoff/poyang_rf.toml -j 8 --record --out build/signoff/record`` on the
same build wrote ``runs/signoff.csv`` and ended:

::

   OPEN  electrical   11 of 13 items passed, 587 s
   OPEN  slack        37 of 39 items passed, 593 s
   OPEN  routing      5 of 6 items passed, 2036 s
   SIGNOFF OPEN poyang_rf (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO trial on the routed database (t15)
--------------------------------------

On a copy of this run's ECO database and its extracted parasitics (4
threads), a script from ``flow/eco_hold.tcl`` without its clock-slew
part: design repair with a 10 ps slew margin (84 slew misses on the
flow's extraction; 46 buffers in 52 nets, 43 cells resized), hold repair
with a 5 ps margin (37 endpoints, 38 buffers), only new and resized cells
legalized, the wires of every changed net and of ``net13817`` (the last
marker) taken off, 249 nets in all. The detailed router stopped in its
first pass with DRT-1231 on ``g_collector[1]...g_slice[13].value[9]/SE``,
a pin of ``scan_en_tree_0_922_out``, which the ECO had not touched; with
that net's wires taken off as well, it stopped again on
``u_write_path.g_slice[11].wb_value[4]/D``. The trial ended there, with no
result on timing; it is not in the flow. (The trial scripts
``flow/eco_hold.tcl`` and ``flow/eco_fix.tcl`` were removed at commit
58681a2, when the fix stage, ``flow/fix.tcl`` and ``flow/fix_route.tcl``,
took their place; commit fd603ef still holds them.)

A third try, with a loop that takes off the wires of the net on each pin
that the router reports with DRT-1231 and routes again (one more net,
``u_write_path.wb_in_data[356]``), went through (``flow/eco_fix.tcl``,
not in the flow; 6 threads, 25 minutes of detailed route). On the flow's
own extraction of the result: setup -2.0 ps at SS (before: -2.3), hold
+5.1 ps at FF (before: -10.7) and +11.5 ps at SS (before: +9.3). The
router, though, left 2,414 markers (5,403 after the first pass, 2,414
after the fifth and after each later pass to the thirteenth): 1,085
shorts, 676 end-of-line keep-outs, 202 corner spacings, 178 metal
spacings and others, the first of them at x 64 to 67 um and x 136 um,
low in the die. The database before the ECO had 1. Counted from the
router's report: 1,817 of the 2,414 lie in the datapath band (y under 40
um) at x 40 to 340 um, mostly on M3 to M5; the nets named most often are
VDD (97) and VSS (69), nets of the new buffers (``net27447``, 55) and
macro read-data nets such as ``g_bank[6].u_bank.u_sram_hi.rdata[152]``
(51); whether the ECO changed those read-data nets was not checked. So the ECO mends the
timing but breaks the routing; why the router stopped improving after its
fifth pass was not traced, and the sign-off command was not run on the
result.
