Run route-4: band clock tree, padded repair buffers
==================================================

``make signoff`` at 8 threads on the scripts of commit 7fe9a97, in the
build folder of run ``route-3``. The content stamps of synthesis, the
floorplan, scan, pins, the grid and global placement matched (their
inputs had not changed since route-3), so those databases are route-3's;
every stage from placement on ran again. The RTL is that of run
``route-2``. The changes against ``route-3``:

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - change
   * - the channel spot (routing, DRC, LVS)
     - design repair's long-wire repeaters and slew buffers (BUFx16f,
       BUFx12f) on the parallel write-data nets stacked up to 109 in a
       box of 4 x 8 um (``route-3.rst``)
     - eight sites of placement padding on each side of these masters in
       every stage that legalizes (``flow/padding.tcl``)
   * - port skew and the hold misses on ``u_write_path.wb_in_data``
     - the datapath band's registers hung on clock leaves fed through 92
       ps of wire from a node of the tree at y = 114 um
     - a clock tree of its own for the band below the lower macro row
       (stages ``clock_main`` and ``tree``)

Stages to global route
----------------------

::

   place: placed cells 43067 (and 7358 taps), cell area 7638 um2
   place: utilization over the L 48.4% (cells, taps and macros over 67207 um2)
   place: Vt: LVT 10800, RVT 26723, SLVT 5544 (12.9% of cells)
   place: worst setup slack at the slow corner: clk 3.6 ps, pclk 4793.3 ps
   place: big buffers (BUFx12f, BUFx16f): 2846, at most 65 in one box of 4 x 8 um
   clock_main: 930 sinks below y = 33.984 um moved to the band's tree
   tree: band tree over 161 nets
   tree: round 11: macro columns at 179 174 179 193 ps, request registers at 259 to 305 ps, lead 67 ps
   cts: clock pins at the fast corner: min 46 mean 283 max 308 ps over 9134
   cts: hold buffers 11550
   cts: worst setup slack at the slow corner: clk -18.8 ps, pclk 4791.2 ps
   cts: worst hold slack at the fast corner: clk 5.2 ps, pclk 10.2 ps
   grt: worst setup slack at the slow corner: clk -61.8 ps, pclk 4791.4 ps
   grt: worst hold slack at the fast corner: clk -21.5 ps, pclk 10.5 ps
   grt: setup TNS -640.5 ps

Against route-3 at the same stages: the densest stack of big buffers fell
from 109 to 65 (the four densest boxes at global route now hold 58 to 65),
the hold buffers from 13,976 to 11,550, and the worst hold slack on
global-route parasitics from -40.2 to -21.5 ps. The global route has no
overflow, at a total use of 24.11%.

Setup on global-route parasitics fell from -17.7 to -61.8 ps. The worst
path ends at the enable of a write-path clock gate
(``u_write_path.g_slice[11].u_gate_lr.u_icg``), from
``u_write_path.wb_req_valid``: in this run the timing repair of the clock
tree stage left the gates of slices 0 to 15 hanging directly on the three
BUFx16f repeaters of the grant net, so two of them each drive a wire over
about 110 um (108.9 and 119.0 ps, against 60.3 and 77.2 ps in route-3,
where a BUFx6f near each group of gates drove them). The clock gate's own
clock arrives 154 ps before the launching register's at SS, as clock gates
do. It is left to the ECO stage's threshold swaps.

Port registers about their mean, read on each run's global-route
database with its own parasitics (3,415 registers, from the iss, lr and
wb inputs and the iss, lr and dsp outputs; the probe of ``route-3.rst``):

.. list-table::
   :header-rows: 1

   * - corner
     - route-3
     - route-4
   * - SS
     - -52.1 to +88.8 ps
     - -52.3 to +36.5 ps
   * - FF
     - -36.4 to +82.6 ps
     - -35.1 to +22.8 ps

