Run route-14: route-13 from the fix stage, and a slew stage
===========================================================

Route-13's clone and build folder, brought forward three times, with
``make signoff SIGNOFF_FLAGS=--record`` each time. Route-13's stages
through the ECO stage stood throughout, since their inputs' content had
not changed (their stamps matched). The aim was route-13's one sign-off
failure, ``net16388``, whose four far loads read 328 to 361 ps of slew at
SS on the flow's extraction (349.5 ps at sign-off, against 320).

Two tries inside the fix stage
------------------------------

Commit 2674225 added a step to the fix stage: a net whose loads still read
over its 300 ps target after the driver's swap and upsizing gets an SLVT
BUFx12f halfway between the driver and those loads. Make redid the fix
stage from 21:59. Halfway lay inside ``g_bank[2].u_bank.u_sram_lo``, and
legalization put the repeater at x 141.3, y 47.8 um, 2 um from that
macro's right edge, where its pins are. The router took the stage's 158
nets again; passes 0 to 4 went from 12,810 markers to 57 in about 12
minutes, then pass 5 took 36 minutes on one worker for 56 markers, and the
run was stopped in pass 6 at 23:02. Route-13's own fix stage, on the same
ECO database without the repeater, had reached no marker in 9 passes and
28 minutes.

Commit 5d558cb kept the repeater 5 um clear of every macro (x 151.5, y
50.2 um, mid-channel), and make redid the fix stage from 23:07. Passes 0
to 4 went from 12,872 markers to 63, and pass 5 again ran on one worker
(37 minutes, 61 markers). A copy of the same routing session stopped
after pass 4 wrote where the 63 lay: 57 in the band's crossbar at x 254
to 299 um, y 20 to 30 um, around the route stage's last markers there,
whose nets the fix stage routes again; three at the lower right corner of
``g_bank[2].u_bank.u_sram_lo`` (x 139.1 to 139.4, y 35 um), one of them a
short with ``net16388``, now the repeater's input net; and three at x 72,
139 and 322 um. Which worker stalled was not read. The crossbar had
routed clean in route-13's fix stage, and the repeater with its two nets
was the one change, so the repeater was taken out of the fix stage. The
run was stopped at 00:15.

The slew stage
--------------

Commit d2570ca returns the fix stage to route-13's content and puts the
repeater in a stage of its own after it, on the routed database, where
only the nets that it splits are routed again. Its target is 310 ps: on
route-13's fix database 12 pins read over 300 ps on the flow's
extraction, 7 of them by 6 ps or less, and the sign-off had failed only
net16388's. Route-13's fix database (kept aside before the second try)
was put back with a stamp written for the fix stage's inputs at d2570ca,
which equal route-13's (``flow/fix.tcl`` byte for byte as at 13432bb), so
make took the fix stage as done and started at the slew stage at 00:30.

::

   slew: 5 pins over 310 ps at the slow corner: _27070_/A1, _28677_/A1, dsp_info[19], _31321_/A1, _30660_/A1
   slew: slew_repeater25394 on net16388 at 151.5 50.2 um for 4 loads
   slew: 2 nets to route again: net16388, slew_repeater_net25394

In a trial of the same two sessions on a copy of that database, the
router went 30, 1, 1, 0 markers in four passes (about 6 minutes), and
the flow's extraction then read no pin over its limit at SS, setup +9.4
ps at SS and hold +4.3 ps at FF (route-13's final stage: +9.3 and +4.3).
The output port ``dsp_info[19]`` reads 352 ps on the flow's extraction
with the stage's target and passed the sign-off's limit in route-13; it
is left to the top, as the stage does for every port.

From the slew stage to the sign-off
-----------------------------------

::

   slew: slew_repeater25394 on net16388 at 151.5 50.2 um for 4 loads
   slew: 2 nets to route again: net16388, slew_repeater_net25394
   eco: after the repeaters: worst setup slack at the slow corner: clk 9.4 ps, pclk 4766.6 ps
   eco: after the repeaters: worst hold slack at the fast corner: clk 4.3 ps, pclk 7.8 ps
   slew: 0 pins over their limits at the slow corner after the repeaters
   final: port skew at the slow corner on extracted parasitics: 3433 port registers from -34.7 to +35.5 ps about the mean of 481.6 ps
   final: worst setup slack at the slow corner: clk 9.4 ps, pclk 4766.6 ps
   final: worst hold slack at the fast corner: clk 4.3 ps, pclk 7.8 ps
   final: worst hold slack at the slow corner: clk 5.5 ps

The router went 30, 1, 1, 0 markers in four passes, as in the trial. The
own checks passed but ``short-loop``, which fails as listed (87% and 88%
on the loop of 8), and then ``signoff run signoff/poyang_rf.toml -j 8
--record`` from the Makefile ended at 01:40::

   PASS  electrical   13 of 13 items passed, 320 s
         slew/func/SS 0 pins over; worst wire16147/A 0.2984 ns (at most 0.32)
   PASS  routing      6 of 6 items passed, 1034 s
   PASS  clocks       16 of 16 items passed, 1465 s
   PASS  drc          3 of 3 items passed, 1870 s
   SIGNOFF PASS poyang_rf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The own checks after it (grid-share, bench-figures, abstract) passed, and
make ended with status 0, since ``short-loop`` stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - route-13
     - route-14
   * - setup at SS, TT, FF (func)
     - +17.3, +127.5, +188.4 ps
     - +16.5, +127.6, +188.4 ps
   * - hold at SS, TT, FF
     - +6.3, +10.0, +3.3 ps
     - +6.3, +10.0, +3.3 ps
   * - recovery at SS
     - +21.3 ps
     - +20.4 ps
   * - port skew at SS, TT, FF
     - 31.5, 29.7, 30.5 ps
     - 31.5, 29.7, 30.4 ps
   * - max slew at SS
     - 349.5 ps (``net16388``)
     - 298.4 ps (``wire16147/A``)
   * - clock-pin slew at TT; clock skew
     - 34.0 ps; 111.3 ps
     - 34.0 ps; 111.3 ps
   * - static IR drop, VDD and VSS
     - 2.87% and 2.81%
     - 2.87% and 2.81%
   * - cell area; placed cells
     - 8,772.4 um2; 52,995
     - 8,772.7 um2; 52,996
   * - wire length
     - 1,217,971 um
     - 1,217,884 um
   * - router markers; DRC deck markers judged; LVS shorts
     - 0; 0; 0
     - 0; 0; 0

The record that ``--record`` wrote (``runs/signoff.csv``) was taken as the
project's record at commit d00df2d. The setup path at SS is an issue-port
input (``iss_op[34]`` into ``u_issue.slot_0[10]``), +16.5 ps.
