# Eltanin-LLR

Eltanin-LLR is the link-layer retry and sequence merge block of a 400 Gb/s NIC that stripes its traffic
over four switch planes. Each plane is a hardened partition, `llr_plane`, that runs a go-back-N link over
two 53.125 Gb/s lanes with replay from two SRAMs. The top, `llr_top`, gives every host frame a 16-bit
global tag, stripes frames over the live planes, restores tag order through a 512-frame reorder buffer in
eight SRAMs, and moves a failed plane's unacknowledged frames onto the survivors. The target is the ASAP7
kit at 1.0625 GHz (`core_clk` 941.18 ps), signed off at the slow corner with 5% OCV and hold at the fast one.

![llr_top final database, runs/25](runs/llr_top_r25.png)

The picture is the instance map of the top's final database in runs/25 (made by `scripts/layout_picture.py`):
grey, the four planes along the south edge and the eight reorder SRAMs; colours, the top's own units;
hatched, the northeast notch kept for the management controller. Earlier tops are drawn in the same way in
runs/llr_top_r24.png, runs/llr_top_r15.png and runs/llr_top_r14.png.

**Status (runs/25; layout files of `645a384`, unchanged since): both levels are signed off; flat timing and the flat clock skew are not met.** The plane's layout repeats runs/24
exactly (no plane file has changed since `d6d496e`) and was signed off again with the reset crossing reason
that this commit's RTL makes true: SIGNOFF PASS, 28 checks, recorded (setup +22.2 ps at SS, hold +2.8 ps at
FF, VDD drop 0.43%). The top was laid out again from synthesis at 12 threads with the RTL mends of runs/25:
global route met setup +5.4 ps at SS and hold +4.0 ps at FF with 45.9 ps of register skew and no overflow,
the detailed route ended clean in 3,196 s, and the ECO (2,448 Vt swaps, 470 new or resized cells) met one
DRT-1231 and ended clean in a new session. `signoff run signoff/llr_top.toml --record`: SIGNOFF PASS, 29 checks (setup +22.0 ps at SS, hold +5.9 ps
at FF, clocks, IR, DRC, LVS, gate-level runs and mutants among them). The hand-off views and their check, the
top's scan shift, the cell mix (6.96% SLVT at the top, 5.01% flat), the IR sum, the routed report of all 24
Gray buses and the top's clock report pass. Flat timing of both levels reads `core_clk` setup -2.4 ps at SS
in func (`buffer_release[2]`, against +22.2 ps hierarchical), and the flat clock report reads `core_clk` skew
109.1 ps at SS against 100 ps; both stand in the Open list below. Other figures below are from the runs they name.

## Targets and results

Plane and top figures are from runs/25: the plane's layout of `d6d496e` (repeated exactly), signed off again
at `a3df164`, and the top of `645a384`, signed off at `06ab1eb` (both recorded in runs/signoff.csv), with the
project's checks on those databases. Function figures are from the top's sign-off run (the top bench's runs,
coverage and mutants) and from CI of `ae553d3`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Merge release interval, all planes at line rate | at most 1.3 core cycles per frame | 1.2848 | top sign-off, runs/25 |
| Setup / hold, plane, func and scan | met at SS / FF | +22.2 ps / +2.8 ps (sign-off, extracted) | runs/25 |
| Setup / hold, top | met at SS / FF | +22.0 ps / +5.9 ps (sign-off, extracted) | runs/25 |
| `core_clk` skew | 80 ps in a plane, 100 ps across | plane 78.5 ps; top registers 63.4 ps at SS; flat 109.1 ps at SS (miss, see Open) | runs/25 |
| `core_clk` insertion | 595 ps flat (340 ps in the plane) | plane 328.7 ps; top registers 543.4 ps; plane pins 242.2 to 257.3 ps (share 255) | runs/25 |
| Lane and transmit clocks | insertion 350 ps, skew 80 ps | plane 158.4 / 15.2 ps (lane 0), 100.5 / 2.8 ps (tx) | runs/25 |
| Gray pointer buses | skew 150 ps, delay 600 ps | all 24 pass flat on the routed databases, worst delay 87.8 ps | runs/25 |
| SLVT share | at most 32% of cells | plane 4.08%, utilization 65.0%; top 6.96% of its own cells and 5.01% flat, utilization 59.3% | runs/25 |
| Static IR drop per rail | 3% (1% plane, 2% top) | plane 0.43% (VDD); top and sum pass at sign-off (`make ir-sum`) | runs/25 |
| Clock-pin slew (sign-off) | 60 ps at TT | plane 34.9 ps; top passes sign-off's clocks check | runs/25 |
| Slew limit (sign-off) | 320 ps | met at both levels (sign-off electrical) | runs/25 |
| Flat timing, both levels together | met at SS / FF, compared with the hierarchical result | `core_clk` setup -2.4 ps flat at SS in func against +22.2 ps hierarchical (miss, see Open); every other group met | runs/25 |
| Coverage, lines / branches | 90% | 100% / 100% at both levels | runs/25 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93.3% and 90.0% (survivors 25, 30, 100); plane 28/30 and 20/20 (survivor 5) | runs/25 |
| Cells | about 112,000 planned | plane 28,254 synthesized and 34,001 after the clock tree; top 50,319 synthesized and 62,770 after the clock tree | runs/25 |

