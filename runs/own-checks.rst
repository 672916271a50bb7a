Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, to show that
it can fail. The bad inputs were made outside the repository and deleted.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - floorplan check (scripts/check_floorplan.tcl)
     - copy of the placed database with one macro turned from MY to R0
     - exit 1, ``FAIL macro_orientation``
   * - floorplan check
     - copy of the placed database with one cell moved into a macro halo
     - exit 1, ``FAIL keep_outs``
   * - four-state reset check (tb/run_x_after_reset.sh)
     - copy of the RTL without the reset of ``dsp_warp``, ``dsp_dst``,
       ``dsp_kind`` and ``dsp_info``
     - exit 1, ``X_AFTER_RESET FAIL: 40 samples``
   * - model self-test (``--selftest``)
     - copy of the model expecting a lone latency of 4
     - exit 1, ``FAIL lone instruction latency: got 5, expected 4``

The floorplan check then changed (keep-outs are judged by rows on a global
placement). In its new form it was run on a copy of the database of run
``place-1`` with ``g_bank[0].u_bank.u_sram_lo.u_macro`` turned to R0: it
exited 1 with ``FAIL macro_orientation`` (the turned macro overlaps its
neighbour and faces no channel) and ``FAIL keep_outs`` (189 rows and 2,373
cells within 2 um of a macro), 7 passed and 2 failed.

Layout checks of our own
------------------------

Sign-off does not measure the scan shift, the Vt mix, the utilization over
the L, the pin edges, the layers of the GDS and the origin of the seven-layer
platform, or the grid's share of the M6 and M7 tracks. The scripts in
scripts/checks do. Each prints one PASS or FAIL line with its figure and
exits 1 on FAIL. A missing input, an unreadable line, a tool that stops or a
simulation that runs over its time is a FAIL. They read ``FLOW_DIR``
(default build/flow: final.odb, final.v, final.gds, klayout.lyt,
scan_chains.txt, scan.odb) and ``PLATFORM_DIR`` (default build/platform/asap7_7m), and are run
from the repository root:

.. list-table::
   :header-rows: 1

   * - check
     - command
     - pass rule
   * - scan shift
     - ``$PYTHON_EXE scripts/checks/scan_shift.py``
     - every chain returns the last 32 bits of a random pattern after
       exactly its listed length, with the polarity of its inversions, and
       no bit unknown
   * - Vt mix
     - ``openroad -no_splash -threads 4 -exit scripts/checks/vt_mix.tcl``
     - SLVT at most 28% of the standard cells
   * - utilization
     - ``openroad -no_splash -threads 4 -exit scripts/checks/utilization.tcl``
     - cells and macros over the L at the scan stage within 45 to 47%
   * - pin edges
     - ``openroad -no_splash -threads 4 -exit scripts/checks/pin_sides.tcl``
     - every signal port on M4 or M5, on the edge and layer of the plan
   * - GDS layers and kit origin
     - ``$PYTHON_EXE scripts/checks/gds_layers.py``
     - no shape above M7 or on a layer the kit does not name, the platform
       is the kit less the entries its removal list names, and the GDS was
       streamed with the platform's technology
   * - grid share
     - ``IR_DROP=2.93 openroad -no_splash -threads 4 -exit scripts/checks/grid_share.tcl``
     - the grid takes under 50% of the M6 and of the M7 tracks, over the
       core and over the macro field
   * - bench figures
     - ``python3 scripts/checks/bench_figures.py build/signoff/poyang_rf/report.json``
     - prints the figures, fails only when one is missing

Notes on the rules:

- The shift simulation runs the netlist in Icarus Verilog with scan_en,
  rst_n and presetn high and both clocks running. Cell models are made by
  Yosys from the kit's TT Liberty at run time, the ICG cells get a latch
  model of their own, and the macros use the project's model. The flops
  start unknown, so a chain of N flops shifts N + 32 bits and the last 32
  are compared. The expected polarity counts one inversion for each flop
  (QN only) and each inverter traced on the chain.
- The Vt mix counts every cell but macros, well taps, and fill and decap
  (LEF class CORE SPACER). Tie cells are counted.
- The plan sized the core for the synthesized and scan-replaced cells and
  the macros, taps left out, so the floorplan figure is read from the scan
  stage (``FLOORPLAN_DB``, default scan.odb). The database before the flop
  swap gives about 1% less. The final figure, with taps and without fill
  and decap, is reported and not judged. The notch is the placement
  blockage in the upper-right corner of the database.
- The track share uses the measure of the grid stage, so the two agree.
  ``IR_DROP`` is only printed beside it.
- The bench figures are judged by sign-off itself: its goals check holds
  both rates to at least 90% and the latency to at most 5 cycles. The
  script only prints them as rows for the README's table.
- The platform check compares the technology LEF, the KLayout technology
  and layer properties, setRC.tcl and make_tracks.tcl with the kit's, less
  the removals listed, and every other platform file byte for byte.
  rcx_patterns.rules and the other flow's configuration are rewritten, not
  only cut, and are not judged. The technology that streams the GDS must be
  the platform's with only its LEF list filled in, and must read the
  platform's technology LEF and kit cell LEFs.

No final database exists yet, so we ran the scripts on the placed database
of the current flow run, with its scan chain order, a netlist written from
it by OpenROAD, and a GDS streamed from its DEF with a technology made from
the platform's as the flow makes it. Runtimes are on this machine, with four threads at most.

