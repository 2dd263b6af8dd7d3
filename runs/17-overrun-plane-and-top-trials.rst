Plane of the overrun RTL and top trials of the trunk, the branch cuts and the second ECO round
===============================================================================================

Three kinds of run, none of them a whole ``make signoff``:

- The plane of the RTL with the receive overrun rule (``EB_DEPTH`` 10, ``sts_overflow`` and ``sts_overrun``),
  built with ``make gds-llr_plane abstract-llr_plane THREADS=4`` on a clean clone of ``6d06a41``, then its
  whole ``signoff run`` (not recorded), ``make clock-report-plane``, ``make cell-mix-llr_plane`` and
  ``make gray-report GRAY_LEVEL=plane``.
- The top of ``d1d7f52`` (registered ``host_tx_ready``, the new trunk, the reset bound split and the ECO's
  second round) from synthesis to its ECO at ``THREADS=8``, on runs/14's plane build, whose RTL predates the
  overrun rule. This top tries the flow; its figures are not the block's.
- Clock tree and global route trials on that top's placed database, with the clock scripts of ``4f44dec``
  and after, at ``THREADS=4``.

Plane
-----

The plane's physical checks all pass. Its sign-off run fails only on the bench's ``apb`` probe at 0x080, which
the clone predates (the probe moved to 0x090 in ``f5fd0f3``), on coverage, mutants and gate simulation through
that same run, and on ``record``, whose figures changed with the RTL::

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       28 of 28 items passed
   PASS  crossings    6 of 6 items passed
   fail run/test=apb,seed=9: ... apb: read of unmapped 080 gave 00000000 with pslverr 0
   fail cell_area_um2: 5993.7, recorded as 5620.7 (within 112)

