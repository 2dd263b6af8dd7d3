Plane signed off again, and the top's write data window at global route
=======================================================================

We built the top of ``ba92ff8`` from synthesis to global route at 12 threads, on the views of the plane of
runs/21 (``ac6e58c``'s plane files, built at 4 threads; the plane's files at ``ba92ff8`` differ from them in one
comment only). Beside it, ``signoff run signoff/llr_plane.toml -j 3 --record`` judged that plane again in a
single run. No whole ``make signoff`` ran. The top stopped at the start of its detailed route, on the global
route's setup and hold misses, and trials with the cause mended were taken to global route.

Plane
-----

``llr_plane`` ends in SIGNOFF PASS with 28 checks, recorded in runs/signoff.csv: setup +11.9 ps at SS, hold
+4.0 ps at FF, 28,254 synthesized cells, IR drop 0.65% on the worst rail, 65 s of bench runs. The mutant draw
left 5, 10, 21, 108 and 109 (the plane's own bench catches 86.7% of all and 90.0% in control). The bench
checks of ``bd2006d`` catch all but 5 (CI of ``f807373``: 28 of 30 and 20 of 20).

Top port buffers of the plane scan ports
----------------------------------------

The port buffers of the planes' scan ports now start fixed in the strip under the planes, below their pins on
the south edge (``ba92ff8``), as the host ports' buffers do on the north edge. The channel wire up to the
plane's north-edge scan pin is then an inner net, which repair buffers. At global route ``scan_out[14]`` and
``scan_out[15]`` drive 5.5 fF from their port buffers with a 31 ps edge and keep +236 ps of setup::

     1    5.5   30.9   66.3  631.8 v output2148/Y (BUFx2_ASAP7_75t_L)
                     -300.0  868.5   output external delay
                             236.0   slack (MET)

Placement ended at -16.1 ps on a plane scan input (``u_plane0/scan_in[3]``, ideal clocks), against -42.9 ps on
runs/21's trial top. The reports list the five worst endpoints of each group, and from the clock tree on no
scan port is among them in ``core_clk``.

Write data window
-----------------

.. list-table:: Top of ``ba92ff8``, ``core_clk``
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Hold at FF
     - Registers at SS, min / mean / max
   * - Placement
     - 143 s
     - -16.1 ps (12), ideal clocks
     -
     -
   * - Clock tree
     - 472 + 448 s
     - -20.2 ps (10), ``host_rx_ready`` into ``u_out_stage.slice_select``
     - +1.1 ps
     - 491.8 / 514.6 / 547.6 ps
   * - Global route
     - 4,307 s
     - -107.7 ps (83), SRAM write data
     - -18.6 ps (113)
     - 503.6 / 532.0 / 590.8 ps

Global route ended with no overflow (20.97% of the capacity used, after 18 extra iterations), and with the
reorder SRAMs' write data failing both ways. The write data of each SRAM beat is an AND-OR of the eight frame
buffers, selected by ``buffer_release``. The select reaches 512 gates a bit through three levels of BUFx2
(108 to 124 ps each), and the frame registers reach the same gates directly. The pins need 50 ps of setup
and 50 ps of hold, and at the clock tree stage the worst write data pin had +15.5 ps of setup and +5.9 ps of
hold, so the window was already narrow.

The tree stage balanced the SRAMs 5 to 9 ps before the register mean (506 to 509 ps at SS on the
placement estimate, the same on the global route's database). On the routed clock wires the register mean
moved 17.4 ps later and the SRAMs up to 26 ps. The stage's steps show the rest:

- The first hold repair ended at +4.0 ps with 284 buffers.
- After the incremental route, 70 endpoints missed setup, worst -128.8 ps. The resize pass mended them
  (+2.8 ps, 52 cells, 34 of them Vt swaps).
- The second hold repair then found 534 endpoints, worst -41.8 ps on ``g_bank[0].g_beat[0]`` write data,
  and stopped at -8.6 ps (RSZ-0064).

The final worst path carries two hold buffers on the shared part, after the AND and after the OR::

     3    2.7   45.8   77.4  673.0 ^ buffer_release[7]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
    10   20.5  134.6   74.9  747.9 ^ _57067_/Y (BUFx2_ASAP7_75t_L)
    10   30.5  200.1  108.6  856.5 ^ _57775_/Y (BUFx2_ASAP7_75t_L)
    10   20.2  131.7  123.6  980.1 ^ _58034_/Y (BUFx2_ASAP7_75t_L)
     1    2.9   58.3   47.4 1027.6 v _59499_/Y (OAI22x1_ASAP7_75t_L)
     1    1.5   47.2  131.7 1159.3 v hold12796/Y (HB4xp67_ASAP7_75t_R)
     1    1.4   21.9   42.7 1202.0 v _59500_/Y (OR3x1_ASAP7_75t_L)
     1    2.2   59.4  126.7 1328.7 v hold12797/Y (HB4xp67_ASAP7_75t_R)
   ...
                            -107.7   slack (VIOLATED)

Without its two hold buffers this path would have some 150 ps to spare, but right after the first route,
before the stage's own hold repair, the write data already missed setup by up to 56.5 ps. The SRAMs' read
data has more than 400 ps of setup at every stage, so the SRAMs now take their clock 50 ps before the
register mean, where they took it 20 ps before (``f807373``). The run was stopped at the start of its
detailed route.

Trials
------

Each trial started from a database of the run above and went to global route at 8 threads, on the same plane
views:

- SRAMs 50 ps early (``f807373``), from the run's placement.
- The write select copied for each 32-bit slice (``fbe066e``), with the SRAMs 50 ps early, from synthesis.

.. list-table:: Top trials, ``core_clk``
   :header-rows: 1

   * - Figure
     - ``ba92ff8``
     - SRAMs 50 ps early
     - select copies, SRAMs 50 ps early
   * - Clock tree stage: setup at SS / hold at FF
     - -20.2 / +1.1 ps
     - -22.2 / +1.1 ps
     - +19.7 / +5.3 ps
   * - Clock tree stage: worst write data pin, setup at SS / hold at FF
     - +15.5 / +5.9 ps
     - +15.4 / +13.7 ps
     -
   * - Global route: time
     - 4,307 s
     - 3,697 s
     - 1,844 s
   * - Global route: setup at SS
     - -107.7 ps (83)
     - -48.2 ps (17)
     - +8.4 ps
   * - Global route: hold at FF
     - -18.6 ps (113)
     - -15.2 ps (6)
     - +3.2 ps
   * - Global route: registers at SS, min / mean / max, and skew
     - 503.6 / 532.0 / 590.8 ps, 87.2 ps
     - 503.0 / 530.9 / 592.7 ps, 89.7 ps
     - 491.4 / 521.7 / 551.1 ps, 59.7 ps
   * - Global route: latest SRAM at SS against the register mean
     - +3.0 ps
     - +14.6 ps
     - -23.8 ps

None of them overflowed (21.62% and 20.04% of the capacity used in the trials). With the SRAMs early
alone, the write data path still missed setup at global route, launched from ``buffer_release[2]`` at 624 ps
through four levels of BUFx2 and one hold buffer. With the select copies, every group met setup and hold at
global route, and the register skew fell to 59.7 ps, since the latest registers had been the select's.

The SRAMs moved later against the register mean during the global route stage. On the placement estimate the
final database of the first trial still has them 34 to 38 ps before the mean, as the tree stage left them,
but its SRAM trunk buffers had moved in the stage's legalization (by up to 1.4 um in the run above) and their
nets were routed again. The global route now holds the clock cells in place through its legalization
(``f9a6dfe``). A third trial took the second's clock tree database through a global route with it, at 4
threads:

.. list-table:: Global route of the select copies' clock tree database, ``core_clk``
   :header-rows: 1

   * - Figure
     - clock cells free
     - clock cells held
   * - Time
     - 1,844 s (8 threads)
     - 1,850 s (4 threads)
   * - Setup at SS / hold at FF
     - +8.4 / +3.2 ps
     - +0.8 / +4.0 ps
   * - Registers at SS, min / mean / max, and skew
     - 491.4 / 521.7 / 551.1 ps, 59.7 ps
     - 491.0 / 521.8 / 551.1 ps, 60.1 ps
   * - Latest SRAM at SS against the register mean
     - -23.8 ps
     - -49.1 ps

The worst setup endpoint with the clock cells held is the enable of a transmit queue's clock gate
(``g_txq[2].u_txq.u_gate.u_cell_clone5``), not the SRAMs' write data. No overflow (20.08%).

The select copies' trial (clock cells free) went on into detailed route at 8 threads, beside CI. Its first
pass left 36,766 violations after about 70 minutes (runs/20's top: 35,260), and the route had not ended when
this record was written.

Not run
-------

- The top's detailed route, ECO, final database, views and sign-off; flat timing with its bad case
  ``flat_timing_clock_pair``; the Gray-bus and clock reports; the scan and four-state simulations of the top.
- A whole ``make signoff`` from a clean build.