## What is closed and what is open

Closed at this commit:

- Specification, interface, design review and integration notes; full-size RTL with the lap bound, the
  registered `host_tx_ready` and the receive overrun rule; the top-level bench, the two-block bench with its
  long runs, the lane-level overrun bench and the protocol models, with 100% line and branch coverage at both
  levels in CI.
- The lap bound (RTL `4065262`): host tags stall by quarter while a frame of the next quarter is held anywhere
  in the block, and a plane that is not live and holds such a frame is recalled. `pair_lap` and `pair_outage`
  pass (`make pair-long`, CI), the top bench's `lap` run checks the stall against its own count of held frames
  per quarter, and `make -C model lap` passes with the same rule in the message model.
- `make -C model mutants` passes: variant `stale_replay` runs in a configuration of its own
  (`make -C model stale`), where the lap bound falls one tag short (see the specification, section Protocol
  models). In the lap run the variant survives, and by the model's rules it would at the RTL's sizes too,
  since the lap bound alone keeps the stale frame out while the reorder buffer is at most a quarter of the
  tag space. No run covers the RTL's sizes.
- `host_tx_ready` from a register and its output inverter, with a skid register as the second frame entry
  (`5692b93`); the release interval stays 1.2842. Since `38f7c87` the two entries are written and read in
  turn, and their clock gates are enabled from registers alone. `make output-stages` lists the register and
  the cells behind every host and APB output of the synthesized top, and the interface document gives the
  reason for each output with logic after its register.
- The receive overrun rule (`cd1d888`, reviewed first, design review rows 20 to 30): `EB_DEPTH` 10, words
  dropped while the writer's view is full, one event per episode through a request and acknowledge handshake
  that holds the lane's lock clear, `OVERFLOWS`, `IRQ_STATUS[11:8]` and `PLANE_STATUS[6:5]`. The top bench's
  `coreclk` run stops and slows `core_clk` with exact counts, and `make lane-overrun` checks one lane with and
  without synchronizer jitter; its bad case at depth 6 fails. The read pointers' synchronizers are real, so
  the block has 24 Gray buses (the plane alone lists its 6 in runs/17).
- Mutant plane 109 of the draw before runs/21 is caught by an early data frame and a gap sent into a
  handshake (`planeloss`); the plane's draw also runs the two-block bench.
- The plane of the RTL before runs/21 in a `make signoff` from a clean build: SIGNOFF PASS, 28 checks,
  recorded (runs/18, and again in runs/19), and `signoff run --release` on runs/19's plane: SIGNOFF PASS, 29
  checks.
- The frame buffer handoff (`81f8630`, `a2a8c0d`, reviewed, design review rows 31 to 34): a buffer takes the
  next frame in its own write cycle when the other is busy, and `rxf_ready` is the OR of the free register
  and the registered write decision. `make bench-jitter` passes, where `workload` and `deskew` counted refused
  frames before (runs/16); its bad case at depth 6 still fails. A trial placement of the top gave the same
  stage WNS as runs/18's own, -8.3 ps before repair (runs/18).
