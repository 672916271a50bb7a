# Poyang-RF

Poyang-RF is the register file and operand delivery block of one processing
block of a GPU streaming multiprocessor: 8 warps of 16 lanes with 64
registers of 32 bits per lane, in 16 SRAM macros of 64x256. It accepts one
decoded instruction per cycle, reads up to three 512-bit source operands and
delivers them to the lanes five cycles later, while it writes one lane result
and one load return per cycle. It is one flat level, `poyang_rf`, built for
1.0 GHz on ASAP7 with M8 and M9 removed.

![layout](runs/route-2-layout.png)

The picture is the routed design of run `route-2` (`runs/route-2.rst`), M3
in blue and M4 in red, streamed from its GDS. The run is a `make signoff`
from an empty `build/`: its stages to detailed route ran from the scripts
of commit 2bdd0ee, and the ECO stage, final stage, GDS, own checks and
sign-off from those of commit 313a9f7 (see the run record). The figures
below come from that run.

## Status

The design is **not signed off**. The whole sign-off run of `route-2`, in
both modes, `func` and `shift`, at the three corners of the limits, ends
**SIGNOFF OPEN**: every check that fails stands in `signoff/pending` with its
figure and cause, and those rows are the closure backlog. All the
project's own checks pass. A later run of the sign-off command on the same
build, after its figures were recorded in `runs/signoff.csv`, ends SIGNOFF
OPEN with 22 checks passed, the record among them. Continuous integration
(`.ci/run`) passed on commit 770b96d, in a clean clone; later commits change
documents, pictures and `signoff/pending` only.

Run `route-4` (`runs/route-4.rst`, scripts of commit 7fe9a97) is the next
layout, with the fixes for the open items of `route-2` and the band clock
tree. It reached GDS: 1,693 router markers after 18 passes (358 after the
seventeenth; the eighteenth ran by an off-by-one in the pass bound, now
fixed), and after the ECO's 7 threshold swaps, on OpenROAD's own
extraction, setup +0.6 ps at SS and hold -15.8 ps at FF and -16.4 ps at
SS. All the project's own checks passed on it. Its sign-off had not ended
at the time of writing, so every sign-off figure here is still `route-2`'s.

Closed: the function checks (design, bench, coverage 100% of lines and
branches, mutants, gate-level simulation, equivalence, crossings, RTL),
the structure, size, placement, macros, grid, parasitics, corners, power,
SDC and constraint checks, and setup at every corner (after two threshold
swaps in the ECO stage).

Open (figures from `route-2`, causes in `signoff/pending`):

- Hold: -32.1 ps at SS (312 endpoints), -28.3 ps at TT, -30.7 ps at FF
  (346). The worst FF paths end on `u_write_path.wb_in_data`, whose clock
  leaf arrives about 130 ps after the port reference; the worst SS path
  ends on a crossbar select flop's scan input.
- Port skew: 92.6 ps at SS against 50 ps, on the same late leaf (187 of
  3,436 port registers).
- Routing, DRC and LVS: 351 router markers, 83 deck markers and 20 shorts,
  nearly all in one spot of 18 x 12 um in the channel between the lo
  macros of banks 2 and 3. The other channels hold as many cells there and
  routed clean; run `route-3` found the cause, a stack of design repair's
  big buffers on the write-data nets (see Open items).
- Slew: 745 pins over 320 ps at SS, the select inputs of the write-data
  muxes at the macro pins (a BUFx2 driving 8 loads over about 100 um).
- Port buffers: 62 input ports drive logic with no buffer between.
- Static IR drop on VSS: 3.70% against 3%, along the bottom edge, 40 um
  and more from the first row of VSS bumps.

The design is one level, so flat timing is the level's own timing and no
separate flat-timing script is needed.

