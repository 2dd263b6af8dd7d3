Closing run routed clean, then a setup miss at the host entry gate
==================================================================

One ``make signoff THREADS=12 SIGNOFF_CORES=14 PLANE_CORES=3`` on a clean clone of ``ccd1193``, with an empty
build folder, started at the beginning of a working session. CI ran on 3 cores beside it for its first hour.
The run was stopped in the top's ECO stage for the landing, after 4 h 30 min, so it has no top database, views
or sign-off. It shows the SRAM sliver fix of ``a9acd60`` in a whole build, and the next two causes.

Plane
-----

``llr_plane`` again ends in SIGNOFF PASS with 28 checks (recorded, with the same figures as runs/19: setup
+8.3 ps at SS, hold +5.5 ps at FF, 27,224 cells). Its views took 3,219 s with CI beside them (2,624 s in
runs/19) and its sign-off 2,352 s.

Top
---

.. list-table:: Top stages, ``core_clk`` at SS unless named
   :header-rows: 1

   * - Stage
     - runs/19
     - this run
   * - Clock tree
     - setup +18.2 ps, hold -5.7 ps (-13.9 ps at FF)
     - the same
   * - Global route
     - 3,239 s; no overflow; setup +2.0 ps, hold +2.9 ps at FF; register skew 87.3 ps (54.9 ps at FF)
     - 4,108 s; no overflow (19.87%); setup -18.2 ps on 11 endpoints, hold -4.9 ps at FF on 2; register
       skew 82.1 ps (53.8 ps at FF), 481.8 / 517.3 / 563.8 ps (min / mean / max)
   * - Detailed route
     - 3 violations left beside two SRAMs, build stopped
     - 35,260, 9,999, 9,139, 516, 129, 4, 3, 2, 2 and 0 violations (5,033 s), no antenna net
   * - ECO, after the Vt swaps (1,028 cells)
     -
     - setup -62.7 ps on 15 endpoints, hold +2.1 ps at FF
   * - ECO, after the setup sizing (16 cells)
     -
     - setup -24.5 ps on 10 endpoints

The obstructions over the slivers between back-to-back SRAMs leave the router nothing to fix there: the
detailed route ends with no violation by its tenth pass.

Setup at the host entry gate
----------------------------

The global route's and the ECO's worst endpoints are the enable pins of the host transmit register's clock
gate and of its three clones, ``u_tx_host.u_gate.u_cell*/ENA``::

   Startpoint: g_txq[0].u_txq.sending$_SDFFE_PN0P_
   Endpoint: u_tx_host.u_gate.u_cell (rising clock gating-check end-point clocked by core_clk)
                         575.0  575.0   clock network delay (propagated)
        6   28.4   82.3   42.0  686.6 v _48120_/Y (BUFx3_ASAP7_75t_SL)
        5    4.5   29.4   95.4  782.0 v _48252_/Y (AND5x2_ASAP7_75t_SL)
      ...
        2   20.4   28.0   56.3 1287.8 ^ rebuffer5155/Y (BUFx12f_ASAP7_75t_SL)
                   68.4   20.8 1308.7 ^ u_tx_host.u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                         384.9 1326.1   clock network delay (propagated)
                         -75.4 1246.0   library setup time
                                -62.7   slack (VIOLATED)

The enable was ``(take | !full) & (skid_full | accept)``. The striper's take comes from every transmit
queue's state through the source choice and a three-level buffer tree (fanouts of 9, 10 and 10), so it
arrives late, and the gate's clock arrives 190 ps before the launching register's, since the gate drives a
subtree of its own. The gate's setup time is 75 ps. The port's valid has the same problem on a smaller scale: the
clock tree stage of this run timed ``host_tx_valid`` to the same pin at +19.0 ps, after the 425 ps input
budget.

Fix
---

The two host transmit entries (the host transmit register and the skid register) become two equal entries
that are written and read in turn. A write pointer and a read pointer replace the source select, and the
striper reads the entry at the read pointer. While ``host_tx_ready`` is high the entry at the write pointer
is free, so its gate is enabled by ``ready`` and the write pointer alone, which are registers. Neither take
nor the port's valid reaches a gate. The port's behaviour does not change: ready, the order of the frames
and the tag are the same in every cycle, and the top bench passes with the same release interval (1.2842).

