Top grid, flow margins and plane branches, routed again
=======================================================

Runs of ``make gds-llr_top THREADS=8`` in the main build, on the RTL of ``3311b01``, the plane views of
runs/08 (unchanged), and the flow of ``b1e10bd`` to ``a3c079e``, then ``signoff run signoff/llr_top.toml``.
Each change answers a miss of the first whole top run (runs/09).

IR drop: the grid above M7
--------------------------

The drop of runs/09 (2.76% on VDD, 2.83% on VSS) was even over the top region, 10 to 17 mV in every 20 um
tile north of the planes, with the planes' own supply nodes at 13 to 16 mV. Each bump fed one 1.6 um strap per
rail every 40 um on M8 and on M9, 4% of each layer per rail: around a bump's point source that is a sheet of
about 10 ohms a square, and some 5 mA a bump spreading through it accounts for a drop of that size. Feeding
the bump along 14 um of its M9 strap (runs/09) could not help, since the current must still spread sideways
through the same sparse M8.

Change (``b1e10bd``): M8 and M9 carry nothing else, so each now has a 2 um strap of each rail every 8 um (the
deck's largest strap width, 25% of the layer per rail). The bumps stay at the same 105 places: 40 um is five
mesh pitches, so both rails' bump columns still fall on straps of their own net, and the floorplan lists only
the crossings on the bump grid (equal to the sources in ``signoff/llr_top.toml``).

Trial before the run: the routed database of runs/09 regridded this way in a scratch session, and the same
static analysis as sign-off's (its instance powers and bump sources) repeated on it: 1.35% on VDD and 1.56%
on VSS, worst now at the planes' supply nodes (6.8 to 8.5 mV) and in the SRAM row (up to 7.8 mV).

Flow margins for the misses at the pins
---------------------------------------

``323ad52`` and ``a3c079e``, all behind the flow's own SDC variable, so sign-off's reading of the SDC is
unchanged:

* lane inputs timed against scan mode's 0 ps minimum (the top has no lane register, so ``at_mean_arrival``
  is the port's edge); the plane pins need 32 ps at FF;
* host inputs with 20 ps more hold, the loss from global route to the routed extraction in runs/09;
* ``core_rst_n`` bounded at 400 ps for the top's part (the planes' paths from their pin take up to 243 ps);
* a buffer for each plane's share of every signal net that feeds several planes (220), placed 1 um above
  the pins' centre, for the 202 ps edge and 677 ps delay cell of flat timing;
* clock leaves wider than 45 um split (13 splits, among them the one down the SRAM channel);
* slew repaired once more after the last incremental global route, with a 30% margin at the top.

After the clock tree: setup +20.1 ps at SS, hold +5.6 ps at FF (margin 6), the 400 ps reset bound met by
20.4 ps, lane inputs +6.1 ps hold at FF against the scan bound; core_clk registers 504.5 ps mean insertion,
79.9 ps skew at SS (flow estimate).

A first global route with a 20 ps hold margin for the top found 6,647 endpoints to mend and had not left
its first hold repair after 35 minutes; it was stopped, and the top keeps the common 12 ps.

Global and detailed route
-------------------------

Global route took 47 minutes (the router 7 of them). The first slew repair, with the 30% margin, found
1,453 pins and inserted 1,492 buffers; hold repair at 12 ps found 2,750 endpoints; the added pass after the
last incremental route found 408 pins (25 resized cells, 144 buffers). The final route left no overflow
(19.8% of the resources used). Flow estimate at the end: core_clk setup +9.3 ps at SS and hold +10.4 ps at FF,
lane inputs +13.6 ps hold at FF against the scan bound, core_clk registers 518.9 ps mean insertion and 99.7 ps
skew at SS. The flow's 400 ps bound on ``core_rst_n`` was missed by 87.6 ps on two endpoints: repair did not
shorten the path much, and sign-off's own bound is 600 ps.

Detailed route: 95 minutes at 8 threads, violations 36,736 after the first iteration, then 11,127, 10,961, 832,
160, 31, 9, 4, 4 and 0. The Vt-swap ECO swapped 107 cells (before them: setup -48.3 ps at SS on 41 endpoints);
after them, by the flow's extraction, setup +3.4 ps at SS and hold -2.3 ps at FF on 4 endpoints. Top to GDS:
159 minutes in all.

Whole sign-off run
------------------

``signoff run signoff/llr_top.toml -j 14``, 31 minutes: 25 checks passed, DRC and LVS among them.

* ir: passes. 1.34% on VDD (8.43 mV, at plane 2's supply node) and 1.66% on VSS (10.5 mV, at a core_clk leaf
  buffer in the SRAM row), against 2% (from 2.76% / 2.83%). The check failed only on its pending row, which
  is now removed. ``make ir-sum``: 2.035% on VDD and 2.289% on VSS over both levels, against 3%: passes.
