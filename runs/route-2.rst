Run route-2: first clean pass to GDS and a whole sign-off verdict
===============================================================

``make signoff`` in a fresh clone with an empty ``build/``, at 8 threads.
The stages up to detailed route ran from the scripts of commit 2bdd0ee and
are the first layout of the current RTL (the crossbar select register
copied for each lane slice, commit 9428ef7). The final stage then stopped
(see below); the fixes were committed, pulled into the same clone, and
``make signoff`` was run again there. Its content stamps showed every stage
up to detailed route unchanged, so only the ECO stage (new), the final
stage, the GDS, the own checks and the sign-off command ran again. The
scripts of that second part are those of commit bdd5582. Nothing in the
build was made or changed by hand.

Stages
------

::

   synth: 37812 cells, chip area 29895.8 um2
   floorplan: core over the L 67207 um2, cells 5617 um2, macros 24898 um2, taps 215 um2
   floorplan: utilization over the L before scan 45.4% (45.7% with taps)
   scan: 8950 flops swapped to scan flops, 8 kept out of the chains
   scan: chains 0 to 15 on clk, 554 or 555 flops each; chain 16 on pclk, 83 flops
   place: placed cells 40919 (and 7358 taps), cell area 7236 um2
   place: utilization over the L 47.8% (cells, taps and macros over 67207 um2)
   place: Vt: LVT 10634, RVT 24593, SLVT 5692 (13.9% of cells)
   place: worst setup slack at the slow corner: clk 6.5 ps, pclk 4793.3 ps
   tree: round 9: macro columns at 179 174 177 193 ps, request registers at 266 to 315 ps, lead 74 ps
   cts: clock pins at the fast corner: min 46 mean 278 max 329 ps over 9134
   cts: hold buffers 14202
   cts: worst setup slack at the slow corner: clk -10.6 ps, pclk 4791.2 ps
   cts: worst hold slack at the fast corner: clk -5.9 ps, pclk 10.2 ps
   grt: worst setup slack at the slow corner: clk -26.6 ps, pclk 4791.4 ps
   grt: worst hold slack at the fast corner: clk -44.2 ps, pclk 9.7 ps
   grt: setup TNS -135.1 ps

Times: synthesis 2 minutes, floorplan to grid 2 minutes, global placement
21, detailed placement 3, tree 6, clock tree and hold repair 7, global route
19, detailed route 5 hours 25 minutes.

Global route and congestion
---------------------------

No overflow. The router's per-layer use (resources net of blockages):

::

   Layer  Resource  Demand   Usage (%)  Overflow
   M2     1153764   303268   26.29%     0
   M3     1479457   470076   31.77%     0
   M4     1272554   339014   26.64%     0
   M5     1460794   329498   22.56%     0
   M6     1272995   313760   24.65%     0
   M7     1438320   142519    9.91%     0
   Total  8077884  1898135   23.50%     0

``make congestion`` (scripts/maps) reads the global route's gcell grid and
sums capacity and usage over tiles of 10 x 10 gcells (5.7 um). Its usage
counts blockages, so the notch, the macros' lower layers and the grid's
straps read as used, and its layer figures are higher than the router's
table above:

::

   congestion: M2 usage 80.6% of capacity
   congestion: M3 usage 78.5% of capacity
   congestion: M4 usage 73.8% of capacity
   congestion: M5 usage 67.9% of capacity
   congestion: M6 usage 63.9% of capacity
   congestion: M7 usage 51.4% of capacity
   congestion: 3080 tiles, highest tile 100.0%

``route-2-congestion.png`` shows each tile's mean use over M2 to M7 in
five bands: under 50% (pale), 50 to 70% (green), 70 to 85% (yellow), 85 to
100% (orange) and over 100% (red). No tile is red. The notch (upper right)
is orange because it is blocked; the macro rows are yellow; the orange
columns in the two halves are the macro channels, where the pins of two
macros and their read and write data meet.

Detailed route
--------------

Markers after each of the 21 passes (0 to 20; ``-droute_end_iter 20``):

::

   48919 19324 17595 3654 1518 1134 986 839 730 525 355
   280 261 222 195 180 117 792 479 412 351

The first two passes took 17 minutes each at about 7.4 cores; from pass
12 on each took 11 to 64 minutes on little more than one core, and the
last three 1 hour 4 minutes, 50 and 42 minutes. The count was lowest (117)
after pass 16; pass 17 reopened the spot with other settings and ended
higher. The last pass:

::

   [INFO DRT-0199]   Number of violations = 351.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing      11      5      0     78      0     44      0     18      0      2      0      1
   CutSpcTbl            0      0      0      0      9      0      1      0      2      0      3      0
   EOL                  0      6      0      7      0      4      0      2      0      1      0      2
   Metal Spacing        0      9      0     10      0      2      0      2      0      1      0      2
   Short                0     17      2      8      0      4      0      1      0      1      0      0
   eolKeepOut           0     33      0     21      0     21      0     12      0      3      0      6

