Top with split clock branches and a clean ECO route
===================================================

The steps of ``make signoff`` (``scripts/signoff_all.sh``) at ``THREADS=12``, ``SIGNOFF_CORES=14`` and
``PLANE_CORES=3``, without its clean step, on a clean clone of ``e748a32`` and then of ``63e2a39``. The plane's
build was copied from runs/14's, and its stamps held by content up to its ECO stage, whose command had
changed. The ECO ran again and wrote the same database, so the plane is runs/14's. The top was built from its
synthesis on.

The first top ECO stopped in its new setup sizing step on RSZ-0089 (no wire resistance for any corner), which
``repair_timing`` asks for even with buffering skipped. ``c06925b`` sets the wire model before that step, and
the ECO and everything after it ran again from the routed database on ``63e2a39``. ``63e2a39`` differs from
``e748a32`` by that fix alone. ``c18a4b7`` then moved the net cut of the leaf and branch splits into one proc.
The clock tree stage of both levels, run at 2 threads on this run's placed databases with the scripts before
and after it, wrote byte-identical databases.

The top's whole sign-off run ends in SIGNOFF FAIL and is recorded in runs/signoff.csv. It fails on two stale
pending rows (clocks and record now pass), and stays open on one setup endpoint and one slew pin::

   SIGNOFF FAIL llr_top (not signed off): 26 passed; failed: clocks, record; open: slack, electrical; not
   applicable: frozen, antenna, rebuilt, faults
   fail output_setup/func/SS: -0.013002 ns (at least 0), g_txq[1].u_txq.sending$_SDFFE_PN0P_/QN to host_tx_ready
   fail slew/func/SS: 1 pins over; worst wire15426/A 0.3915 ns (at most 0.32)

Clock tree
----------

runs/14 traced its clock misses to ``clkbuf_4_8_0_core_clk_regs``, which drove three leaves 40 um west and
three more down the channel between planes 1 and 2, and to the delay loop's last BUFx2, which drove both tree
roots with a 129 ps edge. ``e748a32`` makes three changes in the top's clock tree stage:

- A net that drives only leaf buffers and whose sinks span more than 40 um is cut as the leaves are, with a
  buffer at the centre of its far part fed from the same net. Four nets were cut, among them
  ``clkbuf_4_8_0_core_clk_regs`` (3 of 7 leaves to a buffer at 112.1, 195.7 um).
- The delay loop's first buffer, which ends up driving the roots, is a BUFx12. Its step is 24 ps, where the
  BUFx2's was 61 ps.
- ``register_offset`` goes from 23 to 8 ps. runs/14's routed top registers ended 25.3 ps after the planes'
  at SS, 2.3 ps later than aimed, where runs/12's had ended 28 ps earlier than aimed.

A first trial that cut nets at every level, a lone far sink included, only carried the wire one level up each
time, up to the port: the plane pins moved from 228.6 to 310.1 ps and the registers from 303.0 to 427.9 ps
before any delay buffer. Cuts are therefore limited to the level just above the leaves.

.. list-table:: ``core_clk`` register insertion at SS, min / mean / max and skew (ps)
   :header-rows: 1

   * - Stage
     - runs/14
     - this run
   * - Clock tree
     - 496.7 / 526.9 / 578.2, 81.5
     - 476.7 / 506.9 / 551.1, 74.3
   * - Global route
     - 518.4 / 549.0 / 618.4, 99.9
     - 489.9 / 520.6 / 558.1, 68.2
   * - Final
     - 517.4 / 548.3 / 625.0, 107.7
     - 491.8 / 522.4 / 556.9, 65.0

Sign-off's clocks check passes. Port register skew is 30.4 ps at SS (limit 47.1), where runs/14 had 69.8 ps,
and the worst clock-pin slew is 59.2 ps at TT on ``host_frame[48]`` (limit 60), where runs/14 had 64.0.

Route and ECO
-------------

Global route ended with no overflow after 18 extra iterations (2,378 s), setup -17.7 ps on one SRAM write
data path and hold +2.9 ps at FF. Detailed route went 36,768, 11,733, 11,812, 857, 112, 9, 9 and 0 violations
(3,233 s, peak 31.1 GB).