- The `lap` check judges a tag when the skid register is empty (`4717ecd`). It had failed on false alarms
  for every even seed, and it still fails with the lap guard's stall disabled. The bench's lane clocks stop
  with `tx_clk` (`d41da0b`), so the lane channel no longer repeats words during a stop.
- The clock trunk gives each plane branch its own buffer chain (`6954133`): the plane pins of runs/17's trial
  top fall within 4.9 ps at SS (247.6 to 252.5 ps, share 255).
- The reset bound is split in the SDC of both levels (`1d3dccf`): 230 ps in the plane, met by 41.9 ps in
  runs/17's plane, and 370 ps from the port to the plane pins, met by 20.9 ps on runs/17's trial top after
  detailed route.
- The ECO repairs slew and capacitance on the extracted parasitics, and a second round on its own extraction
  mends what its route leaves (`d1d7f52`).
- Hand-off views (`make views`): a standalone SDC per level and mode written from the final database, its
  comparison with the committed constraints, each level timed from its views alone, and the pin order as CSV
  with the plane's lane pins checked against the PHY order (`make views-check`). All but the views' timing
  passed on runs/15's databases, where the plane's netlist lacks the four new status ports.
- Flat timing lists the worst endpoint of each side for every group that differs by more than 5 ps from the
  hierarchical result.
- Scan chains at both levels with the shift simulation; the four-state reset simulation.
- Five faults of `92ef7b0`, each with a test that fails on that commit (runs/21): timeouts that act on a limit
  lowered below their running count (`+test=limits`); registers that a transmit or lane reset does not clear
  no longer see the reset synchronizer's asynchronous output, and `host_rx_valid` and `apb_pready` come from
  their registers (`make reset-cones-LEVEL` on the synthesized netlists, in CI); a configuration handshake
  that completes no round in a core reset that the core did not serve (`+test=corereset`); a marker search
  that pairs any two marker words 257 words apart (`+test=markers`); and flat timing that applies every
  section of the plane's asynchronous SDC and fails on a clock-to-clock check between asynchronous clocks.
  Coverage with the new runs is 100% of lines and branches at both levels.
- The reorder SRAMs' clock comes from a trunk of its own (`40a11fc`), balanced to 50 ps before the register
  mean since `f807373` (20 ps before until then). In trial tops of `92ef7b0` the trunk took the SRAMs' write
  data from -40.0 ps setup and -37.4 ps hold to +19.0 and +4.9 ps at the clock tree stage, and hold at global
  route from -29.4 ps to +1.2 ps (runs/21). With early leaves held within 8 ps of the mean, register skew at
  global route fell from 106.7 ps to 79.0 ps at SS.
- Both levels of the current RTL: SIGNOFF PASS, recorded, the plane with 28 checks and the top with 29
  (runs/25).
- The port buffers of the planes' scan ports start fixed in the strip under the planes, below their
  south-edge pins (`ba92ff8`), so that the channel wire to the plane's north-edge pin is an inner net that
  repair buffers. `scan_out[19]`'s port wire had a 1,228 ps edge at runs/21's global route. On runs/22's top
  the scan outputs drive 5.5 fF from their buffers with a 31 ps edge.
- Better tests for mutant survivors: top 29 (the host window bound) fails the `backpressure` run, which now
  checks `host_tx_ready` at every handover near the closed window; plane 10, 21 and 108 fail new checks of
  lane reset release, a frame cut by a lane reset and missed markers in `resets`, and plane 109 fails init
  frames sent while failed in `planeloss` (`ad37a82`, `bd2006d`).

- Registers one edge behind a reset (runs/25): `make reset-cones-LEVEL` lists every register, clock gate,
  SRAM input and output port that a reset leaves alone and that reads a register it clears, 221 groups in the
  plane and 38 at the top, each with its reason in the level's reset path list (`constraints/`). Four paths
  that could leave a wrong value were mended, each with a test that fails before the mend: the snapshot's
  status, events and counters are cleared by the register that makes the core reset's mark (`5888299`), the
  APB request takes the APB reset after the command (`e173d3f`), the output stage takes the core reset from
  one register (`6274916`, `make out-stage-reset`), and `apb_pready` and the read data take the APB reset
  together (`645a384`). The reset crossing reasons of both levels and the specification's Resets section
  say this.
