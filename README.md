# Eltanin-LLR

Eltanin-LLR is the link-layer retry and sequence merge block of a 400 Gb/s NIC that stripes its traffic
over four switch planes. Each plane is a hardened partition, `llr_plane`, that runs a go-back-N link over
two 53.125 Gb/s lanes with replay from two SRAMs. The top, `llr_top`, gives every host frame a 16-bit
global tag, stripes frames over the live planes, restores tag order through a 512-frame reorder buffer in
eight SRAMs, and moves a failed plane's unacknowledged frames onto the survivors. The target is the ASAP7
kit at 1.0625 GHz (`core_clk` 941.18 ps), signed off at the slow corner with 5% OCV and hold at the fast one.

![llr_top final database, runs/24](runs/llr_top_r24.png)

The picture is the instance map of the top of `3234915` after its detailed route in runs/23 (no violation,
before its ECO; made by `scripts/layout_picture.py`): grey, the four planes along the south edge and the eight
reorder SRAMs; colours, the top's own units; hatched, the northeast notch kept for the management controller.
Earlier tops are drawn in the same way in runs/llr_top_r15.png (runs/15's final database),
runs/llr_top_routed.png (runs/12, the RTL before the lap bound) and runs/llr_top_r14.png.

**Status (runs/24, figures from `d6d496e`): the plane is signed off; the top is not.** Both levels were built
from an empty build folder at 12 threads, with the steps of `make signoff` run one by one rather than by the
script. The plane ends in SIGNOFF PASS (28 checks, recorded): setup +22.2 ps at SS, hold +2.8 ps at FF, VDD
drop 0.43%, after the floorplan keeps the unstrapped row above each SRAM empty (`b0428a0`, `d6d496e`; the plane
of `839b0f0` failed IR at 1.69%). Its ECO route met DRT-1231 twice and ended clean in a third session
(`839b0f0`: a blocked route goes on in a new session). The top on that plane routed clean (4,829 s) and its ECO
routed clean with no blocked pin, but its `signoff run` fails two checks: setup -2.7 ps at SS on
`host_tx_data[70]` (1 endpoint) and clock-pin slew 104.4 ps at TT on 10 pins under `u_lap_guard` (limit 60);
27 checks pass, hold among them. Flat timing, the Gray bus and flat clock reports and the timing bad cases
stopped on reading the top SDC (16 warnings taken as an error) and have no result. The instance map of that
top's final database is runs/llr_top_r24.png. Other figures below are from the runs they name.

## Targets and results

Plane figures marked runs/22 are from the SIGNOFF PASS of the plane of the current RTL (built from `ac6e58c`'s
plane files, judged and recorded by one `signoff run` at `ba92ff8`), not from a `make signoff`. Other plane
figures are from runs/18, the `make signoff` of `b89e270` (recorded), of the RTL before the five mends of
runs/21.
Top and flat figures are from runs/15, the top of the RTL before the registered `host_tx_ready` and the
receive overrun rule, built from `e748a32` with the ECO fix of `c06925b`, and the project's checks in the
same run. Function figures are from CI of `07dc08a` (the top bench's runs, coverage and mutants at both levels).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Merge release interval, all planes at line rate | at most 1.3 core cycles per frame | 1.2848 | bench `+test=workload`, `fbe066e` |
| Setup / hold, plane, func and scan | met at SS / FF | +11.9 ps / +4.0 ps (sign-off, extracted) | runs/22 |
| Setup / hold, top | met at SS / FF | -13.0 ps (miss, `host_tx_ready`) / +5.9 ps; scan +221.7 ps | runs/15 |
| `core_clk` skew | 80 ps in a plane, 100 ps across | plane 45.5 ps (runs/22); top registers 65.1 ps at SS; flat 93.2 ps at SS, 99.6 ps at FF; port registers 30.4 ps from their mean (limit 47.1) | runs/18, runs/15 |
| `core_clk` insertion | 595 ps flat (340 ps in the plane) | plane 280.2 ps (runs/22); top registers 556.9 ps; plane pins 231.1 to 271.4 ps in runs/15 and 247.6 to 252.5 ps on runs/17's trial top (share 255); flat 585.0 ps | runs/18, runs/15, runs/17 |
| Lane and transmit clocks | insertion 350 ps, skew 80 ps | plane: 165.3 / 20.0 ps (lane), 98.8 / 2.7 ps (tx) (runs/18); flat (runs/15): 178.0 / 19.8 ps (lane), 105.0 / 2.3 ps (tx) | runs/18, runs/15 |
| Gray pointer buses | skew 150 ps, delay 600 ps | 24 buses in the design since the receive overrun rule (see the specification, section Clocks); the plane alone has its 6, worst 24.5 ps skew and 108.3 ps delay at SS; runs/15 measured the 16 of the earlier RTL, flat, and all passed | runs/17, runs/15 |
| SLVT share | at most 32% of cells | plane 3.86%, utilization 65.6% (runs/18; 65.1% in runs/22); top 3.69% of its own cells and 3.87% with the four planes, utilization 58.7% of its own region above the planes | runs/18, runs/15 |
| Static IR drop per rail | 3% (1% plane, 2% top) | plane 0.65% (runs/22, worst rail); top 1.34% / 1.20% (VDD / VSS, runs/15); runs/15's sum 2.24% / 1.66% | runs/22, runs/15 |
| Clock-pin slew (sign-off) | 60 ps at TT | plane 55.5 ps (runs/22); top 59.2 ps | runs/22, runs/15 |
| Slew limit (sign-off) | 320 ps | plane met; top 391.5 ps on one pin at SS (miss, `wire15426/A`), met at TT and FF | runs/15 |
| Flat timing, both levels together | met at SS / FF, compared with the hierarchical result | core_clk setup +3.0 ps flat against -12.4 ps hierarchical at SS, hold +18.1 / +5.9 ps as hierarchical; reset maximum delay +128.4 ps at SS | runs/15 |
| Coverage, lines / branches | 90% | 100% / 100% at both levels | CI of `07dc08a` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28/30 and 18/20 (survivors 19, 25, 100, 102), plane 28/30 and 20/20 (survivor 5); the five have no test (see Open) | CI of `07dc08a` |
| Cells | about 112,000 planned | plane 28,254 synthesized and 34,367 placed (runs/22); top 49,979 synthesized (runs/18) and 64,748 placed (runs/15) | runs/22, runs/18, runs/15 |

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
- The plane of the current RTL: SIGNOFF PASS, 28 checks, recorded (runs/22).
- The port buffers of the planes' scan ports start fixed in the strip under the planes, below their
  south-edge pins (`ba92ff8`), so that the channel wire to the plane's north-edge pin is an inner net that
  repair buffers. `scan_out[19]`'s port wire had a 1,228 ps edge at runs/21's global route. On runs/22's top
  the scan outputs drive 5.5 fF from their buffers with a 31 ps edge.
- Better tests for mutant survivors: top 29 (the host window bound) fails the `backpressure` run, which now
  checks `host_tx_ready` at every handover near the closed window; plane 10, 21 and 108 fail new checks of
  lane reset release, a frame cut by a lane reset and missed markers in `resets`, and plane 109 fails init
  frames sent while failed in `planeloss` (`ad37a82`, `bd2006d`).

Open (each stands in `signoff/pending` unless said otherwise):

- The top of the current RTL is not signed off, and no whole `make signoff` of it has run. In runs/23 the top
  of `3234915` on runs/22's plane met every group at global route (setup +0.8 ps at SS, hold +4.0 ps at FF)
  and its detailed route at 12 threads ended with no violation after 8,689 s (36,708, 10,574, 9,463, 489,
  38, 4, 4 and 0 by pass; runs/20's: 35,260, 9,999, 9,139, then 0 by its tenth pass). Its ECO's route
  met DRT-1231 on two scan flops' SE pins, as the plane's did (next item), and was routing again at landing; the final database, views, sign-off, and the flat timing check with its bad case have not run.
  Not in pending.
- The plane of this commit's flow has not been built to a clean ECO. In runs/23, at 12 threads, the ECO's
  detailed route met DRT-1231 on a scan flop's SE pin that the ECO had not touched, destroyed the wires of
  that pin's net (a 67-pin scan enable branch) and stayed at 439 violations through 64 passes and two
  clean-up rounds; the stage dropped its buffer repair, and that plane's `signoff run` fails slew (2 pins
  at 329.7 ps against 320 at SS) and hold (-0.8 ps at FF on 3 endpoints). runs/22's plane (4 threads, without the held clock cells) routed its ECO clean. Which of the
  two differences leads to the blocked pin has not been tried. The top's ECO in runs/23 met the same error on
  two SE pins (`buffer_frame[3655]`, `entry_frame[602]`) that it had not touched, so the cause is not the
  plane's alone. The recovery re-routes the pin's whole net, here a scan enable branch, and has no narrower
  form yet. Not in pending.
- The top's register tree: at runs/22's global route the registers spread from 503.6 to 590.8 ps at SS
  (87.2 ps), with `buffer_release` among the latest, about 35 ps after the mean, below a branch that the
  flow cut (`clkbuf_cut_*`). With the write select copied, the trials' spread was 491.0 to 551.1 ps (60.1
  ps). No routed top of the current scripts has shown the flat skew, which must stay 10 ps below its 100 ps
  limit at every corner. Not in pending.
- The SRAM trunk is balanced on the placement estimate. At the end of runs/22's global routes the SRAM
  pins stood 8 and 49 ps later against the register mean than on that estimate, while a first route of the
  next RTL kept them where the tree stage aimed. Its buffers had moved by up to 1.4 um in the stage's
  legalization, and the global route now holds the clock cells in place (`f9a6dfe`). In the trial with it the
  latest SRAM ended 49.1 ps before the mean, where the trial without it ended 23.8 ps before. The trunk's
  routed latency has not been compared with its extraction after detailed route. The global route script is
  shared, so the plane's clock cells are held too; the one plane built so (runs/23) met setup +9.05 ps at
  its global route and routed clean. Not in pending.
- The top's `make signoff` takes longer than a working session allows. In runs/20 the plane's views took 54
  minutes (with CI beside them), the top reached its clock tree 15 minutes later, its global route took 68
  minutes and its detailed route 84, and the ECO was still routing 30 minutes after that. runs/22's global
  route took 72 minutes at 12 threads beside the plane's sign-off and two simulation jobs. In runs/23 the
  plane's detailed route took 30 minutes at 12 threads and its failed ECO route over an hour more (its end on
  3 cores); the top's stages to global route took 52 minutes at 12 threads, and its detailed route 145
  minutes. Not in pending.
