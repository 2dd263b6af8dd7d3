Top routed to GDS, and its first whole sign-off run
=====================================================

Runs of ``make groute-llr_top THREADS=8`` and ``make gds-llr_top THREADS=8`` in the main build, on the
RTL of ``3311b01`` and the flow of ``9a3f88a``, with the plane views of the plane signed off in runs/08
(files of ``790c6ce``), then ``signoff run signoff/llr_top.toml -j 11``.

Output stage and host ports
---------------------------

After the clock tree, runs/08 had left -34.6 ps at SS on six paths from the output stage's single
read-select register to ``host_rx_data`` ports. Reading the worst path on the trial database: the select's
buffer tree crossed the north edge (94 ps in one buffer driving 10.8 fF), and the port wire alone took
120 ps with a 362 ps slew, since the cells for ``host_rx_data[47]`` (pin at x = 22 um) had been placed at
x = 177 um. Two fixes:

* RTL (``3311b01``): sixteen copies of the read select, each driving a 32-bit slice of the port. Bench,
  coverage (100% of lines and branches) and mutants (28/30 and 18/20) pass on it.
* Flow (``9a3f88a``): the 1,012 connected host ports' buffers start fixed in the three rows under their
  own pins during global placement and are free again for repair and legalization.

Result, top after the clock tree: setup +15.1 ps at SS, hold +5.7 ps at FF (from -34.6 / +3.6 ps).
After global route (32 minutes): setup +0.6 ps at SS, hold +12.0 ps at FF, no overflow; core_clk
registers 519.2 ps mean insertion with 85.4 ps skew at SS (flow estimate).

Notch corner
------------

The one violation of runs/08 was an M4 spacing against the die outline above the notch's inner corner.
``9a3f88a`` closes a 0.4 um band along both of the notch's edges on every routing layer. The detailed
route then ended with no violation (94 minutes at 8 threads, 35,082 violations after the first iteration,
0 after the last), and no antenna violation. It had one, against the band's own corner, at its tenth
iteration, which later iterations cleared.

First whole sign-off run
------------------------

On the final database of that route (Vt-swap ECO only: 99 cells), the whole run took 36 minutes at
``-j 11``. 23 checks passed, DRC (35 minutes) and LVS among them. Failed:

* structure: 10 constant outputs (``apb_prdata`` bits that are 0 in every register) and 34 unread inputs
  (``apb_paddr[1:0]``, ``apb_pwdata[31:16]``, and ``host_tx_data[47:32]``, the tag field that the top
  overwrites). They are design facts, now listed under ``[[allow]]`` with reasons; structure passes.
* electrical: 414 pins over the slew limit at SS, worst 706 ps against 320 on ``_53319_/A2``. The flow's own
  estimate on the global-route database already showed 92 such pins: a plane's ``drain_data`` output and
  some buffers drive long wires (45 to 55 fF for about 100 um), and the last incremental global route came
  after the only slew repair.
* slack: hold -8.0 ps at FF on 6 functional endpoints (host inputs whose registers sit close to the port
  buffers now under the pins, 32 ps late on the tree); in scan mode -43.6 ps at FF on 474 endpoints, the
  lane receive data into the plane pins. The scan SDC put the lane data at 0 ps minimum from the mean clock,
  where the functional SDC has the PHY's 60 ps; the plane pins need 32 ps at FF. Giving the scan SDC the
  PHY's timing (``b950d6e``) failed sign-off's sdc check in CI's early run: the specification's scan-mode
  port budget is at most 0 ns minimum and at least 1.5 ns maximum as written. It was reverted. The cause is
  in the hierarchy: the plane's own scan SDC measures its lane ports from the mean arrival of its lane
  registers (about 158 ps into its tree), while at the top ``at_mean_arrival`` skips the planes and the
  lane clocks reach no other register, so the same 0 ps counts from the clock pin. The plane was closed
  against the easier reference; the fix is hold delay on the plane's lane inputs against the clock at the
  pin. Open.
* clocks: clock-pin slew 82.6 ps at TT on 8 pins (limit 60), ``host_frame[17]``: one leaf ran 74 um down
  the channel between two SRAMs.
* ir: 2.76% on VDD and 2.83% on VSS, against the top's share of 2%. The drop is spread over the whole top
  region north of the planes (10 to 17 mV in each 25 um tile), not at a few spots. Feeding each bump's
  current in at points along 14 um of its M9 strap (a trial of the configuration, run ``--only ir``, not
  kept) changed neither figure in its fourth digit. Whether the analysis joins such points to the strap
  only at its vias was not looked into, so this does not yet say which layers of the grid hold the drop.
  Open; the IR sum over both levels is 3.46% per rail against 3%.
* levels: the plane's report predated ``3311b01``; the plane's whole run was repeated on the current files
  and passed again (SIGNOFF PASS, 27 checks, figures unchanged, recorded).
* record: no row for the top yet.

Buffer ECO
----------

