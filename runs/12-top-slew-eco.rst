Slew repair in the ECO, top and plane
=====================================

The ECO stage of ``42f6b9f`` and then of ``f2e367c`` run on runs/11's ECO'd top (a second ECO pass on that
database, 7 threads), and the ECO of ``42f6b9f`` on the plane that the flow built from a clean clone of
``e2a6f4e`` (4 threads). Each was followed by the final stage, GDS, views and ``signoff run``.

Cause
-----

Sign-off of runs/11 left 30 pins over the 320 ps slew limit at SS. The ECO's repair had run with no parasitic
estimate and fallen back to wire-load models::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 24 slew violations.
   [INFO RSZ-0039] Resized 1 instances.

The plane has the same fault. A ``make signoff THREADS=8`` from a clean clone of ``e2a6f4e`` built the plane to
its views in 37 minutes of stage time after synthesis, and its whole ``signoff run`` failed only ``electrical`` (27 passed)::

   fail slew/func/SS: 1 pins over; worst _39269_/A2 0.3292 ns (at most 0.32)

That run was stopped in the top's global route, since two top detailed routes (each near 30 GB) do not fit in
the machine's 47 GB beside each other, and the ECO trials below needed one.

Fix
---

The nets to repair are picked on the extracted parasitics: every net with a pin within the level's slew or
capacitance margin in the tool's own ``report_check_types`` list (5% at the top, 15% and 20% in the plane). Every
other net is held do-not-touch while ``repair_design`` runs on the placement estimate to a 25% margin and splits
wires over 50 um. Hold is repaired before, on the extraction. The placement estimate reads the plane outputs'
nets about 6% under the extraction and the 150 um reset net at 193 ps against 572 ps, hence the margin and the
wire length.

The global route's estimate was tried first and dropped. In a session where hold buffers had just been inserted
it read ``plane_branch_148/A`` at 10 ps, and with the slew repair first it stopped on the guides of a plane
output net::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_plane1/rxf_data[116]' and net
   'g_rx_buffer\[1\].u_rx_buffer.rxf_data\[116\]' at grid (112575, 187815): found route to 7 pins, expected 8

The same commit sets three top margins for the flat misses of runs/11: setup swaps aim at 14 ps (the host ports
are timed from the flat mean clock arrival, 11.1 ps later than the top's), the planes' ``core_clk`` pins take
28 ps of hold uncertainty in the ECO in place of 8 (flat hold at plane 2's ``cfg_force_fail`` was 19.7 ps worse
than on the plane's view), and each ECO route stops at 20 passes.

Runs
----

First top run (``42f6b9f``): 36 cells swapped, 6 hold buffers, 22 nets picked, 19 buffers in 22 nets, 43 nets
routed again. The route went 515, 51, 16, 5, 5, 0 violations in 65 minutes (peak 30.5 GB). Its sign-off run
passed 22 checks, slack and clocks among them, and left 21 pins over at SS and none at TT and FF. The reset net
was mended, but every pin left is on a net driven by a plane output (``buffer_frame[1351]$_DFF_P_/D`` still 334
ps): ``repair_design`` does not touch a net whose driver is a hardened block. The run was stopped in DRC to
give its memory to the next route.

Second top run (``f2e367c``): the same swaps, hold buffers and repair, and a BUFx4f at the plane pin of each of
the 16 picked nets that a plane drives. 41 new or resized cells, 69 nets routed again, 927, 100, 53, 8, 7, 0
violations in 54 minutes of route (peak 31.4 GB), 61 minutes for the stage. Its whole sign-off run, recorded with
``--record``, ends in SIGNOFF PASS with 29 checks::

   SIGNOFF PASS llr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first try of that run stopped at once on ``size``, since the trial's build had no synthesized netlist, and a
second failed ``electrical`` only because ``llr_top:electrical`` still stood in the pending list with nothing
failing under it. The row was removed and the run repeated.

Plane (``42f6b9f`` on the clean clone's routed plane): 21 nets picked, 1 hold buffer, 53 buffers in 21 nets, 76
nets routed again, 673, 8, 7, 0 violations, 21 minutes for the stage. Its whole sign-off run ends in SIGNOFF PASS
(28 checks). This plane is not the one inside the top: the top still reads runs/08's views.

.. list-table::
   :header-rows: 1

   * - Item
     - Plane, clean clone (``e2a6f4e``)
     - Plane, ECO of ``42f6b9f``
   * - Verdict
     - FAIL (electrical)
     - PASS, 28 checks
   * - Setup at SS / hold at FF
     - +7.1 / +4.0 ps
     - +6.5 / +3.8 ps
   * - Pins over the slew limit
     - 1 (329 ps)
     - 0
   * - Power
     - 27.41 mW
     - 27.42 mW

.. list-table::
   :header-rows: 1

   * - Item (top)
     - runs/11
     - This run
   * - Setup at SS / hold at FF (sign-off, both modes)
     - +10.1 / +6.1 ps
     - +14.7 / +5.8 ps
   * - Pins over the slew limit at SS / TT / FF
     - 30 / 4 / 4 (worst 572 ps)
     - 0 / 0 / 0
   * - Clock-pin slew at TT / host port skew (limit 47.1 ps)
     - 53.2 / 46.6 ps
     - 53.2 / 46.0 ps
   * - Flat core_clk setup at SS / hold at FF
     - -1.4 / -3.4 ps
     - +1.3 / +3.0 ps
   * - Flat reset bound at SS
     - +6.9 ps
     - +7.6 ps
   * - Flat core_clk skew at FF / SS (limit 100 ps)
     - 106.0 / 102.5 ps
     - 106.6 / 102.8 ps
   * - Top core_clk registers, insertion / skew at SS
     - 559.7 / 94.6 ps
     - 559.7 / 94.0 ps
   * - IR drop added over both levels, VDD / VSS
     - 2.035% / 2.289%
     - 2.035% / 2.289%
   * - SLVT share, top / with four planes
     - 3.24% / 3.63%
     - 3.29% / 3.64%
   * - Standard cells, top / with four planes
     - 61,075 / 194,179
     - 61,116 / 194,220
   * - Power
     - 199.7 mW
     - 199.7 mW

The flat reports ran on this database with runs/08's plane: ``make flat-timing``, ``gray-report``,
``clock-report-top``, ``clock-report-flat``, ``ir-sum`` and ``cell-mix-llr_top``. Only the flat clock skew
misses, between ``host_frame[88]$_DFF_P_/CLK`` and ``u_plane1/txq_data_q[48]$_DFF_P_/CLK``; the ECO leaves the
clock trees alone.

Not done
--------

``make signoff`` has still not run end to end. The plane's ECO of ``42f6b9f`` was run by hand on the clean
clone's routed plane, and the top's ECO on runs/11's database, so neither is a stage of a make run.
The top's database has now had two ECO passes (``ba22048`` at 14 threads, ``f2e367c`` at 7) on a route made at 8
threads, where a make run routes once and runs one ECO at one thread count.