- No row of `signoff/pending` covers a check of the top's sign-off, so the next top sign-off judges every
  timing and electrical item at full strength. runs/15's two misses, `host_tx_ready` setup (-13.0 ps at SS)
  and slew at the ECO buffer `wire15426/A` (391.5 ps), are of an earlier RTL and ECO. The port is now driven
  from a register, and the ECO repairs slew on extracted parasitics. Neither has been measured on a signed-off
  top of the current RTL.
- `reset_bound_split` stands until a top sign-off passes with the split. The plane's share is met in
  runs/18's and runs/19's plane sign-offs, and the top's share met by 23.3 ps at runs/19's global route.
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
- The flat timing's check that no path between two asynchronous clocks is timed as a clock-to-clock check,
  and its bad case `flat_timing_clock_pair`, need routed databases of both levels and have not run. Not in
  pending.
- Reset crossings: registers that a reset clears can still feed, one register later, registers that it does
  not clear (the transmit buffer's write count into its full flag and the pipeline's enable, a lane
  buffer's read side into the marker search). These act as two-stage synchronizers of the reset's
  assertion, not as a retimed copy. The configuration handshake's mark of a round served in reset takes the
  core reset through one register only. `make reset-cones-LEVEL` sees one level at a time, and a plane
  instance at the top as a black box. Not in pending.
- The marker search takes two payload words of the marker's value exactly 257 words apart as a marker pair,
  as the specification states. Not in pending.
- `+test=corereset` does not catch the power-up half of the configuration handshake fault: a core that
  held its acknowledge in reset and kept its snapshot would pass it, since the simulator starts every
  register at 0. Only the `apb` run's reset values under the mutant check's all-ones start would show it.
  The run's allowance for the transmit path (16 lane cycles in the 88.9 ns rewind bound of `+test=limits`) is
  derived from the transmit buffer's depth, not given by the documents. Not in pending.
- An APB reset while `core_clk` is stopped: the first round after it can complete on an acknowledge from
  before the reset and deliver status and events from before it (integration notes, Known limitations). An
  APB reset during a round, with `core_clk` slower than about a third of `apb_clk`, can let the core take a
  command that mixes old and reset bits for one round; no document states it yet. Not in pending.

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
flops, for the 107.7 ps setup and 18.6 ps hold misses on the SRAMs' write data, runs/22).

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
| `make status-counters` | every error counter and both halves of every `OVERFLOWS` register taken past saturation, read, and cleared over APB, on `llr_config_sync` and `llr_apb_regs` alone and an event placed one cycle before, in and after the cycle of a clear (`make status-counters-bad-case` and `make status-counters-clear-bad-case` must see it fail on counters that wrap and on a clear that drops the event of its cycle) |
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
