Runs
====

One row for each run that decided something; the record beside it gives the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Commit
   * - 01-first-synthesis
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 25,337 and 36,766
     - ``55beec4``
   * - 02-plane-placement
     - ``llr_plane``
     - detailed placement
     - +69.9
     - 0
     - not run
     - not run
     - not run
     - 26,001
     - ``c71c192``
   * - 03-top-placement (first)
     - ``llr_top``
     - detailed placement
     - -264.9
     - -329,765
     - not run
     - not run
     - not run
     - 
     - ``c71c192``
   * - 03-top-placement (last)
     - ``llr_top``
     - detailed placement
     - -3.0
     - -8.6
     - not run
     - not run
     - not run
     - 50,214
     - ``d125449``

   * - 04-mutants
     - both
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - ``83a519f``
   * - 05-plane-clock-tree
     - ``llr_plane``
     - global route
     - +24.9
     - 0
     - -8.0 (FF, 1 endpoint)
     - 0
     - not run
     - 31,162
     - ``adc3774``
   * - 06-plane-route (first)
     - ``llr_plane``
     - sign-off
     - +13.3
     - 0
     - -0.14 (FF)
     - 0
     - 11,121 (deck), 9,492 (rules)
     - 31,168
     - ``c2940b1``
   * - 06-plane-route (second)
     - ``llr_plane``
     - sign-off
     - +0.4
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 31,495
     - ``bdd4b62``
   * - 07-top-route
     - ``llr_top``
     - global route (detailed route failed)
     - -62.1
     - -759.1
     - -2.7 (FF, 1 endpoint)
     - 0
     - not run
     - 
     - ``e93ddf3``
   * - 08-top-pin-access (top, load enables)
     - ``llr_top``
     - detailed route, 1 violation
     - -48.2 (global route)
     - -36,360
     - -0.7 (FF, 1 endpoint)
     - 0
     - 1 (router)
     - 
     - ``da1444a``
   * - 08-top-pin-access (top, ring)
     - ``llr_top``
     - clock tree
     - -34.6
     - -137.9
     - +3.6 (FF)
     - not run
     - not run
     - 
     - ``6518e41``
   * - 08-top-pin-access (plane, first)
     - ``llr_plane``
     - sign-off
     - +6.9
     - 0
     - -0.45 (FF)
     - 0
     - 0
     - 31,522
     - ``da1444a``
   * - 08-top-pin-access (plane, second)
     - ``llr_plane``
     - sign-off (stopped after timing and clocks)
     - +23.1 (flow)
     - 0
     - -2.8 (FF)
     - 0
     - not run
     - 
     - ``6518e41``
   * - 08-top-pin-access (plane, third)
     - ``llr_plane``
     - sign-off, SIGNOFF PASS
     - +1.3
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 33,276
     - ``790c6ce``
   * - 09-top-first-route (clock tree)
     - ``llr_top``
     - clock tree
     - +15.1
     - 0
     - +5.7 (FF)
     - not run
     - not run
     - 55,245
     - ``9a3f88a``
   * - 09-top-first-route (sign-off)
     - ``llr_top``
     - GDS, first whole sign-off run (23 passed, 7 failed)
     - +1.9
     - 0
     - -8.0 (FF)
     - 0
     - 0
     - 
     - ``9a3f88a``
   * - 09-top-first-route (buffer ECO)
     - ``llr_top``
     - ECO detailed route stopped
     - 
     - 
     - 
     - 
     - 1,464
     - 
     - ``2c11a37``
   * - 10-top-second-route (hold margin 20 ps)
     - ``llr_top``
     - global route stopped in hold repair
     - 
     - 
     - 
     - 
     - 
     - 
     - ``323ad52``
   * - 10-top-second-route (sign-off)
     - ``llr_top``
     - GDS, second whole sign-off run (25 passed)
     - +3.4
     - 0
     - -2.3 (FF)
     - 0
     - 0
     - 56,571
     - ``a3c079e``
   * - 10-top-second-route (buffer ECO trial)
     - ``llr_top``
     - ECO detailed route stopped by hand
     - 
     - 
     - 
     - 
     - 139 (first iteration, half done)
     - 
     - ``623d15b`` with a working-tree edit
   * - 11-top-buffer-eco (first ECO, 6 threads)
     - ``llr_top``
     - ECO detailed route killed by the OOM killer
     - 
     - 
     - 
     - 
     - 
     - 
     - ``511a7cd`` with the ECO's working-tree edit
   * - 11-top-buffer-eco (ECO)
     - ``llr_top``
     - ECO detailed route stopped at 113 violations
     - 
     - 
     - 
     - 
     - 113
     - 
     - ``ba22048`` less the clean-up rounds
   * - 11-top-buffer-eco (sign-off)
     - ``llr_top``
     - ECO resumed, GDS, whole sign-off run (27 passed)
     - +10.1
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 61,075 placed
     - ``ba22048``
   * - 11-top-buffer-eco (clean clone)
     - both
     - ``make signoff`` stopped at the top's detailed route
     - 
     - 
     - 
     - 
     - 
     - 
     - ``511a7cd``
   * - 12-top-slew-eco (clean-clone plane)
     - ``llr_plane``
     - ``make signoff`` to the plane's views, whole sign-off run (27 passed, electrical failed); stopped in the
       top's global route
     - +7.1
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 
     - ``e2a6f4e``
   * - 12-top-slew-eco (plane ECO)
     - ``llr_plane``
     - ECO on the clean clone's route, SIGNOFF PASS (28 passed)
     - +6.5
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 
     - ``42f6b9f``
   * - 12-top-slew-eco (first top ECO)
     - ``llr_top``
     - second ECO pass on runs/11, sign-off stopped in DRC (22 passed, 21 pins over the slew limit)
     - 
     - 
     - 
     - 0
     - 0
     - 
     - ``42f6b9f``
   * - 12-top-slew-eco (second top ECO)
     - ``llr_top``
     - second ECO pass on runs/11, GDS, whole sign-off run (SIGNOFF PASS, 29 passed)
     - +14.7
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 61,116 placed
     - ``f2e367c``
   * - 13-lap-bound-rebuild (first attempt)
     - ``llr_plane``
     - ``make signoff``, stopped in the plane's global route (overflow 1)
     - 
     - 
     - 
     - 1
     - 
     - 
     - ``a2b788c``
   * - 13-lap-bound-rebuild (plane)
     - ``llr_plane``
     - ``make signoff`` to the plane's views, whole sign-off run (27 passed, slack failed)
     - -1.0
     - -1.0
     - +5.9 (FF)
     - 0
     - 0
     - 33,562 placed
     - ``5194ffa``
   * - 13-lap-bound-rebuild (plane ECO)
     - ``llr_plane``
     - ECO on that route, SIGNOFF PASS (28 passed)
     - +2.6
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 33,562 placed
     - ``3d17cde``
   * - 13-lap-bound-rebuild (top)
     - ``llr_top``
     - ``make signoff``, stopped in the top's global route (overflow 8)
     - -38.1
     - -116.0
     - -0.6 (FF)
     - 8
     - not run
     - 
     - ``5194ffa``
   * - 14-taller-die (plane)
     - ``llr_plane``
     - ``make signoff``, SIGNOFF PASS (27 passed), recorded
     - +2.6
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 23,614 synthesized
     - ``8608adf``
   * - 14-taller-die (top)
     - ``llr_top``
     - ``make signoff``: global route with no overflow, detailed route clean, ECO stopped at 183 route
       violations; final stage, views and sign-off by hand on the ECO's database (FAIL: slack, clocks,
       electrical, record)
     - -26.1
     - -26.1
     - +6.1 (FF)
     - 0
     - 183 (ECO route)
     - 64,870 placed
     - ``8608adf``
   * - 15-clock-branches
     - ``llr_top``
     - steps of ``make signoff`` on runs/14's plane: global, detailed and ECO route clean, views, sign-off
       recorded (FAIL: slack and electrical open, two stale pending rows); every project check passes
     - -13.0
     - -13.0
     - +5.9 (FF)
     - 0
     - 0
     - 64,748 placed
     - ``63e2a39``
   * - 16-overflow-bench
     - both
     - function checks: plane mutants 27/30 and 18/20 with the pair bench (``963ba4e``); bench FAIL, 0 of
       12 runs, until the RTL has ``OVERFLOWS`` (``f02862c``); with it, 12 of 12 at both levels, mutants
       plane 26/30 and 19/20, top 28/30 and 18/20 (``c2672af``)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``963ba4e``, ``f02862c``, ``c2672af``
   * - 17-overrun-plane-and-top-trials
     - both
     - plane of the overrun RTL to GDS and views, whole sign-off run (physical checks pass, not recorded);
       top on runs/14's plane to its ECO: trunk, reset split, register tree trials
     - +6.5 (plane)
     - 0 (plane)
     - +4.0 (plane, FF)
     - 0
     - 0
     - 27,224 synthesized (plane)
     - ``6d06a41``, ``d1d7f52``
   * - 18-closing-run
     - both
     - ``make signoff`` from a clean build: plane SIGNOFF PASS (recorded); top stopped in detailed route with
       one short left; placement trials of the frame buffer handoff
     - +8.3 (plane); -68.5 (top, global route)
     - 0 (plane); -218.6 (top, global route)
     - +5.5 (plane, FF)
     - 0 (top)
     - 0 (plane); 1 (top, unfinished)
     - 27,224 and 49,979 synthesized
     - ``b89e270``, ``a2a8c0d``
   * - 19-sram-sliver
     - both
     - ``make signoff`` from a clean build: plane SIGNOFF PASS (recorded) and release PASS; top stopped in
       detailed route on an SRAM sliver
     - +8.3 (plane); +2.0 (top, global route)
     - 0 (plane); 0 (top, global route)
     - +5.5 (plane, FF); +2.9 (top, FF, global route)
     - 0 (top)
     - 0 (plane); 3 (top)
     - 27,224 and 50,525 synthesized
     - ``6bfae1e``, ``a9acd60``
   * - 20-host-entry-gate
     - both
     - ``make signoff`` from a clean build: plane SIGNOFF PASS (recorded); top routed clean, stopped in its
       ECO on a setup miss at the host transmit gate; hold margin trial at global route
     - +8.3 (plane); -18.2 (top, global route); -62.7 (top, ECO after the Vt swaps)
     - 0 (plane); -99.9 (top, global route)
     - +5.5 (plane, FF); -4.9 (top, FF, global route)
     - 0 (top)
     - 0 (plane); 0 (top)
     - 27,224 and 50,525 synthesized
     - ``ccd1193``, ``38f7c87``, ``1de5f6a``
   * - 21-design-faults
     - both
     - plane to GDS and ``signoff run`` on its own: 28 checks passed, record failed on the old figures; top
       trials to global route
     - +11.9 (plane); -10.6 (top trial, global route)
     - 0 (plane); -10.6 (top trial)
     - +4.0 (plane, FF); +1.2 (top trial, FF)
     - none (top trials)
     - 0 (plane)
     - 28,254 plane synthesized
     - ``ac6e58c``, ``40a11fc``
   * - 22-write-data-window
     - both
     - plane ``signoff run``: SIGNOFF PASS (recorded); top of ``ba92ff8`` stopped at global route on the
       SRAMs' write data; trials to global route with the select copies and the SRAMs 50 ps early
     - +11.9 (plane); -107.7 (top, global route); +0.8 (top trial, global route)
     - 0 (plane); -2,479.1 (top, global route); 0 (top trial)
     - +4.0 (plane, FF); -18.6 (top, FF, global route); +4.0 (top trial, FF)
     - 0 (top and trials)
     - 0 (plane)
     - 28,254 plane and 50,897 top (trial) synthesized
     - ``ba92ff8``, ``fbe066e``, ``f9a6dfe``
   * - 23-closing-run-3234915
     - both
     - ``make signoff`` from a clean build: plane of this flow at 12 threads, ECO route stuck at 439 violations
       and dropped, top build stopped; top of ``3234915`` on runs/22's plane routed with no violation, ECO running
       at landing
     - +9.3 (plane, final); +0.8 (top, global route)
     - 0 (plane); 0 (top, global route)
     - -0.7 (plane, FF, final); +4.0 (top, FF, global route)
     - 0 (top)
     - 0 then 439 in the ECO (plane); 0 (top)
     - 50,897 top synthesized
     - ``3234915``
   * - 24-closing-run-d6d496e
     - both
     - plane SIGNOFF PASS (recorded); top routed, ECO clean, ``signoff run`` FAIL (setup, clock slew)
     - +22.2 (plane); -2.7 (top, sign-off)
     - 0 (plane); -2.7 (top)
     - +2.8 (plane, FF); +2.9 (top, FF)
     - 0 (top)
     - 0 (both)
     - 28,254 plane and 50,885 top synthesized
     - ``d6d496e``
   * - 25-reset-paths-645a384
     - both
     - plane and top SIGNOFF PASS (recorded); flat setup -2.4 ps and flat skew 109.1 ps open
     - +22.2 (plane); +22.0 (top)
     - 0 (both)
     - +2.8 (plane, FF); +5.9 (top, FF)
     - 0 (top)
     - 0 (both)
     - 28,254 plane and 50,319 top synthesized
     - ``645a384``

WNS and TNS are ``core_clk`` setup at SS with 5% OCV, with ideal clocks up to placement and extracted
parasitics at sign-off.
