Buffer ECO on the routed top
============================

The ECO stage of ``ba22048`` run on the routed database of runs/10 (RTL of ``3311b01``, plane views of runs/08,
flow of ``a3c079e`` up to detailed route), then the final stage, GDS and ``signoff run signoff/llr_top.toml -j 14
--record``. The ECO ran at 14 threads, every earlier stage of this database at 8.

Cause
-----

Sign-off of runs/10 left 3 hold misses on scan-shift paths (a register's QN straight into the next SI, so no
cell to swap) and 40 pins over the slew limit. Flat timing read core_clk setup 6.8 ps and hold 2.0 ps worse
than the top on the plane's views. The buffer ECO had been off at the top since runs/09.

Changes (``ba22048``)
---------------------

* Vt swaps aim at 6 ps of hold and 8 ps of setup at the top, for the flat losses. They change no wire.
* The buffer ECO runs at the top too, with a 5% slew and capacitance margin, a 6 ps hold margin, and the clock
  leaves left alone, since the host port registers' skew had 0.6 ps to spare.
* Each output port that synthesis feeds from the design's single tie cell through a buffer gets a tie of its own,
  and both are placed beside the pin (the ``apb_prdata`` constants sat 150 um from their pins).
* A site of padding on each side of a new cell during legalization.
* After the route, every signal net named in a violation loses its wires and is routed again from a new global
  route, twice at most, then antennas as in the main route. ``ECO_STEP=resume`` continues from the saved
  database of an ECO whose route failed.

The run
-------

The first attempt, at 6 threads, was killed by the kernel's OOM killer in the second pass of its third route attempt,
80 minutes in, when a second top detailed route (a ``make signoff`` from a clean clone, see below) started beside it::

   Out of memory: Killed process 14137 (openroad.bin) total-vm:31300180kB, anon-rss:30696524kB

A top detailed route takes 26 to 30 GB. The clean-clone run was stopped and the ECO was started again at 14
threads.

Swaps: 51 endpoints under 6 ps of hold, 27 cells to RVT, 37 endpoints left; 50 endpoints under 8 ps of setup,
125 cells to a faster Vt. Buffer ECO: 20 constant-port cells moved, 1 resize, 34 hold buffers, 55 new or moved
cells and 90 nets routed again. The detailed route stopped three times on pins without an access point, the
same three as in the trial of runs/10::

   [ERROR DRT-1231] Pin buffer_frame\[1653\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin drain_frame\[319\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin buffer_frame\[1273\]$_DFF_P_/SE does not have access point

The third attempt went 352, 120, 120, 116, 113 violations and then stayed at 113 to its 64th pass: shorts
between the new wires and old ones (``entry_frame[534]`` against ``drain_data[73]`` in 12 places on one M2 track,
the unrouted scan-enable nets against clock leaves) and end-of-line keep-outs. That stage ran 62 minutes.
Its database was resumed, and one clean-up round routed the 75 nets again: 552, 12, 13, 1, 1, 0 violations, no
antenna net, 28 minutes.

Sign-off
--------

27 checks passed, DRC, LVS, IR drop, clocks, routing, gate-level simulation and equivalence among them.

.. list-table::
   :header-rows: 1

   * - Item
     - runs/10
     - This run
   * - Setup, worst of every mode (SS)
     - +3.4 ps
     - +10.1 ps
   * - Hold, worst of every mode (FF)
     - -2.3 ps on 3 endpoints
     - +6.1 ps
   * - Pins over the slew limit (SS / TT / FF)
     - 40 / 4 / 4
     - 30 / 4 / 4
   * - Worst slew
     - 572 ps
     - 572 ps
   * - IR drop, worst rail
     - 1.66%
     - 1.66%
   * - Clock-pin slew / port skew (limit 47.1 ps)
     - 53.2 / 46.5 ps
     - 53.2 / 46.6 ps
   * - Power
     - 
     - 199.7 mW (165.9 mW in the SRAMs)

``slack`` and ``record`` failed only because nothing failed under their pending rows any more, and the rows are
removed. ``electrical`` stays open. The ``apb_prdata`` pins are gone from its list, but the others are unchanged:
``plane_branch_148/A`` (572 ps) and the core reset synchronizer's RESETN pins (507 ps) on ``net13708``, which runs
150 um with 75 um of it on M2, and 26 data pins from 322 to 337 ps. The ECO's repair found them and left them::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 24 slew violations.
   [INFO RSZ-0039] Resized 1 instances.

The ECO session reads the extracted SPEF for timing, but repair works on its own estimate of the wires, and with
none it took wire-load models and judged the nets repaired after one resize. A session on the final database
read the pins over the limit with each estimate: none from placement (``plane_branch_148/A`` 193 ps), 5 from the
global route's guides (``plane_branch_148/A`` 520 ps) and 30 from the extracted SPEF. So an estimate from the
guides ahead of the ECO's repair would show it the reset net, though not the 26 pins under 340 ps, whose slack
the repair's margin must then cover.

Project reports on this database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Report
     - runs/10
     - This run
   * - Flat core_clk setup at SS (hierarchical)
     - -3.7 ps (+3.1)
     - -1.4 ps (+3.1)
   * - Flat core_clk hold at FF (hierarchical)
     - -4.3 ps (-2.3)
     - -3.4 ps (+3.3)
   * - Flat reset bound at SS
     - +11.1 ps
     - +6.9 ps
   * - Gray buses, flat
     - 16 pass
     - 16 pass
   * - Flat core_clk skew at FF / SS (limit 100 ps)
     - 106.8 / 103.4 ps
     - 106.0 / 102.5 ps
   * - Top core_clk registers, insertion / skew at SS
     - 560.3 / 94.9 ps
     - 559.7 / 94.6 ps
   * - IR drop added over both levels, VDD / VSS
     - 2.035% / 2.289%
     - 2.035% / 2.289%
   * - SLVT share, top / with four planes
     - 
     - 3.24% / 3.63%

The flat misses are the same two paths as before: ``host_rx_ready`` into ``u_out_stage.slice_select[1][0]``, and
``cfg_force_fail[2]`` into plane 2's ``cfg_force_fail_q``, where flat hold is 6.7 ps worse than the plane's
view shows. The hierarchical columns are the worse of the top and the plane alone, so they show the plane's own
slack.

Make from a clean clone
-----------------------

Before the ECO, ``make signoff THREADS=8`` was started on a clean clone of ``511a7cd``. The plane went from
synthesis to its views in 34 minutes of stage time and came out different from runs/08's plane, since the flow
changed after it (slew repair after the last global route): core_clk setup +7.3 ps at SS and hold +4.0 ps at FF
by the flow's own report. Its top reached detailed route when the OOM event above happened, and the run was
stopped there. ``make signoff`` has still not run end to end, and the plane that the current flow builds has no
sign-off run of its own.
