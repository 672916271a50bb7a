Runs
====

Every run is full size (two collectors, 16 macros). Slacks are at the slow
corner, with ideal clocks in the placement runs, OpenROAD's global-route
estimate in ``route-1``, ``route-3`` and ``route-4`` and the sign-off
command's figures in ``route-2``, ``route-4``, ``route-7``, ``route-8``, ``route-9``, ``route-11``, ``route-12``, ``route-13``, ``route-14``, ``route-15``, ``route-16`` and ``route-17``.
Hold is at the fast corner (``route-2``, ``route-4``, ``route-7``, ``route-8``, ``route-9``, ``route-11``, ``route-12``, ``route-13``, ``route-14``, ``route-15``, ``route-16`` and ``route-17``: the worst of all corners). DRC is
the detailed router's marker count, and in ``route-2`` also the sign-off
deck's count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``place-0``
     - before 2fa625e
     - detailed placement
     - -85.1
     - -93,405
     - not run
     - not run
     - not run
     - not recorded
     - place-0.rst
   * - ``place-1``
     - 2fa625e
     - detailed placement
     - +5.8
     - 0
     - not run
     - not run
     - not run
     - 7,174
     - place-1.rst
   * - ``route-1``
     - 8f7f1ad
     - detailed route, not converged
     - -114.5
     - -6,802
     - -8.9
     - 0
     - 20,441 after two passes
     - not recorded
     - route-1.rst
   * - ``route-2``
     - 2bdd0ee to detailed route, 313a9f7 after
     - GDS and a whole sign-off verdict (SIGNOFF OPEN)
     - +7.3
     - 0
     - -32.1
     - 0
     - 351 (router), 83 (deck)
     - 8,750
     - route-2.rst
   * - ``route-3``
     - 4cff671
     - detailed route, ended with the session in its thirteenth pass of 17
     - -17.7 (global route)
     - -359
     - -40.2
     - 0
     - 998 (router, after twelve passes)
     - 7,638 (placed)
     - route-3.rst
   * - ``route-4``
     - 7fe9a97
     - GDS and a whole sign-off verdict (SIGNOFF FAIL: record, clock slew and two stale open-item rows)
     - +3.0
     - 0
     - -17.4
     - 0
     - 1,693 (router, after 18 passes; 358 after 17), 227 (deck)
     - 7,638 (placed)
     - route-4.rst
   * - ``route-5``
     - 2be687a
     - detailed route, ended with the working session in its last pass of 17 (969 markers after sixteen)
     - -40.1 (global route)
     - -291
     - -58.7 (global route, FF)
     - 0
     - 969 (router, after sixteen passes)
     - 7,641 (placed)
     - route-5.rst
   * - ``route-6``
     - 95224da
     - detailed route, stopped in its ninth pass of 13 in favour of ``route-7``
     - -43.8 (global route)
     - -123
     - -86.6 (global route, FF)
     - 0
     - 2,806 (router, after eight passes)
     - 7,641 (placed)
     - route-6.rst
   * - ``route-7``
     - ea989f4
     - GDS and a whole sign-off verdict (SIGNOFF FAIL: record and five stale open-item rows)
     - +5.8
     - 0
     - -10.4
     - 0
     - 1 (router, after thirteen passes), 0 (deck)
     - 8,971 (sign-off)
     - route-7.rst
   * - ``route-8``
     - 656182f (clean clone, empty build folder)
     - GDS and a whole sign-off verdict (SIGNOFF FAIL: port skew and two stale open-item rows; SIGNOFF OPEN with the rows renewed: routing, clocks)
     - +2.3 (output setup; register inputs +4.1)
     - 0
     - +1.2
     - 0
     - 1 (router, after the fix stage's twelve passes), 0 (deck)
     - 8,973 (sign-off)
     - route-8.rst
   * - ``route-9``
     - 0f5312d to global placement, 81fd826 after (clean clone, empty build folder)
     - GDS, views and a whole sign-off verdict (SIGNOFF FAIL: setup on four inputs, recovery of the reset synchronizers, a stale port-skew row, record; routing open)
     - -19.5 (four lr_valid inputs)
     - -36.9
     - +3.6
     - 0
     - 1 (router, after the fix stage's thirteen passes), 0 (deck)
     - 8,770 (sign-off)
     - route-9.rst
   * - ``route-10``
     - ff33b56, 5b8f97a from the tree stage (clean clone, empty build folder)
     - global route (stopped: the early sign-off check failed the SDC's 10 ns bound on ``presetn``)
     - not judged
     - not judged
     - not judged
     - not judged
     - not run
     - not judged
     - route-10.rst
   * - ``route-11``
     - b94e9bf to the ECO stage, 265e462 after (clean clone, empty build folder)
     - GDS, views and a whole sign-off verdict with ``--record`` (SIGNOFF OPEN: routing open)
     - +10.8
     - 0
     - +1.4
     - 0
     - 2 (router, after the fix stage's twelve passes), 0 (deck)
     - 8,718 (sign-off)
     - route-11.rst
   * - ``route-12``
     - 6ca55f1, 42b582a from the fix stage (clean clone, empty build folder)
     - GDS, views and a whole sign-off verdict with ``--record`` (SIGNOFF FAIL: routing, drc, lvs, clocks)
     - +13.2
     - 0
     - +4.9
     - 0
     - 348 (router, after the fix stage's twelve passes, 343 in one box of the upper row's first channel), 81 (deck)
     - 8,814 (sign-off)
     - route-12.rst
   * - ``route-13``
     - 13432bb, e17d28c from the tree stage (clean clone, empty build folder)
     - GDS, views and a whole sign-off verdict with ``--record`` (SIGNOFF FAIL: electrical, one net's slew)
     - +17.3
     - 0
     - +3.3
     - 0
     - 0 (router, after the fix stage), 0 (deck)
     - 8,772 (sign-off)
     - route-13.rst
   * - ``route-14``
     - route-13 through the fix stage, d2570ca from the slew stage (same folder)
     - GDS, views and a whole sign-off verdict with ``--record`` (SIGNOFF PASS; own check ``short-loop`` fails, listed)
     - +16.5
     - 0
     - +3.3
     - 0
     - 0 (router, after the slew stage), 0 (deck)
     - 8,773 (sign-off)
     - route-14.rst
   * - ``route-15``
     - f15eed0 (fresh clone, empty build folder, one uninterrupted make)
     - GDS, views and a whole sign-off verdict (SIGNOFF PASS; own check ``short-loop`` fails, listed)
     - +16.5
     - 0
     - +3.3
     - 0
     - 0 (router, after the slew stage), 0 (deck)
     - 8,773 (sign-off)
     - route-15.rst
   * - ``route-16``
     - route-15 through the slew stage, 47e215b from the hold stage (same folder)
     - GDS, views and a whole sign-off verdict (SIGNOFF PASS; own check ``short-loop`` fails, listed)
     - +16.4
     - 0
     - +4.7
     - 0
     - 0 (router, after the hold stage), 0 (deck)
     - 8,776 (sign-off)
     - route-16.rst
   * - ``route-17``
     - route-15 through the slew stage, 2464ade from the hold stage (same folder)
     - GDS, views and a whole sign-off verdict, then one with ``--record`` (SIGNOFF PASS; own check ``short-loop`` fails, listed)
     - +17.4
     - 0
     - +8.0
     - 0
     - 0 (router, after the hold stage), 0 (deck)
     - 8,777 (sign-off)
     - route-17.rst
