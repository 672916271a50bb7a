Run route-8: first clean-checkout run through the fix stage
============================================================

``make signoff`` at 8 threads on a fresh clone of commit 656182f, with an
empty ``build/`` folder of its own: every stage from synthesis on ran
(08:53 to GDS at 12:20, then the own checks and the sign-off until 13:10). The RTL is
that of run ``route-2``; the scripts differ from run ``route-7``'s by the
fix stage (``flow/fix.tcl`` and ``flow/fix_route.tcl``, commits 58681a2
and 656182f) between the ECO stage and the final one.

Repeatability
-------------

From synthesis to the clock tree stage, every figure that the stages print
equals route-7's (placed cells 43,424 and 7,358 taps, Vt mix, setup +4.8 ps
at placement, the tree's 70 ps macro lead, 9,558 hold buffers, -12.5 ps
setup and +8.8 ps hold after the tree), and the placement picture is the
same file byte for byte. The global-route stage is not: its far-end slew
mend added 5 buffers (route-7: 2), the global route used 25.09% of the
resources (route-7: 25.11%), and its setup estimate was -17.0 ps (route-7:
-56.1). An earlier try of this run, on commit 8a907ca (the same scripts up to
the ECO stage) in a folder of the same path on an earlier machine, had
added 1 buffer there and read -22.6 ps; it was cut off in the fix stage
and its databases were lost with that machine. So the stage differs from
run to run at a fixed thread count, with the same inputs. What in the global
route or its repair differs between runs was not traced.

Stages to global route
----------------------

::

   place: placed cells 43424 (and 7358 taps), cell area 7718 um2
   place: utilization over the L 48.5% (cells, taps and macros over 67207 um2)
   place: Vt: LVT 11006, RVT 26975, SLVT 5443 (12.5% of cells)
   place: worst setup slack at the slow corner: clk 4.8 ps, pclk 4743.5 ps
   tree: 41 spread leaves cut, 47 leaf buffers added
   tree: 3 far branches, 3 repeaters added
   tree: round 11: macro columns at 180 174 180 193 ps, request registers at 263 to 314 ps, lead 70 ps
   cts: clock pins at the fast corner: min 43 mean 285 max 313 ps over 9134
   cts: hold buffers 9558
   cts: worst setup slack at the slow corner: clk -12.5 ps, pclk 4738.9 ps
   cts: worst hold slack at the fast corner: clk 8.8 ps, pclk 10.7 ps
   cts: worst hold slack at the slow corner: clk 23.5 ps
   grt: far-end slew mend, round 0: 5 buffers
   grt: far-end slew mend, round 1: 0 buffers
   grt: worst setup slack at the slow corner: clk -17.0 ps, pclk 4744.2 ps
   grt: worst hold slack at the fast corner: clk -3.5 ps, pclk 10.1 ps
   grt: setup TNS -145.0 ps
   grt: 0 pins over the slew limit

The global route has no overflow (usage 25.09%; M2 30.5%, M3 34.2%, M4
27.3%, M5 23.9%, M6 24.5%, M7 11.1%), with 1,296,760 um of wire.
``route-8-congestion.png`` is its map (``make congestion``); the placement
picture is route-7's (``route-7-place.png``).

Detailed route
--------------

Markers after each pass and the minutes of each pass (1 hour 28 minutes
of passes, 1 hour 34 minutes for the stage):

::

   pass      0     1     2    3   4   5   6  7  8  9 10 11 12
   markers 48792 16899 15654 2669 880 281 130 98 88 88 35 30 30
   minutes  18    20    14   10   4   2   2  1  4  3  5  2  3

Route-7's router ended at 1 marker; this one at 30 (10 corner spacings, 7
shorts, 6 end-of-line keep-outs, 4 metal spacings, 2 cut spacings, 1
end-of-line spacing), among them route-7's marker on ``net13817`` at the
notch's edge; the others lie at macro pins (rdata and wdata of banks 3, 5,
6 and 7) and at a few spots such as x 333 um, y 110 um.

ECO stage
---------

::

   eco: routed: worst setup slack at the slow corner: clk -8.9 ps, pclk 4791.1 ps
   eco: routed: worst hold slack at the fast corner: clk -7.8 ps, pclk 6.0 ps
   eco: routed: worst hold slack at the slow corner: clk -7.2 ps
   eco: 1 threshold swaps found
   eco: after the swaps, in the finding session: worst setup slack at the slow corner: clk -8.9 ps, pclk 4791.1 ps

The figures are the flow's own extraction (``eco.spef``).

Fix stage
---------

