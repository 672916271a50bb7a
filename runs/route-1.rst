Run route-1: first pass past placement
=====================================

Made with ``make`` stage by stage from the scripts of commit 8f7f1ad, at 8
threads, on the RTL frozen at 28cc5c8. It is the first run past placement:
clock tree, timing repair on the tree, global route and detailed route. It
was meant to reach GDS and a whole sign-off verdict, and did not: detailed
routing had not converged when it was stopped.

How it was made. The clock tree and its timing repair were run with these
scripts in a side folder and copied into the main build, because the main
build was busy with an earlier tree at the time. The placement's stamps were
renewed by hand once after a change to the shared stage script that touched
only later stages (the list of stages that read the SDC on a built tree), so
placement was not run again for it. A clean ``make signoff`` from an empty
``build/`` has not been run yet.

Placement and clock tree
------------------------

::

   floorplan: utilization over the L before scan 45.2% (45.6% with taps)
   scan: 8590 flops swapped to scan flops, 8 kept out of the chains
   place: placed cells 41299 (and 7358 taps), cell area 7397 um2
   place: Vt: LVT 10374, RVT 25319, SLVT 5606 (13.6% of cells)
   place: worst setup slack at the slow corner: clk 3.6 ps, pclk 4798.2 ps
   tree: round 8: macro columns at 180 173 177 193 ps, request registers at 264 to 299 ps, lead 72 ps
   cts: hold buffers 14367
   cts: worst setup slack at the slow corner: clk -10.0 ps, pclk 4793.7 ps
   cts: worst hold slack at the fast corner: clk 6.5 ps, pclk 10.4 ps

Three trees came before this one, each read at the timing repair:

.. list-table::
   :header-rows: 1

   * - tree
     - macro lead at FF
     - hold buffers
     - worst hold at FF after repair
     - cause found
   * - macros on register-tree nets, one buffer per bank
     - negative (-224 ps of hold at the macro inputs)
     - 18,798 (cut off at 40%)
     - -159 ps
     - a lo and a hi macro of one bank sit 180 um apart, so the tap net
       ran 230 ps of wire
   * - macro spine from the port, one register delay stage
     - 82 to 190 ps
     - 17,874 (cut off at 40%)
     - -75 ps
     - near macros launched 190 ps early into the collectors (2,200
       collector hold endpoints), and the SDC was read twice, once with
       ideal clocks, so port inputs carried two hold budgets
   * - the same, columns evened to 20 ps, SDC read once on the built tree
     - 72 ps
     - 16,625
     - -52 ps
     - one level-four buffer 110 um from its leaves gave a 122 ps leaf
       ahead of 512 write-back input flops
   * - this run: buffers every 40 um on the upper nets, clock nets repaired
     - 72 ps
     - 14,367
     - +6.5 ps
     -

The hold buffers that remain sit mostly on scan inputs across clock-gate
branches (collectors, dispatch and write stages) and on the write-back and
load-return data inputs, whose flops are clocked after the mean arrival
that the port budgets count from.

Global route
------------

The first global route on this grid, with a quarter of every layer held
back, left 2,318 overflows after three passes, all in the channels and at
the lower edge of the macro rows, on the read data leaving the macros on M4
and spreading along the datapath band (M2 412, M4 814, M6 835). Overall use
was 30%. With 0.25 on M2, 0.20 on M3 and 0.10 on M4 to M7 the same three
passes left 51, and the full run reached none:

::

   Layer  Resource  Demand  Usage   Overflow
   M2     1155919   375880  32.52%  0
   M3     1479457   528070  35.69%  0
   M4     1272554   384101  30.18%  0
   M5     1460794   379358  25.97%  0
   M6     1272995   349369  27.44%  0
   M7     1438320   165929  11.54%  0

Setup and hold repair on global-route parasitics did not end its first pass
in 17 and 8 minutes (198 endpoints at -114 ps, 1,271 at -10 ps), so this run
repairs neither after the tree. The worst setup path at global route runs
from a crossbar select flop through about 550 ps of buffered wire to a
collector: each of the 24 select bits drives 512 AND-OR cells along the
whole datapath band.

Detailed route
--------------

The router's first pass left 53,802 markers, nearly all spacing on M2 to
M4 (corner spacing 5,187 on M3 and 4,251 on M4, metal spacing 2,752 on M3,
end of line 1,544 on M2), where the macro pins, the channels and the
datapath band are:

::

   [INFO DRT-0199]   Number of violations = 53802.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing     500    808      0   5187      0   4251      0    584      0     27      0      4
   EOL                  0   1544      0    756      0    459      0    122      0     34      0      7
   Metal Spacing        0    987      0   2752      0   1336      0    341      0    170      0     30

The first two passes took 21 and 22 minutes. The second left 20,441
markers, still mostly spacing and end-of-line keep-out on M2 to M4, and
1,282, 939 and 1,158 shorts on M2, M3 and M4:

::

   [INFO DRT-0199]   Number of violations = 20441.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing     212    453      0   2250      0   1561      0    202      0      9      0      1
   Metal Spacing        0    450      0   1945      0    661      0     90      0     34      0      5
   Short                0   1282     91    939     22   1158     13    138      4     40      2      7
   eolKeepOut           0   2556      0   1486      0   1724      0    329      0     78      0      3

The run was stopped in its third pass to leave the machine to a check of
continuous integration before the session ended, so the stage never wrote
its database. At about 20 minutes a pass it would have needed hours more.
The cause has not been read yet. The first places to look are the macro pin
edges (521 pins on M4 at a 0.09 um pitch per macro), the cell clusters at
those edges in the placement picture, and the holding back of only a tenth
of M4 at global route.

Sign-off
--------

The function and logic checks were run with ``signoff run --only``. Those
that read the layout's netlist took the global-routed database, since
detailed routing and fill add no logic:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  mutants      2 of 2 items passed, 312 s
   PASS  size         (synth_cells=37216)
   PASS  structure    7 of 7 items passed, 43 s
   PASS  crossings    7 of 7 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  rtl          6 of 6 items passed, 153 s
   PASS  gatesim      22 of 22 items passed, 366 s

The one surviving mutant answers APB one ``pclk`` cycle later, which the
specification's bound of 8 cycles allows.

What was not checked
--------------------

- Every layout, timing and deck check of the sign-off command (placement,
  macros, grid, routing, antenna, power, IR drop, DRC, LVS, corners,
  parasitics, slack, clocks, electrical, SDC, constrained, exceptions):
  there is no routed database or GDS.
- The project's own layout checks on this run's final database (scan shift,
  Vt mix, pin edges, GDS layers, grid share). They were run on this
  placement while they were written, and passed there.
- Timing with extracted parasitics. The setup and hold figures above are
  OpenROAD's estimates after the tree and at global route.
- A clean ``make signoff`` from an empty ``build/``.

After this run, the crossbar select register was copied for each lane
slice (the worst setup path at global route). A side run of the same
scripts on that RTL, through the clock tree stage only, gave:

::

   cts: hold buffers 16105
   cts: worst setup slack at the slow corner: clk 4.7 ps, pclk 4791.1 ps
   cts: worst hold slack at the fast corner: clk 7.4 ps, pclk 10.9 ps

against -10.0 ps, 6.5 ps and 14,367 hold buffers here.
