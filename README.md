# Poyang-RF

Poyang-RF is the register file and operand delivery block of one processing
block of a GPU streaming multiprocessor: 8 warps of 16 lanes with 64
registers of 32 bits per lane, in 16 SRAM macros of 64x256. It accepts one
decoded instruction per cycle, reads up to three 512-bit source operands and
delivers them to the lanes five cycles later, while it writes one lane result
and one load return per cycle. It is one flat level, `poyang_rf`, built for
1.0 GHz on ASAP7 with M8 and M9 removed.

![layout](runs/route-17-layout.png)

The picture is the routed design of run `route-17` (`runs/route-17.rst`),
M3 in blue and M4 in red, streamed from its GDS. Route-17 is run
`route-15` (`runs/route-15.rst`) carried on from its slew stage: `make
signoff` in a fresh clone of f15eed0 with an empty `build/` folder ran
every stage, once and uninterrupted, from 15:35 to 18:07, and passed the
sign-off with route-14's figures. Make then ran again in the same folder
at commit 2464ade, where the stages through the slew stage stood (their
inputs' content unchanged), and the hold stage, the final stage, GDS, the
own checks, the hand-off views and the sign-off ran, from 18:52 to 19:39
(run `route-16`, at 47e215b, had run the hold stage on the platform's
extraction rules before). The figures below come from route-17 unless
another run is named.

## Release

Release 1.1 is the commit tagged `v1.1`. Its build inputs (RTL,
constraints, flow, scripts, Makefile, sign-off configuration and open
items) are those that each stage, view and the sign-off of run `route-14`
ran with (the Makefile gained the slew stage and the `short-loop` check after route-13's first stages had run, with their recipes unchanged), and the tag's `runs/signoff.csv` is that run's record. The release judgement, `signoff run signoff/poyang_rf.toml --release` in a run of its own on route-14's build folder at commit d00df2d, ended **SIGNOFF PASS**: 28 checks passed, among them record (route-14's figures against `runs/signoff.csv`), and lock, frozen, antenna, rebuilt, levels and faults did not apply. The own check `short-loop` fails (Status), so the release is not signed off in full.

Release 1.0 (tag `v1.0`, run `route-11`) ended SIGNOFF OPEN on two router
markers at a macro pin edge.

After the tag, one comment in `flow/tree.tcl` was corrected (the reason
for the macro spine's SLVT swap), and the flow gained the hold stage
(below), so the current commit is not a release: its figures are
route-17's, and `runs/signoff.csv` holds route-17's record.

## Since release 1.0

- 6ca55f1, floorplan: every macro pin edge 13 or 15 nm from the nearest
  M3 track outside it (channel 25.012 um, field at x = 14.372 um), so that
  no track there admits M3 that a via cannot leave; the floorplan stage
  stops otherwise (implementation plan, Floorplan: Pin edges and the M3
  tracks). Release 1.0's two open markers stood on such a track.
- 42b582a, fix stage, step 0: the port registers balanced again on the
  routed extraction by clock-buffer threshold swaps (implementation plan,
  Clock tree: Port skew).
- a1bed4b, global placement: the 40% density cap over the upper row's
  channels as well as the lower row's, where route-12's route stage left
  232 of its 245 markers.
- e17d28c, tree stage: a BUFx8 leaf buffer for flops that the tree builder
  hangs directly on a branch net (route-12's clock-pin slew miss), and the
  macro spine's buffers swapped to SLVT before a whole register delay
  stage when the macro lead is short by 15 ps or less (implementation
  plan, Clock tree).
- d2570ca, a slew stage after the fix stage (`flow/slew.tcl`,
  `flow/slew_route.tcl`): an SLVT BUFx12f between the driver and the far
  loads of a net that still reads over 310 ps at SS, 5 um clear of every
  macro, with only the split nets routed again (route-13's one failure;
  implementation plan, Margins).
- b044e0f, the sustained workload's loop of 8 instructions, which the
  design misses (Open items).

## Since release 1.1

- 47e215b and 2464ade, a hold stage after the slew stage
  (`flow/hold_extract.tcl`, `flow/hold.tcl`, `flow/hold_route.tcl`): hold
  timed last on the routed database, on the kit's extraction rules, which
  the sign-off reads; when an endpoint is under 6 ps, every endpoint under
  9 ps is mended (implementation plan, Margins). A clean build of f15eed0
  elsewhere had failed the sign-off on hold at FF (-2.9 ps, 50 endpoints);
  here the same clean build (route-15) passed at +3.3 ps, and with the
  stage (route-17) the sign-off reads +8.0 ps at FF and +10.9 ps at SS.

## Status

The sign-off command passes: run `route-17`, in both modes (`func`,
`shift`) at SS, TT and FF, ended **SIGNOFF PASS**. 28 checks passed,
among them record (route-17's figures against route-14's
`runs/signoff.csv`), and lock, frozen, antenna, rebuilt, levels and faults
did not apply (lock: not applicable in a clone, and from the working copy
`signoff run signoff/poyang_rf.toml --only lock` passed after the locked
limits were last brought up to date). The own checks x-after-reset,
floorplan, scan-shift, vt-mix, utilization, pin-sides, gds-layers,
grid-share, bench-figures and abstract passed.
A second sign-off run in the same folder, `make signoff
SIGNOFF_FLAGS=--record`, ended SIGNOFF PASS with the same figures (27
checks passed; record did not apply, since the run wrote it) and renewed
`runs/signoff.csv` from route-17.

The design is still **not signed off in full**, because one own check
fails: `short-loop`, the sustained workload's loop of 8 instructions,
gives 87% dispatch rate and 88% load-return rate against at least 90%. It
stands in `signoff/pending` with its cause (Open items). No design change
has been made for it.

The closure classes over the last runs (derivations in the implementation
plan):

| class | route-9 | route-11 | route-12 | route-14 | route-17 | how |
|---|---|---|---|---|---|---|
| router markers | 1 in the east channel of the upper row (M3, against VDD) | 2 on a macro's pin edge in the east channel of the lower row (M2) | 348, 343 in one box of the upper row's first channel | 0 (route stage: 8, in the band, in 46 minutes) | 0 (route stage: 8; the hold stage's 112 nets in 7 passes) | notch keep-out band (Floorplan, Notch edges); pin edges off the M3 tracks that a via cannot leave (Floorplan, Pin edges and the M3 tracks); both macro rows' channels capped at global placement (Floorplan, Channel markers) |
| port skew at SS (at most 50 ps) | 33.9 ps | 39.5 ps | 30.9 ps | 31.5 ps (TT 29.7, FF 30.4) | 31.4 ps (TT 29.6, FF 30.4) | the tree stage balances the 3,430 port registers to 35 ps on its estimate, and the fix stage again on the routed extraction (Clock tree, Port skew) |
| clock-pin slew at TT (at most 60 ps) | in its record | 47.2 ps | 77.4 ps | 34.0 ps | 34.0 ps | the band's leaves cut to 30 um; a leaf buffer for flops on branch nets (Clock tree) |
| hold buffers at the tree stage | 7,380 | 6,965 | 8,078 | 8,009 | 8,009 (hold stage: 329 RVT swaps, 56 delay cells) | scan chains ordered by clock-gate branch (Scan, Chain order); the macro lead met by the spine's SLVT swap, not a third delay stage (Clock tree) |
| margins at sign-off | setup -19.5 ps on four inputs, hold +3.6 ps | setup +10.8 ps, recovery +6.2 ps, hold +1.4 ps at SS, +4.3 ps at FF | setup +13.2 ps, hold +4.9 ps at FF | setup +16.5 ps, recovery +20.4 ps, hold +6.3 ps at SS, +3.3 ps at FF | setup +17.4 ps, recovery +21.2 ps, hold +10.9 ps at SS, +8.0 ps at FF | the ECO, fix, slew and final sessions read the SDC after their parasitics; the hold stage times hold last, on the kit's extraction rules (Margins; Clocks and resets) |
| max slew at SS (at most 320 ps) | in its record | 310.1 ps | within the limit | 298.4 ps | 308.4 ps (a scan input) | the fix stage's swaps and sizes to 300 ps, the slew stage's repeaters over 310 ps (Margins) |

Continuous integration (`.ci/run`, empty HOME, in a clean clone) passed
on commit 374a7cb, the commit that brought in route-17's records, in 691
s alone on the machine, within the aim of 20 minutes; on ec26e60, the
release, it had passed in 684 s.

RTL freeze: the RTL was frozen at commit 28cc5c8, and the outline is fixed
(the 394.8 x 246.7 um box of the L). One RTL change has been made since,
with a reason named in its commit: a copy of the crossbar select register
for each lane slice (commit 9428ef7).

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1000 ps | +17.4 ps (`iss_op[34]` into `u_issue.slot_0[10]`); TT +127.6, FF +188.4 | sign-off, run `route-17` |
| recovery of the reset synchronizers at SS | 0 ps | +21.2 ps (`presetn`) | sign-off, run `route-17` |
| hold, every corner | 0 ps | +10.9 ps at SS, +10.1 at TT, +8.0 at FF | sign-off, run `route-17` |
| port skew | at most 50 ps | 31.4 ps at SS, 29.6 at TT, 30.4 at FF | sign-off, run `route-17` |
| clock-pin slew at TT | at most 60 ps | 34.0 ps | sign-off, run `route-17` |
| static IR drop per rail | at most 3% | VDD 2.87% (20.1 mV), VSS 2.81% (19.7 mV) | sign-off, run `route-17` |
| DRC | clean | 0 markers (deck, 200 of 1,000 windows; 155,253 markers in 16 rules that stock blocks break too are not judged) | sign-off, run `route-17` |
| LVS (connectivity) | clean | clean (0 shorts, 0 opens) | sign-off, run `route-17` |
| detailed-router markers | 0 | 0 after the hold stage (8 after the route stage) | sign-off and flow, run `route-17` |
| max slew | 320 ps | 308.4 ps at SS (a collector register's scan input) | sign-off, run `route-17` |
| die area | at most 97,400 um2 | 97,397 um2 (the box; the DEF and GDS draw the L) | sign-off, run `route-17` |
| dispatch rate on the sustained workload, loop of 16 | at least 90% | 92% | sign-off bench figures, run `route-17` |
| load-return rate on the sustained workload, loop of 16 | at least 90% | 93% | sign-off bench figures, run `route-17` |
| dispatch rate on the sustained workload, loop of 8 | at least 90% | **87%, missed** (2,048 instructions over 2,333 edges) | own check `short-loop`, run `route-17` |
| load-return rate on the sustained workload, loop of 8 | at least 90% | **88%, missed** (2,048 returns over 2,324 edges) | own check `short-loop`, run `route-17` |
| both rates with one collector, both loops | at least 45% | 49% and 50% on each loop | `make one-collector` in continuous integration |
| latency, issue to lanes | at most 5 cycles | 5 | sign-off bench figures, run `route-17` |
| line and branch coverage | at least 90% | 100% and 100% | sign-off, run `route-17` |
| mutants | pass | pass (100% of the general draw, 95% of the control draw, survivor 97, below) | sign-off, run `route-17` |
| SLVT share of cells | at most 28% | 11.4% of 53,052 standard cells | own check, run `route-17` |
| utilization at the floorplan, over the L | about 46% | 46.4%; 50.4% final with taps | own check, run `route-17` |
| seven-layer stack | nothing above M7, kit files less M8, M9 and their vias | pass (below) | own check, run `route-17` |
| grid share of M6 and M7 tracks | (statement) | M6 24.0%, M7 12.7% of the core; 24.0% and 12.6% of the macro field (below) | own check, run `route-17` |
| LEF abstract against the routed design | pass | pass | own check, run `route-17` |
| clock insertion delay of `clk` | (report) | 415, 328 and 279 ps at SS, TT and FF (mean over the registers) | hand-off views, run `route-17` |
| clock skew | (report) | 111.4 ps | sign-off, run `route-17` |
| macro clock lead at FF | at least 60 ps | 67 ps, two register delay stages and the spine in SLVT | tree stage, run `route-13` |
| hold buffers | (report) | 8,009 at the tree stage; 218 RVT swaps and 52 delay cells in the fix stage; 329 RVT swaps and 56 delay cells in the hold stage | flow, runs `route-15` and `route-17` |
| global route overflow | 0 | 0 (usage 25.74%) | runs `route-13` and `route-15` |
| power at the sign-off corner | (report) | 132.1 mW (macros 95.2 mW) | sign-off, run `route-17` |
| placed cells | about 52,000 planned | 53,052 with hold buffers, taps aside | sign-off, run `route-17` |
| run length, `make signoff` | (report) | 2 hours 31 minutes from an empty folder to the end of the sign-off, 2 hours 6 minutes of it to GDS (route-15, without the hold stage); the hold stage 20 minutes, and from its start to the end of the sign-off 47 minutes (route-17) | runs `route-15`, `route-17` |

## Seven-layer stack and grid share

Both come from run `route-17`.

The stack. The flow uses the kit's technology LEF, layer map, KLayout
technology, RC settings and tracks, rewritten by `scripts/platform` with
only M8, M9, V7, V8, V9 and the Pad layer above M9 taken out, and the
kit's DRC deck unchanged. The hold stage alone extracts with the kit's
own `rcx_patterns.rules`, read where the kit keeps it, as the sign-off
does. The own check `gds-layers` compares each
platform file with the kit's, entry by entry, and reads every layer of
the final GDS:

    gds_layers: build/flow/final.gds (poyang_rf) has shapes on 38 layers: 1/0 1/251 2/0 3/251 7/0 10/0 11/0 12/0 13/0 16/0 17/0 18/0 19/0 19/251 20/0 20/251 21/0 25/0 30/0 35/0 40/0 40/2 40/251 45/0 50/0 50/2 50/251 55/0 60/0 65/0 70/0 70/2 70/251 88/0 97/0 98/0 100/0 235/0
    gds_layers: rcx_patterns.rules, openlane/config.tcl rewritten by the platform step, not judged here
    gds_layers: PASS no shape above M7 on the 38 layers of the GDS; technology LEF, lyt, lyp, setRC and tracks are the kit's less 53 listed entries, 190 other platform files equal the kit's, the stream technology is the platform's

The grid. M6 straps of 0.544 um in pairs on a 5.4 um pitch and M7 straps
of 0.544 um on a 10 um pitch (VDD and VSS alternating every 5 um) take
24.0% of the M6 tracks and 12.7% of the M7 tracks over the core, 24.0% and
12.6% over the macro field, next to a static IR drop of 2.87% on VDD and
2.81% on VSS with the bumps as the only sources. The signal routing left
on those layers holds 182,191 um of wire on M6 and 99,471 um on M7 (15%
and 8% of the routed wire). The own check `grid-share`:

    grid_share: PASS M6 24.0% and M7 12.7% of the core, M6 24.0% and M7 12.6% of the macro field, static IR drop 2.872571428571415% (each below 50%)

## Open items

`signoff/pending` holds one row, the own check `short-loop`:

- The sustained workload misses its 90% on the loop of 8 instructions:
  with two collectors the RTL gives 87% dispatch rate and 88% load-return
  rate (the reference model the same, with two and with three
  collectors), while the loop of 16 gives 92% and 93%. Just after a swap
  point the source reads of the early warps lose their banks to the load
  returns of the late warps into the same group, because a load return
  is granted ahead of source reads (interface specification, Bank
  arbitration), and the loop of 8 has twice the swap points per
  instruction (281 lost reads, 248 swap points). No design change has
  been made for it (design review, row S2).

Other weaknesses:

- Margins: hold +8.0 ps at FF and +10.9 ps at SS, setup +17.4 ps at SS
  at sign-off. The FF hold is a collector register into the dispatch
  register of its slice, and the SS hold a scan input in the write path.
- Repeatability across machines was not shown. A clean build of f15eed0
  on other machines gave a layout whose sign-off read -2.9 ps of hold at
  FF (50 endpoints), where the same build here (route-15) gave route-14's
  layout and +3.3 ps. What differs there was not found, and the hold
  stage was not tried on that build; here it took the FF hold from +3.3
  to +8.0 ps.
- The ECO, fix, slew and final stages extract with the platform's copy of
  the extraction rules, which differs from the kit's that the sign-off
  reads: on route-15's slew database the platform's rules read setup at
  SS 9.3 ps worse than the kit's (+9.4 against +18.7 ps) and hold at FF
  1.0 ps better (+4.3 against +3.3 ps), and one scan input's net 1.8 fF
  heavier (implementation plan, Margins). Only the hold stage times on
  the kit's rules; the other stages' margins were set against the
  platform's.
- The hold stage's register swaps are not checked against slew: the
  worst slew at SS rose from 298.4 ps (route-15) to 308.4 ps (route-17),
  on a collector register's scan input, against the limit of 320 ps;
  which swap, if any, raised it was not traced.
- Hold buffers: 8,009 at the tree stage, 2,255 of them between a macro
  and a collector, because the collectors capture well after the macros
  launch (mean clock arrival 277 ps at the registers against 161 ps at the
  macro clock pins at FF).
- The reset inputs' recovery depends on the clock tree: their budget counts
  from the reference register's late clock arrival, about 500 ps at SS
  (implementation plan, Clocks and resets); route-17 read +21.2 ps.
- The output port `dsp_info[19]` reads 352 ps of slew at SS on the flow's
  extraction with the slew stage's target, and passes the sign-off's 320
  ps limit with the sign-off's own port load; the slew stage leaves ports
  to the top.
- The slew stage's repeater had first been put inside the fix stage,
  where the router then stalled in the band's crossbar for 36 minutes a
  pass (route-14's record); the crossbar is the place where the route
  stage leaves its last markers.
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
| `runs/` | run table, run records, the layout pictures, and `signoff.csv`, the sign-off figures of run `route-17` as `signoff run --record` wrote them (the `record` check compares later runs with it) |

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
the hold stage, fill, GDS), runs the project's own checks (scan shift, Vt mix,
utilization, pin edges, GDS layers and kit origin, floorplan, four-state
reset, the workload's loop of 8), builds the hand-off views (`make views`), runs `signoff run
signoff/poyang_rf.toml` in both modes at the three corners of the limits
(SS, TT, FF), then the own checks that read its report or the views (grid
share, bench figures, the LEF abstract), and fails when an own check fails
without a row in `signoff/pending`. Thread counts are pinned in the
Makefile: 14 from the floorplan through global placement, 8 after.
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` from the
run (route-14 ran this way, and route-17 in a second sign-off run), and `SIGNOFF_FLAGS=--release` judges a
release against the committed record; the sign-off takes the two only in
separate runs.

Other targets: `make model` (reference-model figures for one, two and three
collectors on both loops), `make one-collector`, `make short-loop`, and each stage by name (`make synth`,
`floorplan`, `place`, `tree`, `cts`, `grt`, `route`, `eco`, `fix`, `slew`, `hold`, `final`,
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
- `hold` (`flow/hold_extract.tcl`, then rounds of `flow/hold.tcl` and
  `flow/hold_route.tcl`): hold timed last, on the slew stage's database
  extracted with the kit's `rcx_patterns.rules`, which the sign-off reads
  (the other stages extract with the platform's copy, without the tables
  of M8 and above). When an endpoint at FF or SS is under 6 ps, every
  endpoint under 9 ps is mended by the RVT twin of its launching or
  capturing register, where that alone clears it and keeps setup, or else
  by a delay cell in front of it; only the changed nets are routed again,
  and the database is extracted again. Up to three rounds; a round that
  finds nothing under 6 ps changes nothing.
- `final` (`flow/final.tcl`): fill, the final database and its
  extraction; `gds` streams it with the seven-layer stack.
