Closing run of 3234915: the plane's ECO route and the top to detailed route
=========================================================================

Two builds of ``3234915`` ran side by side, each on a clean clone with its own build folder:

- A whole ``make signoff THREADS=12 SIGNOFF_CORES=14 PLANE_CORES=3`` from a clean build. It built the plane
  with this commit's flow at 12 threads. Once the top build below was running, this run was held to 3 cores
  (CPU affinity of its own processes), and its top build (``make views``) was stopped, so its ``views`` step
  reads FAIL. Its plane sign-off went on.
- The top alone (``make gds-llr_top abstract-llr_top THREADS=12``, pinned to 12 cores), on the views of the
  plane signed off in runs/22 (``ac6e58c``'s plane files, built at 4 threads; they differ from this commit's
  in the global route script only). It started 90 minutes into the session, as the whole run's plane was still
  in its ECO.

Neither level was signed off in this run. The figures below are from the stage reports of these two builds.

Plane of this commit's flow, 12 threads
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Global route (186 s)
     - 1,177 clock cells held in place (``f9a6dfe``); worst setup +9.05 ps
   * - Detailed route (1,794 s)
     - 0 violations, no antenna net
   * - ECO, before its edits
     - setup +9.3 ps at SS; hold -3.1 ps at FF on 15 endpoints (``core_clk``)
   * - ECO, after 15 Vt swaps to RVT
     - 2 slew, 0 capacitance, 2 hold (below the 4 ps margin) and 0 setup misses
   * - ECO, buffer repair
     - 118 new or resized cells (70 hold buffers), 209 nets routed again; dropped, see below
   * - Final database
     - setup +9.3 ps at SS; hold -0.7 ps at FF on 2 endpoints

The ECO's detailed route stopped at once with DRT-1231 on ``u_tx_eb.g_row[9].word[24]$_DFF_P_/SE``, a pin
that the ECO had not touched. The stage's recovery destroys the wires of that pin's net and routes again. The
net is ``net931``, a branch of the scan enable with 67 pins from a BUFx24. The route that followed went from
1,100 violations to 459, 448 and 439, and stayed at 439 through its 64 passes and through two clean-up rounds
(283 nets routed again in each). 235 of the 439 are shorts, 115 end-of-line keep-outs and 36 metal spacing,
on M2 to M5 between x 10 and 50 um and y 90 and 170 um, among the ECO's new nets and the lane FIFO heads
(``fifo_head[13]``). The stage dropped the buffer ECO and ended on the Vt swaps alone, as it is written to do.
Its second round (a repair on its own extraction) met DRT-1231 on ``u_tx_fifo.g_row[7].word[36]`` and ended
at 428 violations, and was dropped too.

In runs/22's plane (``ac6e58c``'s files, 4 threads) the same ECO inserted 70 hold buffers as well, met no
DRT-1231, and routed from 605 violations to 0 in five passes. The two builds differ in the thread count and
in the held clock cells of ``f9a6dfe``; which of the two led to the blocked pin has not been tried. 

``signoff run signoff/llr_plane.toml -j 3 --record`` on this plane fails the two items that the dropped buffer
repair was to mend::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst _43508_/A1 0.3297 ns (at most 0.32),
              u_link_ctrl.retry_max[2]$_SDFF_PP0_/D 0.3296 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.000811 ns (at least 0), txq_data[94] to txq_data_q[94]$_DFF_P_/D;
              3 of 17623 endpoints miss, by 0.001111 ns in all

The scan mode fails the same way. The other items that had ended when these figures were written passed
(design, placement, size, structure, grid, crossings, lvs, equiv, parasitics, corners).

Top of this commit on runs/22's plane, 12 threads
-------------------------------------------------

.. list-table:: ``core_clk``
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Hold at FF
     - Registers at SS, min / mean / max, skew
   * - Synthesis
     - 86 s
     - 50,897 cells
     -
     -
   * - Placement
     - 172 + 151 + 122 s
     - -14.1 ps (13), ideal clocks
     -
     -
   * - Clock tree
     - 311 + 381 s
     - +19.7 ps
     - +5.3 ps
     - 486.1 / 514.1 / 544.8 ps, 58.7 ps (48.5 ps at FF); 62,970 cells
   * - Global route
     - 1,870 s
     - +0.8 ps
     - +4.0 ps
     - 491.0 / 521.8 / 551.1 ps, 60.1 ps (51.3 ps at FF)
   * - Detailed route
     - 8,689 s
     - 36,708, 10,574, 9,463, 489, 38, 4, 4 and 0 violations by pass; no antenna net
     -
     -

Global route ended with no overflow (20.08% of the capacity used). Its slack and register spread are those of
runs/22's trial of ``f9a6dfe``, which ran at 4 threads. The detailed route used up to 30 GB and ended with no
violation in its eighth pass. runs/llr_top_r23.png is its instance map.

On the routed database's extraction the ECO read ``core_clk`` setup -87.1 ps at SS on 434 endpoints and hold
-16.3 ps at FF on 47 (-13.0 ps at SS on 11), where global route had read +0.8 and +4.0 ps. Its Vt swaps (92 to
RVT for hold, 1,179 to a faster Vt for setup) left 11 slew, 0 capacitance, 39 hold and 0 setup misses against
its margins, with the worst ``core_clk`` setup path at +5.8 ps: from ``u_plane3/rxf_valid``, which drives 28.1 fF
of top wire with a 174 ps edge (463.9 ps from the plane's clock pin), to ``u_reorder.bank_address[6]``. The
reset bound's top share (370 ps to the plane pins) was met by 19.6 ps. The buffer repair inserted 207 hold buffers
(its hold repair stopped at -5.6 ps against its margin, RSZ-0064, on ``u_tx_host.entry[516]``) and 16 slew
buffers, 423 new or resized cells in all, and routed 835 nets again. Its detailed route stopped 25 minutes in
with DRT-1231 on the SE pins of ``buffer_frame[3655]`` and ``entry_frame[602]``, pins that the ECO had not
touched, as in the plane above. The stage destroyed the wires of their two scan enable nets and was routing
again when these figures were written; the final database, views, the top's sign-off, and flat timing with its bad case have
not run on this top.
