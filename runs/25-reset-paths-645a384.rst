Reset paths one register later, and the top of 645a384
========================================================

The plane was built from an empty build folder at 12 threads and repeated runs/24 exactly (global route +11.3
ps, detailed route 665 s, the ECO's three sessions, final setup +22.1 ps at SS and hold +2.8 ps at FF), since
no plane file has changed since ``d6d496e``. The top was built three times from synthesis as the RTL below
changed, at 12 threads beside the plane's sign-off on 3 cores. Its figures are from the last build, whose
files are those of ``645a384`` (no later commit changes a flow input).

Registers one edge behind a reset
---------------------------------

A reset synchronizer's output is asserted at any phase of its clock, so the registers that it clears can take
it at different edges. ``scripts/reset_cones.tcl`` now lists every register, clock gate, SRAM input and output
port that a reset leaves alone and that reads a register it clears (221 groups in the plane, 38 at the top),
and each group needs a written reason in the level's reset path list. Reading the groups found three that
could leave a wrong value, each mended with a test that fails on the RTL before it:

.. list-table::
   :header-rows: 1

   * - Path
     - Seen before the mend
     - Mend
   * - APB request cleared before the command (``e173d3f``)
     - an APB reset right after a served counter clear sent it again: ``CRC_ERRORS`` 0x0000 where 2 events
       had been counted
     - request and launch take the reset from a register one cycle late
   * - output stage count and read selects (``6274916``)
     - ``host_rx_valid`` stayed high for an edge with half the slices back at entry 0: a beat of frames 4
       and 5 taken by the host
     - the whole stage takes the reset from one register of its own
   * - ``apb_pready`` outliving the read data (``645a384``)
     - a read whose setup phase fell on the assertion edge returned ``BLOCK_ID`` 0x00000000
     - ready and read data take the reset with the request

The configuration handshake (``5888299``): the counters, events and status inputs were cleared by
the synchronizer output while ``reset_held`` made the snapshot's mark, so a round served one edge later could
carry cleared counts unmarked. With ``reset_held`` forced to take the assertion one edge late, 4 of 41
positions read ``CRC_ERRORS`` 0x0000 and ``PLANE_STATUS[6:0]`` 0x18. They now take the reset from
``reset_held``; all 82 positions read 5 and 0x19.

The gate-level runs of the plane's sign-off then failed all 24 runs, because the benches expected
``host_rx_valid`` and ``apb_pready`` low by the third edge of a reset; they fall at the second edge after the
synchronizer output, which a simulation that starts with the reset low asserts only at the first
(``ae553d3``).

Flat timing's constraints
-------------------------

The 16 warnings that stopped every flat session in runs/24 were all Warning 1551, ``u_planeP/PIN is not a
valid endpoint``: the top's 370 ps share of the reset bound ends at the plane pins, which are hierarchical in a
flat netlist. The flat sessions set ``flat_netlist`` and the share is left out there, where the 600 ps bound
runs to the planes' synchronizer stages (``76caf29``). On the synthesized netlists both modes then read the
top's SDC and every section of the plane's with no warning.

Clock trees below the gates
---------------------------

On the first placed top of this session, 26 register clock pins under the host entry gates read over 60 ps
of slew at TT on the placement estimate (worst 64.9 ps): a leaf buffer below a gate stood 39 um west of its
19 registers, since the step that moves far clock buffers to their sinks walked the tree through buffers
only. It now walks through the gates too (``ac2b821``). A first trial also split the wide branches below the
gates, which left an ICGx1 driving a new buffer's wire (209 ps edge, registers 95 ps after the mean, skew
119.7 ps); the split stays above the gates.