- Flat sessions read the top's SDC with no warning (`76caf29`): the top's share of the reset bound to the
  plane pins applies only where the planes are blocks.
- Clock buffers below the top's clock gates move to their sinks like the rest of the tree (`ac2b821`): on
  the routed top of runs/25 the worst register clock-pin slew read 48.2 ps at TT before the ECO, and the top's
  sign-off passes its clocks check.

Open (each stands in `signoff/pending` unless said otherwise):

- Flat timing of runs/25 misses `core_clk` setup by 2.4 ps at SS in func, at `buffer_release[2]`, where the
  top on the plane's views and the plane alone meet +22.2 ps; and the flat clock report reads `core_clk` skew
  109.1 ps at SS against 100 ps (`snapshot[166]` to `u_plane1/txq_data_q[10]`). The top's registers spread
  63.4 ps at SS and its plane pins 242.2 to 257.3 ps. Neither cause has been read yet. Every other group of
  the flat run is met, and no clock-to-clock check between asynchronous clocks is timed. Not in pending.
- `make timing-cases` on runs/25's databases: `flat_timing_lane_setup` failed as it should, but
  `flat_timing_clock_pair` stops in every flat session on its own edit (`invalid command name "reset_path"`,
  a command that OpenSTA does not have), so the flat run's clock-pair check has still not been seen to fail on
  a bad input. The Gray and clock cases after it did not run. Not in pending.
- DRT-1231 on pins that an ECO did not touch: in runs/25 the plane's ECO route met it twice, as in runs/24,
  and the top's once (`buffer_frame[3427]/SE`). Each ended clean in a new session, the top's after about 40
  minutes. The cause is not known, and the recovery routes the pin's whole net again. Not in pending.
- An APB reset asserted in the cycle in which the APB side launches a round: the command registers take the
  reset at that edge or the next, so the core can take, for one round (32 ns), a replay timeout, lock timeout
  or retry limit that mixes bits of the written and the reset value. The force fail, re-enable and clear bits
  can only lose bits, which the specification allows for a command written less than two rounds before an
  APB reset. The reset path list found it after the top of runs/25 was laid out. The mend (the command
  taking the reset from the request's register) is not in that layout. An APB reset while `core_clk` is
  stopped lets the first round after it complete on an acknowledge from before the reset (integration
  notes, Known limitations). Not in pending.
- The reset path list's reasons are written from the RTL, group by group, and the check holds only that every
  group has one. `make reset-cones-LEVEL` sees one level at a time: a plane's output ports are judged by what
  the top does with them, and the top sees a plane instance as one cell. Not in pending.
- Mutant survivor top 30 of runs/25's draw (the lane reset synchronizer stage of plane 2's lane 0 stuck at 1)
  has no test. Not in pending.
- The build folder's placed, clock-tree and global-route databases of the plane were rebuilt at 4 threads in
  runs/25 by `make scan-sim-llr_plane` and `make views`, whose stamps hash the thread count, so the plane's
  scan shift ran on a placement rebuilt at 4 threads, not on the signed-off layout. Sign-off's own scan checks
  read the signed-off databases. Not in pending.
- Time: in runs/25 the top took 10 minutes from synthesis to its clock tree, 17 for global route, 53 for
  detailed route, 79 for the ECO with its new session and 50 for `signoff run`, at 12 threads; the plane's
  sign-off took about 35 minutes on 3 cores. Not in pending.
- The SRAM trunk is balanced on the placement estimate. At the end of runs/22's global routes the SRAM
  pins stood 8 and 49 ps later against the register mean than on that estimate, while a first route of the
  next RTL kept them where the tree stage aimed. Its buffers had moved by up to 1.4 um in the stage's
  legalization, and the global route now holds the clock cells in place (`f9a6dfe`). In the trial with it the
  latest SRAM ended 49.1 ps before the mean, where the trial without it ended 23.8 ps before. The trunk's
  routed latency has not been compared with its extraction after detailed route. The global route script is
  shared, so the plane's clock cells are held too; the one plane built so (runs/23) met setup +9.05 ps at
  its global route and routed clean. Not in pending.
