Closing run of d6d496e: the plane's unstrapped row and the ECO route in new sessions
=================================================================================

Both levels were built from an empty build folder at 12 threads, with the steps of ``make signoff`` run one
by one (the same make targets and ``signoff run`` commands that ``scripts/signoff_all.sh`` runs, in the same
order, the plane's checks on 3 cores beside the top's build), not by the script itself, so that a failing
step could be mended and the stage that changed run again. Stage stamps are content hashes, so every stage
that stood from an earlier step had the same inputs as at ``d6d496e``.

The ECO route in a new session
-------------------------------

``839b0f0`` moved the ECO's route procedures into ``flow/eco.tcl``. A route that stops on a pin without access
point (DRT-1231) now destroys that pin's net, saves ``5_3_eco_blocked`` and ends its session, and
``flow/eco_step.sh`` routes that database again in a new session, five sessions at most.

- ``flow/eco_step.sh`` was run on a stub in place of OpenROAD for each outcome: a route that ends after two
  blocked sessions (exit 0), one that stays dirty (2), one that crashes (1), and one still blocked after
  five new sessions (2, six sessions).
- On a copy of the first plane below (``839b0f0``), after its ECO, the 83-pin scan enable branch ``net917``
  lost its wires and ``ECO_STEP=reroute`` routed that database in a session of its own at 3 threads: 18
  violations after the first pass, then 0 (1,810 s).
- A route of that plane's routed database with no edit at all, one pass at 3 threads, met no DRT-1231 and
  left no violation (1,003 s).

First plane: the row above the SRAMs (``839b0f0``)
--------------------------------------------------

Global route +20.2 ps setup at SS and +4.0 ps hold at FF (133 s); runs/23's plane, of the same flow files
and thread count, had read +9.05 ps there, so the two builds did not repeat. Detailed route clean in 847 s.
The ECO (776 s) read hold -1.4 ps at FF on 2 endpoints with no cell to swap, inserted 124 new or resized
cells, routed 216 nets again with no DRT-1231 and ended clean; its second round found nothing to mend. Final
database: setup +9.8 ps at SS, hold +3.8 ps at FF.

``signoff run signoff/llr_plane.toml -j 3 --record`` was stopped after 23 of its checks had ended, since
``ir`` had failed::

   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 1.6875 % (at most 1), 10.6 mV at txq_data_q[122]$_DFF_P_ (61.587, 173.61)

Every other check that had ended passed (lock, placement, grid, size, structure, design, lvs, equiv,
routing, macros, parasitics, electrical, slack, corners, crossings, clocks, exceptions, constrained, sdc,
power, bench, coverage). VSS dropped 0.39%. Every one of the 40 worst VDD nodes lay in the row at y 173.61
um, the first row above the SRAMs' 2 um halo, rising from x 50 um to the east edge; no other row dropped more
than 2.6 mV. The SRAM grid's halo cuts the core's M5 straps over each SRAM, and past the halo they begin
again at the first M6 strap of their own net: VSS's at 173.71 um, VDD's at 174.09. The VDD rail at 173.61
um therefore crossed no strap over either SRAM and was fed along the row from the straps between the SRAMs
(x 22.6 to 44.2 um); at its east end stood a clock leaf buffer (``clkbuf_leaf_49_core_clk_regs``, x 59.4 um)
and input port registers. runs/22's plane, of the same floorplan, dropped 0.65%.

``b0428a0`` and ``d6d496e``: the floorplan now finds, for each SRAM, the first row above and below its halo
whose two rails both cross an M5 strap of their net over the SRAM, widens the SRAM's keep-out to it, and
places the taps again with the rows cut that far from every SRAM. One row above each SRAM, none below; the tap
halo is the same on both sides, so one row with straps below each SRAM goes too.

Plane of d6d496e
----------------

.. list-table:: ``core_clk``
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Floorplan to clock tree
     - 33 + 36 + 25 + 22 + 88 s
     - 29,216 cells placed, 34,001 after the clock tree
   * - Global route
     - 147 s
     - setup +11.3 ps at SS, hold +4.0 ps at FF
   * - Detailed route
     - 981 s
     - 8,301, 957, 557, 14, 2, 2, 1 and 0 violations by pass; no antenna net
   * - ECO
     - 1,350 s
     - before: setup +2.9 ps at SS, hold -2.3 ps at FF on 6 endpoints, no cell to swap; 116 new or resized cells,
       213 nets routed again; three sessions (below); second round: nothing to mend
   * - Final database
     - 57 s
     - setup +22.1 ps at SS, hold +2.8 ps at FF

