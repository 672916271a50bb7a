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
