# Eltanin-LLR

Eltanin-LLR is the link-layer retry and sequence merge block of a 400 Gb/s NIC that stripes its traffic
over four switch planes. Each plane is a hardened partition, `llr_plane`, that runs a go-back-N link over
two 53.125 Gb/s lanes with replay from two SRAMs. The top, `llr_top`, gives every host frame a 16-bit
global tag, stripes frames over the live planes, restores tag order through a 512-frame reorder buffer in
eight SRAMs, and moves a failed plane's unacknowledged frames onto the survivors. The target is the ASAP7
kit at 1.0625 GHz (`core_clk` 941.18 ps), signed off at the slow corner with 5% OCV and hold at the fast one.

![llr_top after detailed route](runs/llr_top_routed.png)

The picture is the instance map of the top's final database of runs/12 (routed with no violation; made by
`scripts/layout_picture.py`): grey, the four planes along the south edge and the eight reorder SRAMs;
colours, the top's own units; hatched, the northeast notch kept for the management controller. That top is of
the RTL before the lap bound.

**Status: the RTL now carries the lap bound, and the plane built from it is signed off, but the top has not
been routed with it, so the block is not ready for hand-off.** The lap bound (`4065262`) mends the failing
`pair_lap` run: both long pair runs pass (`make pair-long`, in CI), the message model's lap configuration
passes with the same rule, and coverage stays at 100% at both levels. A `make signoff` from a clean clone of
`5194ffa` (runs/13) built the plane from this RTL. Its sign-off run missed setup by 1.0 ps on one input path,
and with the ECO setting of `3d17cde` on the same route the plane ends in SIGNOFF PASS (28 checks). The top of
that run stopped in global route with an overflow of 8 and setup at -38.1 ps. The last routed top, of the RTL
before the lap bound (runs/12), ended in SIGNOFF PASS (29 checks) with the flat `core_clk` skew 6.6 ps over its
limit. `make signoff` has not yet run to its end.

## Targets and results

Plane figures are from runs/13: the plane that `make signoff` built from `5194ffa`, with the ECO of `3d17cde`
run again on its route and its whole `signoff run` (the project's plane checks ran on the run's own plane,
whose ECO differs only in 8 Vt swaps). Top and flat figures are from runs/12: the top routed from the RTL of
`3311b01`, before the lap bound, with the ECOs of `ba22048` and `f2e367c`, and the project's reports on that
database with runs/08's plane. Function figures are from `signoff run --only lock,design,bench,coverage,mutants`
on commit `92085ca` for the plane and `f5b8fe0` for the top.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Merge release interval, all planes at line rate | at most 1.3 core cycles per frame | 1.2842 | bench `+test=workload` |
| Setup / hold, plane, func and scan | met at SS / FF | +2.6 ps / +5.9 ps (sign-off, extracted) | runs/13 |
| Setup / hold, top | met at SS / FF | +14.7 ps / +5.8 ps (sign-off, both modes); the top of the current RTL is not routed | runs/12 |
| `core_clk` skew | 80 ps in a plane, 100 ps across | plane 39.6 ps; top registers 94.0 ps; flat 106.6 ps at FF, 102.8 ps at SS (miss) | runs/13, runs/12 |
| `core_clk` insertion | 595 ps flat (340 ps in the plane) | plane 311.8 ps; top registers 559.7 ps, plane pins 238 to 247 ps (share 255); flat 568.6 ps | runs/13, runs/12 |
| Lane and transmit clocks | insertion 350 ps, skew 80 ps | plane: 158.3 / 19.8 ps (lane), 84.9 / 2.3 ps (tx); flat: 177.3 / 17.5 ps (lane), 103.8 / 1.7 ps (tx) | runs/13, runs/12 |
| Gray pointer buses | skew 150 ps, delay 600 ps | 16 buses in the design (see the specification, section Clocks); flat, all 16: at most 9.4 ps / 87.8 ps | runs/12 |
| SLVT share | at most 32% of cells | plane 3.94%, utilization 62.2%; top 3.29% of its own cells and 3.64% with the four planes, utilization 61.0% of its own region above the planes | runs/13, runs/12 |
| Static IR drop per rail | 3% (1% plane, 2% top) | plane 0.90%; top 1.34% / 1.66% (VDD / VSS); sum 2.04% / 2.29% with runs/08's plane | runs/13, runs/12 |
| Clock-pin slew (sign-off) | 60 ps at TT | plane 37.5 ps; top 53.2 ps | runs/13, runs/12 |
| Slew limit (sign-off) | 320 ps | met at both levels | runs/13, runs/12 |
| Flat timing, both levels together | met at SS / FF, compared with the hierarchical result | core_clk setup +1.3 ps flat against +3.1 ps, hold +3.0 ps against +3.3 ps; reset maximum delay +7.6 ps | runs/12 |
| Coverage, lines / branches | 90% | 100% / 100% at both levels | `92085ca`, `f5b8fe0` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28/30 and 18/20, plane 27/30 and 18/20 | `92085ca`, `f5b8fe0` |
| Cells | about 112,000 planned | plane 33,562; top 61,116 standard cells in runs/12's final database, 194,220 with four planes (taps, fill and decap left out) | runs/13, runs/12 |

## What is closed and what is open

Closed at this commit:

