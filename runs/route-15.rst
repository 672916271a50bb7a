Run route-15: a clean clone of f15eed0, every stage
===================================================

A fresh clone of commit f15eed0 (the tag v1.1 and one comment in
``flow/tree.tcl``) with an empty build folder, and ``make signoff`` run
once, uninterrupted, from 15:35 to 18:07 on 8 threads (14 from the
floorplan through global placement). The aim was a sign-off that was
reported to fail from a clean checkout of that commit elsewhere, on hold
at FF in both modes::

   poyang_rf:slack:hold/func/FF: -0.002934 ns (at least 0), g_collector[1].u_collector.g_port[0].g_slice[13].value[7]$_DFF_P_/QN to u_dispatch.g_slice[13].src_a[7]$_DFF_P_/D; 50 of 22303 endpoints miss, by 0.06969 ns in all
   poyang_rf:slack:hold/shift/FF: (the same)

Stages
------

Every stage's log lines equal route-13's and route-14's: the tree stage's
8,009 hold buffers, the ECO stage's routed -20.1 ps of setup and -20.8
ps of hold at FF, the fix stage's 218 RVT swaps, 52 delay cells and 156
nets routed again, the slew stage's one repeater on ``net16388``::

   fix: 218 registers swapped to RVT for hold
   fix: 52 delay cells
   fix: 156 nets to route again
   eco: after the fixes: worst hold slack at the fast corner: clk 4.3 ps, pclk 7.8 ps
   slew: slew_repeater25394 on net16388 at 151.5 50.2 um for 4 loads
   final: worst setup slack at the slow corner: clk 9.4 ps, pclk 4766.6 ps
   final: worst hold slack at the fast corner: clk 4.3 ps, pclk 7.8 ps
   final: worst hold slack at the slow corner: clk 5.5 ps

GDS was written at 17:42 (2 hours 6 minutes from the empty folder).

Sign-off
--------

``signoff`` 1.6d::

   PASS  slack        39 of 39 items passed, 168 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS poyang_rf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks passed but ``short-loop`` (listed), and make ended with
status 0. Every figure equals route-14's: setup +16.5 ps at SS, hold
+6.3, +10.0 and +3.3 ps at SS, TT and FF, cell area 8,772.65 um2, 52,996
placed cells, 1,217,884 um of wire, 0 router and deck markers, 132.1 mW.

The worst hold at FF is ``g_collector[0]...g_slice[5].value[2]`` into
``u_dispatch.g_slice[5].src_a[2]`` at +3.3 ps. The endpoint of the
reported failure, ``u_dispatch.g_slice[13].src_a[7]``, reads +9.9 ps
from the same launching register on the flow's fix-stage extraction here.
The sign-off's five worst FF endpoints read 1.3 to 1.4 ps worse than the
flow's final extraction on the same endpoints (+3.3 against +4.6 ps).

So the reported failure was not reproduced on this machine: the clean
build here gives route-14's layout, and the sign-off of the same
version passes it. What differs in the build elsewhere was not found
(the report gives no tool versions). Both builds share the cause that
matters: the worst FF hold stands 3 to 4 ps above zero at sign-off, and
no stage times hold after the fix stage's own router and the slew
stage's repeaters, so a layout that differs by a few picoseconds on
those paths fails. Run route-16 adds a stage that does.