The first run of the fix stage in a full ``make signoff`` (3.5 minutes
of edits, then 44 minutes of routing in one session; no DRT-1231 stop,
so no second try):

::

   fix: 59 drivers swapped to SLVT for slew, 19 pins still over 300 ps at the slow corner
   fix: 7 drivers upsized: SDFHx4_ASAP7_75t_SL (4), OR4x2_ASAP7_75t_SL (2), SDFHx2_ASAP7_75t_SL
   fix: 2 pins still over 300 ps at the slow corner: dsp_info[20], dsp_warp[0]
   fix: 19 registers swapped to RVT for hold
   fix: 9 delay cells (BUFx2_ASAP7_75t_R 8, HB2xp67_ASAP7_75t_R 1)
   fix: 16 cells to place
   fix: 83 nets to route again

(the upsized list and the delay cells are counted here from the stage's
lines, which name each cell). The router's markers after each of its
twelve passes:

::

   pass      0    1   2   3  4  5  6  7 8 9 10 11
   markers 10116 1135 697 159 33 33 10 10 1 1  1  1
   minutes  10    9   2   2  1  3  5  1 2 0  0  0

and the stage's summary on the flow's extraction of the result
(``reports/fix_summary.txt``):

::

   after the fixes: worst setup slack at the slow corner: clk -8.5 ps, pclk 4791.1 ps
   after the fixes: worst hold slack at the fast corner: clk 3.7 ps, pclk 6.0 ps
   after the fixes: worst hold slack at the slow corner: clk 1.2 ps
   after the fixes: setup TNS -8.5 ps

The report of pins over the flow's slew and capacitance limits is empty.
The one marker left is again the M6 metal spacing between ``net13817``
and the notch's obstruction, at (101.739, 157.248) to (101.800, 157.280)
um: the net runs from the input buffer ``input13817`` at (100.3, 176.0)
um, beside the notch's edge at x = 101.8 um, down to two AO21x1 at y =
135.5 um, and its M6 wire ends 61 nm from the obstruction (M6's
obstruction covers x 101.8 to 394.8 um, y 147.0 to 246.7 um). The fix
stage took the net's wires off and the router drew the same end again.
The placement that puts the buffer there is the same in route-7 and
route-8.

Final stage and own checks
--------------------------

::

   final: worst setup slack at the slow corner: clk -8.5 ps, pclk 4791.1 ps
   final: worst hold slack at the fast corner: clk 3.7 ps, pclk 6.0 ps
   final: worst hold slack at the slow corner: clk 1.2 ps

Own checks on the final database and GDS, all passed:

::

   utilization: PASS floorplan 46.4% over the L without taps (45 to 47% wanted), final 50.7% with taps
   vt_mix: PASS SLVT 10.2% of 54468 standard cells (at most 28%)
   pin_sides: PASS 0 of 2835 signal ports off their side or layer
   scan_shift: PASS 17 chains, 8950 flops, lengths 83 to 555, every bit out equal to the bit in after its chain's inversions (62 s)
   check_floorplan: 9 passed, 0 failed
   X_AFTER_RESET PASS

and ``gds_layers`` passed (no shape above M7 on the 38 layers of the
GDS). ``route-8-layout.png`` is the routed design, streamed from the GDS
(``flow/layout_picture.py``).

Sign-off
--------

The sign-off command's own lines for each check that did not pass
(``make signoff``, with route-7's open items in force; the bracketed
pending text cut here):

