Eltanin-LLR integration notes
=============================

``llr_top`` is placed once on the NIC die. It contains the four ``llr_plane`` partitions, so chip integration
sees a single L-shaped block with its own power mesh and one supply pair. Ports and
registers are given in the interface document (Eltanin-LLR interface), and behaviour, reset lengths and the
plan figures quoted here in the specification (Eltanin-LLR specification).

Hand-off
--------

The Makefile builds every view from a clean checkout and the installed tools. The plane's views are handed
over with the top's, because the top instantiates the plane four times and its layout and netlist refer to it.

.. list-table::
   :header-rows: 1

   * - View
     - ``llr_plane``
     - ``llr_top``
   * - GDS
     - final layout
     - final layout, read with the plane's
   * - LEF
     - abstract with pins and obstructions
     - abstract of the L-shaped block
   * - Liberty
     - timing model at SS, TT and FF, functional mode
     - timing model at SS, TT and FF, functional mode
   * - netlist
     - Verilog of the final layout
     - Verilog of the final layout, with ``llr_plane`` as a module
   * - SPEF
     - one, from the kit's extraction rules, which have a single corner
     - one, as for the plane
   * - SDC
     - ``func`` and ``scan``, standalone
     - ``func`` and ``scan``, standalone
   * - pin order
     - CSV of every signal pin with its side, layer and position, and each lane pin's index in the
       pin-order file
     - CSV of every signal pin with its side, layer and position

The kit's SRAM views are typical only, so every timing figure that goes through an SRAM carries a 10% derate
and is an estimate. This holds for the Liberty models above.

Hand-off constraints
--------------------

Each level is timed with the SDC of its views, ``LEVEL.func.sdc`` in functional mode and ``LEVEL.scan.sdc``
in scan shift. The files under ``constraints/`` are not handed over, because they source a file of the
sign-off installation and hold margins that only the flow's own sessions apply.

``make views`` writes each hand-off SDC from a timing session of the level's final database at SS, in which
the committed SDC is read as sign-off reads it, and writes out what that session resolved. The file needs
no other file and sets no variable. Clocks are propagated, so the file serves the routed netlist with its
SPEF. Host, APB, core-side and scan ports keep their budgets against the mean clock arrival of the level's
registers, which the file gives as a ``-reference_pin`` on the register clock pin nearest that mean at SS,
and the same pin serves every corner. The head of the file lists each such pin with the mean and the pin's own
arrival at SS. A timer that does not take ``-reference_pin`` must add that arrival to the budget. Lane ports are timed against the clock at the pin.

In scan mode ``scan_en`` is held high, and OpenSTA then drops the unconditional clock arc of the kit's clock
gates, so the registers behind them lose their clock. The project's timing sessions read a copy of the kit's
sequential Liberty without the gates' ``when`` and ``sdf_cond`` conditions, and an integrator's OpenSTA session
needs the same.

``make views-check`` checks the written views, and each check fails on any finding:

