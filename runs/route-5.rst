Run route-5: padded write-data muxes, scan_out buffers, read-path hold margin
===========================================================================

``make signoff`` at 8 threads on the scripts of commit 2be687a, in the
build folder of run ``route-4``. The content stamps of synthesis, the
floorplan, scan, pins, the grid and global placement matched, so those
databases are route-4's (and so route-3's); every stage from placement on
ran again. The RTL is that of run ``route-2``. The changes against
``route-4``:

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - change
   * - the channel spot (routing, DRC, LVS)
     - the write-data select cells (OAI22x1) abut in the channel under the
       lower macro row, and their pins leave the router no second way in
     - one site of padding on each side of OAI22x1 in every stage that
       legalizes (``flow/padding.tcl``); a trial from route-4's global
       placement left 217 router markers after twelve passes, against
       route-4's 749
   * - far-end slew and setup on global-route parasitics
     - (``route-4.rst``, kept for the next run)
     - far-end slew mend and setup repair on the worst endpoint in the
       global-route stage (commit 770b96d), seventeen router passes
       (commit 57eb065)
   * - port buffers: four ``scan_out`` outputs driven straight by flops
     - the flow buffered inputs only
     - a BUFx2 at each ``scan_out`` pin in the placement stage, and a check
       there that each is still driven by a buffer after repair
   * - hold at SS on the read paths (macro ``rd_out`` to a collector flop)
     - the macros' clock leads the registers' by design, and at SS the
       lead grew by 27 ps from the tree stage's estimate to sign-off
     - in the tree stage's session only, a 25 ps minimum delay from the
       macros to the collector flops' D pins during hold repair, taken off
       after it (the paths have over 400 ps of setup slack; a probe on
       route-4's tree database showed the requirement raised by exactly 25
       ps and setup unchanged)

Stages to global route
----------------------

::

   place: 17 scan_out buffers
   place: placed cells 43119 (and 7358 taps), cell area 7641 um2
   place: utilization over the L 48.4% (cells, taps and macros over 67207 um2)
   place: Vt: LVT 10832, RVT 26730, SLVT 5557 (12.9% of cells)
   place: worst setup slack at the slow corner: clk -10.6 ps, pclk 4737.9 ps
   place: big buffers (BUFx12f, BUFx16f): 2834, at most 65 in one box of 4 x 8 um
   tree: round 11: macro columns at 179 174 179 193 ps, request registers at 259 to 305 ps, lead 67 ps
   cts: clock pins at the fast corner: min 46 mean 283 max 308 ps over 9134
   cts: hold buffers 13753
   cts: worst setup slack at the slow corner: clk -34.7 ps, pclk 4735.8 ps
   cts: worst hold slack at the fast corner: clk -11.7 ps, pclk 10.2 ps
   cts: worst hold slack at the slow corner: clk 23.9 ps
   grt: far-end slew mend, round 0: 27 buffers
   grt: far-end slew mend, round 1: 0 buffers
   grt: worst setup slack at the slow corner: clk -40.1 ps, pclk 4737.0 ps
   grt: worst hold slack at the fast corner: clk -58.7 ps, pclk 10.5 ps
   grt: setup TNS -290.9 ps
   grt: 0 pins over the slew limit

The global route has no overflow, at a total use of 24.98% (route-4:
24.11%). ``route-5-place.png`` is the placement stage's picture
(flow/picture.py).

Against route-4:

- The read-path hold margin cost 2,203 hold buffers (13,753 against
  11,550), and the slow corner's hold at the tree stage rose from 9.4 to
  23.9 ps. The hold repair then ended with RSZ-0064 (not all checks
  within margin) and left -11.7 ps at FF on scan inputs (route-4: +5.2).
