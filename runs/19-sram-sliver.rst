Closing run stopped by an SRAM sliver
=====================================

One ``make signoff THREADS=12 SIGNOFF_CORES=14 PLANE_CORES=3`` on a clean clone of ``6bfae1e``, with an empty
build folder. This is the first whole ``make signoff`` of the current RTL, whose top differs from runs/18's in
its frame buffers, and of the main route's clean-up rounds.

Plane
-----

``llr_plane`` ends in SIGNOFF PASS with 28 checks, recorded. Every figure equals runs/18's (the plane's RTL and
scripts have not changed since) except power, 27.8003 mW against 27.8008 mW. ``signoff run --release`` on the
same build, with its own output folder, passed too::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS llr_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Plane
   :header-rows: 1

   * - Figure
     - this run
   * - Setup at SS / hold at FF (sign-off)
     - +8.3 / +5.5 ps
   * - Synthesized cells, utilization, SLVT share
     - 27,224, 65.6%, 3.86%
   * - Stage times (views, sign-off)
     - 2,624 s, 2,081 s

Top
---

.. list-table:: Top stages, ``core_clk`` at SS unless named
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 50,525 cells, 47,839 um2
   * - Clock tree
     - 63,893 standard cells (3.0% SLVT); setup +18.2 ps, hold -5.7 ps and -13.9 ps at FF before the
       global route's repair; register skew 78.4 ps (58.0 ps at FF), mean 504.0 ps
   * - Global route (3,239 s)
     - no overflow (19.84% of the resources used); setup +2.0 ps, hold +26.4 ps and +2.9 ps at FF; register
       skew 87.3 ps (54.9 ps at FF), 475.5 / 517.2 / 562.8 ps (min / mean / max); the reset path to the plane
       pins met by 23.3 ps against its 370 ps
   * - Detailed route
     - 27,084, 8,911, 8,289, 347, 38, 10 violations in the first passes, then 3 from pass 7 to pass 63
       (81 minutes); the same 3 after each of the two clean-up rounds (about 27 minutes each)

The three violations are on one net, ``u_reorder.g_bank[0].g_beat[0].u_sram.wdata[96]``, in the gap between
the backs of bank 1 beat 0 and bank 0 beat 1::

   violation type: Metal Spacing
           srcs: inst:u_reorder.g_bank\[1\].g_beat\[0\].u_sram.u_macro net:u_reorder.g_bank\[0\].g_beat\[0\].u_sram.wdata\[96\]
           bbox = (55.1680, 246.5280) - (55.1690, 246.5520) on Layer M4
   violation type: Metal Spacing
           srcs: inst:u_reorder.g_bank\[0\].g_beat\[1\].u_sram.u_macro net:u_reorder.g_bank\[0\].g_beat\[0\].u_sram.wdata\[96\]
           bbox = (55.2530, 246.5280) - (55.2960, 246.5520) on Layer M4

Neighbouring beats stand back to back, and each SRAM's corner is snapped up to the 0.432 um macro grid, which
the 16.72 um width does not divide. Each such pair is 0.128 um apart (55.168 to 55.296 um here), and the SRAM
obstructs M1 to M4 only up to its own edge, so the router saw a usable sliver there. A new global route of the
net put it back in the same place in both clean-up rounds. The stage stops the build with a violation left, so
the run ended there, with no ECO, views or top sign-off.

Fix
---

``a9acd60`` closes each gap narrower than the macro halo between two SRAMs with an obstruction on every
routing layer that the SRAM obstructs (M1 to M4). The floorplan finds three gaps and writes the same power grid
as before (119,348 special shapes in both databases).

A trial on this run's routed database added the same three obstructions, removed the wires of ``wdata[96]``,
routed it again globally and ran the detailed router at 12 threads: 17 violations after its first pass and 0
after its second (2,875 s in all)::

   FLOW sliver trial: 0 violations

The trial's script was not committed, and its database went no further. The fix has not run in a whole build.

Global route step times
-----------------------

The global route stage now logs the start of each step (``dbb57ca``). The stage was run again at 3 threads on
this run's clock tree database to see where its time goes (4,372 s in all, against 3,239 s at 12 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Time at 3 threads (s)
   * - Global route
     - 394
   * - Repair design (1,499 slew violations, 1,641 buffers in 1,103 nets)
     - 1,076
   * - Setup repair (1 endpoint)
     - 46
   * - Hold repair (2,665 endpoints within the 12 ps margin; 21 cells resized, 19 buffers)
     - 2,151
   * - Incremental route, resize, second hold repair, last design repair, incremental routes
     - 522
   * - Reports
     - 69

Half of the stage is the first hold repair, which ends short of its margin (RSZ-0064, worst -1.9 ps against
the margin) after trying every endpoint within it, and a quarter is the first design repair. Neither has
been changed yet.

Not run
-------

- The top from its ECO on: no final database, views, sign-off, flat timing, Gray-bus report, clock reports,
  scan simulation or IR sum of this RTL at the top.
- ``signoff run --release`` at the top.