- The reset bound's split (`1d3dccf`) holds at both sign-offs of runs/25, so its pending row is gone.
- The bound of the reorder write wait with four live planes (cycle 5, which the two frame buffers cover with
  no cycle to spare) is checked by simulation only. The merge model, with the RTL's handoff and pointer rule,
  holds it at 16 and 24 reorder slots while each plane sends its tags in order, and leaves a frame waiting in
  cycle 6 when a plane may send any tag of its bank (design review row 34). Not in pending.
- `planeloss` fails with `+replay_stop_shift` of 27 to 31 core cycles, at the check that the gap sent into
  plane 0's handshake counts nothing. `SEQ_ERRORS` of plane 0 reads 17 above its count before the gap. Plane
  0's first frames after that handshake reach the top while frames tagged with three live planes are still
  arriving, and planes 1 to 3 each hold a frame of bank 0 for the merge head. Those take the bank's write slots
  first, so plane 0's first frame is written 8 cycles after its last beat and its third frame is refused, with
  the gaps behind it counted too. The specification allows a refusal while frames tagged with three live planes
  are in flight, and the check expects none. The sign-off runs use shift 0 and pass. Not in pending.
- The status counters' saturation is tested on the register units alone (`make status-counters`), not in
  the top bench, which cannot reach 65,535 overrun episodes in its run time. The unit bench finds the cycle
  in which a clear acts from a signal inside `llr_config_sync`, since the ports do not show it. Not in
  pending.
- Flat against hierarchical timing: the causes of the differences over 5 ps are written for runs/15's
  databases in runs/17; the closing run's table needs its own. Not in pending.
- CI took 55 to 56 minutes on 3 cores at `f807373` and `07dc08a`, nearly three times its 20-minute aim,
  mostly in the mutant checks, which run every bench run for each mutant. The bench runs take 76 s at the top and 72 s in the
  plane's draw, where the sign-off command asks for 40 s. Not in pending.
- Five mutant survivors have no test. Four change no output: top 19 (an SRAM chip enable stuck at 1, whose
  extra reads no output uses), top 25 (a frame buffer that never enters its skip state after a refused first
  beat, which then frees itself at the frame's end), top 100 (an extra close beat while plane 3 is down,
  which the top drops) and top 102 (a frame end term that is equal from reset on). Every top output was
  hashed in all fifteen runs with each of them on and off, and the hashes matched. Proofs of 25, 100 and 102
  with SymbiYosys, each also seen to fail on a changed copy, ran in a scratch setup outside this repository,
  and those of 25 and 100 rest on environment assumptions. Plane 5 (the deskew buffer overwriting its oldest
  word when full) moved only the time at which the skew error is raised, by 1 to 8 ns in 24 lane pauses,
  which the specification does not fix. The sign-off command still counts all five as survivors. Not in
  pending.
- The new mutant checks are narrow: `host_tx_ready` is checked at the window edge in one run only and relies
  on the three-entry output stage; the check of init frames while failed (plane 109) caught the mutant with
  three hits at seed 4 and depends on the re-enable timing; the lane reset cut (plane 21) needs lanes 6 and 3
  to run four words early. The release check (plane 10) takes its two lane cycles from the integration notes,
  and the `markers` row of the verification plan (lock at the second real marker after the release) does not
  hold for a marker on the first lane edge after the release. Not in pending.
- The marker search takes two payload words of the marker's value exactly 257 words apart as a marker pair,
  as the specification states. Not in pending.
- `+test=corereset` does not catch the power-up half of the configuration handshake fault: a core that
  held its acknowledge in reset and kept its snapshot would pass it, since the simulator starts every
  register at 0. Only the `apb` run's reset values under the mutant check's all-ones start would show it.
  The run's allowance for the transmit path (16 lane cycles in the 88.9 ns rewind bound of `+test=limits`) is
  derived from the transmit buffer's depth, not given by the documents. Not in pending.
## RTL freeze