- The far-end slew mend put four of its 27 BUFx4f on a clock net, the
  register tree's branch ``clknet_4_10__leaf_clk_regs``, whose far pins
  (the inputs of leaves 141 to 144, about 90 um right of and 67 um below
  their driver) read 550 to 555 ps on global-route parasitics. Each adds
  62 ps to its leaf at FF, and the worst hold slack at FF fell to -58.7 ps
  on ``u_xbar.g_slice[14].select[20]`` (scan input from ``select[17]``,
  whose leaf is on the band's tree). The mend now leaves clock nets to the
  tree (commit a47a807, after this run's global route); this run keeps
  the four buffers.
- Setup on global-route parasitics: -40.1 ps, on the write-path clock
  gates' enables (``u_write_path.g_slice[15].u_gate_lr.u_icg/ENA``), the
  same family as route-4's -61.8 ps, left to the ECO stage; and -15.8 ps
  on ``scan_out[2]``, which now has a buffer.

Detailed route
--------------

Markers after each pass (``-droute_end_iter 16``), with the elapsed time
of each pass:

::

   pass      0     1     2    3    4    5    6    7    8    9   10   11   12   13   14   15
   markers 59506 27129 24687 7368 4397 3369 2889 2578 2215 1778 1487 1336 1309 1229 1161  969
   minutes  25    25    18   17   12   11   10   10   10   12   20   28   31   48   53   52

route-4 had 52,811, 22,112 and 19,640 after its first three passes and
1,013, 749, 587, 495, 448 and 439 after its eleventh to sixteenth: this run is 13 to 159%
worse at every pass,
where the OAI22x1 padding trial (placement to global route run again from
route-4's global placement, with the same global-route stage) was better
than route-4 at every pass (217 against 749 after twelve). Besides the 17
``scan_out`` buffers, what this run adds to that trial is the read-path
hold margin (2,203 more hold buffers than route-4, on the collector
flops' inputs, near the same channels) and the four clock-net mend
buffers. By reasoning, the hold buffers are the likelier cause; it was
not tested apart.

The run was in its last router pass when this record was written (the
passes from the eleventh on took 20 to 53 minutes each), and the working
session ended before that pass did: the run has no routed database, no
last-pass count and no sign-off verdict. Its successors are runs
``route-6`` and ``route-7``.

Clock-pin slew and hold: the band tree's spread leaves
------------------------------------------------------

Traced on route-4's databases (copies; each read with its own
parasitics):

- route-4's worst clock pin at sign-off, ``u_write_path.wb_in_data[2]``
  (78.2 ps at TT, 92.8 ps at SS in the flow's timer), hangs on
  ``clknet_leaf_48_clk_band_regs``: a BUFx8 and 6 sinks spread over 115.6
  x 18.9 um (four crossbar select flops at x 124 to 134 um, two
  ``wb_in_data`` flops at x 18 to 25 um), 147.5 um of routed wire and 29.5
  fF. The route does not detour: the leaf itself is that wide.
- At route-4's tree stage, 53 clock nets have sinks spread over more
  than 45 um (width plus height of the sinks' box). Among them are eight
  ``clk_band_regs`` leaves of 6 to 16 sinks over 57 to 135 um and eleven
  ``clk_band`` leaves of 4 sinks (clock gates) over 48 to 92 um. The band
  tree was built with a cluster diameter of 30 um and a cluster size of
  16.
- 38 register clock pins read over 70 ps at SS on the final database,
  all of them crossbar select and ``wb_in_data`` flops; only leaf 48's
  extent was measured one by one.
- The worst hold paths after the hold ECO trial below end on the same
  kind of leaf: 82.6 ps through ``clkbuf_leaf_9_clk_band_regs`` to a
  crossbar select flop at FF, 103.1 ps through ``clkbuf_leaf_3_clk_band``
  to a collector slice's clock gate at SS. The tree stage's estimate
  (clock wires at M5's resistance) does not see these leaves as late.

The tree stage now cuts each leaf whose sinks span more than 30 um along
x into runs of at most 30 um, each with its own copy of the leaf buffer
(commit after this record). Run as trial ``t9`` on copies of this run's
clock-main database, through the tree, clock-tree and global-route stages
with the scripts of that commit (4 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - trial t9
   * - leaves cut, buffers added
     - (none)
     - 41, 44
   * - leaf nets whose sinks span over 45 um (width plus height), tree stage
     - 26, widest 134.5 um (``clknet_leaf_48_clk_band_regs``)
     - 5, widest 109.1 um (a macro column's clock net, four macros by
       design)
   * - hold buffers
     - 13,753
     - 13,812
   * - register clock pins over 62 ps at SS, global-route parasitics
     - 60, worst 156.5 ps
     - 4, worst 156.4 ps
   * - worst hold slack at FF, global route
     - -58.7 ps
     - -24.2 ps
   * - worst setup slack at SS, global route
     - -40.1 ps
     - -58.8 ps

The worst clock pin in both, 156 ps at SS, is the clock input of the
write-path clock gate ``u_write_path.g_slice[11].u_gate_lr.u_icg``, a
cause apart that is not traced yet. The hold figure also carries the slew
mend's fix (commit a47a807; in t9 the mend found no clock net to skip),
so the two changes are not told apart by it. Setup in t9 ends at
``scan_out[4]`` (-58.8 ps, from its chain's last flop to the new buffer at
the pin on the left edge) and at ``u_dispatch.g_slice[15].src_b`` flops
(-54.4 ps). Read on t9's global-route database: ``scan_out[4]``'s chain
ends on a collector flop (``g_collector[0]...g_slice[15].value[18]``) far
from the left edge, and its path runs through eight long-wire repeaters
to the BUFx12f at the pin: 483 ps of path, launched 45 ps after the
mean clock arrival that the port's budget counts from (required 969.4 ps,
arrival 1,028.3 ps); the dispatch path is the ``ctl_cid``
broadcast (950 ps of data), captured through a band clock gate whose
parent ``clkbuf_2_2_0_clk_band`` now drives 19 loads (47.4 fF, 60.7 ps
slew) because the cut leaves' copies hang on it. Both are left to the
next run's repair and ECO; the parent's load is a cost of the cut.

The read-path hold margin with the cut leaves
---------------------------------------------

Trial ``t10``: t9's tree database, the clock-tree stage without the
read-path margin, then the global-route stage (4 threads). Hold read on
each trial's global-route database with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - t9 (margin)
     - t10 (no margin)
   * - hold buffers
     - 13,812
     - 11,266
   * - worst hold slack at the tree stage, FF / SS
     - -12.4 / +24.1 ps
     - +5.4 / +9.1 ps
   * - hold violators at SS, global route (worst)
     - 1 (-0.9 ps)
     - 324 (-19.0 ps), every one a collector flop's D from a macro
   * - hold violators at FF, global route (worst)
     - 725 (-24.2 ps)
     - 493 (-17.8 ps)
   * - worst setup slack, global route
     - -58.8 ps
     - -47.5 ps (``scan_out[4]``)

So the cut leaves do not remove the read paths' slow-corner hold misses;
the margin does, and is kept. With it, the tree stage's hold repair ends
with RSZ-0064 and leaves -12.4 ps at FF on scan inputs, which it did not
without the margin.

Trial ``t11``: as t9, with a second hold repair in the clock-tree stage
after the margin is taken off. At the tree stage: 13,922 hold buffers,
hold +5.4 ps at FF and +24.1 ps at SS, setup -41.3 ps. The second pass is
in ``flow/cts.tcl`` since commit eda2166. At t11's global route: setup
-52.7 ps (TNS -134.1 ps), no hold violator at SS, 389 at FF (worst -21.2
ps, none on the read paths), against t9's 1 and 725 (-24.2 ps). The FF
misses left on global-route parasitics are the next run's to see after
routing.

Ideas judged and dropped
------------------------

Hold ECO on the routed database (``flow/eco_hold.tcl``, removed at
commit 58681a2 and still in commit fd603ef; not wired into
the flow). Run once by hand on a copy of route-4's ECO database at 4
threads, while this run routed: clock leaf buffers over 62 ps at SS made
one size stronger (7 buffers), then ``repair_timing -hold -hold_margin 5``
with every existing cell locked (882 hold buffers), the wires of the 1,752
nets whose pins or cells changed taken off, incremental global route,
detailed route (17 passes), extraction:

::

   before: setup +0.6 ps; hold -15.8 ps at FF, -16.4 ps at SS
   router markers by pass: 11494 3833 3300 1547 970 848 701 588 516 355
                           302 272 272 253 219 215
   after:  setup -4.7 ps (TNS -10.7 ps); hold -25.6 ps at FF, -17.3 ps at SS

The router took 2 hours 28 minutes and ended with 215 markers, fewer than
route-4's own 1,693 (it worked its way over route-4's markers as well),
but hold came out worse at both corners on new endpoints: the resizer
judged the nets it touched on estimates, and the spread leaves above
arrive later on their routed wires. Dropped until the band tree is fixed.

Committed after this run's global route
---------------------------------------

- The far-end slew mend leaves clock nets to the tree and reports them
  (commit a47a807).