The late side is gone: the band's registers no longer trail. The band now
leads instead: its leaves ``clkbuf_leaf_38`` and ``_39_clk_band_regs``
arrive 51 ps before the mean at SS, just over the 50 ps bound, and the
latest main leaves (the dispatch slices) 32 to 36 ps after it.

At global route, 19 pins are over the 320 ps slew limit at SS (route-3:
10), up to 554 ps; every one is the input of a long-wire repeater 80 to
160 um from its driver, mostly a BUFx2. No input port drives logic
without a buffer.

Ideas judged and dropped
------------------------

- Hold by threshold swaps in the ECO stage (a cell with a hold miss
  through it, and setup room, swapped to its RVT twin, so no wire
  changes). On a copy of this run's clock-tree database it raised the
  worst hold slack at SS from 9.4 to 15.0 ps but lowered it at FF from
  5.2 to -8.1 ps. On the worst FF path the swaps made the cells faster at
  FF: a BUFx2 from SLVT to RVT went from 21.5 to 18.4 ps and an OR4x1
  from LVT to RVT from 17.0 to 13.5 ps, and the input port's own delay
  fell from 16.7 to 0.3 ps. The libraries' FF views were not studied
  further. Swapping registers as well made hold worse at both corners
  (their RVT twins need more hold time).
- A delay stage ahead of the band's root, to move the band's early leaves
  later. At the clock tree stage's estimate the band holds 2,054 of the
  3,415 port registers and they arrive 17 ps after the others on average
  (447 against 430 ps at SS), and the whole set spans -36 to +28 ps about
  its mean, so the early band leaves of the global route (-51 ps) do not
  show there: the band's own spread grows from the estimate to the global
  route. A first form that added BUFx12f stages while the earliest port
  register lay in the band added one stage and left the global route's
  earliest at -50.1 ps (copy of this run's databases, clock tree, CTS and
  global route run again). Dropped; the band tree's own balance is the
  open cause.

Kept for the next run
---------------------

Committed after this run's global route, so not in it; each was run on
copies of this run's databases through the global route:

- A far-end slew mend in the global-route stage (``flow/slew_mend.tcl``):
  each input over the slew limit on global-route parasitics gets a BUFx4f
  of its own halfway along the wire from its driver, and the stage
  legalizes and routes the changed nets again. 14 buffers in the first
  round and none in the second left no pin over the limit.
- Setup repair on the worst endpoint only (``repair_timing -repair_tns
  0``) after design repair in the global-route stage: on its own, on this
  run's global-route database with the slew mend, 47 seconds and a worst
  setup slack on global-route parasitics from -78.0 to +1.6 ps (51
  threshold swaps, 2 cells sized up). The whole stage as committed, run
  on the clock-tree database of the trial above (with its one band delay
  stage), ended at -2.6 ps (81 cells changed, 78 by threshold swaps),
  hold -11.2 ps at FF, no pin over the slew limit (14 mend buffers), and
  a setup TNS of -200 ps, which is the reset inputs' recovery paths below.

The reset inputs' recovery paths (``presetn`` and ``rst_n`` to the
reset synchronizers) read -27 to -29 ps in this run's global route and
-48 to -50 ps in the trial above: their bound is ``set_max_delay 1000
-ignore_clock_latency`` while their input delay counts from the mean
clock arrival at the registers, which the flow's timer adds in full.

Pictures
--------

``route-4-place.png`` is the placement stage's picture (flow/picture.py)
and ``route-4-congestion.png`` the global route's use per tile of 10 x 10
gcells (``scripts/maps``, made from this run's global-route database by
the commands of ``make congestion``):

::

   congestion: M2 usage 80.8% of capacity
   congestion: M3 usage 78.6% of capacity
   congestion: M4 usage 73.8% of capacity
   congestion: M5 usage 68.5% of capacity
   congestion: M6 usage 64.2% of capacity
   congestion: M7 usage 51.8% of capacity
   congestion: 3080 tiles, highest tile 100.0%

