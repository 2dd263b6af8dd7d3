Closing run of the overrun RTL
==============================

One ``make signoff THREADS=12 SIGNOFF_CORES=14 PLANE_CORES=3`` on a clean clone of ``b89e270``, with an empty
build folder. It builds both levels from synthesis to GDS and views, runs ``signoff run --record`` at each
level and then the project's own checks. This is the first whole ``make signoff`` of the RTL with the
registered ``host_tx_ready`` and the receive overrun rule, and of the clock, ECO and view scripts of runs/17.

Plane
-----

``llr_plane`` ends in SIGNOFF PASS::

   PASS  slack        42 of 42 items passed, 767 s
   PASS  electrical   13 of 13 items passed, 767 s
   PASS  clocks       28 of 28 items passed, 1311 s
   PASS  crossings    6 of 6 items passed, 180 s
   PASS  mutants      2 of 2 items passed, 2165 s
   SIGNOFF PASS llr_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Plane, runs/17 (not a whole ``make signoff``) against this run
   :header-rows: 1

   * - Figure
     - runs/17
     - this run
   * - Synthesized cells
     - 27,224
     - 27,224
   * - Utilization of the core, SLVT share
     - 65.5%, 3.78%
     - 65.6%, 3.86%
   * - Setup at SS / hold at FF (sign-off)
     - +6.5 / +4.0 ps
     - +8.3 / +5.5 ps
   * - ``core_clk`` insertion and skew at SS
     - 304.3 / 47.2 ps
     - 305.6 / 53.4 ps
   * - ``core_clk`` register mean at SS
     - 283.0 ps
     - 280.7 ps
   * - Static IR drop, VDD / VSS
     - 
     - 0.63% / 0.62%
   * - Power at SS, ``workload``
     - 27.8 mW
     - 27.8 mW

Mutants caught 26 of 30 and 19 of 20 in control. The survivors (4, 10, 21, 23, 108) are those of runs/16,
whose reasons hold. Lines and branches are covered to 100%.

Top
---

The top did not reach its sign-off. Its detailed route went from 45,847 violations to 1 by pass 30 (counting
from 0) and kept that one up to pass 43, where the run was stopped. It is an M3 short between net ``_40160_`` and the VDD via
pad that an M5 strap of the top's grid drops to the M2 rail, beside pin B of ``_76746_`` (an AO21 placed under
the strap)::

   violation type: Short
           srcs: net:_40160_ net:VDD
           bbox = (82.5270, 228.6730) - (82.5300, 228.7070) on Layer M3

The stage stops the build when a violation remains, so ``make signoff`` would have ended there with no top
views, no top sign-off and none of the project checks that need them. The run was stopped in the router's
late passes, to land the other work, since the top's sign-off could no longer finish in time. ``c38feaf`` gives the main route the ECO's
clean-up rounds, in which every signal net of a violation loses its wires and gets a new global route. Those
rounds have run only on a stub, not on this database.

.. list-table:: Top stages of this run, ``core_clk`` at SS unless named
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 49,979 cells
   * - Placement
     - setup -8.3 ps on 6 endpoints (scan inputs to the planes, repaired later)
   * - Clock tree (estimate)
     - registers 468.3 / 504.0 / 555.3 ps (min / mean / max), skew 87.0 ps; at FF 70.1 ps; the plane
       branches at 220.1 ps plus 280.7 ps inside the plane, and 10 delay buffers on the register tree
   * - Global route (4,893 s)
     - no overflow (21.7% of the resources used); skew 83.0 ps, 68.2 ps at FF; setup -68.5 ps on 11
       endpoints, the worst from ``core_rst_sync_n`` through a chain of wire buffers to
       ``u_lap_guard.holds[10]``; hold +23.0 ps, +6.3 ps at FF
   * - Detailed route
     - 1 short left (above)

The global route took 82 minutes, against 40 in runs/17's trial, most of it in the first hold repair, which
worked through 2,663 endpoints (worst -25.2 ps on ``host_frame[31]``) and placed 10 buffers. The setup miss on
the synchronous reset fanout is the kind that runs/17's ECO mended by sizing, but this run did not get there.

Frame buffer handoff, placement trial
-------------------------------------

After this run was started, the top's frame buffers were changed for the refusals of ``make bench-jitter``
(design review rows 31 to 34). Two variants were placed with ``make place-llr_top`` on this run's plane build
and timed at SS on the placement estimate, against this run's own placement:

.. list-table::
   :header-rows: 1

   * - Placement
     - ``rxf_ready`` endpoints
     - ``u_reorder.bank_address``
     - ``core_clk`` WNS of the stage report
   * - this run (``b89e270``, 12 threads)
     - +255.7 ps
     - +14.5 ps
     - -8.3 ps
   * - registered ``rxf_ready`` from the write decision (``81f8630``, 3 threads)
     - +6.5 ps
     - -76.2 ps
     - -19.9 ps
   * - ``rxf_ready`` as the OR of two registers (``a2a8c0d``, 2 threads)
     - (no register)
     - -13.4 ps
     - -8.3 ps

The thread counts differ, so the placements differ too, and only the first variant's fall of 249 ps on its
own endpoints is read as a result. The second variant was kept.

Not run
-------

- The top from its ECO on: no final database, views, sign-off, flat timing, Gray-bus report, clock reports,
  scan simulation or IR sum of this RTL at the top. The top figures of the README stay runs/15's.
- ``signoff run --release`` at either level.
- The closing run at the current head, whose top RTL and main route stage differ from ``b89e270``.