The RTL was frozen at commit `54c56ed`. A later RTL change needs a reason from a report, a review or a failing
test, written in its commit. Changes since: the output stage's load enables (`f0d24ff`, for the 62 ps setup
miss of runs/07) then its ring of entries with a registered read select (`45915dc`, for the 172 ps miss
of the load enables, runs/08), a copy of the read select for each 32-bit port slice (`3311b01`, for the
34.6 ps miss of the single select, runs/09), and the lap bound (`4065262`, for the failing pair bench run
`pair_lap`, in which the peer host took a frame held through two timed-out handshakes as new data). The lap
bound adds the top unit `llr_lap_guard` and the plane output `sts_ack_count[7:0]`. The unit was then recast in
generate loops (`f5b8fe0`), since the four-state simulation's Icarus could not elaborate its loop indices; a
Yosys equivalence proof holds it to the earlier form. The host transmit path then took a registered
`host_tx_ready` and a skid register (`5692b93`, for the 13.0 ps setup miss of `host_tx_ready` at SS, runs/15),
and the receive lanes the overrun rule (`cd1d888`, for the review's failing case of a stopped or slow
`core_clk`, design review rows 20 to 30), which adds the plane outputs `sts_overflow[1:0]` and
`sts_overrun[1:0]`. A frame buffer of the top then took the next frame in its own write cycle (`81f8630`,
`a2a8c0d`, for the refusals of `make bench-jitter` with four live planes, design review rows 31 to 34), which
makes the plane input `rxf_ready` the OR of two registers. The two host transmit entries were then made
equal, written and read in turn (`38f7c87`, for the 62.7 ps setup miss at the enable of the host transmit
register's clock gate, runs/20), with no change at the port. Five faults of `92ef7b0` were then mended (runs/21):
the plane's timeouts compare with at least their limit (`0315f59`), logic that a transmit or lane reset does
not clear takes a copy of it retimed by two stages (`bcccd3a`), the marker search keeps a match flag for each
of the last 257 words (`10268bc`, 514 flops a plane), the configuration handshake marks rounds served in a
core reset (`76c68d0`, a snapshot bit), and `host_rx_valid` and `apb_pready` come from their registers
(`a8770cf`). The reorder's write data then took a copy of its select for each 32-bit slice (`fbe066e`, 128
flops, for the 107.7 ps setup and 18.6 ps hold misses on the SRAMs' write data, runs/22). The registers one
edge behind a reset were then mended where a value from the assertion cycle could last or be seen (runs/25):
the configuration handshake's status, events and counters (`5888299`), the APB request (`e173d3f`), the output
stage (`6274916`) and `apb_pready` with the read data (`645a384`), each for a failing test of its own.

## Using the repository

Tools: `signoff` (the project's sign-off command), Yosys with its built-in `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, Tcl, GNU make, and `rumur`
(installed from Debian's packages by `make model`). The ASAP7 platform of OpenROAD-flow-scripts is read from
`$FLOW_HOME/platforms/asap7`.

Test command (this is what CI runs):

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the pair bench's long runs,
the lane-level overrun bench and the top bench's jitter runs with their bad cases, the plane through global
placement with its floorplan check, the top's synthesis with its output-stage report, the reset cone check
on both synthesized netlists, the bad cases of the project's own checks (the pin order's among them), and `signoff run --early` on the plane's placed database
and the top's synthesized netlist. A run that fails under a row of `signoff/pending` is reported as a listed
miss and does not fail the checks. CI passed on a clean clone of `99c0b46` (26 passed, 0 failed, no listed
miss) in about 61 minutes on 3 cores with a plane sign-off beside it, over the 20 minutes aimed at: the
mutant checks now also run the three new bench runs and build a second top bench, and took 1,897 s at the top
and 1,580 s in the plane.

Other targets:

| Target | Does |
|---|---|
| `make signoff` | from a clean build: both levels to GDS, `signoff run` at each level, then every project check below |
| `make views` | hand-off views of both levels in `build/views/LEVEL`: GDS, LEF, Liberty per corner, netlist, SPEF, a standalone SDC per mode, pin order as CSV |
| `make views-check` | the hand-off SDC against the committed one on the final database, each level timed from its views alone in both modes at SS and FF, and the plane's lane pins in the PHY order; needs the routed databases of both levels |
| `make views-bad-cases` | the view checks on their bad inputs under `tests/cases`, which must fail; the SDC and timing cases edit copies of the plane's views and need its routed database, so only the pin order case runs in CI (`make pin-order-bad-case`) |
| `make gds-LEVEL` | synthesis, floorplan, placement, clock trees, global and detailed route, ECO, fill and GDS of a level |
| `make abstract-llr_plane` | the plane's LEF and one Liberty view per corner from the routed plane, each corner in its own session (`ABSTRACT_SOURCE=3_place` takes them from placement) |
| `make scan-sim-LEVEL` | a shift through every scan chain of the placed netlist |
| `make four-state` | Icarus four-state simulation: no control output unknown after reset (`four-state-netlist` on both netlists) |
| `make cell-mix-LEVEL` | SLVT share of cells and utilization over the level's own region |
| `make ir-sum` | static IR drop of plane and top added per rail, from both sign-off reports |
| `make flat-timing` | both levels' final netlists and SPEF timed flat, in both modes at SS and FF, against the hierarchical result |
| `make gray-report` | bit-to-bit skew and data-path delay of every Gray pointer bus (`GRAY_LEVEL=plane` for the plane alone) |
| `make clock-report-plane`, `-top`, `-flat` | insertion, skew and clock-tree slew per clock |
| `make checks-bad-cases`, `make timing-cases` | each project check on its bad input under `tests/cases`, which must fail |
| `make check-floorplan-LEVEL` | holds a placed database to the floorplan and scan targets |
| `make output-stages` | the register and the cells behind each host and APB output of the top's synthesized netlist (`make output-stages-bad-case` must see it fail on `tests/cases/output_stages_no_driver`) |
| `make reset-cones-LEVEL` | each reset synchronizer output of the level's synthesized netlist held asserted, and every register, clock-gate enable, macro input and output port in its combinational fan-out that the reset does not clear listed as a finding (`make reset-cones-bad-case` must see it fail on `tests/cases/reset_cone_enable`); then every register, gate, macro input and output port that the reset leaves alone and that reads a register it clears, grouped by bus and compared with the level's reset path list in `constraints/`, where each group needs a reason (`make reset-paths-bad-case` must see it fail on a list that lacks a group) |
| `make out-stage-reset` | the top's output stage alone through core resets asserted just before an edge, with some of its registers forced to miss that edge: every beat that the host takes must be a whole frame (`make out-stage-reset-bad-case` must see it fail on a copy whose registers take the synchronizer output itself) |
| `make model` | the Murphi protocol models (outside CI) |
| `make bench` | sign-off's lock, design and bench checks at both levels |
| `make bench-jitter` | the top bench's `workload` and `deskew` runs with `LLR_SYNC_JITTER` defined, which sign-off cannot define for single runs (`make bench-jitter-bad-case` must see them fail with the plane's `EB_DEPTH` at 6, `tests/cases/bench_jitter_depth6`) |
| `make lane-overrun` | one receive lane through steady traffic, `core_clk` stops and slowdowns and cold starts, with and without `LLR_SYNC_JITTER` (`make lane-overrun-bad-case` must see it fail at `EB_DEPTH` 6) |
| `make status-counters` | every error counter and both halves of every `OVERFLOWS` register taken past saturation, read, and cleared over APB, on `llr_config_sync` and `llr_apb_regs` alone and an event placed one cycle before, in and after the cycle of a clear; the status kept through a core reset asserted at 41 phases of a round, with the mark's register forced to take it one edge late, a counter clear not repeated by an APB reset, and a read across an APB reset's assertion (`make status-counters-bad-case` and `make status-counters-clear-bad-case` must see it fail on counters that wrap and on a clear that drops the event of its cycle) |
| `make pair-long` | the pair bench's `pair_lap` and `pair_outage` runs, too long for sign-off, on the RTL with the SRAM and clock-gate models of `tb/models` (`make pair-long-bad-case` must see them fail on `tests/cases/pair_long_bad`) |

`build/` holds every result. A stage reruns when the content of its inputs changes. A miss of a project
check stands in `signoff/pending` under a key without a colon; the command's own misses stand there under
`NAME:CHECK`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `plane/`, `top/` |
| `tb/` | the top-level bench, the two-block bench, the four-state bench and the simulation models of the SRAM macros and the clock gate (`models/`) |
| `model/` | protocol models and the reference model |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library, per-level settings and scripts, stage scripts, the lane pin-order file |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records, `signoff.csv` |
| `scripts/` | the project's own checks and reports |
| `tests/cases/` | test inputs written here |