.. list-table:: Top ECO
   :header-rows: 1

   * - Step
     - runs/14
     - this run
   * - Before the swaps
     - setup -57.4 ps on 126 endpoints
     - setup -64.8 ps on 119 endpoints, hold -5.4 ps on 7 at FF
   * - Vt swaps
     - 695 cells, setup -25.4 ps on 1 endpoint
     - 689 cells, setup -15.2 ps on 1 endpoint (``host_tx_ready``)
   * - Setup sizing
     - not in the flow
     - 2 cells sized up
   * - Buffer ECO
     - 50 new or moved cells, 71 nets, 183 violations left
     - 64 new or moved cells, 97 nets, 0 violations
   * - Stage time
     - about 6,700 s, failed
     - 2,787 s

The ECO's route went 1,276, 148, 95, 45, 20, 20 and 0 violations, so neither the clean-up rounds nor the new
fallback to the Vt swaps alone was needed. 20 constant port drivers moved beside their pins. ``apb_prdata[31]``,
whose buffer had a tie of its own 225 um from its pin, is among them and no longer over the slew limit. Why
the beat-2 channel routed clean this time was not examined.

Remaining misses
----------------

- **host_tx_ready**, -13.0 ps at SS (flow's final extraction -11.9 ps). The path runs from
  ``g_txq[1].u_txq.sending`` through eleven SLVT cells to the port. In the flow's final report its register is clocked at
  578.0 ps, 19.7 ps after ``buffer_frame[3598]``, which stands for the core_clk register mean that the port budget refers to.
  The sizing step sized two cells and left the path short by the rest. It passes at TT (+98.0 ps) and FF.
- **wire15426/A**, 391.5 ps of slew at SS against 320. ``wire15426`` is a buffer that the ECO's wire-length
  split put on ``entry_frame[519]``, whose driver also feeds ``load_slew10667`` from global route. The net
  before the new buffer is still long on the extraction. TT (303.2 ps) and FF pass.

Figures of the sign-off run: setup -13.0 ps at SS (func), hold +5.9 ps at FF; scan setup +221.7 ps; 64,748
placed cells at the top; utilization 64.7% of the core with macros; IR drop 1.34% (VDD) and 1.20% (VSS);
power 200.9 mW at SS. The top's project checks follow.

Project checks
--------------

Run in the same script after the sign-off run, on this top and runs/14's plane:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim-llr_top``
     - pass: 9 chains, 121 s of simulation
   * - ``make four-state``
     - pass: no control output unknown after reset
   * - ``make cell-mix-llr_top``
     - pass: SLVT 3.69% at the top and 3.87% with the planes; 58.7% of the top's own region above the planes
   * - ``make ir-sum``
     - pass: VDD 0.902% + 1.340% = 2.242%, VSS 0.457% + 1.198% = 1.655%, against 3%
   * - ``make flat-timing``
     - pass: ``core_clk`` setup +3.0 ps flat against -12.4 ps hierarchical at SS, +152.5 against +159.8 at FF;
       hold +18.1 / +5.9 ps, as hierarchical; reset maximum delay +128.4 ps at SS
   * - ``make gray-report``
     - pass: every bus of the flat netlist within 150 ps of skew and 600 ps of delay
   * - ``make clock-report-top``
     - pass: ``core_clk`` insertion 556.9 ps and skew 65.1 ps at SS (372.2 and 58.9 ps at FF); plane pins at
       231.1 to 271.4 ps at SS (share 255)
   * - ``make clock-report-flat``
     - pass: ``core_clk`` insertion 585.0 ps and skew 93.2 ps at SS, 412.9 and 99.6 ps at FF (limits 595 and
       100); lane and transmit clocks pass

Flat timing passes ``host_tx_ready`` where sign-off does not, because the flat run takes the port budget
from the mean arrival of every ``core_clk`` register, the planes' included, which is later than the top's own.

Flat skew at FF passes by 0.4 ps. The worst clock slew of the flat netlist is 181.4 ps at SS on
``clkbuf_planes_0/A``: the trunk's last buffer drives both plane branch buffers, about 75 um each way, and
planes 0 and 1 get the clock at 271 ps where planes 2 and 3 get it at 231 ps. runs/14 had its plane pins
within 228.8 to 246.2 ps on the same trunk; what changed on that net was not examined. A buffer for each
branch is the next fix to try.
