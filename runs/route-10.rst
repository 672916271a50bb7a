Run route-10: stopped at global route
=====================================

``make signoff`` at the pinned thread counts (14 from the floorplan through
global placement, 8 after) in a fresh clone of commit ff33b56 with an empty
``build/`` folder, started at 23:01. During global placement the clone was
brought forward to commit 5b8f97a, which changes only ``flow/tree.tcl``
(the macro spine without a repeater after the last channel column, see the
implementation plan, Clock tree); no stage had run under the old tree
script. The run was stopped in the global-route stage at 23:35.

What it decided
---------------

- Commit ff33b56 timed ``presetn`` against ``pclk``, with 5000 ps outside and
  a bound of 10 ns to its synchronizer. The sign-off's early check on the
  run's placed database failed it::

     FAIL  sdc          22 of 23 items passed, 186 s
             fail limits/func: set_max_delay: 10 (at most 1)

  The specification allows no ``set_max_delay`` over 1 ns, so ``presetn``
  went back to ``clk`` (commit b94e9bf), and the run was stopped, since
  every stage reads the SDC.
- The tree stage printed the same figures, to the tenth of a picosecond,
  as a trial of the new tree script on route-9's own clock_main database,
  outside the flow, so the SDC change had not moved the stages before it
  (their logs were not kept, as the clone was removed when the run was
  stopped)::

     tree: round 0: macro columns at 114 144 175 189 ps, request registers at 227 to 277 ps, lead 38 ps
     tree: round 8: macro columns at 170 165 168 182 ps, request registers at 237 to 287 ps, lead 55 ps
     tree: round 9: macro columns at 170 165 168 182 ps, request registers at 251 to 301 ps, lead 69 ps
     tree: port skew ... balance round 0: 3433 port registers from -55.5 to +40.9 ps about the mean of 497.5 ps
     tree: port skew ... balance round 3: 3433 port registers from -35.0 to +32.2 ps about the mean of 499.9 ps

  Route-9 read 199 ps for the last column at round 0, needed three
  register delay stages (lead 71 ps) and a mean of 524.4 ps at SS.
- On that trial's tree database, the cts stage (outside the flow, one
  thread) gave::

     cts: clock pins at the fast corner: min 44 mean 280 max 305 ps over 9134
     cts: bank request registers at the fast corner: min 251 mean 273 max 301 ps over 328
     cts: macro clock pins at the fast corner: min 162 mean 170 max 182 ps over 16
     cts: hold buffers 6965
     cts: worst setup slack at the slow corner: clk 1.2 ps, pclk 4756.9 ps
     cts: worst hold slack at the fast corner: clk 9.3 ps, pclk 10.4 ps

  against route-9's mean of 293 ps at FF and 7,380 hold buffers.