within a few tenths of a point of route-3's on every layer.

Detailed route
--------------

Markers after each pass (4 hours 26 minutes; ``-droute_end_iter 17``):

::

   52811 22112 19640 5983 3485 2613 2242 2076 1718 1397 1013 749 587 495
   448 439 358 1693

route-3 had 998 after twelve passes, this run 749. The later passes grew
slower, about 30 minutes each on little more than one core. The router
counts its passes from 0 and runs the last one named, so 17 gave an
eighteenth pass, which took the markers from 358 to 1,693; the flow now
names 16 (commit 57eb065). No antenna violation.

The router's report after the eleventh pass (1,013 markers) still puts
them in the channels of the lower macro row, at half its height (y 50 to
70 um): 475 in the channel at x 140 to 160 um, 358 at x 320 to 340, 122
at x 50 to 70 and 12 at x 240 to 260; 43 more in the upper row's channel
at x 330. By layer: M3 363, M2 313, M4 169, M5 68, the rest on vias and
M1, M6 and M7; by kind: end-of-line keep-out 337, shorts 236, corner
spacing 206, metal spacing 97.

The padding spread the big buffers, but the spot did not go. Counted on
the global-route database in boxes of 20 x 20 um at y 50 to 70:

.. list-table::
   :header-rows: 1

   * - channel (x, um)
     - markers
     - cells
     - cell area
     - pins per um2
     - most frequent cells
   * - 140 to 160
     - 475
     - 1,319
     - 52%
     - 17.7
     - OAI22x1 476, BUFx2 268, BUFx16f 193, AO22x1 102
   * - 320 to 340
     - 358
     - 1,084
     - 44%
     - 14.4
     - OAI22x1 374, BUFx2 216, BUFx16f 177, AO22x1 76
   * - 50 to 70
     - 122
     - 1,270
     - 55%
     - 17.5
     - OAI22x1 503, BUFx2 243, BUFx16f 233
   * - 240 to 260
     - 12
     - 964
     - 40%
     - 12.5
     - OAI22x1 342, BUFx16f 198, BUFx2 161

For comparison, a box of the datapath band (x 100 to 120, y 10 to 30)
holds 35% cell area and 12.6 pins per um2 and routes clean, and the
channel above the spot (x 140 to 160, y 80 to 100) is at 4%. In the
placement picture the write-data muxes and their repeaters of each
channel form a wedge that points at the macros' pins at half the row's
height, and the rest of the channel stays nearly empty. Pin density
alone does not order the channels: the one at x 50 to 70 is as dense as
the one at x 140 to 160 and has a quarter of its markers. Candidates
for the next run are to spread the wedge over the channel's height (padding or
a density bound on the write-data muxes, or a soft blockage at the
wedge's tip) and to keep the long-wire repeaters, which need not stand
next to the macros, out of the channels. None has been tried.

The final report (1,693 markers) puts them in the same two channels:
1,577 at x 140 to 160, y 50 to 70 um, 107 at x 330, and 9 elsewhere; by
layer M3 524, M4 411, M2 406, M5 124; by kind end-of-line keep-out 660,
shorts 379, corner spacing 221; 33 involve VDD or VSS.

ECO
---

::

   eco: routed: worst setup slack at the slow corner: clk -74.2 ps, pclk 4800.1 ps
   eco: routed: worst hold slack at the fast corner: clk -15.8 ps, pclk 8.2 ps
   eco: routed: worst hold slack at the slow corner: clk -16.4 ps
   eco: routed: setup TNS -300.8 ps
   eco: 7 cells swapped to another threshold flavour, no cell moved or resized, no connection or wire changed
   eco: after eco: worst setup slack at the slow corner: clk 0.6 ps, pclk 4800.1 ps
   eco: after eco: setup TNS 0.0 ps