- Specification, interface, design review and integration notes; full-size RTL with the lap bound; the
  top-level bench, the two-block bench with its long runs, and the protocol models, with 100% line and branch
  coverage at both levels in CI.
- The lap bound (RTL `4065262`): host tags stall by quarter while a frame of the next quarter is held anywhere
  in the block, and a plane that is not live and holds such a frame is recalled. `pair_lap` and `pair_outage`
  pass (`make pair-long`, CI), the top bench's `lap` run checks the stall against its own count of held frames
  per quarter, and `make -C model lap` passes with the same rule in the message model.
- Scan chains at both levels with the shift simulation; the four-state reset simulation (RTL and both
  netlists of runs/12 pass).
- The plane of the current RTL to GDS (runs/13): its whole sign-off run ends in SIGNOFF PASS with the ECO of
  `3d17cde`. Its flow has SLVT clock trees with a buffer at each clock pin and wide leaves split, detailed
  route with no violation, a Vt-swap ECO stage on the routed database, fill, GDS, and LEF and Liberty views
  written one corner a session from an SDC without drivers.
- The top of the RTL before the lap bound to GDS (runs/09 to runs/12), with its whole sign-off run in SIGNOFF
  PASS: floorplan with every macro pin on a routing track and a routing band along the notch, the M8/M9 mesh
  under the bump grid, host port buffers held under their pins, a buffer for each plane's share of a shared
  net, clock leaves wider than 45 um split, detailed route with no violation, and the ECO on the routed
  database (Vt swaps, hold buffers, slew repair of the nets near their limits, a buffer at each plane pin that
  drives such a net, routing of the nets in violation).
- Project scripts for flat timing, Gray buses, clock reports, SLVT share and utilization, and the IR sum, each
  seen to fail on its bad case, and run on runs/12's top. `make signoff` now runs the plane's sign-off and
  checks beside the top's build and stops when the plane's views fail.

Open (each stands in `signoff/pending` unless said otherwise):

- The top of the current RTL is not routed (`top_route_lap_bound`). In runs/13 its global route left an
  overflow of 8: three cells at the inner corner of the notch, where plane 2's drain outputs and plane 3's
  receive nets turn north, and five M7 cells of no capacity just inside plane 2's north edge. Setup was
  -38.1 ps at SS (reorder SRAM write data behind two hold buffers, and `scan_in[25]` into plane 2 over a net
  with 867 ps of slew), hold -0.6 ps at FF. The four transmit queues' frame registers sit together west of
  the notch's corner, so plane 3's queue data turns the corner to reach its pins. No fix has been tried. Until it is routed, the top's figures,
  views and flat reports are those of the RTL before the lap bound.
- Flat `core_clk` skew 106.6 ps at FF and 102.8 ps at SS against 100 ps (runs/12), between the top's host
  port registers and plane 1's registers: routing left the top's registers 19.5 ps before the planes' at SS
  and 41 ps at FF. `5194ffa` aims the top's registers 23 ps after the planes' at the clock tree stage, which
  is untested past global route.
- The 600 ps reset bound is split between the levels in the top's flow only (400 ps to the plane pins); the
  plane's own SDC still allows it the whole 600 ps. Not in pending.
- `make signoff` and `make views` have not run to their end as single commands. The run of runs/13 built and
  signed the plane and stopped in the top's global route. Not in pending.
- `make -C model mutants` fails on its variant `stale_replay`: with the lap bound in place the lap run no
  longer needs the handshake bound, so that variant survives (see the specification, section Protocol
  models). Not in pending.
- The hand-off views in `build/views` are runs/12's top and runs/08's plane, of the RTL before the lap bound.

## RTL freeze

The RTL was frozen at commit `54c56ed`. A later RTL change needs a reason from a report, a review or a failing
test, written in its commit. Changes since: the output stage's load enables (`f0d24ff`, for the 62 ps setup
miss of runs/07) then its ring of entries with a registered read select (`45915dc`, for the 172 ps miss
of the load enables, runs/08), a copy of the read select for each 32-bit port slice (`3311b01`, for the
34.6 ps miss of the single select, runs/09), and the lap bound (`4065262`, for the failing pair bench run
`pair_lap`, in which the peer host took a frame held through two timed-out handshakes as new data). The lap
bound adds the top unit `llr_lap_guard` and the plane output `sts_ack_count[7:0]`. The unit was then recast in
generate loops (`f5b8fe0`), since the four-state simulation's Icarus could not elaborate its loop indices; a
Yosys equivalence proof holds it to the earlier form.

## Using the repository

Tools: `signoff` (the project's sign-off command), Yosys with its built-in `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, Tcl, GNU make, and `rumur`
(installed from Debian's packages by `make model`). The ASAP7 platform of OpenROAD-flow-scripts is read from
`$FLOW_HOME/platforms/asap7`.

Test command (this is what CI runs):

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the pair bench's long runs
with their bad case, the plane through global placement with its floorplan check, the bad cases of the
project's own checks, and `signoff run --early` on the plane's placed database and the top's synthesized netlist.

Other targets:

| Target | Does |
|---|---|
| `make signoff` | from a clean build: both levels to GDS, `signoff run` at each level, then every project check below |
| `make views` | hand-off views of both levels in `build/views/LEVEL`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order |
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
| `make model` | the Murphi protocol models (outside CI) |
| `make bench` | sign-off's lock, design and bench checks at both levels |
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
