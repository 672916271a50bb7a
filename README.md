# Poyang-RF

Poyang-RF is the register file and operand delivery block of one processing
block of a GPU streaming multiprocessor: 8 warps of 16 lanes with 64
registers of 32 bits per lane, in 16 SRAM macros of 64x256. It accepts one
decoded instruction per cycle, reads up to three 512-bit source operands and
delivers them to the lanes five cycles later, while it writes one lane result
and one load return per cycle. It is one flat level, `poyang_rf`, built for
1.0 GHz on ASAP7 with M8 and M9 removed.

![layout](runs/route-7-layout.png)

The picture is the routed design of run `route-7` (`runs/route-7.rst`), M3
in blue and M4 in red, streamed from its GDS. The run is a `make signoff`
on the scripts of commit ea989f4, in a build folder of its own; its
synthesis, floorplan, scan, pins and grid were taken from the build folder
of run `route-4` because their content stamps matched, and every stage
from global placement on ran again. The figures below come from that run.

## Status

The design is **not signed off**. The whole sign-off run of `route-7`
(`make signoff`), in both modes, `func` and `shift`, at the three corners
of the limits, ended **SIGNOFF FAIL**: DRC, LVS, the clock checks and the
port buffers now pass, so their rows in `signoff/pending` had nothing
left under them (five stale rows), and the record check found the cell
area 2.5% and the wire length 3.5% over run `route-4`'s record
(`runs/signoff.csv`). What fails beyond that is on the pending list:
one router marker, 56 slew pins at SS and hold at FF. `signoff/pending`
now holds this run's figures, and a second run of the sign-off command
with `--record` on the same build renewed `runs/signoff.csv` and ended
**SIGNOFF OPEN** (25 checks passed; open: routing, slack, electrical; the
record written, not compared). All the project's own checks pass on route-7
(the scan shift, Vt mix, utilization, pin sides, GDS layers, floorplan,
four-state reset, grid share and bench figures). Continuous integration
(`.ci/run`) passed on commit 9dbe00f, in a clean clone (about 40 minutes); later commits change documents and add the trial script `flow/eco_fix.tcl`, which no make target runs.

Closed: the function checks (design, bench, coverage 100% of lines and
branches, mutants, gate-level simulation, equivalence, crossings, RTL),
the structure, size, placement, macros, grid, parasitics, corners, power,
SDC, exceptions and constraint checks, setup at every corner (+5.8 ps at
SS, after four threshold swaps in the ECO stage), hold at SS (+6.0 ps) and
TT (+0.8 ps), DRC (no marker in the 200 of 1,000 windows that the deck
ran on; the 151,620 markers in 15 rules that stock blocks break too are
not judged by the sign-off), LVS (connectivity,
no short), clock-pin slew (31.0 ps at TT against 60), port skew (49.7 ps
at SS against 50), static IR drop (2.88% against 3%) and the port
buffers.

Open (figures from `route-7`, causes in `signoff/pending`):

- Routing: 1 router marker, a metal spacing on M6 between one net and the
  obstruction that keeps routing out of the notch, at its edge.
- Hold at FF: -10.4 ps on 12 of 22,303 endpoints, the worst a scan-chain
  link between two leaves of the register tree whose routed clocks
  arrive 82 ps apart.
- Slew at SS: 56 pins over 320 ps (worst 401 ps), none at TT or FF, on
  hold-delay cells' outputs and the nets they drive, scan links and
  long-wire repeaters' inputs.
- The record: cell area and wire length had moved by more than 2% from
  `route-4`'s record, by this run's changes (hold-delay cells, the read
  selects moved out of the channels); `runs/signoff.csv` now holds
  route-7's figures.

The design is one level, so flat timing is the level's own timing and no
separate flat-timing script is needed.

