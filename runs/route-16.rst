Run route-16: route-15 with the hold stage
==========================================

Route-15's clone and build folder brought forward to commit 47e215b, and
``make signoff`` run again from 18:08. Route-15's stages through the slew
stage stood, since their inputs' content had not changed (their stamps
matched); the new hold stage, the final stage, GDS, the own checks, the
views and the sign-off ran.

Hold stage
----------

One round, on the flow's own extraction (the platform's rules)::

   eco: hold round 1, routed: worst hold slack at the fast corner: clk 4.3 ps, pclk 7.8 ps
   eco: hold round 1, routed: worst hold slack at the slow corner: clk 5.5 ps
   hold: round 1: 39 endpoints under the floor of 6 ps
   hold: 345 endpoints under the margin of 9 ps to mend
   hold: 305 registers swapped to RVT
   hold: 40 delay cells
   hold: 80 nets to route again
   eco: hold round 1, routed again: worst setup slack at the slow corner: clk 9.4 ps, pclk 4766.6 ps
   eco: hold round 1, routed again: worst hold slack at the fast corner: clk 8.3 ps, pclk 8.7 ps
   eco: hold round 1, routed again: worst hold slack at the slow corner: clk 11.2 ps
   hold: round 1: 0 endpoint checks under 6 ps after routing

The router took the 80 nets in 7 passes to no marker. The stage ran from
18:08 to 18:24.

Sign-off
--------

``signoff`` 1.6d ended **SIGNOFF PASS** at 18:48 (28 checks passed, the
record among them; lock, frozen, antenna, rebuilt, levels and faults did
not apply). The own checks passed but ``short-loop`` (listed).

.. list-table::
   :header-rows: 1

   * - figure
     - route-15
     - route-16
   * - setup at SS, TT, FF (func)
     - +16.5, +127.6, +188.4 ps
     - +16.4, +128.0, +188.4 ps
   * - hold at SS, TT, FF
     - +6.3, +10.0, +3.3 ps
     - +10.8, +10.0, +4.7 ps
   * - port skew at SS; clock-pin slew at TT; clock skew
     - 31.5 ps; 34.0 ps; 111.3 ps
     - 31.4 ps; 34.0 ps; 111.4 ps
   * - cell area; placed cells
     - 8,772.7 um2; 52,996
     - 8,775.6 um2; 53,036
   * - wire length
     - 1,217,884 um
     - 1,217,965 um
   * - power
     - 132.1 mW
     - 132.1 mW

Flow against sign-off
---------------------

The worst FF hold at sign-off is the scan input of
``u_xbar.g_slice[15].select[22]`` from
``g_bank[6].u_bank.g_slice[11].select_lr``, +4.7 ps, which the flow's
final extraction reads at +10.6 ps: 5.9 ps apart, where the collector to
dispatch endpoints behind it read 1.0 to 1.8 ps apart (+7.5 against +8.5
ps). Along that path the launching register's clock-to-output reads 58.3
ps in the flow and 54.7 ps at sign-off, because its output net carries
10.07 fF on the flow's extraction and 8.27 fF on the sign-off's. The
sign-off extracts with the kit's ``rcx_patterns.rules``; the flow with the
platform's copy, from which the tables of M8 and above were taken out.
Extracting route-16's final database again in a session of one thread
with the platform's rules gave 10.07 fF, and with the kit's rules 8.27
fF, as the sign-off: the rules file alone makes the difference.

So the hold stage's floor of 6 ps on the platform's rules did not stand
for the +4.5 ps at sign-off that it was set for. Commit 2464ade has the
hold stage time on the kit's rules (run route-17).
