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
  where the functional SDC has the PHY's 60 ps; the plane pins need 32 ps at FF. The scan SDC now keeps the
  lane interface's timing in every mode.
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
