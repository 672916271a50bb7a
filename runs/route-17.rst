Run route-17: the hold stage on the kit's extraction rules
==========================================================

Route-15's clone and build folder brought forward to commit 2464ade, and
``make signoff`` run again from 18:52. Route-15's stages through the slew
stage stood (their stamps matched); the hold stage, whose inputs had
changed, the final stage, GDS, the own checks, the views and the sign-off
ran. So the stages through the slew stage are route-15's, one
uninterrupted make from an empty folder at f15eed0, and the hold stage
onward ran at 2464ade.

Hold stage
----------

``flow/hold_extract.tcl`` extracted the slew database with the kit's
``rcx_patterns.rules`` (18:54), and one round followed::

   eco: hold round 1, routed: worst setup slack at the slow corner: clk 18.7 ps, pclk 4770.9 ps
   eco: hold round 1, routed: worst hold slack at the fast corner: clk 3.3 ps, pclk 7.3 ps
   eco: hold round 1, routed: worst hold slack at the slow corner: clk 6.3 ps
   hold: round 1: 73 endpoints under the floor of 6 ps
   hold: 386 endpoints under the margin of 9 ps to mend
   hold: 329 registers swapped to RVT
   hold: 56 delay cells
   hold: 112 nets to route again
   eco: hold round 1, routed again: worst setup slack at the slow corner: clk 18.5 ps, pclk 4770.9 ps
   eco: hold round 1, routed again: worst hold slack at the fast corner: clk 8.0 ps, pclk 9.4 ps
   eco: hold round 1, routed again: worst hold slack at the slow corner: clk 10.9 ps
   hold: round 1: 0 endpoint checks under 6 ps after routing

On the kit's rules the slew database read the sign-off's hold figures of
route-15 (+3.3 ps at FF, +6.3 ps at SS). The router took the 112 nets in
7 passes (8,898, 734, 403, 31, 6, 6, 0 markers), and the stage ended at
19:12. The final stage, which extracts with the platform's rules, read
setup +9.4 ps at SS and hold +8.2 ps at FF and +11.3 ps at SS.

Sign-off
--------

``signoff`` 1.6d ended **SIGNOFF PASS** at 19:39: 28 checks passed, the
record among them (route-14's ``runs/signoff.csv``), and lock, frozen,
antenna, rebuilt, levels and faults did not apply. The own checks passed
but ``short-loop`` (listed), and make ended with status 0.

.. list-table::
   :header-rows: 1

   * - figure
     - route-15
     - route-16
     - route-17
   * - setup at SS, TT, FF (func)
     - +16.5, +127.6, +188.4 ps
     - +16.4, +128.0, +188.4 ps
     - +17.4, +127.6, +188.4 ps
   * - recovery at SS
     - +20.4 ps
     - (not read)
     - +21.2 ps
   * - hold at SS, TT, FF
     - +6.3, +10.0, +3.3 ps
     - +10.8, +10.0, +4.7 ps
     - +10.9, +10.1, +8.0 ps
   * - worst FF hold endpoint
     - ``u_dispatch.g_slice[5].src_a[2]``
     - ``u_xbar.g_slice[15].select[22]`` (scan input)
     - ``u_dispatch.g_slice[7].src_a[9]``
   * - max slew at SS
     - 298.4 ps
     - (not read)
     - 308.4 ps (a collector register's scan input)
   * - port skew at SS; clock-pin slew at TT; clock skew
     - 31.5 ps; 34.0 ps; 111.3 ps
     - 31.4 ps; 34.0 ps; 111.4 ps
     - 31.4 ps; 34.0 ps; 111.4 ps
   * - static IR drop, VDD and VSS
     - 2.87% and 2.81%
     - 2.87% and 2.81%
     - 2.87% and 2.81%
   * - cell area; placed cells
     - 8,772.7 um2; 52,996
     - 8,775.6 um2; 53,036
     - 8,776.7 um2; 53,052
   * - wire length
     - 1,217,884 um
     - 1,217,965 um
     - 1,218,000 um
   * - power
     - 132.1 mW
     - 132.1 mW
     - 132.1 mW

The flow's hold stage read +8.0 ps at FF and +10.9 ps at SS after its
routing; the sign-off read +8.0 and +10.9 ps. The max slew at SS rose by
10 ps, on a scan input; the hold stage's register swaps are not checked
against slew, and which swap, if any, raised it was not traced.

The sign-off was then run once more in the same folder with
``make signoff SIGNOFF_FLAGS=--record`` (nothing before the sign-off
changed) to renew ``runs/signoff.csv`` from route-17. It ended **SIGNOFF
PASS** at 20:00 with the same figures (27 checks passed; the record does
not apply in a run that writes it), and ``runs/signoff.csv`` is the file
that it wrote.