These are OpenROAD's figures on its own extraction of the routed design,
not the sign-off's.

``route-4-layout.png`` is the routed design streamed from this run's GDS
(flow/layout_picture.py, M3 in blue and M4 in red).

Sign-off
--------

``make signoff`` ran the project's own checks (all passed, the grid share
and bench figures by hand after the sign-off run, since make stops when
the sign-off command fails) and ``signoff run signoff/poyang_rf.toml``
in both modes at SS, TT and FF. The command's own last lines:

::

   OPEN  lvs          6 of 7 items passed, 604 s
   OPEN  electrical   6 of 13 items passed, 924 s
   OPEN  slack        35 of 39 items passed, 926 s
   OPEN  routing      4 of 44 items passed, 1804 s
   FAIL  clocks       14 of 17 items passed, 2229 s
           fail slew/func/TT: 78.232 ps (at most 60), u_write_path.wb_in_data[2]$_DFF_P_/CLK; 25 of 8958 pins over
           fail pending/port_skew/*: nothing fails under the pending row poyang_rf:clocks:port_skew/*: remove the row
   FAIL  ir           2 of 3 items passed, 2305 s
           fail pending/drop/VSS: nothing fails under the pending row poyang_rf:ir:drop/VSS: remove the row
   OPEN  drc          3 of 14 items passed, 2830 s
   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 1.1433e+06, recorded as 1.1142e+06 (within 2.23e+04)
   SIGNOFF FAIL poyang_rf (not signed off): 21 passed; failed: ir, clocks, record; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Figures against route-2's sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - route-4
   * - setup at SS
     - +7.3 ps
     - +3.0 ps
   * - hold, worst corner
     - -32.1 ps (SS, 312 endpoints)
     - -17.4 ps (SS, 355 endpoints); FF -15.8 (34); TT +3.1
   * - port skew
     - 92.6 ps
     - 42.1 ps (passes)
   * - clock-pin slew at TT
     - within 60 ps
     - 78.2 ps on 25 pins (fails)
   * - static IR drop
     - VSS 3.70%
     - 2.87% (passes)
   * - pins over the slew limit at SS
     - 745
     - 36
   * - unbuffered ports
     - 62 inputs
     - 4 outputs (``scan_out``)
   * - router markers, deck markers, shorts
     - 351, 83, 20
     - 1,693, 227, 45
   * - power at the sign-off corner
     - 131.7 mW
     - 132.0 mW
   * - wire length
     - 1.114 m
     - 1.143 m

The worst SS hold path now runs from a macro's read data
(``g_bank[6].u_bank.u_sram_lo``, ``rd_out[158]``) to a collector flop,
and the worst FF path into a crossbar select flop's scan input. The
``scan_out`` outputs were not buffered because ``buffer_ports`` ran with
``-inputs`` only. The clock slew misses are on clock pins of the band's
own tree; their cause was not traced in this run.

``signoff/pending`` was then brought to this run's figures (the two stale
rows removed, a clock slew row added), and a run of the command with
``--record`` on the same build renewed ``runs/signoff.csv``:

::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN poyang_rf (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Trial after this run: padding on the write-data muxes
-----------------------------------------------------

On copies of this run's databases from global placement, with the
global-route fixes of commit 770b96d and one site of placement padding on
each side of OAI22x1 (in a scratch copy of the flow, not committed), the
stages ran again to detailed route at 6 threads (global route: setup
-6.3 ps, hold -5.5 ps at FF, no pin over the slew limit). Router markers
after each pass, against this run's:

::

   trial     51496 21496 18287 4700 2035 1410 1076  868  673  534  300  217
   route-4   52811 22112 19640 5983 3485 2613 2242 2076 1718 1397 1013  749

After the tenth pass, 400 of the trial's 534 markers lie at x 140 to 160
um, y 40 to 80 um, the same channel. The trial had not finished when this
was written; it is evidence for the padding, not a result of a full run.