* clocks: passes. Clock-pin slew 53.2 ps at TT (limit 60), skew 94.9 ps; the host port registers' skew
  46.5 ps against 47.1 ps. The pending row is removed.
* slack: setup +3.4 ps at SS. Hold -2.3 ps at FF on 3 endpoints in both modes, all scan shift paths: the worst
  is ``u_out_stage.entry[0][734]`` whose QN feeds ``host_frame[206]``'s SI with no cell between, so the swaps
  had no cell to slow. The lane inputs now meet hold in scan mode (-43.6 ps in runs/09).
* electrical: 40 pins over the slew limit at SS, 4 at TT and FF (414 in runs/09), worst 572 ps against 320 at
  ``plane_branch_148/A``: one BUFx16f drives a 150 um net to plane branch buffers. Then the reset pins of the
  core reset synchronizer (507 ps), and ``apb_prdata`` outputs tied low, whose BUFx2 drivers the placer left
  beside their tie cell in the channel between planes 1 and 2, 150 um from their pins on the west edge.
* record: no top row yet.

Project reports on this run's outputs:

* ``make flat-timing THREADS=3`` (table in ``build/sta/flat_timing/flat_timing.txt``; the rows that matter,
  worst slack in ps, hierarchical being the worse of the top on the plane's Liberty and the plane alone):

  ====  ===  ==========  ======  ======  ======  =====  =====  =====
  mode  cnr  group       setup   hier    delta   hold   hier   delta
  ====  ===  ==========  ======  ======  ======  =====  =====  =====
  func  SS   core_clk    -3.7    +3.1    -6.8    +15.6  +15.6  0.0
  func  SS   path delay  +11.1   +109.0  -97.9   -      -      -
  func  FF   core_clk    +131.9  +108.0  +23.9   -4.3   -2.3   -2.0
  func  FF   path delay  +166.3  +228.5  -62.2   -      -      -
  scan  SS   core_clk    +2747   +2744   +3.7    +15.6  +15.6  0.0
  scan  FF   core_clk    +2869   +2845   +23.8   -4.3   -2.3   -2.0
  ====  ===  ==========  ======  ======  ======  =====  =====  =====

  Lane, transmit and APB clocks are met flat in both modes (lane setup at least 300.6 ps, hold at least
  31.8 ps at SS). In words: core_clk setup -3.7 ps at SS flat against +3.1 ps hierarchical, at
  ``u_out_stage.slice_select[1][0]`` (-107.1 ps in runs/09); hold -4.3 ps at FF flat against -2.3 ps, at
  ``u_plane2/cfg_force_fail_q`` (-16.4 ps in runs/09); the reset maximum delay now met flat, +11.1 ps at SS
  (-50.1 ps in runs/09). Lane and transmit clocks are met flat in both modes.
* ``make clock-report-top``: core_clk 11,001 registers, insertion 560.3 ps and skew 94.9 ps at SS; the planes'
  core_clk pins at 238.2 to 247.4 ps against their 255 ps share. Pass.
* ``make clock-report-flat``: core_clk over 37,217 registers, insertion 568.8 ps at SS (limit 595), skew
  103.4 ps at SS and 106.8 ps at FF against 100 ps (``host_frame[88]`` to ``u_plane1/txq_data_q[48]``): still a
  miss, from 130.3 ps. Lane and transmit clocks pass.
* ``make gray-report`` (flat): all 16 Gray pointer buses pass; worst skew 9.4 ps and delay 87.8 ps at SS.

Buffer ECO trial on this database
---------------------------------

After the sign-off run, the buffer ECO of ``flow/eco.tcl`` was tried at the top with margins of 0% for slew and
capacitance and 2 ps for hold, so that it would touch only what sign-off had found (a working-tree edit, not
committed). Before it the flow counted 40 slew, 0 capacitance and 4 hold misses, the same as sign-off. It split
one clock leaf (45.9 um), inserted or resized 12 cells and unrouted 25 nets, against 227 cells and 464 nets in
runs/09. Its detailed route then stopped twice with::

   [ERROR DRT-1231] Pin buffer_frame\[1653\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin buffer_frame\[1273\]$_DFF_P_/SE does not have access point

(and ``drain_frame[319]``'s SE with the first), scan-enable pins of registers next to the new cells, on nets
that the ECO had not touched. The stage unrouted those nets and routed again each time; the third route had
139 violations halfway through its first iteration after 16 minutes when it was stopped, for lack of time in
the session. Nothing of it was kept: the final database and the figures above are those of the swaps only.
Whether the router reaches zero on so small an ECO is not known.
