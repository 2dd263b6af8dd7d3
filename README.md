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
colours, the top's own units; hatched, the northeast notch kept for the management controller.

**Status: both levels end in SIGNOFF PASS, but the block is not ready for hand-off: an RTL test fails and the
flat clock skew misses.** The plane is signed off: its whole `signoff run` on the files of `790c6ce` ends in
SIGNOFF PASS (27 checks, runs/08), and the plane that the current flow builds from a clean clone, with the ECO
of `42f6b9f`, ends in SIGNOFF PASS too (28 checks, runs/12). The top reads runs/08's plane views. It was routed
from the RTL of `3311b01`, given the ECO of `ba22048` (runs/11) and then the ECO of `f2e367c` on that database
(runs/12), and streamed to GDS. Its whole `signoff run` ends in SIGNOFF PASS (29 checks, runs/12): setup +14.7 ps at SS, hold +5.8 ps at FF, no
pin over the slew limit. Flat timing of both levels meets setup and hold, but the flat `core_clk` skew misses (106.6 ps
against 100). The pair bench's `pair_lap` run fails on the RTL: a plane that
holds frames through two timed-out handshakes delivers an old frame to the far host as new data (see Open
below). `make signoff` has not run end to end.

## Targets and results

Plane figures are from the whole `signoff run` on the files of commit `790c6ce`, repeated with the same figures
after commit `3311b01` ([runs/08](runs/08-top-pin-access.rst)); top figures from the whole `signoff run` on the top
routed from the RTL of `3311b01` and the flow of `a3c079e`, with the ECO of `ba22048` and then the ECO of `f2e367c`
([runs/12](runs/12-top-slew-eco.rst)), and from the project's reports on that database; function figures from CI
on commit `5d4eac1`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Merge release interval, all planes at line rate | at most 1.3 core cycles per frame | 1.2842 | bench `+test=workload` |
| Setup / hold, plane, func and scan | met at SS / FF | +1.3 ps / +3.3 ps (sign-off, extracted) | runs/08 |
| Setup / hold, top | met at SS / FF | +14.7 ps / +5.8 ps (sign-off, both modes) | runs/12 |
| `core_clk` skew | 80 ps in a plane, 100 ps across | plane 69.0 ps; top registers 94.0 ps; flat 106.6 ps at FF, 102.8 ps at SS (miss) | runs/08, runs/12 |
| `core_clk` insertion | 595 ps flat (340 ps in the plane) | plane 318.6 ps; top registers 559.7 ps, plane pins 238 to 247 ps (share 255); flat 568.6 ps | runs/08, runs/12 |
| Lane and transmit clocks | insertion 350 ps, skew 80 ps | plane: 157.9 / 17.5 ps (lane), 83.5 / 1.7 ps (tx); flat: 177.3 / 17.5 ps (lane), 103.8 / 1.7 ps (tx) | runs/08, runs/12 |
| Gray pointer buses | skew 150 ps, delay 600 ps | 16 buses in the design (see the specification, section Clocks); flat, all 16: at most 9.4 ps / 87.8 ps | runs/12 |
| SLVT share | at most 32% of cells | plane 3.80%, utilization 62.0%; top 3.29% of its own cells and 3.64% with the four planes, utilization 61.0% of its own region above the planes (`make cell-mix-llr_top` on the final database) | runs/08, runs/12 |
| Static IR drop per rail | 3% (1% plane, 2% top) | plane 0.70% / 0.63%; top 1.34% / 1.66%; sum 2.04% / 2.29% (VDD / VSS) | runs/08, runs/12 |
| Clock-pin slew (sign-off) | 60 ps at TT | plane 48.5 ps; top 53.2 ps | runs/08, runs/12 |
| Slew limit (sign-off) | 320 ps | met at both levels | runs/08, runs/12 |
| Flat timing, both levels together | met at SS / FF, compared with the hierarchical result | core_clk setup +1.3 ps flat against +3.1 ps, hold +3.0 ps against +3.3 ps; reset maximum delay +7.6 ps | runs/12 |
| Coverage, lines / branches | 90% | 100% / 100% at both levels | CI |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28/30 and 18/20, plane 27/30 and 18/20 | CI |
| Cells | about 112,000 planned | plane 33,276; top 61,116 standard cells in the final database, 194,220 with four planes (taps, fill and decap left out) | runs/08, runs/12 |

## What is closed and what is open

Closed at this commit:

- Specification, interface, design review and integration notes; full-size RTL; the top-level bench, the
  two-block bench and the protocol models, with 100% line and branch coverage at both levels in CI.
- Scan chains at both levels with the shift simulation; the four-state reset simulation (RTL and both
  netlists pass).