.. list-table:: Top, ``core_clk`` at SS
   :header-rows: 1

   * - Stage
     - runs/24
     - this run
   * - Clock tree
     - skew 61.5 ps (on the first top of this session)
     - skew 44.8 ps, worst clock-pin slew 41.4 ps at TT
   * - Global route
     - 1,441 s; setup -3.5 ps; skew 69.0 ps; 20.19%
     - 1,040 s; setup +5.4 ps, hold +4.0 ps at FF; skew 45.9 ps; no overflow (18.99%)
   * - Detailed route
     - 4,829 s, 12 passes
     - 3,196 s: 32,189, 8,841, 7,572, 279, 19, 9, 7, 5, 5 and 0 violations; no antenna net
   * - ECO, before
     -
     - setup -54.5 ps at SS on 823 endpoints (gated transmit queue entries, their clock 60 ps before the
       launching register's), hold -13.9 ps at FF on 19; worst clock-pin slew 48.2 ps at TT
   * - ECO, Vt swaps
     - 1,592
     - 2,448; then 0 setup, 8 hold and 6 slew misses; 470 new or resized cells, 929 nets routed again
   * - ECO, route
     - clean, no DRT-1231
     - DRT-1231 on ``buffer_frame[3427]$_DFF_P_/SE``, which the ECO had not touched; its net lost its wires and
       a new session routed it clean; second round: no slew or capacitance miss (4,710 s in all)
   * - Final database
     - setup -2.4 ps, hold -4.3 ps at FF (flow's report)
     - setup +22.0 ps, hold -2.7 ps at FF on 2 host input endpoints (flow's report, with its 20 ps host
       margin); register skew 63.4 ps

Sign-off
--------

``signoff run signoff/llr_plane.toml -j 3 --record`` on the plane: SIGNOFF PASS, 28 checks, with the new reset
crossing reason. A first run failed ``gatesim`` in all 24 runs, because the benches expected ``host_rx_valid``
and ``apb_pready`` low by the third edge of a reset that the simulation asserts at its first edge; the benches
now allow the second edge after the synchronizer output (``ae553d3``), and the run was repeated.

``signoff run signoff/llr_top.toml -j 11 --record`` on the top (3,003 s): SIGNOFF PASS, 29 checks::

   figures: setup_slack_ns=0.02203 hold_slack_ns=0.005892 timed_endpoints=57976 synth_cells=50319
            power_mw=202.52 wire_length_um=8.5485e+05
   PASS  mutants      2 of 2 items passed
         note: survivor 25, survivor 30 (rtl/common/llr_reset_sync.sv:10, u_plane2 lane 0 stage stuck at 1),
               survivor 100

Beside and after it: ``make views`` (run as ``scripts/collect_views.sh``), ``make views-check``, the top's scan
shift, ``make cell-mix-llr_top`` (6.96% SLVT, 5.01% flat, utilization 59.3%), ``make ir-sum``,
``make gray-report`` (24 buses, worst delay 87.8 ps) and ``make clock-report-top`` (``core_clk`` 543.4 ps
insertion, 63.4 ps skew at SS, plane pins 242.2 to 257.3 ps) passed. Two failed::

   MISS flat_timing_SS_setup: flat setup slack -2.4 ps on core_clk in func at SS (buffer_release[2]$_SDFF_PN0_/D)
   flat skew of core_clk 109.1 ps against 100 ps in func at SS (snapshot[166]$_DFFE_PP_/CLK to u_plane1/txq_data_q[10]$_DFF_P_/CLK)

Hierarchically the same group meets +22.2 ps, so flat timing loses 24.6 ps on that path; neither its cause nor
the skew's has been read. ``make timing-cases``: ``flat_timing_lane_setup`` failed as it should (setup -1,655.6 ps on ``lane0_rx_clk``);
``flat_timing_clock_pair`` stopped in every session on its edit, ``invalid command name "reset_path"``, so
the clock-pair check still has no failing case, and the cases after it did not run.

Not done or not as planned
--------------------------

- ``make scan-sim-llr_plane`` and then ``make views`` rebuilt the plane's placed, clock-tree and global-route
  databases at 4 threads, since a stage's stamp hashes its thread count. ``make views`` was stopped in the
  plane's detailed route before it wrote anything, and the views were collected by ``scripts/collect_views.sh``
  from the 12-thread routed and final databases that sign-off read. The plane's scan shift ran on the
  4-thread placement.
- The reset path list found one more path after the top was laid out: a round launched in the cycle of an APB
  reset's assertion can carry a command whose bits took the reset at two edges. It is listed open.