.. list-table:: Plane, runs/14 against this run
   :header-rows: 1

   * - Figure
     - runs/14
     - this run
   * - Synthesized cells
     - 25,386
     - 27,224
   * - Cell area, utilization of the core
     - 5,620.7 um2, 62.2%
     - 5,993.7 um2, 65.5%
   * - Setup at SS / hold at FF (sign-off)
     - +2.6 / +5.9 ps
     - +6.5 / +4.0 ps
   * - ``core_clk`` insertion and skew at SS
     - 311.8 / 39.6 ps
     - 304.3 / 47.2 ps
   * - ``core_clk`` register mean at SS (the top's alignment figure)
     - 293.6 ps
     - 283.0 ps
   * - SLVT share
     - 3.96%
     - 3.78%
   * - Power at SS
     - 27.5 mW
     - 27.8 mW

The Gray-bus report of the plane alone now lists six buses, the receive lanes' read pointers among them, so
the block has 24::

   u_rx.u_lane0.u_eb     read  core_clk   rx0_clk    5    1.3     82.0    0.7     42.4 pass
   u_rx.u_lane1.u_eb     read  core_clk   rx1_clk    5   24.5    108.3   11.0     54.7 pass

The plane's share of the reset bound (230 ps, ``1d3dccf``) holds: ``core_rst_n`` reaches
``u_rx.u_lane1.lane_side_rst_n`` in 210.1 ps against 230 ps plus 22 ps of recovery.

Clock trunk
-----------

In runs/15 the last trunk buffer drove both plane branch buffers, about 240 um of routed wire, and planes 0 and 1
got the clock 40 ps after planes 2 and 3. ``9fbc560`` gives each branch a buffer at the split and one every
trunk step. On this top's routed database, read with the ECO's extraction:

.. list-table:: ``core_clk`` at the plane pins (ps)
   :header-rows: 1

   * - Corner
     - runs/15
     - this run
   * - SS
     - 231.1 to 271.4
     - 247.6 to 252.5
   * - FF
     - 
     - 170.9 to 175.5

The share at the plane pins is 255 ps.

Register tree
-------------

The top's own registers came out with a wider spread than in runs/15, and the whole of it is a tail of late
leaves in the strip above the planes:

.. list-table:: Top ``core_clk`` registers at SS, min / mean / max and skew (ps)
   :header-rows: 1

   * - Stage
     - runs/15
     - this run
   * - Clock tree
     - 476.7 / 506.9 / 551.1, 74.3
     - 493.2 / 526.9 / 588.1, 94.9
   * - Global route
     - 489.9 / 520.6 / 558.1, 68.2
     - 505.1 / 542.0 / 606.7, 101.6
   * - Detailed route (ECO extraction)
     - 
     - 502.4 / 536.6 / 596.0, 93.6

Two causes were found by walking the late leaves back to the root. First, the branch cut of runs/15 left a
level-4 net of 96 um whole, because one of its sinks was a dummy load of the tree builder, which is no leaf
buffer: ``4f44dec`` leaves dummy loads on the net and counts clock gates as leaves. Second, a cut at the
widest gap often takes a single far leaf: ``clkbuf_4_9_0_core_clk_regs`` kept 11 leaves over 75 um above
planes 1 and 2 and gave them 65 ps, and its leaf ``clkbuf_leaf_121`` another 75 ps, against about 35 ps a
level elsewhere. Cut nets and their new buffers are now looked at again until every part is within 40 um
(``9d19b69``). Only the repeated cut shows at global route, where the dummy-load fix alone did not move the
tail: the latest registers come 18 ps earlier, and the global route of that trial ends with no overflow, setup
at -3.2 ps on one endpoint and hold at +11.4 ps at FF.

.. list-table:: Trials on this top's placed database, ``core_clk`` registers at SS (ps)
   :header-rows: 1

   * - Scripts
     - Clock tree estimate
     - Global route
   * - ``d1d7f52``
     - 94.9
     - 101.6
   * - dummy loads and gates counted (``4f44dec``)
     - 80.0
     - 101.7
   * - and the cut repeated (``9d19b69``)
     - 79.8
     - 83.2 (FF 72.0)
   * - cut buffer halfway to the driver (not kept)
     - 81.0
     - 
   * - ``-distance_between_buffers 40`` (not kept)
     - 76.8
     - 

The top of the current RTL on this run's plane, placed from ``5651fa8`` at ``THREADS=6`` (49,979 synthesized
cells, 53.5% utilization of its region), showed the spread in another shape: 109.6 ps by the estimate after
the tree, 464.4 / 513.3 / 574.1 ps. Its late end was ``wire5900``, a repeater that the tree builder's wire
repair placed 60 um from the cluster of 13 leaves that it drives, and which the branch walk did not follow,
since it followed only the tree builder's own buffer names. Its early end were the trees behind the clock
gates of the receive buffers and the host entries, whose leaves came up to 49 ps before the register mean.
``187e6fa`` lets the walk follow repeaters, moves a clock buffer whose sinks' centre lies more than 30 um
away to that centre (21 buffers moved), and gives every leaf more than 20 ps early one BUFx2 at its input
for each 15 ps (107 buffers at 97 leaves). The estimate's spread fell to 87.0 ps, 468.3 / 504.0 / 555.3 ps.

.. list-table:: Trials on the placed top of the current RTL, ``core_clk`` registers at SS (ps)
   :header-rows: 1

   * - Scripts
     - Clock tree estimate
     - Global route
   * - ``5651fa8``
     - 109.6
     - 
   * - ``187e6fa``
     - 87.0
     - 

Timing before the ECO
---------------------

Global route had no overflow (18.77% of the resources used). Detailed route ended with no violation after
5,302 s at 8 threads. On the ECO's extraction, setup at SS missed by 97.6 ps on 67 endpoints, all inside the
top (``head_set``, ``u_reorder.slot_set[2]`` and SRAM ``wd_in`` pins), and ``host_tx_ready`` was no longer among
them. The Vt swaps took every endpoint above 0 (569 cells). The path from ``core_rst_n`` to
``u_plane3/core_rst_n`` met the top's 370 ps share by 20.9 ps, the plane's view adding its 68.2 ps setup arc.

Flat against hierarchical timing
--------------------------------