- The plane to GDS: SLVT clock trees with a buffer at each clock pin and wide leaves split, detailed route
  with no violation, a Vt-swap ECO stage on the routed database, fill, GDS, and LEF and Liberty views written
  one corner a session from an SDC without drivers. Its whole sign-off run ends in SIGNOFF PASS (runs/08).
- The top to GDS (runs/09 to runs/12): floorplan with every macro pin on a routing track (checked at both
  levels, with a bad case in CI) and a routing band along the notch; an M8/M9 mesh of 2 um straps every 8 um
  per rail under the 40 um bump grid; host port buffers held under their pins in global placement; a buffer
  for each plane's share of a net that feeds several planes; clock leaves wider than 45 um split; slew repaired
  again after the last incremental global route; its clock tree and global route with no overflow; detailed
  route with no violation; and an ECO on the routed database that ends with no route violation and no antenna
  net. The ECO swaps Vt for hold and setup margins, inserts hold buffers, places constant outputs beside their
  pins, repairs the nets near their slew or capacitance limit on the extraction (alone, on the placement
  estimate, with a buffer at the pin where a plane drives the net) and routes the nets named in violations
  again. Its whole sign-off run (runs/12) ends in SIGNOFF PASS: DRC, LVS,
  IR drop, clocks (clock-pin slew 53.2 ps, port skew 46.0 ps against 47.1), electrical, routing, equivalence,
  gate-level simulation, crossings, power, structure and slack (setup +14.7 ps at SS, hold +5.8 ps at FF, both
  modes).
- Project scripts for flat timing, Gray buses, clock reports, SLVT share and utilization, and the IR sum, each
  seen to fail on its bad case, and run on the routed top of runs/12: flat timing (setup, hold and the reset
  bound), the Gray buses, the IR sum, the SLVT share and the top's clock report pass; the flat clock skew is a
  miss.
- Hand-off views of both levels collected in `build/views` from the top of runs/12 and the plane of runs/08:
  GDS, LEF, Liberty a corner (each written in a session of its own), netlist, SPEF, SDC, pin order.
- The message model follows the RTL's rules for its two differing fixes and passes with them.

Open (each stands in `signoff/pending` unless said otherwise):

- The pair bench's `pair_lap` run (`+test=pair_lap +seed=5`) fails on the RTL. A plane is forced down while
  it holds frames that the far host already took, and software re-enables it before its drain, twice. Both
  handshakes time out at the largest `lock_timeout`, the other planes carry about 76,000 frames, more than a
  lap of the tag space, and the peer host takes a held frame as new data (tag 0159 in place of frame 65,881).
  The run is not among the sign-off runs, since it fails. A candidate RTL change (a re-enable waits while the
  drain takes frames already held through a handshake) is on branch `rtl-lap-fix` (`0b0f2dd`). With it
  `pair_lap` and every other run pass, coverage stays at 100% and the mutant figures are unchanged, but it is
  not merged, because a block whose every plane has failed while holding such frames (an outage longer than
  `lock_timeout` with software re-enabling) could then recover only by a core reset of both ends. A rule that
  bounds the tags passed rather than the handshakes is still to be found, and the message model has neither.
- Flat core_clk skew 106.6 ps at FF and 102.8 ps at SS against 100 ps, between the top's host port registers and
  plane 1's registers (runs/12).
- The 600 ps reset bound is split between the levels in the top's flow only (400 ps to the plane pins); the
  plane's own SDC still allows it the whole 600 ps, and the plane takes 243 ps of it (runs/09). Not in pending.
- `make signoff` and `make views` have not run end to end as single commands. A run from a clean clone of
  `e2a6f4e` built and signed the plane (runs/12) and was stopped in the top's global route, since two top
  detailed routes do not fit in memory beside each other. The top's database of runs/12 is runs/10's route
  with two ECO passes (`ba22048`, then `f2e367c`); a make run routes once and runs the ECO once. Its stages
  ran at 8 threads, the first ECO at 14 and the second at 7, so a rebuild will not repeat it exactly. The
  top's stamps in the build are stale. Not in pending.
- The message model's lap configuration (`make -C model lap`) finds a stale frame taken as new data with the
  RTL's handshake bound, which the specification, section Protocol models, puts down to the model's small tag
  space. Not in pending.

## RTL freeze

The RTL was frozen at commit `54c56ed`. A later RTL change needs a reason from a report, a review or a failing
test, written in its commit. Changes since: the output stage's load enables (`f0d24ff`, for the 62 ps setup
miss of runs/07) then its ring of entries with a registered read select (`45915dc`, for the 172 ps miss
of the load enables, runs/08), and a copy of the read select for each 32-bit port slice (`3311b01`, for the
34.6 ps miss of the single select, runs/09).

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