::

   FAIL  electrical   13 of 14 items passed, 509 s
           fail pending/slew/*: nothing fails under the pending row poyang_rf:electrical:slew/*: remove the row
   FAIL  slack        39 of 40 items passed, 510 s
           fail pending/hold/*: nothing fails under the pending row poyang_rf:slack:hold/*: remove the row
   FAIL  clocks       15 of 16 items passed, 2122 s
           fail port_skew/func/SS/clk: 0.051974 ns (at most 0.05), u_write_path.g_slice[4].lr_value[29]$_DFF_P_/CLK at 0.4089, mean 0.4609; 1 of 3430 port registers over
   OPEN  routing      5 of 6 items passed, 2425 s
           fail rules/Metal_Spacing/M6: 1 in build/signoff/poyang_rf/routing/violations.txt: net13817 and obstruction: ... at 101.769 157.264 um [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL poyang_rf (not signed off): 24 passed; failed: slack, clocks, electrical; open: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the run's clone, which has no locked
limits beside it; run from the project's working copy, ``signoff run
signoff/poyang_rf.toml --only lock`` passed (2 of 2 items) on the same
``signoff/lock``.

Passed with figures (the sign-off's items, ``func`` mode; ``shift`` has
the same hold and looser setup):

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup (register inputs)
     - +4.1 ps (``lr_valid`` to ``u_write_path.lr_write_ptr``)
     - +138.2 ps
     - +188.4 ps
   * - output setup
     - +2.3 ps (to ``scan_out[4]``)
     - +109.5 ps
     - +167.0 ps
   * - recovery
     - +5.7 ps (``presetn`` to ``u_apb_reset.stage1``)
     - +116.9 ps
     - +179.3 ps
   * - hold
     - +2.2 ps (macro ``rd_out[241]`` to a collector value flop)
     - +7.8 ps (``scan_in[11]``)
     - +1.2 ps (``iss_op[16]`` to ``u_issue.slot_0[74]``)
   * - max slew (limit 320 ps)
     - 300.9 ps (``_28287_/A``)
     - 262.5 ps
     - 262.6 ps
   * - port skew, ``clk`` (limit 50 ps)
     - 52.0 ps (fails)
     - 42.3 ps
     - 36.4 ps

Clock-pin slew 29.5 ps at TT (limit 60); clock skew 92.7 ps; static IR
drop 2.88% (VDD, 20.2 mV) and 2.79% (VSS); power 131.5 mW at TT (macros
95.1 mW); cell area 8,972.7 um2 and 1,187,701 um of wire, both within 2%
of route-7's record (``runs/signoff.csv`` unchanged); DRC clean on the
200 of 1,000 windows that the deck ran on (151,661 markers in the 15
rules that stock blocks break too, not judged); LVS clean (connectivity).

The fix stage closed both of route-7's timing misses (56 slew pins at SS
and hold at FF), so their pending rows had nothing left under them. The
one port register over the skew limit lies behind the lane-result clock
gate of write-path slice 4 (``u_write_path.g_slice[4].u_gate_lr``), a
gated branch; route-7, with the same tree, read 49.7 ps.

Probe: a slower clock buffer over the early port registers
----------------------------------------------------------

A probe in the flow's own timing (``final.odb`` and ``final.spef``, both
corners loaded, nothing written), not a sign-off run: the leaf net
``clknet_2_0__leaf_u_write_path.g_slice[4].lr_clk`` drives ten
lane-result registers of write-path slice 4, whose clock arrivals at the
slow corner lie within 1 ps of each other. With the two BUFx24 of that
branch (``clkbuf_0_...`` and ``clkbuf_2_0__f_...``) swapped from LVT to
RVT, all ten arrive 16.7 ps later. The flow reads those arrivals 31 ps
later than the sign-off does (440.3 against 408.9 ps for
``lr_value[29]``), so only the shift is taken from it. What such a swap
does to hold at the ports' inputs and to setup out of these registers was
not measured.

Trial: a keep-out strip along the notch's edge
----------------------------------------------

On route-8's fix database (``fix.odb``), in a session of its own at 6
threads beside the second sign-off run, outside the flow: an M6
obstruction 0.2 um wide along the notch's edge (x 101.6 to 101.8 um, y
147.0 to 246.7 um), the wires of ``net13817`` taken off, ``detailed_route
-droute_end_iter 12``, and the strip removed again before the database
was written. The router reported 10, 10, 10, 7, 7, 4, 4, 4, 2 and 0
markers (its first count includes M6 wires of other nets that the strip
covered; they were moved off it), in 25 minutes with pin access, and the
wire length stayed at 1,187,701 um. The result was neither extracted nor
signed off. It points at the fix for the flow: the same strip in the fix
stage, taken off after its routing.

Second sign-off run
-------------------

With the open items renewed (commit 007feb7: the slew and hold rows
dropped, the routing row renewed, a port-skew row added), a second ``make
signoff`` in the same folder found every stage up to date by its content
stamps, ran the own checks again (all passed) and the sign-off, which
ended:

::

   OPEN  routing      5 of 6 items passed, 2075 s
   OPEN  clocks       15 of 16 items passed, 2222 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN poyang_rf (not signed off): 26 passed; open: routing, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and the two own checks that follow it passed:

::

   grid_share: PASS M6 24.0% and M7 12.7% of the core, M6 24.0% and M7 12.6% of the macro field, static IR drop 2.883000000000001% (each below 50%)
   bench_figures: PASS dispatch 92%, load return 93%, latency 5 cycles, read from build/signoff/poyang_rf/report.json; signoff's goals check: pass

The record check passed against route-7's record, so ``runs/signoff.csv``
was not written again.