``scripts/flat_timing.tcl`` now names, for every group more than 5 ps apart, the worst endpoint of the flat run
and of the hierarchical one (the top on the plane's Liberty view, or the plane alone). Run on runs/15's
databases, it found 62 such rows over both modes and corners, with flat timing passing everywhere. Every row
reads two different paths or two different budgets, and none is a modelling error of the plane's view. We
read the worst paths of each kind:

.. list-table:: Causes of the differences, runs/15's databases
   :header-rows: 1
   :widths: 30 14 56

   * - Rows
     - Flat less hier (ps)
     - Cause
   * - ``core_clk`` setup, func: SS (``host_tx_ready``), FF (``host_rx_ready`` into ``u_out_stage``)
     - +15.4, -7.3
     - A host port's budget counts from the mean clock arrival of the ``core_clk`` registers. Flat, the mean
       takes in the planes' 26,000 registers, later than the top's own, so the top's outputs gain and its
       inputs lose by the difference.
   * - Lane and transmit clock setup with ``scan_out`` or ``laneN_tx_data`` at the hierarchical end, both modes
     - +10 to +155
     - Through the plane's view a lane or transmit clock has no register at the top but the plane pin, so the
       top's budgets count from the pin (about 27 ps), where flat counts from the registers inside the plane
       (about 185 ps for a lane clock, 105 ps for ``tx_clk``). The view's clock-to-output arc holds the
       plane's insertion, so the hierarchical check is short by it.
   * - Lane clock setup with the plane's ``rxN_data`` pin or its capture register at the hierarchical end
     - -37 to +96
     - The same reference seen from the input side (the top's budget lands earlier through the view), against
       the plane alone, whose own pin budget (520 ps against the pin) differs from the top's port budget with
       the top's wire and hold buffers after it.
   * - Lane clock hold, func at SS
     - +6.5, +8.8
     - The plane alone holds its capture registers against 60 ps at the pin; flat, the top's input buffers and
       wire add their delay to the same path.
   * - ``core_clk`` setup, scan: ``u_plane2/fetch_data[44]`` SI
     - -77.2, -37.7
     - The first register of a plane chain takes its scan input from a top port: flat against the top's scan
       budget from the port with the wire to the plane, hierarchical against the plane's own budget at its pin.
       Both keep over 2.7 ns at SS.
   * - ``path delay``, every mode and corner
     - -59 to -93
     - The reset bound: flat is the whole path from the port to the plane's synchronizers against 600 ps,
       hierarchical each level's part against its own bound, and at the top the plane's view adds its setup
       arc at the pin.

Second ECO round
----------------

The second round (``ECO_STEP=again``) was first tried on runs/15's ECO database. On its own extraction it
found exactly the pin that sign-off had failed, and nothing else::

   FLOW before the buffer ECO: 1 slew, 0 capacitance, 0 hold and 3 setup misses
   FLOW 1 nets with a pin within the slew or capacitance margin
   FLOW buffer ECO: 1 new or resized cells, 2 nets routed again

Its detailed route started with 62 violations around the two nets, and the trial was stopped in its first
optimization pass, at 32 GB, to free memory for the plane and top runs. On this run's trial top, the first
round repaired 14 slew pins on the extraction with 37 new or resized cells and rerouted 45 nets; two pins lost
their access points on the way (``g_txq[0].u_txq.credits[2]/SE``, ``entry_frame[204]/SE``), and its clean-up
rounds were still routing when this record was written, so neither round's result is known.

Not run
-------

- No whole ``make signoff``; the trial top reads runs/14's plane, so its views and sign-off would be no
  figures of the block, and it did not get past its ECO.
- The top of the current RTL was taken only through its clock tree stages: after ``187e6fa`` the tree
  repair stage read 87.0 ps at SS and 70.1 ps at FF by the estimate. Its global route with ``187e6fa`` was
  still in hold repair when this record was written, so its routed skew, flat skew and timing are not known.
- No sign-off run of either level is recorded here.
