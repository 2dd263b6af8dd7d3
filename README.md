# Eltanin-LLR

Eltanin-LLR is the link-layer retry and sequence merge block of a 400 Gb/s NIC that stripes its traffic
over four switch planes. Each plane is a hardened partition, `llr_plane`, that runs a go-back-N link over
two 53.125 Gb/s lanes with replay from two SRAMs. The top, `llr_top`, gives every host frame a 16-bit
global tag, stripes frames over the live planes, restores tag order through a 512-frame reorder buffer in
eight SRAMs, and moves a failed plane's unacknowledged frames onto the survivors. The target is the ASAP7
kit at 1.0625 GHz (`core_clk` 941.18 ps), signed off at the slow corner with 5% OCV and hold at the fast one.

![llr_top after detailed route](runs/llr_top_routed.png)

The picture is the instance map of the top's last detailed route (runs/08, made by
`scripts/layout_picture.py`), on the output stage with load enables and the earlier plane views, with one
violation left: grey, the four planes along the south edge and the eight reorder SRAMs; colours, the top's own
units; hatched, the northeast notch kept for the management controller.

**Status: not signed off.** The plane is routed, streamed to GDS and is signed off: the whole `signoff run`
on the files of commit `790c6ce` ends in SIGNOFF PASS: 27 checks passed, DRC, LVS, routing, clocks, electrical, crossings, equivalence,
gate-level simulation, power and IR among them, in a run with `--record` that wrote runs/signoff.csv. The top is not routed with the current RTL and
plane: a detailed route with the SRAM pins on track (runs/08) ended with one spacing violation at the notch
corner, on the earlier output stage, so the top has no GDS and no whole sign-off run yet.

## Targets and results

Plane figures are from the whole `signoff run` on the files of commit `790c6ce` and the project's plane
reports on the same run ([runs/08](runs/08-top-pin-access.rst)); top figures from the top's clock tree on
the RTL of commit `45915dc` with the plane views of commit `e93ddf3` (runs/08); function figures from CI on
commit `790c6ce`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Merge release interval, all planes at line rate | at most 1.3 core cycles per frame | 1.2842 | bench `+test=workload` |
| Setup / hold, plane, func and scan | met at SS / FF | +1.3 ps / +3.3 ps (sign-off, extracted) | runs/08 |
| Setup / hold, top | met at SS / FF | -34.6 ps on 6 paths from the output stage's read select to `host_rx_data` / +3.6 ps, after the clock tree, on the earlier plane views | runs/08 |
| `core_clk` skew | 80 ps in a plane, 100 ps across | plane 69.0 ps; top registers 76.8 ps after the clock tree; flat not run | runs/08, runs/08 |
| `core_clk` insertion | 595 ps flat (340 ps in the plane) | plane 318.6 ps; plane pins 210 ps + plane = about 530 ps, top registers 548 ps after the clock tree; flat not run | runs/08, runs/07, runs/08 |
| Lane and transmit clocks | insertion 350 ps, skew 80 ps | plane: 157.9 / 17.5 ps (lane), 83.5 / 1.7 ps (tx) | runs/08 |
| Gray pointer buses | skew 150 ps, delay 600 ps | 16 buses in the design (see the specification, section Clocks); plane alone: at most 9.4 ps / 87.8 ps; flat not run | runs/08 |
| SLVT share | at most 32% of cells | plane 3.80%, utilization 62.0%; top not measured on a final database | runs/08 |
| Static IR drop per rail | 3% (1% plane, 2% top) | plane 0.70%; top not run | runs/08 |
| Clock-pin slew (sign-off) | 60 ps at TT | plane 48.5 ps | runs/08 |
| Coverage, lines / branches | 90% | 100% / 100% at both levels | CI |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28/30 and 18/20, plane 27/30 and 18/20 | CI |
| Cells | about 112,000 planned | plane 33,276 placed; top not final | runs/08 |

## What is closed and what is open

Closed at this commit:

- Specification, interface, design review and integration notes; full-size RTL; the top-level bench, the
  two-block bench and the protocol models, with 100% line and branch coverage at both levels in CI.
- Scan chains at both levels with the shift simulation; the four-state reset simulation (RTL and both
  netlists pass).
- The plane to GDS: SLVT clock trees with a buffer at each clock pin and wide leaves split, detailed route
  with no violation, a Vt-swap ECO stage on the routed database, fill, GDS, and LEF and Liberty views written
  one corner a session from an SDC without drivers. Its whole sign-off run ends in SIGNOFF PASS (runs/08).
- The top's floorplan with every macro pin on a routing track (checked at both levels), its clock tree (hand
  trunk to the planes, register tree held back to the planes' mean insertion, clock-gate clones) and its
  global route with no overflow.
- Project scripts for flat timing, Gray buses, clock reports, SLVT share and utilization, and the IR sum, each
  seen to fail on its bad case; `make views` and `make signoff`.

Open (each stands in `signoff/pending`):

- The top with the current RTL and plane has not been routed. Its last detailed route (runs/08, earlier
  output stage and plane views) ended with one M4 spacing violation against the die outline at the inner
  corner of the notch, so the top has no GDS, no views and no whole sign-off run; flat timing, the flat Gray
  and clock reports and the IR sum have not run.
- The top's output stage: with the ring of entries it missed setup by 34.6 ps on 6 paths from the read select
  to the `host_rx_data` ports after the clock tree (runs/08).
- `make signoff` and `make views` have not yet run end to end.
- The message model has not been run again with the RTL's rules for two of its fixes.

## RTL freeze

The RTL was frozen at commit `54c56ed`. A later RTL change needs a reason from a report, a review or a failing
test, written in its commit. Changes since: the output stage's load enables (`f0d24ff`, for the 62 ps setup
miss of runs/07) and then its ring of entries with a registered read select (`45915dc`, for the 172 ps miss
of the load enables, runs/08).

## Using the repository

Tools: `signoff` (the project's sign-off command), Yosys with its built-in `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, Tcl, GNU make, and `rumur`
(installed from Debian's packages by `make model`). The ASAP7 platform of OpenROAD-flow-scripts is read from
`$FLOW_HOME/platforms/asap7`.

Test command (this is what CI runs):

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the plane through global
placement with its floorplan check, the bad cases of the project's own checks, and `signoff run --early` on
the plane's placed database and the top's synthesized netlist.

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

`build/` holds every result. A stage reruns when the content of its inputs changes. A miss of a project
check stands in `signoff/pending` under a key without a colon; the command's own misses stand there under
`NAME:CHECK`.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers), `plane/`, `top/` |
| `tb/` | the top-level bench, the two-block bench and the four-state bench |
| `model/` | protocol models and the reference model |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library, per-level settings and scripts, stage scripts, the lane pin-order file |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records, `signoff.csv` |
| `scripts/` | the project's own checks and reports |
| `tests/cases/` | test inputs written here |