347 of the 351 markers lie in one spot of 18 x 12 um (x 140 to 158, y 54
to 66 um), in the channel between the lo macros of banks 2 and 3. 758
cells stand there: 348 OAI22x1 (write-data muxes at the macro pins), 176
BUFx2, 97 BUFx16f and 24 BUFx12f, the big buffers on the long write-data
nets. The same band of the neighbouring channels holds as many cells (855
and 840 in 24 x 12 um, of the same kinds) and routed clean, so the count
alone does not explain the spot; its cause has not been found yet. 17 of
the markers involve VDD or VSS, and 68 a net on a macro pin.

ECO
---

A first form of the ECO stage sized cells, added hold buffers and routed
the changed nets again. Its repair was good (setup -40.8 to -1.2 ps, hold
-36.6 to +5.0 ps, 1,302 cells touched, 2,597 nets unrouted), but its
detailed route went back over the whole design: 2,992,027 markers at 60%
of its first pass, after 17 minutes. It was stopped. The stage now swaps
thresholds only, which needs no routing, and checks that nothing else
changed:

::

   eco: routed: worst setup slack at the slow corner: clk -40.8 ps, pclk 4811.4 ps
   eco: routed: worst hold slack at the fast corner: clk -36.6 ps, pclk 7.1 ps
   eco: routed: setup TNS -76.7 ps
   eco: 2 threshold swaps found
   eco: 2 cells swapped to another threshold flavour, no cell moved or resized, no connection or wire changed
   eco: after eco: worst setup slack at the slow corner: clk 4.6 ps, pclk 4811.4 ps
   eco: after eco: worst hold slack at the fast corner: clk -36.6 ps, pclk 7.1 ps
   eco: after eco: setup TNS -2.4 ps

These are OpenROAD's figures on its own extraction. The remaining TNS is
OpenROAD's recovery check of a reset synchronizer flop
(u_apb_reset.stage2, -1.2 ps); the sign-off run below reads setup +7.3 ps
at SS. Hold is not repaired here.

Final stage and GDS
-------------------