RTL freeze: the RTL was frozen at commit 28cc5c8. Later RTL changes need a
reason from a report, a review or a failing test, named in the commit
message. One change has been made since, with such a reason: a copy of the
crossbar select register for each lane slice (commit 9428ef7), which run
`route-2` is the first layout of.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1000 ps | +7.3 ps (TT +105.7, FF +159.9) | sign-off, run `route-2` |
| hold, every corner | 0 ps | -32.1 ps at SS, -28.3 at TT, -30.7 at FF | sign-off, run `route-2` |
| port skew | at most 50 ps | 92.6 ps at SS | sign-off, run `route-2` |
| static IR drop per rail | at most 3% | VSS 3.70% (25.9 mV); VDD within | sign-off, run `route-2` |
| DRC | clean | 83 markers in 9 rules (deck, 200 of 1,000 windows) | sign-off, run `route-2` |
| LVS (connectivity) | clean | 20 shorts | sign-off, run `route-2` |
| detailed-router markers | 0 | 351 after 21 passes | run `route-2` |
| max slew | 320 ps | 745 pins over at SS (worst 583 ps) | sign-off, run `route-2` |
| dispatch rate on the sustained workload | at least 90% | 92% (model 92%) | bench `+test=workload` |
| load-return rate on the sustained workload | at least 90% | 93% (model 93%) | bench `+test=workload` |
| latency, issue to lanes | at most 5 cycles | 5 | bench `+test=workload` |
| line and branch coverage | at least 90% | 100% and 100% | sign-off, run `route-2` |
| mutants | pass | 100% (control 95%) | sign-off, run `route-2` |
| SLVT share of cells | at most 28% | 10.1% of 57,445 cells | own check, run `route-2` |
| utilization at the floorplan, over the L | about 46% | 46.4% (scan stage); 50.4% final with taps | own check, run `route-2` |
| grid share of M6 and M7 tracks | (statement) | M6 24.0%, M7 12.7% of the core | own check, run `route-2` |
| clock insertion delay at FF | (report) | mean 278 ps, 46 to 329 ps over 9,134 clock pins | clock tree stage, run `route-2` |
| clock skew | (report) | 135.2 ps; clock slew 33.7 ps | sign-off, run `route-2` |
| macro clock lead at FF | at least 60 ps | 74 ps | tree stage, run `route-2` |
| hold buffers | (report) | 14,202 | clock tree stage, run `route-2` |
| global route overflow | 0 | 0 | run `route-2` |
| power at the sign-off corner | (report) | 131.7 mW (macros 95.0 mW) | sign-off, run `route-2` |
| placed cells | about 52,000 planned | 57,445 with taps and hold buffers | sign-off, run `route-2` |

## Open items

The closure backlog is `signoff/pending`, whose figures are from run
`route-2`. Run `route-3` ended with a working session during detailed
route. Run `route-4` (`runs/route-4.rst`) has every flow fix for the
route-2 items (slew margin, port buffers, VSS bumps on the VDD rows), the
band's own clock tree and eight sites of padding on the big repair
buffers. At its global route (no overflow): hold -21.5 ps at FF (route-3
-40.2, with 11,550 hold buffers against 13,976), port registers -52 to
+37 ps about their mean at SS (route-3 -52 to +89), the densest stack of
big buffers 65 in 4 x 8 um (route-3 109), but setup -61.8 ps (route-3
-17.7) on the write-path clock gates' enables and 19 pins over the slew
limit.

Still without a fix:

- the channel spot (routing, DRC and LVS): route-4's router markers
  still gather in the channels of the lower macro row, where the
  write-data muxes and their repeaters form a dense wedge toward the
  macros' pins (17.7 pins per um2 at x 140 to 160 um, against 12.6 in the
  band, which routes clean), so the padding thinned the buffer stacks but
  did not remove the spot. Candidates are in `runs/route-4.rst`; none has
  been tried;
- port skew: with the band's tree the late side is gone, but two of the
  band's leaves lead the mean by 51 ps at SS on global-route parasitics,
  just over the bound, while the clock tree stage's estimate shows the
  band 17 ps later than the rest on average. A delay stage ahead of the
  band's root was tried and dropped (`runs/route-4.rst`);
