# Poyang-RF

Poyang-RF is the register file and operand delivery block of one processing
block of a GPU streaming multiprocessor: 8 warps of 16 lanes with 64
registers of 32 bits per lane, in 16 SRAM macros of 64x256. It accepts one
decoded instruction per cycle, reads up to three 512-bit source operands and
delivers them to the lanes five cycles later, while it writes one lane result
and one load return per cycle. It is one flat level, `poyang_rf`, built for
1.0 GHz on ASAP7 with M8 and M9 removed.

![layout](runs/route-11-layout.png)

The picture is the routed design of run `route-11` (`runs/route-11.rst`),
M3 in blue and M4 in red, streamed from its GDS, whose boundary is now the
L. The run is a `make signoff` in a fresh clone with an empty `build/`
folder, at commit b94e9bf through the ECO stage, 265e462 from the fix
stage to the views (the two differ only in `flow/fix.tcl`, which no stage
had run before the change) and 2aa1e2e for the sign-off (the open items
and a Makefile comment): every
stage from synthesis to GDS (23:35 to 03:38, with make stopped twice at
the start of the fix stage, see the run record), the project's own
checks, the hand-off views and the sign-off command with `--record`. The
figures below come from that run.

## Release

Release 1.0 is the commit tagged `v1.0`. Its build inputs (RTL,
constraints, flow, scripts, Makefile, sign-off configuration and open
items) are those of commit 2aa1e2e: every stage, view and the sign-off
of run `route-11` ran with those files' contents. The commits after it
change only documents, run records, `runs/signoff.csv` and, after the tag, the
reason text of the open item. The release is **not signed off**: its sign-off verdict
is SIGNOFF OPEN, with the two router markers below open, so
`signoff run --release` was not run (an open item fails it).

## Since the release

Five flow changes came after release 1.0, and
the sustained workload gained its loop of 8 (b044e0f), which the design
misses (Open items):

- 6ca55f1, floorplan: every macro pin edge 13 or 15 nm from the nearest
  M3 track outside it (channel 25.012 um, field at x = 14.372 um), so that
  no track there admits M3 that a via cannot leave; the floorplan stage
  stops otherwise (implementation plan, Floorplan: Pin edges and the M3
  tracks). route-11's two open markers stood on such a track.
- 42b582a, fix stage, step 0: the port registers balanced again on the
  routed extraction by clock-buffer threshold swaps (implementation plan,
  Clock tree: Port skew).
- a1bed4b, global placement: the 40% density cap over the upper row's
  channels as well as the lower row's.
- e17d28c, tree stage: a BUFx8 leaf buffer for flops that the tree builder
  hangs directly on a branch net, and the macro spine's buffers swapped to
  SLVT before a whole register delay stage when the macro lead is short by
  15 ps or less (implementation plan, Clock tree).
- a slew stage after the fix stage (`flow/slew.tcl`, `flow/slew_route.tcl`):
  an SLVT BUFx12f between the driver and the far loads of a net that
  still reads over 310 ps at SS on the fix stage's extraction, placed 5 um
  clear of every macro, with only the split nets routed again.

Run `route-12` (`runs/route-12.rst`, commits 6ca55f1 and 42b582a) ended
SIGNOFF FAIL on a cluster of router markers in the upper row's first
channel and one clock pin over the slew limit, which a1bed4b and e17d28c
answer.