Global route hold margin
------------------------

The global route took 4,108 s, of which the first hold repair took 2,054 s and the second 319 s. The first
repair found 2,664 endpoints within its 12 ps margin, placed 8 buffers, resized 20 cells and ended short of
the margin (RSZ-0064, worst -4.6 ps). The same stage was run on this run's clock tree database at 3 threads up
to the hold repair, and the hold slack counted at each margin before the repair:

.. list-table:: Endpoints below each hold slack before the first hold repair
   :header-rows: 1

   * - Corner
     - 0 ps
     - 4 ps
     - 8 ps
     - 12 ps
   * - SS
     - 1
     - 3
     - 10
     - 14
   * - FF
     - 89
     - 142
     - 1,074
     - 2,664

At a 4 ps margin the repair took 217 s for 143 endpoints, resized 15 cells and placed 15 buffers, and left 2
endpoints below 0 at FF. The top now keeps 4 ps at global route; the plane keeps 12 ps, for its port inputs
(runs/08). The ECO repairs hold again on the extracted parasitics.

Trial of both changes
---------------------

The top of ``1de5f6a`` was built from synthesis to global route at 12 threads, on this run's plane views (the
stages up to the clock tree gave the same figures at 3 threads). No path to the host transmit entries is
among the setup paths of the clock tree stage. Its worst paths are now the write data of one reorder SRAM,
``u_reorder.g_bank[0].g_beat[2]``, where this run's placement had them elsewhere:

.. list-table:: ``core_clk`` at the clock tree stage, before the global route's repair
   :header-rows: 1

   * - Figure
     - this run (``ccd1193``)
     - trial (``1de5f6a``)
   * - Setup at SS
     - +18.2 ps
     - -44.6 ps on 5 endpoints (``wd_in[102]`` of that SRAM, behind a hold buffer with a 270 ps edge)
   * - Hold at FF
     - -13.9 ps on 2 endpoints
     - -36.6 ps on 23 endpoints, all on that SRAM's write data
   * - Register skew at SS
     - 78.4 ps
     - 89.5 ps

The global route's first hold repair at 4 ps then found 676 endpoints, with -61.7 ps on that SRAM's
``wd_in[38]``, and ended at -35.5 ps after 954 s, with 22 cells resized and 2 buffers: the same pins are
short of setup, so the repair can't add delay there. The write data of that SRAM is both hold and setup
critical after this placement. The whole stage took 2,905 s, against 4,108 s in this run:

.. list-table:: Global route, ``core_clk``
   :header-rows: 1

   * - Figure
     - this run (``ccd1193``, 12 ps)
     - trial (``1de5f6a``, 4 ps)
   * - Stage time, first and second hold repair
     - 4,108 s; 2,054 s and 319 s
     - 2,905 s; 954 s and 208 s
   * - Overflow
     - none (19.87%)
     - none (20.33%)
   * - Setup at SS
     - -18.2 ps on 11 endpoints (host entry gate)
     - -13.2 ps on 2 endpoints (that SRAM's write data)
   * - Hold at FF
     - -4.9 ps on 2 endpoints
     - -29.4 ps on 23 endpoints (that SRAM's write data)
   * - Register insertion at SS, min / mean / max, and skew
     - 481.8 / 517.3 / 563.8 ps, 82.1 ps
     - 489.1 / 525.1 / 595.9 ps, 106.7 ps

The trial's register tree also came out worse: its latest register is 0.9 ps past the 595 ps insertion
limit, and its skew is over the 100 ps flat limit before the planes are counted. Both the SRAM's write data
and the tree must be mended at their cause, and judged at global route, before a whole build.

Not run
-------

- The rest of the top's ECO, its final stage, GDS, views and sign-off, and the flat timing, Gray-bus, clock
  and IR reports of this RTL at the top.
- The new host transmit entries and the 4 ps margin in a whole build, and the trial top past its global
  route. Why this placement leaves that SRAM's write data short of both setup and hold, and why its register
  tree spreads by 106.7 ps, was not examined.
