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

**Status: the plane is signed off; the top of the same RTL is routed clean and misses sign-off on one setup
endpoint and one slew pin, so the block is not ready for hand-off.** runs/15 ran the steps of `make signoff`
on `e748a32` and `63e2a39`, with the plane's build of runs/14 (SIGNOFF PASS, 27 checks, recorded). The top
went through global route with no overflow, detailed route with no violation and its ECO with no route
violation, and `make views` wrote the hand-off views of both levels. The top's whole sign-off run is recorded
and ends in SIGNOFF FAIL: open on `host_tx_ready` (-13.0 ps at SS) and on 391.5 ps of slew at one ECO buffer's
input at SS, and failed on two pending rows that no longer fail. Every project check passes on this top,
flat timing and the flat clock report included. The last top signed off (SIGNOFF PASS, 29 checks) is runs/12's,
of the RTL before the lap bound.

## Targets and results

Plane figures are from runs/14 (the plane that `make signoff` built from `8608adf`, which runs/15 reused), its
whole `signoff run` (recorded) and the project's plane checks. Top and flat figures are from runs/15: the top
built from `e748a32` with the ECO fix of `c06925b` (flow of `63e2a39`), its whole `signoff run` (recorded) and
the project's checks in the same run. Function figures are from `signoff run --only lock,design,bench,coverage,mutants`
on commit `c2672af` at both levels.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Merge release interval, all planes at line rate | at most 1.3 core cycles per frame | 1.2842 | bench `+test=workload` |
| Setup / hold, plane, func and scan | met at SS / FF | +2.6 ps / +5.9 ps (sign-off, extracted) | runs/14 |
| Setup / hold, top | met at SS / FF | -13.0 ps (miss, `host_tx_ready`) / +5.9 ps; scan +221.7 ps | runs/15 |
| `core_clk` skew | 80 ps in a plane, 100 ps across | plane 39.6 ps; top registers 65.1 ps at SS; flat 93.2 ps at SS, 99.6 ps at FF; port registers 30.4 ps from their mean (limit 47.1) | runs/14, runs/15 |
| `core_clk` insertion | 595 ps flat (340 ps in the plane) | plane 311.8 ps; top registers 556.9 ps; plane pins 231.1 to 271.4 ps (share 255); flat 585.0 ps | runs/14, runs/15 |
| Lane and transmit clocks | insertion 350 ps, skew 80 ps | plane: 158.3 / 19.8 ps (lane), 84.9 / 2.3 ps (tx); flat: 178.0 / 19.8 ps (lane), 105.0 / 2.3 ps (tx) | runs/14, runs/15 |
| Gray pointer buses | skew 150 ps, delay 600 ps | 24 buses in the design since the receive overrun rule (see the specification, section Clocks); runs/15 measured the 16 of the earlier RTL, flat, and all passed | runs/15 |
| SLVT share | at most 32% of cells | plane 3.96%, utilization 62.2%; top 3.69% of its own cells and 3.87% with the four planes, utilization 58.7% of its own region above the planes | runs/14, runs/15 |
| Static IR drop per rail | 3% (1% plane, 2% top) | plane 0.90% / 0.46%; top 1.34% / 1.20% (VDD / VSS); sum 2.24% / 1.66% | runs/15 |
| Clock-pin slew (sign-off) | 60 ps at TT | plane 37.5 ps; top 59.2 ps | runs/14, runs/15 |
| Slew limit (sign-off) | 320 ps | plane met; top 391.5 ps on one pin at SS (miss, `wire15426/A`), met at TT and FF | runs/15 |
| Flat timing, both levels together | met at SS / FF, compared with the hierarchical result | core_clk setup +3.0 ps flat against -12.4 ps hierarchical at SS, hold +18.1 / +5.9 ps as hierarchical; reset maximum delay +128.4 ps at SS | runs/15 |
| Coverage, lines / branches | 90% | 100% / 100% at both levels | `c2672af` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28/30 and 18/20, plane 26/30 and 19/20 | `c2672af` |
| Cells | about 112,000 planned | plane 33,562 placed; top 64,748 placed | runs/14, runs/15 |

## What is closed and what is open

Closed at this commit:

- Specification, interface, design review and integration notes; full-size RTL with the lap bound; the
  top-level bench, the two-block bench with its long runs, and the protocol models, with 100% line and branch
  coverage at both levels in CI.
- The lap bound (RTL `4065262`): host tags stall by quarter while a frame of the next quarter is held anywhere
  in the block, and a plane that is not live and holds such a frame is recalled. `pair_lap` and `pair_outage`
  pass (`make pair-long`, CI), the top bench's `lap` run checks the stall against its own count of held frames
  per quarter, and `make -C model lap` passes with the same rule in the message model.
- `make -C model mutants` passes again: variant `stale_replay` now runs in a configuration of its own
  (`make -C model stale`), where the lap bound falls one tag short (see the specification, section Protocol
  models). In the lap run the variant survives, and by the model's rules it would at the RTL's sizes too,
  since the lap bound alone keeps the stale frame out while the reorder buffer is at most a quarter of the
  tag space. No run covers the RTL's sizes.