Run `route-13` (`runs/route-13.rst`: `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of 13432bb with an empty
`build/` folder, brought forward to e17d28c before its tree stage) ended
**SIGNOFF FAIL** on one net alone: 26 checks passed, and electrical
failed on `net16388`, whose far loads read 349.5 ps of slew at SS
against 320. What it showed:

- No router marker after the fix stage, no DRC deck marker and no LVS
  short; the route stage took 46 minutes and left 8 markers (route-12:
  2 hours 30 minutes, 245).
- Clock-pin slew 34.0 ps at TT (route-12: 77.4), port skew 31.5 ps at SS.
- Setup +17.3 ps at SS, hold +3.3 ps at FF, +10.0 at TT and +6.3 at SS,
  static IR drop 2.87%.
- The failing net is a long-wire buffer's (an SLVT BUFx16f over 210 um of
  wire to four write-data selects), which no stronger driver mends; the
  slew stage now splits such a net with a repeater.

The record stays route-11's (`runs/signoff.csv`), since route-12 and
route-13 failed. The figures in the sections below are route-11's, the
release's, unless they name a later run.

## Status

The design is **not signed off**. Release 1.0's sign-off, that of `route-11`, in both
modes (`func`, `shift`) at SS, TT and FF, ended **SIGNOFF OPEN**. 26 checks passed, routing stood open on its row in `signoff/pending`, and lock, frozen, antenna, rebuilt, levels, faults and record did not apply (record: the run wrote its 16 figures with `--record` and compared none).
The one open item is routing: the fix stage left two router markers, M2
spacings between the obstruction of macro `g_bank[3].u_bank.u_sram_hi`
and two of its read-data nets on its pin edge, which stand in
`signoff/pending` at tag `v1.0` with their cause. Every own check passed (below). The
run renewed `runs/signoff.csv` (`--record`). Since an open item fails a
release, `signoff run --release` was not run; release 1.0 is this
database with that item open. The lock check is not applicable in a
clone; from the working copy, `signoff run signoff/poyang_rf.toml --only
lock` passed after the locked limits were last brought up to date.

Against route-8 and route-9, the closure classes stand as follows
(derivations in the implementation plan):

| class | route-8 | route-9 | route-11 | route-12 | how |
|---|---|---|---|---|---|
| router markers | 1 at the notch edge (M6, `net13817`) | 1 in the east channel of the upper row (M3, against VDD) | 2 on a macro's pin edge in the east channel of the lower row (M2) | 348, 343 in one box of the upper row's first channel; none at a pin edge | a 0.2 um routing keep-out band on every layer along both notch edges, opened at each notch pin (Floorplan, Notch edges); pin edges 13 or 15 nm from the nearest M3 track (Floorplan, Pin edges and the M3 tracks); the upper row's channels capped at global placement since a1bed4b, not yet routed (Floorplan, Channel markers) |
| port skew at SS (at most 50 ps) | 52.0 ps | 33.9 ps | 39.5 ps (TT 32.2, FF 29.0) | 30.9 ps (TT 26.9, FF 24.8) | the tree stage balances the 3,430 port registers to 35 ps on its estimate, the fix stage balances them again on the routed extraction by clock-buffer threshold swaps (route-12 on); the tree, cts, grt, fix and final stages print port skew (Clock tree, Port skew) |
| hold buffers at the tree stage | 9,558 (4,480 on scan inputs) | 7,380 (407 on scan inputs) | 6,965 (406 on scan inputs) | 8,078 (466 on scan inputs), a third register delay stage | scan chains ordered by clock-gate branch (Scan, Chain order); one register delay stage fewer behind the macro spine (Clock tree) |
| repeatability | global route differed from run to run | five stages run twice, the same DEF each time | route-10's and route-11's tree stages and a trial of the same script on route-9's database printed the same figures | not measured | the mirroring pass runs first in the next stage on a database read afresh (Repeatability) |
| margins at sign-off | setup +2.3 ps, hold +1.2 ps | setup -19.5 ps on four inputs, hold +3.6 ps | setup +10.8 ps, recovery +6.2 ps, hold +1.4 ps at SS and +4.3 ps at FF | setup +13.2 ps, hold +4.9 ps at FF and +19.8 ps at SS | the flow's ECO, fix and final sessions read the SDC after their parasitics; the fix stage mends the reset synchronizers first (Margins; Clocks and resets) |

Continuous integration (`.ci/run`, empty HOME, in a clean clone) passed
on commit fd542ad in 26 minutes (1,533 s) with nothing else on the machine
(on commit 2597494 it had taken 23 minutes). It passed on 42b582a in
1,814 s and on 526f89d in 1,576 s, each held to 7 of the 15 cores beside
a flow run, so those times do not compare with the aim; on 73f1dbc, with
nothing else on the machine, in 21 minutes (1,266 s), global placement
ending after fewer routability rounds than before. It runs the function checks
and the flow side by side; global placement at 14 threads takes most of
it, so the aim of 20 minutes is not met.

RTL freeze: the RTL was frozen at commit 28cc5c8, and the outline is fixed
(the 394.8 x 246.7 um box of the L). One RTL change has been made since,
with a reason named in its commit: a copy of the crossbar select register
for each lane slice (commit 9428ef7).

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1000 ps | +10.8 ps (`lr_valid` into `u_write_path.lr_slot_data_0[214]`); TT +151.3, FF +227.5 | sign-off, run `route-11` |
| recovery of the reset synchronizers at SS | 0 ps | +6.2 ps (`presetn`), +11.2 ps (`rst_n`) | sign-off, run `route-11` |
| hold, every corner | 0 ps | +1.4 ps at SS, +14.6 at TT, +4.3 at FF | sign-off, run `route-11` |
| port skew | at most 50 ps | 39.5 ps at SS, 32.2 at TT, 29.0 at FF | sign-off, run `route-11` |
| clock-pin slew at TT | at most 60 ps | 47.2 ps | sign-off, run `route-11` |
| static IR drop per rail | at most 3% | VDD 2.89% (20.2 mV), VSS 2.80% (19.6 mV) | sign-off, run `route-11` |
| DRC | clean | 0 markers (deck, 200 of 1,000 windows; 152,904 markers in 16 rules that stock blocks break too are not judged) | sign-off, run `route-11` |
| LVS (connectivity) | clean | clean | sign-off, run `route-11` |
| detailed-router markers | 0 | 2 after the fix stage (38 after the route stage) | sign-off and flow, run `route-11` |
| max slew | 320 ps | 310.1 ps at SS | sign-off, run `route-11` |
| die area | at most 97,400 um2 | 97,397 um2 (the box; the DEF and GDS draw the L) | sign-off, run `route-11` |
| dispatch rate on the sustained workload, loop of 16 | at least 90% | 92% | sign-off bench figures, run `route-11` |
| load-return rate on the sustained workload, loop of 16 | at least 90% | 93% | sign-off bench figures, run `route-11` |
| dispatch rate on the sustained workload, loop of 8 | at least 90% | **87%, missed** (2,048 instructions over 2,333 edges) | own check `short-loop` on the RTL of 9428ef7 |
| load-return rate on the sustained workload, loop of 8 | at least 90% | **88%, missed** (2,048 returns over 2,324 edges) | own check `short-loop` on the RTL of 9428ef7 |
| both rates with one collector, both loops | at least 45% | 49% and 50% on each loop | `make one-collector` on the RTL of 9428ef7 |
| latency, issue to lanes | at most 5 cycles | 5 | sign-off bench figures, run `route-11` |
| line and branch coverage | at least 90% | 100% and 100% | sign-off, run `route-11` |
| mutants | pass | pass (control survivor 97, below) | sign-off, run `route-11` |
| SLVT share of cells | at most 28% | 10.7% of 51,921 standard cells | own check, run `route-11` |
| utilization at the floorplan, over the L | about 46% | 46.4%; 50.3% final with taps | own check, run `route-11` |
| seven-layer stack | nothing above M7, kit files less M8, M9 and their vias | pass (below) | own check, run `route-11` |
| grid share of M6 and M7 tracks | (statement) | M6 24.0%, M7 12.7% of the core; 24.0% and 12.6% of the macro field (below) | own check, run `route-11` |
| LEF abstract against the routed design | pass | pass (9 items) | own check, run `route-11` |
| clock insertion delay of `clk` | (report) | 435, 347 and 297 ps at SS, TT and FF (mean over the registers) | hand-off views, run `route-11` |
| clock skew | (report) | 118.8 ps | sign-off, run `route-11` |
| macro clock lead at FF | at least 60 ps | 69 ps, with two register delay stages (three in route-9) | tree stage, run `route-11` |
| hold buffers | (report) | 6,965 at the tree stage, 19 delay cells in the fix stage | flow, run `route-11` |
| global route overflow | 0 | 0 (usage 25.09%) | run `route-11` |
| power at the sign-off corner | (report) | 131.6 mW (macros 95.1 mW) | sign-off, run `route-11` |
| placed cells | about 52,000 planned | 51,921 with hold buffers, taps aside | sign-off, run `route-11` |
| run length, `make signoff` from an empty folder | (report) | 4 hours 3 minutes to GDS (23:35 to 03:38, with 5 minutes of fix stage lost to the two stops), 4 hours 58 minutes in all | run `route-11` |

## Seven-layer stack and grid share

Both come from run `route-11`.

The stack. The flow uses the kit's technology LEF, layer map, KLayout
technology, RC settings and tracks, rewritten by `scripts/platform` with
only M8, M9, V7, V8, V9 and the Pad layer above M9 taken out, and the
kit's DRC deck unchanged. The own check `gds-layers` compares each
platform file with the kit's, entry by entry, and reads every layer of
the final GDS:

    gds_layers: build/flow/final.gds (poyang_rf) has shapes on 38 layers: 1/0 1/251 2/0 3/251 7/0 10/0 11/0 12/0 13/0 16/0 17/0 18/0 19/0 19/251 20/0 20/251 21/0 25/0 30/0 35/0 40/0 40/2 40/251 45/0 50/0 50/2 50/251 55/0 60/0 65/0 70/0 70/2 70/251 88/0 97/0 98/0 100/0 235/0
    gds_layers: rcx_patterns.rules, openlane/config.tcl rewritten by the platform step, not judged here
    gds_layers: PASS no shape above M7 on the 38 layers of the GDS; technology LEF, lyt, lyp, setRC and tracks are the kit's less 53 listed entries, 190 other platform files equal the kit's, the stream technology is the platform's

The grid. M6 straps of 0.544 um in pairs on a 5.4 um pitch and M7 straps
of 0.544 um on a 10 um pitch (VDD and VSS alternating every 5 um) take
24.0% of the M6 tracks and 12.7% of the M7 tracks over the core, 24.0% and
12.6% over the macro field, next to a static IR drop of 2.89% on VDD and
2.80% on VSS with the bumps as the only sources. The signal routing left
on those layers holds 186,145 um of wire on M6 and 97,281 um on M7 (16%
and 8% of the routed wire). The own check `grid-share`:

    grid_share: PASS M6 24.0% and M7 12.7% of the core, M6 24.0% and M7 12.6% of the macro field, static IR drop 2.8871428571428503% (each below 50%)

## Open items

At HEAD, `signoff/pending` holds no row of the sign-off command: route-13
failed only on the slew of one net, which the slew stage answers. It holds one own row, `short-loop`
(below). At tag `v1.0` it holds route-11's one open sign-off item:

- two router markers, M2 spacings between the obstruction of macro
  `g_bank[3].u_bank.u_sram_hi` and its read-data nets `rdata[205]` and
  `rdata[215]` at x = 347.14 um, on the macro's pin edge in the channel of
  the east pair column in the lower row. The fix stage's twelve passes went
  from 27,082 markers to these two. Three treatments have been tried over
  route-8, route-9 and route-11: the notch keep-out band (which cleared the
  notch), taking off the wires of the marked nets' neighbours as well
  (worse: 31 markers on route-9's database; on route-11's fix database,
  the 66 nets within 0.3 um of the two markers routed again gave the same
  two), and taking the last spine repeater out of the east channel of the
  upper row (route-9's spot cleared, the markers moved). A density cap over the channels at global
  placement, as the lower row's channels have for their middle, has not
  been tried.

Other open items:

- The sustained workload misses its 90% on the loop of 8 instructions:
  with two collectors the RTL gives 87% dispatch rate and 88% load-return
  rate (the reference model the same, with two and with three
  collectors), while the loop of 16 gives 92% and 93%. Just after a swap
  point the source reads of the early warps lose their banks to the load
  returns of the late warps into the same group, because a load return
  is granted ahead of source reads (interface specification, Bank
  arbitration), and the loop of 8 has twice the swap points per
  instruction (281 lost reads, 248 swap points). The run stands in
  `signoff/pending` as `short-loop`, which fails; no design change has been
  made for it (design review, row S2).

- Margins are thin: hold +1.4 ps at SS and +4.3 ps at FF, setup +10.8 ps
  and recovery +6.2 ps at SS at sign-off. The SS hold is a read path from
  `g_bank[3].u_bank.u_sram_lo` into a collector register, which the fix
  stage lifted over its 7 ps margin by an RVT swap and whose margin its
  routing then took; the flow's final session read it at +0.8 ps.
- Hold buffers: the macro read path needs most of them (1,878 directly at
  the tree stage, and part of the 3,027 in the class "other"), because the
  collectors capture well after the macros launch (mean clock arrival
  280 ps at the registers against 170 ps at the macro clock pins at FF).
- The reset inputs' recovery depends on the clock tree: their budget counts
  from the reference register's late clock arrival, about 500 ps at SS, so
  the slack is a few picoseconds either way, mended in the fix stage
  (implementation plan, Clocks and resets).
- Continuous integration took 21 minutes (1,266 s) on commit 73f1dbc, 66 s
  over the aim of 20 (26 minutes on fd542ad).
- Mutants pass their bars. The control survivor is mutant 97:
  `u_cdc.request` inverted in `request & acknowledge_p`, in the logic of
  `u_cdc.answered` (rtl/rf_cdc.v). By reasoning, not by a run: it raises
  the transfer's done one `pclk` cycle later, so `apb_pready` comes one
  cycle later, which the specification's bound of 8 `pclk` cycles allows;
  a test of the specification cannot tell it apart, and it stays listed as
  a weakness of the draw.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | Verilog of every unit, one module per file |
| `sim/` | simulation model of the `fakeram7_64x256` macro |
| `tb/` | self-checking testbench, the one-collector build, the loop-of-8 workload run and the four-state reset check |
| `model/` | cycle-level reference model at the ports |
| `doc/` | interface specification, implementation plan, review table, integration notes for the chip team |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | seven-layer platform derivation, the floorplan check and the own sign-off checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, the layout pictures, and `signoff.csv`, the sign-off figures of run `route-11` as `signoff run --record` wrote them (the `record` check compares later runs with it) |

## Tools

The project needs the installed ASAP7 kit in OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, KLayout, Verilator, Icarus Verilog,
Python 3 and the `signoff` command. `signoff` is the sign-off: only its
verdict SIGNOFF PASS counts as signed off.

## Test

    make ci

runs what continuous integration runs (`.ci/run` calls it): the lock, design
and bench checks, coverage and mutants through `signoff`, the model's
self-test, the four-state reset check, the bench with one collector, and
the sustained workload's loop of 8 with two collectors (a listed miss in
`signoff/pending`, so CI fails only if its result and the list disagree), and
beside them the flow through global placement, `signoff run --early` on the
placed database and the floorplan check.

    make signoff

rebuilds every stage from an empty `build/` to GDS (synthesis, floorplan,
scan, pins, grid, placement, clock tree with the port-skew balance, hold
repair, global and detailed route, the threshold-swap ECO, the fix stage, the slew stage,
fill, GDS), runs the project's own checks (scan shift, Vt mix,
utilization, pin edges, GDS layers and kit origin, floorplan, four-state
reset, the workload's loop of 8), builds the hand-off views (`make views`), runs `signoff run
signoff/poyang_rf.toml` in both modes at the three corners of the limits
(SS, TT, FF), then the own checks that read its report or the views (grid
share, bench figures, the LEF abstract), and fails when an own check fails
without a row in `signoff/pending`. Thread counts are pinned in the
Makefile: 14 from the floorplan through global placement, 8 after.
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the
run (route-11 ran this way), and `SIGNOFF_FLAGS=--release` judges a
release against the committed record; the sign-off takes the two only in
separate runs.

Other targets: `make model` (reference-model figures for one, two and three
collectors on both loops), `make one-collector`, `make short-loop`, and each stage by name (`make synth`,
`floorplan`, `place`, `tree`, `cts`, `grt`, `route`, `eco`, `fix`, `slew`, `final`,
`gds`), `make congestion` (the global route's congestion map), `make views`
(from a finished run's final files) and `make own-abstract-damaged` (the
abstract check on three damaged copies, each of which must fail).

## Flow after detailed route

- `eco` (`flow/eco.tcl`): threshold swaps for setup on the extracted wires
  of the routed design; no cell moves and no wire changes.
- `fix` (`flow/fix.tcl`, then `flow/fix_route.tcl` in a session of its
  own): the last slew, hold and router-marker repairs on the routed
  database. Drivers of pins over a 300 ps slew target at SS become their
  SLVT twins, and drivers that are SLVT already get the next drive
  strength; registers at hold endpoints under a 7 ps margin (FF or SS)
  become their RVT twins where that alone clears the margin and keeps
  setup; one delay cell goes in front of each endpoint still under the
  margin. Before the hold repairs, each reset-synchronizer endpoint under
  the setup margin tries the Vt twins of its flop and the size of its
  input buffer. New and resized cells are legalized with every other cell
  locked, and only the nets whose pins changed, with the nets of the route
  stage's last markers, are routed again. When the router stops with
  DRT-1231 (a pin without an access point), the pin's net loses its wires
  too and the routing session runs again, at most five times.
- `slew` (`flow/slew.tcl`, then `flow/slew_route.tcl`): a repeater for
  each net whose far loads still read over 310 ps at SS after the fix
  stage, where no driver can help, with only the split nets routed again.
- `final` (`flow/final.tcl`): fill, the final database and its
  extraction; `gds` streams it with the seven-layer stack.