RTL freeze: the RTL was frozen at commit 28cc5c8. Later RTL changes need a
reason from a report, a review or a failing test, named in the commit
message. One change has been made since, with such a reason: a copy of the
crossbar select register for each lane slice (commit 9428ef7), which run
`route-2` is the first layout of.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1000 ps | +5.8 ps (TT +110.7, FF +160.7) | sign-off, run `route-7` |
| hold, every corner | 0 ps | +6.0 ps at SS, +0.8 at TT, -10.4 at FF (12 endpoints) | sign-off, run `route-7` |
| port skew | at most 50 ps | 49.7 ps (SS) | sign-off, run `route-7` |
| clock-pin slew at TT | at most 60 ps | 31.0 ps | sign-off, run `route-7` |
| static IR drop per rail | at most 3% | 2.88% (20.2 mV, VDD) | sign-off, run `route-7` |
| DRC | clean | 0 markers (deck, 200 of 1,000 windows) | sign-off, run `route-7` |
| LVS (connectivity) | clean | clean | sign-off, run `route-7` |
| detailed-router markers | 0 | 1 after 13 passes | sign-off, run `route-7` |
| max slew | 320 ps | 56 pins over at SS (worst 401 ps), none at TT and FF | sign-off, run `route-7` |
| dispatch rate on the sustained workload | at least 90% | 92% (model 92%) | bench `+test=workload` |
| load-return rate on the sustained workload | at least 90% | 93% (model 93%) | bench `+test=workload` |
| latency, issue to lanes | at most 5 cycles | 5 | bench `+test=workload` |
| line and branch coverage | at least 90% | 100% and 100% | sign-off, run `route-7` |
| mutants | pass | 100% (control 95%) | sign-off, run `route-7` |
| SLVT share of cells | at most 28% | 10.1% of 54,451 cells | own check, run `route-7` |
| utilization at the floorplan, over the L | about 46% | 46.4% (scan stage); 50.7% final with taps | own check, run `route-7` |
| grid share of M6 and M7 tracks | (statement) | M6 24.0%, M7 12.7% of the core | own check, run `route-7` |
| clock insertion delay at FF | (report) | mean 285 ps, 43 to 313 ps over 9,134 clock pins | clock tree stage, run `route-7` |
| clock skew | (report) | 94.8 ps | sign-off, run `route-7` |
| macro clock lead at FF | at least 60 ps | 70 ps | tree stage, run `route-7` |
| hold buffers | (report) | 9,558 | clock tree stage, run `route-7` |
| global route overflow | 0 | 0 | run `route-7` |
| power at the sign-off corner | (report) | 131.5 mW (macros 95.1 mW) | sign-off, run `route-7` |
| placed cells | about 52,000 planned | 54,451 with hold buffers, taps aside | sign-off, run `route-7` |

## Open items

The closure backlog is `signoff/pending`, whose figures are from run
`route-7`. Against `route-4`, the last run with a verdict before it, the
density caps over the lower macro row's channels (commit 57845c9) took
the router from 358 markers after seventeen passes (4 hours 26 minutes
for eighteen) to 1 after thirteen (1 hour 42 minutes), and closed DRC and
LVS; the cut band leaves and the far-branch repeaters (commits 41fbe48,
ea989f4) closed the clock-pin slew (78.2 to 31.0 ps); the hold-delay
cells (commit 111faff) cut the hold buffers from 11,550 to 9,558, and
hold at SS went from -17.4 to +6.0 ps. The records of runs `route-5`
(no routed database), `route-6` (stopped in detailed route in favour of
route-7) and `route-7` give the trials behind each change.

Still without a fix:

- the last router marker (M6 spacing at the notch's edge), the slew
  pins and the hold misses at FF: an ECO on a copy of route-7's ECO
  database (trial t15, `flow/eco_fix.tcl`, not in the flow: design and
  hold repair on the extracted wires, 84 buffers, 43 cells resized, 249
  nets routed again) mended the timing on the flow's own extraction (hold
  +5.1 ps at FF, +11.5 ps at SS, setup -2.0 ps) but left 2,414 router
  markers, stuck from the fifth pass on, against 1 before it; its router
  also stopped twice with DRT-1231 (a pin without an access point on a
  net that the ECO had not touched) until a loop took those nets' wires
  off too. Why the router stopped improving is not traced yet;
