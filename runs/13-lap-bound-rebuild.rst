First rebuild with the lap bound
================================

``make signoff THREADS=12 PLANE_CORES=3 SIGNOFF_CORES=14`` on a clean clone of ``5194ffa``, the first build of
the RTL with the lap bound (``4065262``) at either level. The plane was built to its views and signed off with
one setup miss of 1.0 ps. The top stopped in global route with an overflow of 8, so it has no routed database
and no sign-off run. A first attempt on ``a2b788c`` had stopped earlier, in the plane's global route.

Plane
-----

The first attempt (``a2b788c``) left one overflow after every repair route of the plane::

   Error: global_route.tcl, 105 FLOW global route left an overflow of 1
   M3   241028   134844   55.95%   0 /  1 /  1
   srcs: ... net:sts_ack_count[5] net:clknet_0_u_tx_fifo.g_row\[7\].row_clk ...
   comment: capacity:14 usage:15 overflow:1

The new status pins' nets cross the transmit FIFO's row clocks there, in one M3 cell with M3 at 56% of its
derated capacity over the whole plane. ``5194ffa`` derates M3 by 40% in place of 45%, and the plane then built
to its views with no overflow in 23 minutes of stage time (route 670 s, ECO 69 s, at 12 threads).

Its whole sign-off run failed one item (27 checks passed)::

   fail setup/func/SS: -0.001035 ns (at least 0), cfg_lock_timeout[5] to cfg_lock_timeout_q[5]$_DFF_P_/D;
   1 of 15455 endpoints miss, by 0.001035 ns in all

The path is an input port behind two hold buffers (HB4xp67, 128 ps and 121 ps). The ECO's setup swaps aimed at
0 ps and left +0.1 ps on the ECO's own extraction. ``3d17cde`` aims them at 3 ps. The ECO, final stage, GDS,
views and sign-off were run again on this run's routed plane with that setting (3 threads, a folder of its
own): 69 cells swapped in place of 61, and the whole sign-off run ends in SIGNOFF PASS (28 checks). The top of
this run reads the plane with the 1.0 ps miss, since it was built beside it.

.. list-table:: Plane, whole sign-off run
   :header-rows: 1

   * - Figure
     - runs/08 (RTL before the lap bound)
     - this run, ECO of ``5194ffa``
     - ECO of ``3d17cde`` on this run's route
   * - Verdict
     - PASS, 27 checks
     - FAIL, slack (27 passed)
     - PASS, 28 checks
   * - Setup at SS / hold at FF
     - +1.3 ps / +3.3 ps
     - -1.0 ps / +5.9 ps
     - +2.6 ps / +5.9 ps
   * - Placed cells
     - 33,276
     - 33,562
     - 33,562
   * - Static IR drop
     - 0.70% / 0.63%
     - 0.90%
     - 0.90%

The project's checks of the plane passed on this run: scan shift through 8 chains (84 s), SLVT 3.94% with
62.2% utilization, and the clock report with ``core_clk`` at 311.8 ps insertion and 39.6 ps skew at SS
(214.5 ps and 36.6 ps at FF) against 340 ps and 80 ps.

Two plane steps of ``make signoff`` failed at once, for a cause outside the design. A sign-off run that the
first attempt's script had started on the missing views outlived it and wrote into the sign-off folder of this
run, which the command then refused (``build/signoff/llr_plane holds files that signoff did not write``). The
plane's sign-off run and its clock report were started again by hand on the same files; the figures above are
theirs. ``09ce562`` stops the script when the plane's views fail.

Top
---

Synthesis to the clock tree took 9 minutes. The delay loop of ``5194ffa`` took 11 BUFx2 SLVT delay buffers and
ended 3.3 ps short of its aim (planes at 209.8 ps plus 293.6 ps plus the 23 ps offset)::

   FLOW planes at 209.8 ps + 293.6 ps, top registers at 523.1 ps, 11 delay buffers

Global route took 76 minutes (the first route 29 of them, with the router's 50 extra iterations) and failed::

   Error: global_route.tcl, 105 FLOW global route left an overflow of 8
   M4   1167060   313680   26.88%   1 /  0 /  2
   M5   1291165   291649   22.59%   0 /  1 /  1
   M7   1648890    97387    5.91%   0 /  1 /  5

Three of the cells sit at x 209.2 to 209.8 um, y 198.9 to 208.6 um, the inner corner where the strip under the
notch meets the main region, among plane 2's drain outputs and plane 3's receive nets. The other five are M7
cells of capacity zero just inside plane 2's north edge (y 184.7 to 186.4 um), taken by nets to plane 2's
configuration pins. Timing on the route estimate at the end:

.. list-table:: Top after global route
   :header-rows: 1

   * - Figure
     - runs/10 (RTL before the lap bound)
     - this run
   * - Overflow
     - 0
     - 8
   * - Setup at SS
     - +9.3 ps
     - -38.1 ps on 5 endpoints
   * - Hold at FF
     - +10.4 ps
     - -0.6 ps on 1 endpoint
   * - core_clk registers, mean insertion / skew at SS
     - 518.9 ps / 99.7 ps
     - 540.1 ps / 77.9 ps

The worst setup paths run from ``buffer_release[1]`` to the write data of the reorder SRAMs through two hold
buffers (121 ps and 161 ps), and from ``scan_in[25]`` to plane 2's ``scan_in[0]`` over a net of 66 fF with
867 ps of slew at the plane pin. The run was stopped there. The congestion map was not drawn, and no fix was
tried.

The nets listed in the overflow cells were read from the saved database. Two of them are plane 3's
``txq_data[37]`` and ``txq_data[43]``, driven from x 134 to 138 um, y 209 to 214 um, 100 um west of their pins
at x 240 um on plane 3's north edge. The frame registers of all four transmit queues (``entry_frame``) sit
together west of the notch's corner, at a mean of (144, 220) um in this run against (155, 232) um in runs/10,
since frames move between the queues. Plane 3's queue data therefore turns the corner and runs east through
the 20 um strip above plane 3, and in this run the registers sit 12 um nearer the band above the planes.

Not run or unchecked
--------------------

- The top's detailed route, ECO, GDS, views and sign-off, and every flat report (flat timing, Gray buses, flat
  clocks, IR sum), since the top has no routed database with this RTL. The figures of runs/12 are of the RTL
  before the lap bound.
- The register offset of ``5194ffa`` for the flat ``core_clk`` skew is untested past global route.
- ``make signoff`` and ``make views`` have still not run to their end as single commands.
