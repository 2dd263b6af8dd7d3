# Eltanin-LLR

Eltanin-LLR is the link-layer retry and sequence merge block of a 400 Gb/s NIC that stripes its traffic
over four switch planes. Each plane is a hardened partition, `llr_plane`, that runs a go-back-N link over
two 53.125 Gb/s lanes with replay from two SRAMs. The top, `llr_top`, gives every host frame a 16-bit
global tag, stripes frames over the live planes, restores tag order through a 512-frame reorder buffer in
eight SRAMs, and moves a failed plane's unacknowledged frames onto the survivors. The target is the ASAP7
kit at 1.0625 GHz (`core_clk` 941.18 ps), signed off at the slow corner with 5% OCV and hold at the fast one.

![llr_top after detailed route](runs/llr_top_r15.png)

The picture is the instance map of the top's final database of runs/15 (routed with no violation; made by
`scripts/layout_picture.py`): grey, the four planes along the south edge and the eight reorder SRAMs;
colours, the top's own units; hatched, the northeast notch kept for the management controller. Earlier tops
are drawn in the same way in runs/llr_top_routed.png (runs/12, the RTL before the lap bound) and
runs/llr_top_r14.png.

**Status: the plane is signed off, the top is not.** The closing `make signoff` of `ccd1193` (runs/20) took
the plane to SIGNOFF PASS again (setup +8.3 ps at SS, hold +5.5 ps at FF, recorded). The top, with the
obstructions over the SRAM slivers of `a9acd60`, routed with no violation, but its ECO found a setup miss at
the host transmit register's clock gate (-62.7 ps at SS after the Vt swaps, -24.5 ps after sizing), and the
run was stopped in the ECO so that the work could land. `38f7c87` takes the striper's take and the port's
valid off the host entries' gates, and `1de5f6a` cut the top's first hold repair at global route from
2,054 s to 217 s on runs/20's database. Neither has run in a whole build yet. The last top taken to its sign-off run is runs/15's,
and the last top signed off (SIGNOFF PASS, 29 checks) is runs/12's, both of earlier RTL.

## Targets and results

Plane figures are from runs/18, the `make signoff` of `b89e270` (recorded), unless they name another run.
runs/19 and runs/20, the `make signoff` runs of `6bfae1e` and `ccd1193`, gave the same plane figures.
Top and flat figures are from runs/15, the top of the RTL before the registered `host_tx_ready` and the
receive overrun rule, built from `e748a32` with the ECO fix of `c06925b`, and the project's checks in the
same run. Function figures are from `signoff run --only lock,design,bench,coverage,mutants` on commit
`c2672af` at both levels and from runs/18's plane.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Merge release interval, all planes at line rate | at most 1.3 core cycles per frame | 1.2842 | bench `+test=workload` |
| Setup / hold, plane, func and scan | met at SS / FF | +8.3 ps / +5.5 ps (sign-off, extracted) | runs/18 |
| Setup / hold, top | met at SS / FF | -13.0 ps (miss, `host_tx_ready`) / +5.9 ps; scan +221.7 ps | runs/15 |
| `core_clk` skew | 80 ps in a plane, 100 ps across | plane 53.4 ps (runs/18); top registers 65.1 ps at SS; flat 93.2 ps at SS, 99.6 ps at FF; port registers 30.4 ps from their mean (limit 47.1) | runs/18, runs/15 |
| `core_clk` insertion | 595 ps flat (340 ps in the plane) | plane 305.6 ps (runs/18); top registers 556.9 ps; plane pins 231.1 to 271.4 ps in runs/15 and 247.6 to 252.5 ps on runs/17's trial top (share 255); flat 585.0 ps | runs/18, runs/15, runs/17 |
| Lane and transmit clocks | insertion 350 ps, skew 80 ps | plane: 165.3 / 20.0 ps (lane), 98.8 / 2.7 ps (tx) (runs/18); flat (runs/15): 178.0 / 19.8 ps (lane), 105.0 / 2.3 ps (tx) | runs/18, runs/15 |
| Gray pointer buses | skew 150 ps, delay 600 ps | 24 buses in the design since the receive overrun rule (see the specification, section Clocks); the plane alone has its 6, worst 24.5 ps skew and 108.3 ps delay at SS; runs/15 measured the 16 of the earlier RTL, flat, and all passed | runs/17, runs/15 |
| SLVT share | at most 32% of cells | plane 3.86%, utilization 65.6% (runs/18); top 3.69% of its own cells and 3.87% with the four planes, utilization 58.7% of its own region above the planes | runs/18, runs/15 |
| Static IR drop per rail | 3% (1% plane, 2% top) | plane 0.63% / 0.62% (runs/18); top 1.34% / 1.20% (VDD / VSS, runs/15); runs/15's sum 2.24% / 1.66% | runs/18, runs/15 |
| Clock-pin slew (sign-off) | 60 ps at TT | plane 46.5 ps (runs/18); top 59.2 ps | runs/18, runs/15 |
| Slew limit (sign-off) | 320 ps | plane met; top 391.5 ps on one pin at SS (miss, `wire15426/A`), met at TT and FF | runs/15 |
| Flat timing, both levels together | met at SS / FF, compared with the hierarchical result | core_clk setup +3.0 ps flat against -12.4 ps hierarchical at SS, hold +18.1 / +5.9 ps as hierarchical; reset maximum delay +128.4 ps at SS | runs/15 |
| Coverage, lines / branches | 90% | 100% / 100% at both levels | `c2672af`, runs/18 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28/30 and 18/20, plane 26/30 and 19/20 (the same in runs/18) | `c2672af`, runs/18 |
| Cells | about 112,000 planned | plane 27,224 synthesized (runs/18); top 49,979 synthesized (runs/18) and 64,748 placed (runs/15) | runs/18, runs/15 |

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
- Mutant plane 109 is caught by an early data frame and a gap sent into a handshake (`planeloss`); the plane's
  draw also runs the two-block bench.