- hold repair after the global route: on global-route parasitics it did
  not end its first pass in 37 minutes, hold uncertainty taken from a
  trial route made the worst slack worse, and threshold swaps toward RVT
  made hold worse at FF.

- the channel spot in route-4's routed design: 1,577 of its 1,693 markers
  lie at x 140 to 160, y 50 to 70 um.

Committed after route-4's global route, and not yet in a routed run (each
was run through the global route on copies of route-4's databases): a
far-end slew mend (a buffer halfway along each wire whose far pin is over
the slew limit; none left) and setup repair on the worst endpoint in the
global-route stage (worst setup -2.6 ps there).

Other open items:

- The ECO stage repairs setup by threshold swaps only. A form that sized
  cells and added hold buffers sent the detailed router back over the
  whole design and was dropped (`runs/route-2.rst`, ECO).
- Detailed routing is most of a run: 5 hours 25 minutes in `route-2`, the
  passes after the twelfth on little more than one core.
- The hand-off views (`make views`: Liberty at each corner, each in its
  own session, LEF abstract, SDC, netlist, SPEF, GDS) were built once from
  the final database of run `route-2`, outside `make signoff`; no check of
  the sign-off command judges them. Clock to `dsp_valid` reads 649 ps in
  the slow view and 417 ps in the fast one.
- Mutants pass their bars (100%, control 95%). The control survivor of
  run `route-2` is mutant 97: `u_cdc.request` inverted in
  `request & acknowledge_p`, in the logic of `u_cdc.answered`
  (rtl/rf_cdc.v). By reasoning, not by a run: it raises the transfer's
  done one `pclk` cycle later (once the request has fallen), so
  `apb_pready` comes one cycle later, which the specification's bound of
  8 `pclk` cycles allows; a test of the specification cannot tell it apart,
  and it stays listed as a weakness of the draw. Of the survivors of earlier draws, counter bit 21 is reached
  by a run of 2^21 cycles (11.5 s) that is not in the bench list, bit 27
  needs about 134 million events, and the bank enable during reset, the
  arbiter's reset turn and the c-port merge of an unused source cannot be
  seen at the ports.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | Verilog of every unit, one module per file |
| `sim/` | simulation model of the `fakeram7_64x256` macro |
| `tb/` | self-checking testbench, the one-collector build and the four-state reset check |
| `model/` | cycle-level reference model at the ports |
| `doc/` | interface specification, implementation plan, review table |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | seven-layer platform derivation, the floorplan check and the own sign-off checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records, the layout pictures, and `signoff.csv`, the sign-off figures of run `route-2` as `signoff run --record` wrote them (the `record` check compares later runs with it) |

## Tools

The project needs the installed ASAP7 kit in OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, KLayout, Verilator, Icarus Verilog,
Python 3 and the `signoff` command. `signoff` is the sign-off: only its
verdict SIGNOFF PASS counts as signed off.

## Test

    make ci

runs what continuous integration runs (`.ci/run` calls it): the lock, design
and bench checks, coverage and mutants through `signoff`, the model's
self-test, the four-state reset check, the bench with one collector, the
flow through global placement, `signoff run --early` on the placed database,
and the floorplan check.

    make signoff

rebuilds every stage from an empty `build/` to GDS (synthesis, floorplan,
scan, pins, grid, placement, clock tree, hold repair, global and detailed
route, the threshold-swap ECO, fill, GDS), runs the project's own checks (scan shift, Vt mix,
utilization, pin edges, GDS layers and kit origin, floorplan, four-state
reset, grid share, bench figures) and `signoff run signoff/poyang_rf.toml`
in both modes at the three corners of the limits (SS, TT, FF), and fails when an own check fails without a
row in `signoff/pending`. It took about seven and a half hours at 8 threads
in run `route-2`, five and a half of them in detailed route.

Other targets: `make model` (reference-model figures for one, two and three
collectors), `make one-collector`, and each stage by name (`make synth`,
`floorplan`, `place`, `tree`, `cts`, `grt`, `route`, `eco`, `final`, `gds`),
`make congestion` (the global route's congestion map) and `make views`.