``flow/eco.tcl`` now repairs what the Vt swaps cannot, on the routed database with its extracted
parasitics: wide clock leaves split (as in the plane's tree), ``repair_design`` with the margins of global
route, hold repair with delay cells; new and resized cells are legalized with every other cell locked, and
only nets whose pins changed are routed again. The first attempt stopped in detailed route with::

   [ERROR DRT-1231] Pin buffer_frame\[3891\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin drain_frame\[319\]$_DFF_P_/SE does not have access point

on nets that were not touched. The stage now takes the blocked pins from the router's log, unroutes their
nets too, and routes again, three times at most.

Second attempt (``2c11a37``): before the repair, 414 slew, 0 capacitance and 5 hold misses by the stage's own
count; four wide clock leaves were split, and ``repair_design`` and hold repair added or resized 227 cells, so
464 nets lost their wires. The router stopped twice more on a pin without access point (three pins in all),
then routed, and its violations went 6,472, 1,850, 1,617, 1,470 and stayed at 1,464 for the remaining
iterations::

     783 violation type: Short
     489 violation type: Lef58EolKeepOut
      78 violation type: Metal Spacing
      56 violation type: Lef58CutSpacingTable
      49 violation type: Lef58SpacingEndOfLine
       9 violation type: Cut Short

The first ones listed lie in the channel west of the first SRAM pair (x 32 to 36 um), between new wires and
wires left in place, clock leaves among them. The stage stopped there (``5_3_eco_failed.odb`` kept in the
build). Diagnosis not done further: whether the router may move the wires left in place was not checked.
The buffer ECO is now off at the top (the plane keeps it; it has no miss there), so the top's flow builds to
GDS again with the swaps only, and its slew, hold and clock-slew misses stay open. Next: repair slew once more
after the last incremental global route, where the 92 misses first appear, and reroute from there.

Flat timing on the first final database
---------------------------------------

``make flat-timing THREADS=2`` on the netlists and SPEF of this run and of the plane's (table in
``build/sta/flat_timing/flat_timing.txt``; the rows that matter):

====  ===  ==========  ======  ======  ======  =====  =====  =====
mode  cnr  group       setup   hier    delta   hold   hier   delta
====  ===  ==========  ======  ======  ======  =====  =====  =====
func  SS   core_clk    -107.1  +1.9    -109.0  +10.7  +0.7   +10.0
func  SS   path delay  -50.1   +64.6   -114.7  -      -      -
func  FF   core_clk    +145.1  +168.0  -22.9   -16.4  -8.1   -8.3
scan  SS   path delay  -50.1   +64.6   -114.7  -      -      -
scan  FF   core_clk    +2941   +2905   +36.1   -16.4  -8.1   -8.3
====  ===  ==========  ======  ======  ======  =====  =====  =====

Lane and transmit clocks are met flat in both modes (setup 92 to 153 ps better than hierarchical, hold
about 2 ps worse). Two causes read from the worst flat paths:

* core_clk setup, -107.1 ps at ``u_plane0/cfg_lock_timeout_q[14]``: one INVx4 at the top drives the
  configuration bit to all four planes (83.3 fF, 202 ps slew), and the plane's first hold-delay cell
  behind its pin (HB4xp67) then takes 677 ps. Through the plane's timing view the top met its worst
  core_clk path at +1.9 ps, so the view gives this input far less delay at such a slew. The top needs a driver per plane for these broadcast nets.
* path delay, -50.1 ps: the 600 ps maximum delay from ``core_rst_n`` to the lane reset synchronizers spans
  both levels; the top used 429 ps of it to the plane pin and the plane 243 ps. The budget is not split
  between the levels.

Reports on the first final database
-----------------------------------

* ``make gray-report`` (flat): all 16 Gray pointer buses pass; worst skew 9.4 ps and delay 87.8 ps at SS.
* ``make clock-report-top``: core_clk 11,001 registers, insertion 548.3 ps and skew 83.6 ps at SS
  (66.8 ps at FF); the planes' core_clk pins at 256.2 to 273.4 ps against their 255 ps share. Pass.
* ``make clock-report-flat``: core_clk over 37,217 registers, insertion 594.3 ps at SS (limit 595) and skew
  129.6 ps at SS, 130.3 ps at FF, against 100 ps (``u_merge.head_hot[227]`` to
  ``u_plane3/txq_data_q[48]``): a miss. Lane and transmit clocks pass (at most 177.2 ps insertion, 17.5 ps
  skew). The late end is plane 3, whose pin the top's trunk reaches 18 ps after plane 0's.
* ``make ir-sum``: 3.457% on VDD and 3.462% on VSS against 3%, a miss (top 2.76% / 2.83%).
* ``make abstract-llr_top THREADS=8`` and ``scripts/collect_views.sh`` for both levels: GDS, LEF, Liberty a
  corner (each in a session of its own), netlist, SPEF, SDC and pin order in ``build/views``.
