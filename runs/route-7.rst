Run route-7: channel density caps and far-branch repeaters
==========================================================

``make signoff`` at 8 threads on the scripts of commit ea989f4, in a
build folder of its own, beside run ``route-6``. The content stamps of
synthesis, the floorplan, scan, pins and the grid matched (those
databases are route-4's); global placement and every stage after it ran
again. The RTL is that of run ``route-2``. The changes against
``route-6``:

.. list-table::
   :header-rows: 1

   * - item
     - cause
     - change (commit)
   * - the channel spot (routing, DRC, LVS)
     - the channels of the lower macro row carry the pins of both rows'
       macros; route-5's placement filled 26 to 29% of them, 51% in the
       box of 20 x 20 um at x 140 to 160, y 50 to 70 um where most of the
       router's markers lay, against 17% in the upper row's channels,
       which route clean
     - a partial placement blockage at 40% over each of those channels
       for global placement only, taken off before legalization
       (57845c9)
   * - clock slew and hold under far leaves of the register tree
     - route-6's ``clknet_4_10__leaf_clk_regs`` drives four leaf buffers
       90 um from its BUFx24 (322 to 326 ps of slew at SS on global-route
       parasitics), and route-6's worst hold paths at FF end under them
     - loads of a register-tree net more than 80 um from its driver get a
       BUFx12f repeater at their centre (ea989f4)

Stages to global route
----------------------

::

   global_place: 4 channel density caps, taken off after global placement
   place: 17 scan_out buffers
   place: placed cells 43424 (and 7358 taps), cell area 7718 um2
   place: utilization over the L 48.5% (cells, taps and macros over 67207 um2)
   place: Vt: LVT 11006, RVT 26975, SLVT 5443 (12.5% of cells)
   place: worst setup slack at the slow corner: clk 4.8 ps, pclk 4743.5 ps
   place: big buffers (BUFx12f, BUFx16f): 3058, at most 64 in one box of 4 x 8 um
   tree: 41 spread leaves cut, 47 leaf buffers added
   tree: far branch clknet_4_8_0_clk_regs: 1 loads to clkbuf_4_8_0_clk_regs_far_0 at 243.2 46.3
   tree: far branch clknet_4_10_0_clk_regs: 4 loads to clkbuf_4_10_0_clk_regs_far_0 at 334.0 60.5
   tree: far branch clknet_4_11_0_clk_regs: 2 loads to clkbuf_4_11_0_clk_regs_far_0 at 333.8 111.7
   tree: round 11: macro columns at 180 174 180 193 ps, request registers at 263 to 314 ps, lead 70 ps
   cts: clock pins at the fast corner: min 43 mean 285 max 313 ps over 9134
   cts: hold buffers 9558
   cts: worst setup slack at the slow corner: clk -12.5 ps, pclk 4738.9 ps
   cts: worst hold slack at the fast corner: clk 8.8 ps, pclk 10.7 ps
   cts: worst hold slack at the slow corner: clk 23.5 ps
   grt: far-end slew mend, round 0: 2 buffers
   grt: worst setup slack at the slow corner: clk -56.1 ps, pclk 4744.2 ps
   grt: worst hold slack at the fast corner: clk -11.4 ps, pclk 10.1 ps
   grt: setup TNS -394.5 ps
   grt: hold buffers 9558
   grt: 0 pins over the slew limit

The global route has no overflow, at a total use of 25.11%. Counted on
the databases (cells whose centre lies in the box, taps left out):

.. list-table::
   :header-rows: 1

   * - box
     - route-6, global route
     - route-7, placement
     - route-7, global route
   * - lower row's channel at x 139 to 164 um
     - 2,593 cells, 32%
     - 1,254 cells, 18%
     - 1,579 cells, 21%
   * - lower row's channel at x 231 to 256 um
     - 2,545 cells, 30%
     - 1,199 cells, 17%
     - 1,409 cells, 19%
   * - lower row's channel at x 48 to 73 um
     - 2,533 cells, 31%
     - 1,199 cells, 17%
     - 1,322 cells, 18%
   * - upper row's channel at x 139 to 164 um
     - 1,073 cells, 17%
     - 1,143 cells, 18%
     - 1,159 cells, 18%
   * - box x 140 to 160, y 50 to 70 um
     - 1,321 cells, 53%
     - 561 cells, 25%
     - 691 cells, 28%

The read-data selects (AO22x1, OR4x1) left the channels for the band
under the macros (732 AO22x1 in the channel at x 139 to 164 um in
route-6's placement, 159 in route-7's); the write-data selects (OAI22x1)
stayed near the macros' pins. Setup at the placement stage was +4.8 ps
against route-5's -10.6 ps, and at the clock tree stage -12.5 ps against
route-6's -44.0 ps. On global-route parasitics setup ends at -56.1 ps on
the dispatch slices' ``src_c`` flops (``u_dispatch.g_slice[0].src_c[0]``),
left to the ECO stage; hold at FF ends at -11.4 ps on ``wb_in_data`` scan
inputs (route-6: -86.6 ps under the far leaves), and no pin is over the
slew limit (route-6: four, the far leaves' inputs).
