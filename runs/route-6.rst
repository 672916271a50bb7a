Run route-6: hold-delay cells, cut band leaves, thirteen router passes
=====================================================================

``make signoff`` at 8 threads on the scripts of commit 95224da, in the
build folder of run ``route-5``. The content stamps of every stage up to
the clock-main stage matched, so those databases are route-5's
(synthesis to global placement route-4's); the tree stage and every stage
after it ran again. The RTL is that of run ``route-2``. The changes
against ``route-5``:

.. list-table::
   :header-rows: 1

   * - item
     - change (commit)
   * - clock-pin slew, hold on the band's spread leaves
     - the tree stage cuts each leaf of the band's tree whose sinks span
       more than 30 um along x into runs of at most 30 um, each with a
       copy of the leaf buffer (41fbe48)
   * - four slew-mend buffers on a clock net in route-5
     - the far-end slew mend leaves clock nets to the tree (a47a807)
   * - scan inputs left under the hold margin by the read-path margin
     - a second hold pass on the design's own requirements (eda2166)
   * - hold buffers in the lower row's channels (route-5: 13,753 in all)
     - the hold passes may use the hold-delay cells HB1xp67 to HB4xp67,
       and keep no buffer that worsens the worst setup slack (111faff)
   * - router time (route-5's later passes 48 to 53 minutes each)
     - thirteen router passes (95224da)

Stages to global route
----------------------

::

   tree: band tree over 161 nets
   tree: 41 spread leaves cut, 44 leaf buffers added
   tree: round 11: macro columns at 179 174 179 193 ps, request registers at 259 to 305 ps, lead 67 ps
   cts: clock pins at the fast corner: min 46 mean 284 max 309 ps over 9134
   cts: hold buffers 9200
   cts: worst setup slack at the slow corner: clk -44.0 ps, pclk 4735.8 ps
   cts: worst hold slack at the fast corner: clk 5.5 ps, pclk 10.2 ps
   cts: worst hold slack at the slow corner: clk 24.4 ps
   grt: worst setup slack at the slow corner: clk -43.8 ps, pclk 4737.0 ps
   grt: worst hold slack at the fast corner: clk -86.6 ps, pclk 10.5 ps
   grt: setup TNS -122.5 ps
   grt: hold buffers 9200
   grt: 4 pins over the slew limit

The global route has no overflow, at a total use of 25.11% (route-5:
24.98%).

- Hold buffers: 9,200 against route-5's 13,753. A trial of the clock tree
  stage on this run's tree database with setup violations allowed to the
  hold repair (as in route-5) ended at the same 9,200 buffers and hold
  slack, but at -88.9 ps of setup: an HB4xp67 (115 ps at SS) had gone
  onto the path from ``u_write_path.wb_req_reg[0]`` to the clock gate
  enable ``u_write_path.g_slice[11].u_gate_lr.u_icg/ENA``. Counted on the
  clock tree stage's database in the channels of the lower macro row, the
  hold buffers did not thin out there (303 in the channel at x 139 to 164
  um against route-5's 296, 370 at x 231 to 256 against 382): each read
  bit takes one buffer either way. The 4,500 fewer lie elsewhere.
- The four pins over the slew limit are the inputs of the leaf buffers
  ``clkbuf_leaf_141_clk_regs`` to ``clkbuf_leaf_144_clk_regs`` (322 to 326
  ps at SS against 320), which the slew mend now leaves to the tree. Their
  parent, ``clknet_4_10__leaf_clk_regs``, is driven by a BUFx24 at (243.1,
  66.8) um that also feeds four leaves next to it, while these four stand
  in the channel at x 329 to 336 um, 90 um to its right. The worst hold
  paths at FF end on flops under them (``u_xbar.g_slice[14].select[20]``
  and ``select[9]``, -86.6 and -82.7 ps, with hold required at 448.6 and
  447.9 ps, where the mean clock pin arrival at FF was 284 ps at the
  clock tree stage). The tree stage now gives such far loads a repeater
  (commit ea989f4, run ``route-7``); this run keeps the long branch.
- Setup on global-route parasitics: -43.8 ps on the write path's clock
  gate enables, the same family as route-5's -40.1 ps, left to the ECO
  stage.

Detailed route
--------------

Markers after each pass, with the elapsed minutes of each pass (run
``route-7`` routed beside it on the same machine, 8 threads each):

::

   pass      0     1     2    3    4    5    6    7
   markers 59444 27353 25390 8347 5052 3710 3327 2806
   minutes  25    23    20   16   15   12   10   11

Route-5 had 59,506, 27,129, 24,687, 7,368, 4,397, 3,369, 2,889 and 2,578
after the same passes: the 4,553 fewer hold buffers did not make the
router's work lighter, which fits the count of hold buffers in the
channels above (unchanged). Run ``route-7``, with the density caps over
the channels, had 100 markers after its eighth pass against this run's
2,806, so this run was stopped in its ninth pass (at 02:02, by its make's
process group) to give the machine to route-7's later stages. It has no
routed database and no sign-off verdict.