- The plane of the current RTL in a `make signoff` from a clean build: SIGNOFF PASS, 28 checks, recorded
  (runs/18, and again in runs/19), and `signoff run --release` on runs/19's plane: SIGNOFF PASS, 29 checks.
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

Open (each stands in `signoff/pending` unless said otherwise):

- The top of the current RTL is not signed off. runs/20's `make signoff` of `ccd1193` routed the top clean and
  stopped in its ECO with setup at -24.5 ps on the host transmit gate's enable after sizing. The RTL fix
  (`38f7c87`) and the global route's hold margin (`1de5f6a`) have run only in a trial top, not in a whole
  build. In that trial the host entries no longer appear among the setup paths, but the write data of one
  reorder SRAM (`u_reorder.g_bank[0].g_beat[2]`) misses setup by 44.6 ps at SS and hold by 36.6 ps at FF
  at the clock tree stage. At global route it ends with setup -13.2 ps at SS, hold -29.4 ps at FF on that
  SRAM's write data, and a register skew of 106.7 ps at SS with the latest register at 595.9 ps (runs/20).
  Both must be mended at their cause before a whole build. Not in pending.
- The top's register tree: runs/19's top showed 78.4 ps of `core_clk` register skew at SS by the clock tree
  estimate and 87.3 ps at global route (58.0 and 54.9 ps at FF). No routed top of the current scripts has
  shown the flat skew, which must stay 10 ps below its 100 ps limit at every corner. Not in pending.
- The top's `make signoff` takes longer than a working session allows. In runs/20 the plane's views took 54
  minutes (with CI beside them), the top reached its clock tree 15 minutes later, its global route took 68
  minutes and its detailed route 84, and the ECO was still routing 30 minutes after that. The 4 ps hold
  margin at global route took the first hold repair from 2,054 s to 217 s on runs/20's database, and to
  954 s on the trial top, where one SRAM's write data misses hold (runs/20). Not in pending.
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
register's clock gate, runs/20), with no change at the port.

## Using the repository

Tools: `signoff` (the project's sign-off command), Yosys with its built-in `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, Tcl, GNU make, and `rumur`
(installed from Debian's packages by `make model`). The ASAP7 platform of OpenROAD-flow-scripts is read from
`$FLOW_HOME/platforms/asap7`.

Test command (this is what CI runs):

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the pair bench's long runs,
the lane-level overrun bench and the top bench's jitter runs with their bad cases, the plane through global
placement with its floorplan check, the top's synthesis with its output-stage report, the bad cases of the
project's own checks (the pin order's among them), and `signoff run --early` on the plane's placed database
and the top's synthesized netlist. A run that fails under a row of `signoff/pending` is reported as a listed
miss and does not fail the checks. CI passed on a clean clone of `1de5f6a` (23 passed,
0 failed, no listed miss).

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
| `make reset-cones-LEVEL` | each reset synchronizer output of the level's synthesized netlist held asserted, and every register, clock-gate enable, macro input and output port in its combinational fan-out that the reset does not clear listed as a finding (`make reset-cones-bad-case` must see it fail on `tests/cases/reset_cone_enable`) |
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