The final stage placed 133,783 fillers and decaps of all three
threshold flavours, wrote the database, the DEF for the stream (without the
notch's placement blockage), the netlists and the SPEF. The GDS streamed
with no lost via and 38 layers.

The project's own checks, all on the final database and GDS:

::

   floorplan check: 9 passed, 0 failed
   scan_shift: PASS 17 chains, 8950 flops, lengths 83 to 555, every bit out equal to the bit in after its chain's inversions (92 s)
   vt_mix: PASS SLVT 10.1% of 57445 standard cells (at most 28%)
   utilization: PASS floorplan 46.4% over the L without taps (45 to 47% wanted), final 50.4% with taps
   pin_sides: PASS 0 of 2835 signal ports off their side or layer
   gds_layers: PASS no shape above M7 on the 38 layers of the GDS; technology LEF, lyt, lyp, setRC and tracks are the kit's less 53 listed entries, 190 other platform files equal the kit's, the stream technology is the platform's
   X_AFTER_RESET PASS
   grid_share: PASS M6 24.0% and M7 12.7% of the core, M6 24.0% and M7 12.6% of the macro field
   bench_figures: PASS dispatch 92%, load return 93%, latency 5 cycles; signoff's goals check: pass

The first stream of this database carried the notch's placement blockage
on 26/0, a layer the kit does not name, and the GDS layer check failed on
it; the final stage was changed and run again (commit 313a9f7).

Sign-off
--------

``signoff run signoff/poyang_rf.toml -j 8``, both modes, SS, TT and FF,
about 52 minutes:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  grid         7 of 7 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 229 s
   OPEN  lvs          6 of 7 items passed, 531 s
   PASS  parasitics   3 of 3 items passed, 664 s
   OPEN  electrical   6 of 13 items passed, 665 s
   PASS  bench        15 of 15 items passed, 666 s
   OPEN  slack        33 of 39 items passed, 670 s
   PASS  corners      11 of 11 items passed, 671 s
   PASS  crossings    7 of 7 items passed, 688 s
   PASS  coverage     3 of 3 items passed, 852 s
   PASS  macros       7 of 7 items passed, 916 s
   PASS  rtl          6 of 6 items passed, 966 s
   PASS  power        4 of 4 items passed, 971 s
   PASS  gatesim      22 of 22 items passed, 1512 s
   OPEN  ir           1 of 2 items passed, 1671 s
   PASS  exceptions   3 of 3 items passed, 2235 s
   OPEN  clocks       13 of 16 items passed, 2236 s
   PASS  constrained  19 of 19 items passed, 2236 s
   PASS  sdc          23 of 23 items passed, 2242 s
   OPEN  routing      4 of 40 items passed, 2355 s
   PASS  mutants      2 of 2 items passed, 2555 s
   OPEN  drc          3 of 12 items passed, 3086 s
   PASS  goals        3 of 3 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN poyang_rf (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

N/A: frozen (nothing frozen), antenna (the kit has no antenna rules),
rebuilt (no rebuilt view), levels (one level), faults (none listed).

The tool's own lines for each class that is open, one or two each:

::

   fail shorts: 20 shorts: _12599_ to net13751 to net14539, _12601_ to net13759, _08488_ to net13823, _11073_ to net13825, _11138_ to net14550 and 15 more
   fail slew/func/SS: 745 pins over; worst _32121_/A1 0.5829 ns (at most 0.32), _32782_/A1 0.5824 ns (at most 0.32)
   fail port_buffers: 62 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 57 more
   fail hold/func/SS: -0.032134 ns (at least 0), scan_in[10] to u_xbar.g_slice[3].select[19]$_DFF_P_/SI; 312 of 22303 endpoints miss, by 1.331 ns in all
   fail hold/func/FF: -0.030665 ns (at least 0), wb_data[179] to u_write_path.wb_in_data[179]$_DFF_P_/D; 346 of 22303 endpoints miss, by 2.889 ns in all
   fail drop/VSS: 3.6953 % (at most 3), 25.9 mV at hold24728 (251.775, 3.24)
   fail port_skew/func/SS/clk: 0.092607 ns (at most 0.05), u_write_path.wb_in_data[175]$_DFF_P_/CLK at 0.5672, mean 0.4745; 187 of 3436 port registers over
   fail rules/Corner_Spacing/M3: 78 in build/signoff/poyang_rf/routing/violations.txt: VSS and _11232_ at 149.933 62.616 um, VSS and _11232_ at 155.332 60.996 um, VSS and _12596_ at 147.233 58.836 um and 75 more
   fail rule/M3.S.6: 55 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (152.38, 60.88) in poyang_rf, (152.13, 60.65) in poyang_rf, (151.19, 60.81) in poyang_rf and 52 more; stock blocks have none

Figures of the run (report.json): setup slack +7.3 ps at SS, +105.7 at TT,
+159.9 at FF (func); hold -32.1 ps at SS, -28.3 at TT, -30.7 at FF; clock
skew 135.2 ps, port skew 92.6 ps, clock slew 33.7 ps; static IR drop
3.70% (VSS); power 131.7 mW (macros 95.0 mW, leakage 2.2 mW); 57,445
placed cells, 8,750 um2 of cells; 1,114,170 um of wire and 839,098 vias;
coverage 100% of lines and branches, mutants 100% (control 95%). The
deck's DRC ran on 200 of the die's 1,000 windows (its note); 153,559
markers in 18 rules that stock blocks break too are not judged.

A second whole run on the same build, ``signoff run
signoff/poyang_rf.toml -j 8 --record``, wrote runs/signoff.csv (16
figures, committed as the command wrote it) and gave the same results
check for check, but ended SIGNOFF FAIL on one line, ``fail pending/*:
nothing fails under the pending row poyang_rf:record: remove the row``,
since a recording run has nothing to compare. The row was then removed
(commit b27c3b9), and a third whole run on the same build, ``signoff run
signoff/poyang_rf.toml -j 6``, ended:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN poyang_rf (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every open item stands in signoff/pending with its figure and cause. All
but IR, port buffers and the record come from three places: the channel
spot (routing, DRC, LVS), the OAI22x1 write-data mux selects (slew)
and the late clock leaf of u_write_path.wb_in_data (hold and port skew).

For the next run
----------------

- The channel spot: find why the router fails there and not in the
  other channels (pin access at the macro edge, the grid's stacks, the
  big write-data buffers), before any change to the placement.
- The late leaf: rebalance the register tree around
  clkbuf_leaf_194_clk_regs, then repair hold at the routed corners.
- Select nets of the write-data muxes: design repair (slew) on global-route
  parasitics.
- VSS bumps: a row near the bottom edge, as VDD has at y = 20 um.
- Detailed route: ``-droute_end_iter 16`` would have ended after pass 16
  with 117 markers and 2 hours 40 minutes sooner.

What was not checked
--------------------

- The hand-off views: ``make views`` ran once after the sign-off run, on
  the same final database (about 5 minutes), and wrote both timing
  models, the LEF abstract and the SDC (``views: timing model
  poyang_rf_slow.lib``, ``... poyang_rf_fast.lib``, ``LEF abstract
  poyang_rf.lef, SDC poyang_rf_func.sdc``). The clock-to-output arc of
  ``dsp_valid`` reads 649 ps in the slow model and 417 ps in the fast one,
  so each corner kept its own delays. No other check of the views was
  made, and they are not used by any sign-off check.
- The IR figure is the sign-off command's static analysis with 28 VDD
  and 28 VSS bumps as ideal sources; no dynamic analysis was run.