.. list-table::
   :header-rows: 1

   * - check
     - result on the placed database
     - time
   * - scan shift
     - ``PASS 17 chains, 8590 flops, lengths 83 to 532``
     - 63 s
   * - Vt mix
     - ``PASS SLVT 13.6% of 41299 standard cells (at most 28%)``
     - 1.3 s
   * - utilization
     - ``PASS floorplan 46.2% over the L without taps (45 to 47% wanted),
       final 48.1% with taps``
     - 1.5 s
   * - pin edges
     - ``PASS 0 of 2835 signal ports off their side or layer`` (2103 bottom,
       209 left, 267 notch side, 256 notch bottom)
     - 0.7 s
   * - GDS layers and kit origin
     - ``PASS no shape above M7 on the 38 layers of the GDS``, 53 listed
       removals, 190 other platform files equal to the kit's, the stream
       technology is the platform's
     - 1.0 s
   * - grid share
     - ``PASS M6 24.0% and M7 12.7% of the core, M6 24.0% and M7 12.6% of
       the macro field``
     - 4.3 s
   * - bench figures
     - ``PASS dispatch 92%, load return 93%, latency 5 cycles``, from a
       bench run of the committed sources
     - 0.2 s

Each was then run once on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scan shift
     - netlist of the placed database with the scan input of flop 200 of
       chain 5 taken from the output of flop 198
     - exit 1, ``FAIL 1 of 17 chains broken``: chain 5 forks after 198
       flops, 15 of 32 bits wrong, output repeats the input after 514 cycles
   * - scan shift
     - the same netlist with flop 300 of chain 3 removed and its scan input
       net joined to its output's loads
     - exit 1, ``FAIL 1 of 17 chains broken``: chain 3, 14 of 32 bits wrong,
       output repeats the input after 515 cycles
   * - Vt mix
     - copy of the placed database with every RVT cell swapped to its SLVT
       twin
     - exit 1, ``FAIL SLVT 75.3% of 40310 standard cells (at most 28%)``
   * - utilization
     - copy of the scan stage database with 3,000 extra BUFx24 cells
     - exit 1, ``FAIL floorplan 48.1% over the L without taps (45 to 47%
       wanted)``
   * - pin edges
     - copy of the placed database with ``iss_valid`` moved to the bottom
       edge on M5
     - exit 1, ``FAIL 1 of 2834 signal ports off their side or layer``
       (``iss_valid on bottom M5, wanted left M4``)
   * - GDS layers
     - copy of the GDS with one box on 80/0 (M8)
     - exit 1, ``1 shapes on 80/0 (M8)``, ``FAIL 1 layers of the GDS above
       M7 or unnamed, 0 faults in the platform's derivation from the kit``
   * - kit origin
     - copy of the platform with the M7 spacing in the technology LEF
       changed from 0.032 to 0.040
     - exit 1, ``FAIL ... 2 faults in the platform's derivation from the
       kit`` (line 529 differs, and the stream technology reads a technology
       LEF other than this platform's)
   * - kit origin
     - copy of the stream technology that reads the kit's own technology
       LEF, with M8 and M9
     - exit 1, ``reads a technology LEF other than the platform's``
   * - grid share
     - copy of the placed database with every M6 strap repeated 1.35, 2.7
       and 4.05 um higher
     - exit 1, ``FAIL M6 94.8% and M7 12.7% of the core``
   * - bench figures
     - report of a bench run on the work tree, in which every run failed
       and no figure was measured
     - exit 1, ``FAIL ... has no figure bench_dispatch_rate_pct,
       bench_load_return_rate_pct, bench_latency_cycles``

The bad inputs for the scan, Vt, pin and grid checks were made from an
earlier placed database of the same flow (8,328 flops in chains of up to 516).

Not checked yet: the shift ran on a netlist without a clock tree, because
the trial clock tree stage stopped before writing its database, and the GDS
holds no signal routing. The IR drop printed beside the grid share is the
plan's estimate for VSS, not a sign-off figure.

Checks added with the first full run
------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - lost vias in the GDS stream (Makefile, target ``final.gds``)
     - the final DEF of run ``route-2`` linked into the build folder from
       another folder, so that the technology's LEF paths, which count from
       the DEF's folder, did not resolve
     - KLayout exited 0 with 839,662 ``Invalid via name`` warnings; the
       target's test printed ``gds: the stream lost vias`` and fails
   * - threshold-swap ECO (flow/eco_apply.tcl, ``swap_faults`` in
       flow/eco_common.tcl)
     - the same comparison run in the resizer's own session on the routed
       database of run ``route-2``, where the resizer drops the wires of the
       swapped cells' nets
     - error ``net _13172_ lost or gained its wire; net net14160 ...``, the
       stage stops
   * - GDS layers (scripts/checks/gds_layers.py)
     - the GDS of run ``route-2`` as first streamed, with the notch's
       placement blockage on 26/0
     - exit 1, ``FAIL 1 layers of the GDS above M7 or unnamed``; the
       final stage now leaves the blockage out of the streamed DEF

On the final database and GDS of run ``route-2`` the scan shift, Vt mix,
utilization and pin-edge checks passed: see runs/route-2.rst.