.. list-table::
   :header-rows: 1

   * - Check
     - Sessions
     - Fails on
   * - SDC comparison
     - the committed SDC on the final database and the hand-off SDC in a fresh session, both at SS
     - any difference in clocks and periods, uncertainties, input and output delays (min and max per
       port, clock and edge, with the reference pin) or the count of each kind of exception
   * - view timing
     - each level from its views alone (LEF, Liberty, netlist, SPEF, hand-off SDC, and at the top the
       plane's LEF and Liberty), in both modes at SS and at FF
     - a name in the SDC or SPEF that matches nothing, an unconstrained endpoint or unclocked register, a loaded
       net without parasitics, a port of the RTL, LEF or Liberty (SS, TT, FF) that the netlist lacks or
       the reverse
   * - pin order
     - the plane's pin CSV
     - a lane pin that is missing, off the south edge or out of the order of the pin-order file

The view timing reports the worst setup and hold slack of each mode and corner but does not judge them,
since sign-off does.

Clocks
------

Every clock is asynchronous to every other, and no path between two of them is timed.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 941.18 ps (1.0625 GHz)
     - NIC core PLL
   * - ``laneN_rx_clk`` (8)
     - 1204.70 ps (830.08 MHz)
     - PHY CDR, forwarded with the lane's data
   * - ``planeP_tx_clk`` (4)
     - 1204.70 ps (830.08 MHz)
     - the plane's transmit PLL in the PHY
   * - ``apb_clk``
     - 4000 ps (250 MHz)
     - SoC fabric
   * - every clock in scan shift
     - 5000 ps (200 MHz)
     - tester

Each clock enters through a buffer at its pin. The chip's ``core_clk`` tree must be balanced against the
block's mean register arrival, because the host and APB ports are timed against it. Lane and transmit
clocks are forwarded with their data, and the PHY sees both lane interfaces at the pins.

.. list-table:: Clock entry points and insertion at SS (max / mean of the registers)
   :header-rows: 1

   * - Clock
     - Pin
     - Target
     - Measured
   * - ``core_clk``
     - north edge, about 105 um from the west edge, west of the notch
     - 595 ps flat, 255 ps of it to the plane pins, 340 ps inside a plane
     - top registers 556.9 / 522.4 ps and flat 585.0 ps (runs/15); plane pins 231.1 to 271.4 ps (runs/15);
       inside the plane 305.6 / 280.7 ps (runs/18)
   * - ``laneN_rx_clk``
     - south edge, under its plane
     - 350 ps
     - 161.6 ps and 165.3 ps inside the plane (runs/18), 178.0 ps flat (runs/15)
   * - ``planeP_tx_clk``
     - south edge, under its plane
     - 350 ps
     - 98.8 ps inside the plane (runs/18), 105.0 ps flat (runs/15)
   * - ``apb_clk``
     - west edge, about 193 um from the south edge
     - none
     - 263.0 / 250.0 ps at global route (runs/18)

The top of the current RTL has not been routed to its end, so the top and flat figures are those of runs/15,
the RTL before the registered ``host_tx_ready`` and the receive overrun rule. The hand-off SDC of each level
names the register clock pin that stands for the mean and gives its arrival (section Hand-off constraints).

Resets
------

Each clock domain has its own active-low reset (``core_rst_n``, ``laneN_rx_rst_n``, ``planeP_tx_rst_n``,
``apb_rst_n``). Each may be asserted at any time, alone or with others, and is released through a
synchronizer inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clock that must run
   * - ``core_rst_n``
     - 32 cycles
     - ``core_clk``
   * - ``laneN_rx_rst_n``
     - 16 cycles
     - ``laneN_rx_clk`` and ``core_clk``
   * - ``planeP_tx_rst_n``
     - 16 cycles
     - ``planeP_tx_clk`` and ``core_clk``
   * - ``apb_rst_n``
     - 8 cycles
     - ``apb_clk``

- The length is counted in the domain's own clock, which must run during the reset, because the
  synchronizers have no reset and flush only while their clock runs. A lane or transmit reset also clears the
  core side of its buffer, so ``core_clk`` must run too.
- At power-up, assert every reset and start every clock, and release the resets in any order. Each
  release reaches the registers that it clears two cycles of its clock later. The core side of a plane's
  transmit path and the lock of each lane resume two ``core_clk`` cycles after that.
- A lane reset also empties the lane's elastic buffer on the core side, and each lane takes the AND of its
  own reset and ``core_rst_n``, so a core reset alone restarts every lane.
- A core reset clears the link state of all four planes. The far end of each link must be reset too,
  otherwise it takes the new init frames as an error, reports an interrupt and fails that plane. After a
  core reset of one end, reset the other end's core too, and re-enable no plane of either end until both
  resets have been released. A plane that comes up in between keeps the far end's tags and credit from
  before its reset, and host traffic can then stop or take old frames.
- APB registers keep their values over a core reset and are sent to the core again. A ``CONTROL`` command
  written during a core reset acts in the first round after it, and status read during a core reset is the
  last status from before it.
- No port accepts a transfer while the logic behind it is in reset. ``host_tx_ready`` and ``host_rx_valid``
  are low during a core reset, and ``apb_pready`` is low during an APB reset. Each is a register output that
  falls at an edge of its clock, never between edges: ``host_tx_ready`` at the first edge after the reset
  is asserted, ``host_rx_valid`` and ``apb_pready`` at the second. A frame handed over at the first edge is
  lost with the reset, a frame taken at either edge is delivered whole, an APB read that completes at either
  edge returns the value from before the reset, and an APB write that completes there is lost
  (Eltanin-LLR specification, section Resets).

Scan
----

Every flop is a scan flop except the asynchronous-reset flops of the reset synchronizers. Chains never mix
clock domains, and each is shifted by its own domain's clock at 200 MHz with ``scan_en`` high. The top's
``scan_in[40:0]`` and ``scan_out[40:0]`` carry 41 chains. Lengths are from runs/18.

.. list-table::
   :header-rows: 1

   * - Chains
     - Unit
     - Clock
     - Flops per chain
   * - 0 to 7
     - top
     - ``core_clk``
     - 1,504 to 1,505
   * - 8
     - top
     - ``apb_clk``
     - 634
   * - 9+8P to 13+8P
     - plane P, its chains 0 to 4
     - ``core_clk``
     - 1,317 to 1,318
   * - 14+8P, 15+8P
     - plane P, its chains 5 and 6
     - ``lane2P_rx_clk``, ``lane2P+1_rx_clk``
     - 733
   * - 16+8P
     - plane P, its chain 7
     - ``planeP_tx_clk``
     - 149

The longest chain takes 1,505 shift cycles, 7.5 us at 200 MHz. Each chain meets its ports through a buffer
at the pin. ``make scan-sim-LEVEL`` shifts a pattern through every chain of the placed netlist.

Pins and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - every lane pin, 262 under each plane in the order of the pin-order file, west to east
   * - north, west of the notch
     - host transmit and receive ports (1,028 pins), ``core_clk`` and ``core_rst_n``
   * - west
     - APB (84 pins)

Scan pins are placed by the floorplan script, and the LEF gives their positions.

- The die is 300 x 356 um. The northeast corner, 90 x 142.4 um (x from 210 to 300 um, y from 213.6 to 356 um),
  is notched for the NIC's management controller. The block has no cell, pin or wire there on any layer, and
  the chip floorplan must allow the controller into the block's bounding box at that corner.
- The lane pins face the SerDes. The pin-order file records the PHY's lane order, so the lanes need no
  crossing between the PHY and the block.
- The host ports are dense on the north edge (about 0.2 um per pin), so the host logic should sit north of
  the block, west of the controller.

Power
-----

- One supply pair, ``VDD`` and ``VSS``. The top's supply pins are on its M9 mesh, and the M8/M9 mesh covers
  the block outside the notch: on each layer a 2 um strap of each rail every 8 um, VSS and VDD 4 um apart.
- Signals inside the block use M1 to M7, and M8 and M9 carry power. Chip signals are routed around the block,
  not over it.
- The IR analysis feeds the mesh at bumps on a 40 um grid over the block and takes those bumps as ideal
  sources. The chip must provide supply bumps, or a grid that it has shown to be as good, on that pitch.
- The block is held to 3% static IR drop per rail, 1% in each plane and 2% at the top. The drop in the
  package and in the bumps themselves is the chip's and comes on top.

Chip-level constraints
----------------------

The block's SDC covers everything inside it, including the maximum delay of 600 ps on every Gray-coded pointer
bit. At the chip level the integrator must provide the following:

- the clocks above at the block's pins, with every pair of them declared asynchronous, and the scan mode with
  ``scan_en`` high and the functional mode with ``scan_en`` low
- setup uncertainty of 3% of each period and hold uncertainty of 8 ps, or more
- the receive lane data at the pins within 520 ps max and 60 ps min of its forwarded clock at the pin
- the transmit lane data captured by the PHY with an output delay of 480 ps and 40 ps of hold, against
  ``planeP_tx_clk`` at the pin
- host ports within 425 ps on the chip's side, in and out, against the block's mean ``core_clk`` arrival
- APB within 2 ns on the chip's side, in and out, and every port within 1.5 ns in scan shift
- no false path or clock group that reaches into the block beyond the asynchronous clock groups

Link and software
-----------------

- A plane keeps line rate only while its acknowledgement round trip, through the switch plane and the far
  NIC, stays below 310 ns (64 frames at 5.14 core cycles each). A longer round trip lowers that plane's rate.
- ``REPLAY_TIMEOUT`` must exceed that round trip in core cycles, or every slow acknowledgement causes a
  replay.
- A lane needs up to 658 core cycles to lock after a reset or a cut, so ``LOCK_TIMEOUT`` must stay well above
  that (the reset value is 4096).
- After a failure the block drains the plane by itself. A failed plane comes back only when both ends of its
  link are re-enabled through ``CONTROL``. An end that is still up when the other end's init arrives fails
  and reports an init while up, and must then be re-enabled as well. This holds for a failure, not for a
  core reset, after which both ends are reset before any plane is re-enabled (section Resets).
- A plane that is not up and still holds frames 32,769 or more tags behind the next tag can be failed by the
  block while another plane is up, and it reports the failure like any other. Host transmit waits until
  those frames have drained, so software should let such a plane drain before it re-enables it
  (Eltanin-LLR specification, section Lap bound).

Known limitations
-----------------

- The kit's SRAM views are typical only and carry a 10% derate, so every path through an SRAM, and the
  SRAMs' share of power and IR drop, is an estimate.
- The kit's extraction rules have one corner, whose parasitics serve the slow and the fast corner alike.
- Power comes from an activity run without cell delays, so glitch power is left out.
- The sign-off DRC deck runs on a sample of the die's windows, and the markers of rules that the kit's own
  stock blocks also break are not judged.
- With a synchronizer resolving a cycle late, the two frame buffers per plane cover the reorder write wait
  with no cycle to spare, and the bound of that wait is checked by simulation, not proven (Eltanin-LLR
  specification, section Reorder write slots and frame buffers). A frame refused for want of a buffer is
  counted in ``SEQ_ERRORS`` and replayed.
- ``OVERFLOWS`` saturation is simulated on the status register units alone, not in the top-level
  testbench, since a count of 65,535 needs as many overrun episodes.
- The first round after an APB reset waits for an acknowledge that the core gives after seeing the reset
  value of the request. If ``core_clk`` is stopped through the whole APB reset, that round can complete on an
  acknowledge from before the reset, and the first status and interrupts taken after the reset are then
  from before it.

What was run
------------

- The plane of the current RTL (``ac6e58c``) was built with ``make gds-llr_plane abstract-llr_plane`` and
  judged by ``signoff run`` on its own, not inside a ``make signoff`` (runs/21). Planes of earlier RTL ended in
  SIGNOFF PASS inside ``make signoff`` runs, recorded in runs/signoff.csv (runs/18 to runs/20), and
  ``signoff run --release`` passed on runs/19's plane.
- The top of the current RTL was built only in trials up to global route (runs/21). It has no routed
  database, no views and no flat timing. The last top taken to its views and sign-off is runs/15's, and the
  last top signed off is runs/12's, both of earlier RTL.
- ``signoff run --release`` has not run at the top.
- The view checks (``make views-check``) last ran on runs/15's databases, where the plane's netlist predates
  the four status ports of the receive overrun rule.
