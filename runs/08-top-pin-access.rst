Top detailed route: SRAM pins off track, and the output stage's late ready
===========================================================================

Runs of ``make route-llr_top THREADS=6`` and ``make abstract-llr_plane gds-llr_plane THREADS=8``, then
``signoff run signoff/llr_plane.toml``. The top runs here used the plane views of commit ``e93ddf3``,
copied into a build folder of their own, so that they could run beside the plane's.

SRAM pins between the M4 tracks
-------------------------------

The failed detailed route of run 07 had printed, before its first iteration::

   [WARNING DRT-0418] Term u_reorder.g_bank\[0\].g_beat\[0\].u_sram.u_macro/rd_out[0] has no pins on routing grid
   [WARNING DRT-0418] message limit (1000) reached. This message will no longer print.
   [ERROR DRT-0255] Maze Route cannot find path of net u_reorder.bank_address\[3\] in worker of routeBox ( 71820 239400 ) ( 75810 243390 ).

Diagnosis: the SRAM's pins are 24 nm squares on M4, centred 60 nm above a multiple of the 48 nm track
pitch from the macro's lower edge, and the macro is 84 um high, an odd number of half pitches. Both
orientations of the row (R180 and MX) flip the macro in y, so with the row on a multiple of 48 nm every
pin came to lie midway between two M4 tracks. A new floorplan check, ``check_macro_pins_on_tracks``, reads
every connected signal pin of every macro and block and fails unless the pin crosses a track of its layer in
the layer's direction. Its search, run by hand on the floorplan database of run 07, found 2,136 such pins:
all 267 connected pins of each of the eight SRAMs, none of the planes'. The check has no committed bad case
yet.

Fix (``903e2f8``): the SRAM row is raised by the part of a pitch that puts the first pin on a track
(24 nm), and both levels' floorplans run the check.

Result, top at ``da1444a`` (output stage with load enables, below): no DRT-0418, and the router went from
35,531 violations after its first iteration to 1 after its 12th, where it stayed; 97.5 minutes at 6 threads.
The one left is an M4 spacing at the inner corner of the notch::

   violation type: Metal Spacing
       srcs: obstruction: ... net:net5080
       bbox = (209.9390, 214.8480) - (210.0000, 214.8720) on Layer M4

It is open: the stage stops on any violation, so that run has no GDS.

The output stage's late ready
-----------------------------

Run 07 missed setup at global route by 62.1 ps on the output stage's clock-gate enables from
``host_rx_ready``, whose port budget leaves 425 ps of the 941 ps period outside the block.

* Load enables in place of the three clock gates (``f0d24ff``): after the tree the top missed by 172.2 ps
  at SS on 1,591 endpoints, and after global route by 48.2 ps on 1,479. The ready now reached the enable of
  each of the 1,536 entry registers, which stand under the whole north edge: the worst path had 565 ps
  from the port to the register, through 14 cells and about 330 ps of buffered wire.
* A ring of three entries with a one-hot read select (``45915dc``): a frame stays in its entry until the
  host takes it, and the port's data come from the entry that the read select names. ``host_rx_ready``
  reaches only the read select and the two counts. Latency, room and the interface are unchanged, and
  bench, coverage (100% of lines and branches) and mutants pass on it.

Plane: sign-off of the first rerun
----------------------------------

Flow of ``da1444a`` (leaf clusters of 24 sinks within 40 um, slew margin 15%, capacitance margin 10%,
scan-in ports buffered). 25 checks passed. The slew and port-buffer misses of run 06 are gone; new ones:

* clocks: clock-pin slew 85.0 ps at TT on 5 pins (limit 60), ``txq_data_q[127]``. Its leaf buffer stood at
  (55.4, 119.9) um under the replay SRAM and drove 25 registers from 92 to 175 um up, the port strip above
  the SRAM included: the sink cluster straddled the SRAM.
* slack: hold -0.45 ps at FF on three ``head_tag`` inputs. At global route they already missed by 3.6 ps
  despite the 6 ps hold margin: the resize-only setup pass after hold repair had sped up their cells, and
  the Vt swaps after routing could not slow cells that were RVT already.
* electrical: one pin at 23.29 fF against 23.04 fF, an AOI21x1 driving an SRAM write-data pin.

Fixes (``6518e41``): leaves whose registers span more than 45 um are cut at their widest gap, the far part
getting a buffer of its own fed from the leaf's input (three such leaves in the plane); hold is repaired
once more after the resize pass; capacitance keeps a 20% margin.

Plane: second and third reruns
------------------------------

Second (flow of ``6518e41``): clock-pin slew and capacitance passed, and so did electrical apart from the
pending rows that no longer matched a miss. Hold at FF missed by 2.8 ps on nine ``txq_data`` inputs: their
registers in the port strip now hang on a split leaf whose feed crosses the SRAM, 48 ps after the port's
mean clock, and the 6 ps hold margin at global route was eaten by detailed routing. The run was stopped
after timing and clocks.

Third (flow of ``790c6ce``, hold margin 12 ps at global route): global route +1.3 ps setup and +12.0 ps
hold; detailed route clean in 28 minutes at 6 threads; the ECO had nothing to swap. The whole sign-off run
passed 27 checks and failed only ``record``, since the cell area had moved 3.5% from runs/signoff.csv; run
again with ``--record``, which renews that file, the run ends in ``SIGNOFF PASS llr_plane: 27 passed``
(``record`` not applicable while recording)::

   PASS  slack        42 of 42 items passed
   PASS  clocks       28 of 28 items passed
   PASS  electrical   13 of 13 items passed

.. list-table::
   :header-rows: 1

   * - plane, sign-off
     - run 06 (``e93ddf3``)
     - run 08, third (``790c6ce``)
   * - setup SS / hold FF (ps)
     - +0.4 / +3.7
     - +1.3 / +3.3
   * - ``core_clk`` insertion / skew at SS (ps, project clock report)
     - 315.9 / 54.7
     - 318.6 / 69.0
   * - worst clock-pin slew at TT (ps, limit 60)
     - 64.2
     - 48.5
   * - data slew and capacitance misses
     - 19 pins
     - none
   * - placed cells / utilization / SLVT
     - 31,495 / 60.3% / 3.86%
     - 33,276 / 62.0% / 3.80%
   * - IR drop / power
     - 0.63% / 27.0 mW
     - 0.70% / 27.4 mW
   * - Gray buses, worst skew / delay at SS (ps)
     - 7.6 / 88
     - 9.4 / 87.8

The top has not yet run on these plane views.