- Scan chains at both levels with the shift simulation; the four-state reset simulation (RTL and both
  netlists of runs/12 pass).
- The plane of the current RTL to GDS by `make signoff` (runs/14): its whole sign-off run ends in SIGNOFF PASS
  and is recorded in runs/signoff.csv. Its flow has SLVT clock trees with a buffer at each clock pin and wide leaves split, detailed
  route with no violation, a Vt-swap ECO stage on the routed database, fill, GDS, and LEF and Liberty views
  written one corner a session from an SDC without drivers.
- The top of the current RTL to GDS and views (runs/15): die 356 um high, global route with no overflow,
  detailed route and ECO route with no violation, the top's register tree with its wide leaf parents split
  and a BUFx12 as the delay chain's last buffer, and the ECO with Vt swaps, a sizing step for setup, slew
  repair, constant port drivers beside their pins, and a fallback to the swaps alone if its route stays dirty.
  Its whole sign-off run is recorded in runs/signoff.csv.
- Project scripts for flat timing, Gray buses, clock reports, SLVT share and utilization, and the IR sum, each
  seen to fail on its bad case. All of them, with scan shift and four-state, pass on runs/15's top.
  `make signoff` runs the plane's sign-off and checks beside the top's build and stops when the plane's views fail.

Open (each stands in `signoff/pending` unless said otherwise):

- Top setup at SS (`llr_top:slack`): -13.0 ps on `host_tx_ready` from `g_txq[1].u_txq.sending`, whose clock
  arrives about 20 ps after the register mean that the port budget refers to. Every cell on the path is SLVT,
  and the ECO's sizing step sized two of them. Flat timing, which takes the mean of every `core_clk` register,
  planes' included, passes it at +3.0 ps. The RTL of `5692b93` drives the port from a register and its
  output inverter; it has been synthesized but not yet placed or routed.
- Top slew at SS (`llr_top:electrical`): 391.5 ps at `wire15426/A` on `entry_frame[519]`, ahead of a buffer
  that the ECO's wire-length repair added on the placement estimate.
- The sign-off run also fails on the pending rows `llr_top:clocks` and `llr_top:record`, which it found no
  longer failing. They are removed at this commit, so the next run will not fail on them.
- Flat `core_clk` skew passes by 0.4 ps at FF (99.6 ps against 100). The last trunk buffer drives both plane
  branch buffers, about 75 um each way, and `clkbuf_planes_0` sees a 181 ps edge at SS, so planes 0 and 1 get
  the clock 40 ps after planes 2 and 3 (271 against 231 ps, share 255). Not in pending.
- The 600 ps reset bound is split between the levels in the top's flow only (`reset_bound_split`); the
  plane's own SDC still allows 600 ps, where its path takes about 195 ps. Flat, the bound is met by 128.4 ps.
- A re-enable of plane 0 after `tx_clk` was stopped at beat 0 of a replayed frame (`planeloss`) can leave
  the plane in its handshake until it fails, with both lanes locked and every frame reaching the receive
  link with a bad CRC. The committed run passes, but the same section fails when it starts 17 or 29 core
  cycles later, so it depends on where the stop falls (runs/16). Not in pending, since no committed run
  fails.
- `make bench-jitter` fails (`bench_jitter`). With `LLR_SYNC_JITTER`, `workload` and `deskew` keep every
  `OVERFLOWS` register at 0 and deliver every frame, but the planes count refused or gap frames in
  `SEQ_ERRORS` and replay them, which the specification's frame buffer margin does not allow with four live
  planes (runs/16).
- `OVERFLOWS` saturation is not tested. A count of 65,535 needs as many core clock stops, several
  milliseconds of simulated time, far beyond the bench's 40 s. Not in pending.
- `make signoff` has not run as one command on the current flow: runs/15 ran its steps without the clean
  step and reused runs/14's plane, and its top ECO ran twice (the first stopped on RSZ-0089). Not in pending.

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
`host_tx_ready` and a skid register (`5692b93`, for the 13.0 ps setup miss of `host_tx_ready` at SS, runs/15).

## Using the repository

Tools: `signoff` (the project's sign-off command), Yosys with its built-in `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, Tcl, GNU make, and `rumur`
(installed from Debian's packages by `make model`). The ASAP7 platform of OpenROAD-flow-scripts is read from
`$FLOW_HOME/platforms/asap7`.

Test command (this is what CI runs):

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the pair bench's long runs
and the top bench's jitter runs with their bad cases, the plane through global placement with its floorplan
check, the bad cases of the project's own checks, and `signoff run --early` on the plane's placed database
and the top's synthesized netlist.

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
| `make model` | the Murphi protocol models (outside CI) |
| `make bench` | sign-off's lock, design and bench checks at both levels |
| `make bench-jitter` | the top bench's `workload` and `deskew` runs with `LLR_SYNC_JITTER` defined, which sign-off cannot define for single runs (`make bench-jitter-bad-case` must see them fail with the plane's `EB_DEPTH` at 6, `tests/cases/bench_jitter_depth6`) |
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
