Design faults mended, and the reorder SRAMs' clock
====================================================

Five faults of the RTL and flow of ``92ef7b0`` were mended together in this session, with a test for each, and
the trial tops of runs/20 were taken up again to find the cause of their SRAM misses. No whole ``make signoff``
ran. The plane of the new RTL was built and signed off on its own, and the top was judged in trials up to
global route on the previous plane's views, since its ports did not change.

Faults and tests
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test, and its result before the mend
   * - Lock, handshake and replay timeouts compared for equality, so a limit lowered below a running count
       acted only after the 16-bit count wrapped (60.8 us late)
     - ``>=`` in the three compares (``0315f59``)
     - top bench ``+test=limits``: fails on ``92ef7b0``
   * - A transmit reset dropped the plane's pipeline enable at any phase of ``core_clk``, and the receive
       lanes' overrun outputs took the lane reset the same way
     - a copy of each reset retimed by two ``core_clk`` stages for the logic that it does not clear, and
       an elastic buffer full flag without reset (``bcccd3a``)
     - ``make reset-cones-LEVEL`` on the synthesized netlists: 503 findings in the plane of ``92ef7b0``, all
       from the transmit write-side reset; 0 after
   * - The configuration handshake completed rounds during a core reset that the core never served
     - rounds served in reset are marked, and their one-shot bits are sent again (``76c68d0``)
     - top bench ``+test=corereset``: fails on ``92ef7b0``
   * - ``host_rx_valid`` and ``apb_pready`` were gated by the asynchronously asserted reset synchronizer
       outputs
     - both come from their registers (``a8770cf``)
     - ``make reset-cones-llr_top``: 3 findings on ``92ef7b0`` (these two and the handshake's acknowledge), 0
       after
   * - A payload word equal to the marker word hid the real marker pair
     - a match flag for each of the last 257 words (``10268bc``), 514 flops a plane
     - top bench ``+test=markers``: fails on ``92ef7b0`` (lock 743.7 ns after the release against 707.3 ns)
   * - Flat timing left out the plane's overrun acknowledge bounds
     - every section of the plane's asynchronous SDC applied per instance, and a check that no path between
       two clocks is timed as a clock-to-clock check (``682240f``)
     - ``make timing-cases`` case ``flat_timing_clock_pair``; not run, since it needs routed databases of both
       levels

The plane grew from 27,226 to 28,256 synthesized cells with the match history. Coverage with the new runs is
100% of lines and branches at both levels. CI of ``ac6e58c`` found the top's mutants at 27 of 30 and 18 of 20
(survivors 19, 25, 29, 100 and 102, not yet answered by a test).

The same CI failed ``make pair-long``: ``pair_outage`` stopped at its first failure on a data frame with a bad
CRC that was not followed by idle frames. It passes on ``0315f59`` and fails from ``bcccd3a`` on, where the
retimed reset copies move the lanes' relock and with it the moment of the outage's first failure. A debug run
showed two cut frames on each failing plane, a replayed frame whose held beat was spoiled at the failure and
the frame after it, which the specification allows (section Start, failure and re-enable) and the lane checker
did not. The checker now takes a second cut frame (``99c0b46``), and both long runs pass.

Plane of the new RTL
--------------------

The plane's first hold repair at global route, with its 12 ps margin, ran for more than 50 minutes at 4
threads without ending its first iteration (3,160 endpoints). After the clock tree stage 3,198 endpoints lay
below 12 ps at FF, 2,701 of them scan inputs of the elastic buffers, transmit FIFO and deskew buffers. The
plane now keeps 4 ps there, as the top does (``d242527``), and the stage took 215 s.

Its ECO then stopped in the repair of the nets near their slew limit::

   [INFO RSZ-0032] Inserted 70 hold buffers.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_34581_/Y' and net '_16366_' at grid
   (35625, 175275): found route to 1 pins, expected 10

The repair works on the extracted parasitics, which a net cut by the hold repair no longer has. Routing the
changed nets globally first did not help. When the repair stops there, it is repeated on the placement
estimate, and the ECO's second round checks the nets on its own extraction.

The plane then went through its ECO, final stage, GDS and its three timing views at 4 threads. ``signoff run``
on it (not inside ``make signoff``, 2,685 s with mutants last) passed 28 checks and failed one::

   PASS  slack        42 of 42 items passed, 915 s
   PASS  mutants      2 of 2 items passed, 2685 s
   FAIL  record       16 of 18 items passed, 0 s
           fail synth_cells: 28254, recorded as 27224 (within 544)
           fail timed_endpoints: 36234, recorded as 34166 (within 683)
   SIGNOFF FAIL llr_plane (not signed off): 28 passed; failed: record

The record held runs/18's plane, before the match history's 1,030 cells, and the size, slack, constrained and
record checks were run again with ``--record`` to renew it (``signoff run --only size,slack,constrained,record --record``, which wrote synth_cells 28,254,
timed_endpoints 36,234, setup +11.9 ps and hold +4.0 ps to runs/signoff.csv). The plane has therefore passed
every check, but not in one run.

.. list-table:: ``llr_plane`` sign-off figures
   :header-rows: 1

   * - Figure
     - runs/18 (``b89e270``)
     - this run (``ac6e58c``)
   * - Setup at SS / hold at FF
     - +8.3 / +5.5 ps
     - +11.9 / +4.0 ps
   * - Cells, synthesized / placed
     - 27,224 / 
     - 28,254 / 34,367
   * - Clock-pin slew at TT, IR drop
     - 46.5 ps, 0.63%
     - 55.5 ps, 0.65%
   * - Mutants, all / control
     - 26/30, 19/20
     - 27/30, 18/20 (survivors 5, 10, 21, 108, 109)

Top trials
----------

The top of ``92ef7b0`` was built from synthesis to its clock tree on the views of a plane of the same RTL, and
showed the misses of runs/20's trial again: setup -40.0 ps at SS on 4 endpoints and hold -37.4 ps at FF on 35
endpoints after the clock tree stage's repair, all on the reorder SRAMs' write data. The SRAMs' clock was the
cause:

.. list-table:: Reorder SRAM clock pins at SS, trial top of ``92ef7b0`` after the tree (register mean 504.1 ps)
   :header-rows: 1

   * - SRAM
     - Leaf buffer to pin
     - Arrival
     - Write data hold at FF, worst
   * - bank 0, beat 0
     - 45 um
     - 542.7 ps
     - -40.6 ps
   * - bank 0, beat 2
     - 48 um
     - 551.4 ps
     - -53.2 ps
   * - bank 0, beat 3
     - 7 um
     - 471.8 ps
     - +23.1 ps
   * - bank 1, beat 3
     - 6 um
     - 472.8 ps
     - +41.4 ps

Each SRAM hung on a BUFx12 beside the register leaf nearest to its pin. Where that leaf was far, the one
buffer drove the whole wire, 89 ps from its input to the pin with an 82 ps edge at FF::

   2   31.8   18.0   18.4  224.1 ^ clkbuf_0_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
   ...
   5   47.9   21.9   27.2  305.3 ^ clkbuf_3_2_0_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
   1   33.2   16.2   53.9  359.2 ^ clkbuf_macro_2/Y (BUFx12_ASAP7_75t_SL)
              82.0   35.5  394.7 ^ u_reorder.g_bank[0].g_beat[2].u_sram.u_macro/clk (fakeram_256x128)
                     50.0  438.7   library hold time

Two attempts were judged at the tree stage. Taps up to two levels higher in the register tree, with repeaters
to the pin, brought the late SRAMs to 13 and 25 ps after the mean only, and put the latest register 27 ps later,
since the long wires then hang on the tree's upper nets. A trunk of the SRAMs' own from the port buffer, with
delay buffers at its head and at each pin (``40a11fc``), put all eight within 8.7 to 10.6 ps before the mean.
A third change held early leaves within 8 ps of the mean (20 before):

.. list-table:: Top trials, ``core_clk``; the global route column of the first trial is runs/20's of the same top RTL
   :header-rows: 1

   * - Figure
     - before
     - SRAM trunk
     - SRAM trunk, early leaves 8 ps
   * - Clock tree stage: setup at SS / hold at FF
     - -40.0 ps (4) / -37.4 ps (35)
     - +19.0 / +4.9 ps
     - +19.1 / +4.9 ps
   * - Clock tree stage: register skew at SS
     - 98.3 ps
     - 98.3 ps
     - 83.5 ps
   * - Global route: time
     - 2,905 s
     - 2,065 s
     - 2,037 s
   * - Global route: setup at SS
     - -13.2 ps (2)
     - -10.6 ps (1)
     - -40.2 ps (3)
   * - Global route: hold at FF
     - -29.4 ps (23)
     - +1.2 ps
     - +3.1 ps
   * - Global route: registers at SS, min / mean / max, and skew
     - 489.1 / 525.1 / 595.9 ps, 106.7 ps
     - 478.4 / 516.9 / 575.9 ps, 97.4 ps
     - 493.5 / 517.9 / 572.5 ps, 79.0 ps

No overflow in either trial (20.17% and 20.2% of the capacity used). What is left at global route:

- The SRAM trunk's -10.6 ps is the write data of ``g_bank[1].g_beat[2]`` behind a hold buffer (HB4, 196 ps)
  from ``buffer_release[0]``, whose clock comes 44 ps after the mean through a branch cut by the flow
  (``clkbuf_cut_7``).
- The last trial's -40.2 ps is ``scan_out[19]``, whose port buffer stands 190 um from its pin on the south edge
  in every placement of this RTL (1,228 ps of slew on the estimate), then two reset fan-out paths into
  ``u_lap_guard.acked`` at -12.6 and -9.3 ps. The ECO repairs slew and wire length on the extracted
  parasitics, but the port buffer's place is the cause.

Not run
-------

- A whole ``make signoff`` of the new RTL: the top's detailed route, ECO, views and sign-off, and the flat
  timing, Gray-bus, clock and IR reports.
- The top of the new RTL on the new plane's views, and the flat timing check's new bad case.