- hold at FF on 12 endpoints: the flow repairs hold at the clock tree
  stage only, on placement estimates with a 10 ps margin. A hold ECO on
  the routed database (`flow/eco_hold.tcl`, not wired into the flow) was
  tried once on route-4 with 882 buffers and made hold worse on the
  spread band leaves that the tree stage now cuts;
- slew at SS on 56 pins: the global-route stage's repair judged them
  under the limit on its estimate; a stronger cell where a hold buffer
  drives a long wire is not yet tried;
- port skew at SS stands at 49.7 ps, 0.3 ps inside its limit.

Other open items:

- Run length: from placement to a verdict took 6 hours 15 minutes in
  route-4, and route-5's detailed route alone ran past 6 hours 30 minutes
  (its later passes 45 to 53 minutes each). The router now stops after
  thirteen passes (commit 95224da), so that a run from the clock tree
  reaches sign-off within one working session.

- The ECO stage repairs setup by threshold swaps only. A form that sized
  cells and added hold buffers sent the detailed router back over the
  whole design and was dropped (`runs/route-2.rst`, ECO).
- Detailed routing was most of a run: 5 hours 25 minutes in `route-2`,
  4 hours 26 minutes in `route-4`; 1 hour 42 minutes in `route-7`, with
  the channels' density capped.
- The hand-off views (`make views`: Liberty at each corner, each in its
  own session, LEF abstract, SDC, netlist, SPEF, GDS) were built once from
  the final database of run `route-2`, outside `make signoff`; no check of
  the sign-off command judges them. Clock to `dsp_valid` reads 649 ps in
  the slow view and 417 ps in the fast one.
- Mutants pass their bars (100%, control 95%). The control survivor of
  runs `route-2`, `route-4` and `route-7` is mutant 97: `u_cdc.request` inverted in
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
| `runs/` | run table, run records, the layout pictures, and `signoff.csv`, the sign-off figures of run `route-7` as `signoff run --record` wrote them (the `record` check compares later runs with it) |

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
route, the threshold-swap ECO, the fix stage, fill, GDS), runs the project's own checks (scan shift, Vt mix,
utilization, pin edges, GDS layers and kit origin, floorplan, four-state
reset, grid share, bench figures) and `signoff run signoff/poyang_rf.toml`
in both modes at the three corners of the limits (SS, TT, FF), and fails when an own check fails without a
row in `signoff/pending`. It took about seven and a half hours at 8 threads
in run `route-2`, five and a half of them in detailed route; in run
`route-4`, from placement on, 6 hours 15 minutes, 4 hours 26 minutes of
them in detailed route; in run `route-7`, from global placement on, 3
hours 57 minutes (23:19 to 03:16, beside run `route-6` until 02:02), 1
hour 42 minutes of them in detailed route.

Other targets: `make model` (reference-model figures for one, two and three
collectors), `make one-collector`, and each stage by name (`make synth`,
`floorplan`, `place`, `tree`, `cts`, `grt`, `route`, `eco`, `fix`, `final`,
`gds`), `make congestion` (the global route's congestion map) and `make views`.

## Flow after detailed route

- `eco` (`flow/eco.tcl`): threshold swaps for setup on the extracted wires
  of the routed design; no cell moves and no wire changes.
- `fix` (`flow/fix.tcl`, then `flow/fix_route.tcl` in a session of its
  own): the last slew, hold and router-marker repairs on the routed
  database. Drivers of pins over a 300 ps slew target at SS become their
  SLVT twins, and drivers that are SLVT already get the next drive
  strength; registers at hold endpoints under a 4 ps margin (FF or SS)
  become their RVT twins where that alone clears the margin and keeps
  setup; one delay cell goes in front of each endpoint still under the
  margin. New and resized cells are legalized with every other cell
  locked, and only the nets whose pins changed, with the nets of the route
  stage's last markers, are routed again. When the router stops with
  DRT-1231 (a pin without an access point), the pin's net loses its wires
  too and the routing session runs again, at most five times.
- `final` (`flow/final.tcl`): fill, the final database and its
  extraction; `gds` streams it with the seven-layer stack.