The ECO's first route stopped at once with DRT-1231 on ``u_tx_eb.g_row[7].word[48]$_DFF_P_/SE``, a pin that it
had not touched; its scan enable branch ``net881`` lost its wires and the database was saved. The first new
session went from 460 violations to 24 and then stopped with DRT-1231 on ``u_tx_fifo.g_row[12].word[15]$_DFF_P_/SE``
(net ``net910``), in its second pass, not its first. The second new session went from 514 violations to 31, 8
and 0, and the clean-up rounds and antennas had nothing to do.

``signoff run signoff/llr_plane.toml -j 3 --record`` on this plane, beside the top's build: SIGNOFF PASS, 28
checks passed (2,070 s), recorded in runs/signoff.csv. Sign-off read setup +22.2 ps at SS and hold +2.8 ps
at FF (func and scan), VDD drop 0.43% (2.7 mV) and VSS 0.38%, ``core_clk`` skew 78.5 ps (limit 80), port
skew 44.3 ps and clock slew 34.9 ps. The plane's own checks beside it passed: the scan shift
(``make scan-sim-llr_plane``, 234 s), ``make cell-mix-llr_plane`` (4.08% SLVT, utilization 65.0%) and
``make clock-report-plane`` (``core_clk`` insertion 328.7 ps at SS against a share of 340, skew 78.5 ps at
SS and 65.1 ps at FF; lane clocks 158.4 and 165.7 ps, skew 15.2 and 19.6 ps; ``tx_clk`` 100.5 ps, skew 2.8
ps).

Top of d6d496e on that plane, 12 threads
----------------------------------------

.. list-table:: ``core_clk``
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Floorplan to clock tree
     - 92 + 60 + 54 + 169 + 181 s
     - 62,958 cells after the tree (synthesis 50,885)
   * - Global route
     - 1,441 s (beside the plane's sign-off)
     - setup -3.5 ps at SS on one endpoint (``host_rx_ready`` to ``u_out_stage.count[1]``), hold +4.0 ps at FF,
       register skew 69.0 ps at SS (46.5 ps at FF), no overflow (20.19%)
   * - Detailed route
     - 4,829 s
     - 37,800, 11,047, 9,521, 511, 67, 19, 18, 18, 2, 2, 2 and 0 violations by pass; no antenna net
   * - ECO
     - 3,040 s
     - 1,592 Vt swaps (1,478 to a faster Vt); 21 slew and 23 hold misses left for the buffer repair; 513 new
       or resized cells, 1,016 nets routed again, route clean with no DRT-1231
   * - Final database
     - 169 s
     - setup -2.4 ps at SS (1 endpoint), hold -4.3 ps at FF (11 endpoints) by the flow's own report

``signoff run signoff/llr_top.toml -j 11 --record`` (2,547 s, recorded in runs/signoff.csv): SIGNOFF FAIL, 27
checks passed, two failed::

   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.002738 ns (at least 0), host_tx_data[70] to u_tx_host.entry[70]$_DFF_P_/D;
              1 of 27880 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 104.38 ps (at most 60), u_lap_guard.newest[54]$_DFFE_PP_/CLK; 10 of 12676 pins over
         fail slew/scan/TT: the same

Hold at FF passed at sign-off (+2.9 ps), where the flow's final report read -4.3 ps. drc, lvs, equiv, ir,
gatesim, mutants and the others passed. Beside it, ``make views-check``, ``make scan-sim-llr_top``,
``make four-state``, ``make cell-mix-llr_top``, ``make ir-sum`` and ``make clock-report-top`` passed.
``make flat-timing``, ``make gray-report``, ``make clock-report-flat`` and ``make timing-cases`` failed: each
flat session stopped on reading ``constraints/llr_top.func.sdc`` ("16 warnings", which the scripts take as an
error); the warnings were not read before landing, so the flat check and its bad case
``flat_timing_clock_pair`` still have no result.

Neither the setup miss (a host port input, 2.7 ps) nor the 10 clock pins at 104 ps under ``u_lap_guard``
was mended in this run: the session ended first.
