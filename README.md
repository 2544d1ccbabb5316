# Drumlin-RQP

Drumlin-RQP is the UCIe-Memory downstream request packer of a compute die, one copy for each of its eight LPDDR6
memory links. It takes read and write requests from four channel request ports at 900 MHz (`clk_core`), buffers
them per channel in 24 two-port register-file macros, schedules them into 16-byte slots against the far end's
credits, packs them into 256-byte flits and sends each flit as four 64-byte beats on 32 lanes of 16 bits at 750 MHz
(`clk_tx`), with the forwarded clocks `fwd_a` and `fwd_b`. It is one flat block on ASAP7 with an L-shaped outline.

![placed layout](doc/layout.png)

The specification is in `doc/` (reStructuredText): `specification.rst` (units, pipeline, clocking, floorplan, power),
`interface.rst` (ports, formats, registers, ordering and reset behaviour), `integration.rst`, `design_review.rst` and
`protocol_models.rst`.

## Targets and results

Figures come from the bench runs of commit d454299 (`signoff run --only bench,goals`), the flow run r13 on that
commit (`runs/r13_first_signoff.rst`, sign-off by groups) and the own checks on that layout. Every figure that
depends on the macros' timing or power rests on their typical-only view and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| full flits under write-heavy traffic | at most 4.0 transmit cycles per flit | 4.000 | bench `workload`, d454299 |
| uncontended read, ingress register to lane pins | at most 16 core cycles | 10 | bench `idle_read`, d454299 |
| setup slack, func, SS / TT / FF | at least 0 | +16.1 / +203.8 / +306.6 ps | r13, sign-off slack |
| hold slack, func, SS / TT / FF | at least 0 | +20.9 / +13.7 / +3.7 ps | r13, sign-off slack |
| shift mode, setup SS / hold FF | at least 0 | +861 / +3.7 ps | r13, sign-off slack |
| clock skew per domain (registers), SS | at most 80 ps | clk_core 49.7, clk_tx 13.2 ps | r13, `scripts/clock_report.tcl` |
| insertion delay, SS | at most 350 ps | clk_core 231.8, clk_tx 288.6 ps | r13, `scripts/clock_report.tcl` |
| lane bits and valid at the pins, SS / FF | within 60 ps | 9.8 / 4.1 ps | r13, `scripts/lane_window.tcl` |
| group's 16 lanes, SS / FF | within 120 ps | 13.4 / 4.4 ps | r13, `scripts/lane_window.tcl` |
| lane lag behind the forwarded clock, SS / FF | 110 to 803 ps | 278.9 to 359.4 / 162.4 to 197.5 ps | r13, `scripts/lane_window.tcl` |
| SLVT cells | at most 25% | 0% | r13, `scripts/slvt_share.tcl` |
| starting utilization of the L core | 52% | 52.0% (floorplan), 52.3% placed with taps | r10, r13 |
| signal layers | M1 to M7 | M2 to M7 used, 0 router violations | r13, sign-off routing |
| static IR drop per rail | at most 3% | not measured (power run fails) | r13 |
| cells | about 48,000 | 49,729 synthesized (WINDOW_DEPTH 9) | synthesis of 5b59f29 |
| DRC, LVS | clean | pass, pass | r13, sign-off decks |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 26 of 30, 17 of 20; pass | CI function step, d454299 |

## Status

The design is **not signed off**. No whole `signoff run` has given SIGNOFF PASS. Run r13 ran every check in
groups on the routed layout of d454299: slack in both modes at SS, TT and FF, clocks, placement, macros, grid,
routing, DRC, LVS, gate simulation, equivalence, size, structure and crossings pass; electrical, power, IR drop and
the RTL comparison fail, each listed with its figure in `signoff/pending`. The cause of the power and RTL failures
(synthesis recoding the flush state machines) is fixed in the RTL of 5b59f29, but the layout has not been rebuilt
with it, and the electrical fixes in the scripts have not run whole. RTL freeze has not been declared.

Closed: the specification and review table, the protocol models, the full-size RTL with its independent testbench
(twelve runs, coverage and mutants in CI), the constraints by mode, the flow from synthesis to GDS with scan, clock
trees and the hand-off view scripts, and the project's own checks (lane window, clocks, SLVT and utilization, scan
shift, four-state simulation, floorplan). Open: a whole sign-off run on a layout of the current RTL, the electrical
misses, IR drop, RTL freeze and the rows of `signoff/pending`.

Known weaknesses: a write that more than 8,191 reads pass while it waits is held until the read count comes round
again; the lane lag at SS starts at 278.9 ps, below the plan's aim of 320 ps though inside the PHY's window; the
layout of r13 was made with scripts a few edits older than the committed ones.

## How to run

| command | what it does |
|---|---|
| `make bench` | the self-checking testbench (Verilator), every run |
| `make xcheck` | four-state simulation (Icarus): no control output unknown after reset |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`), outside CI |
| `make placed` | synthesis, floorplan, macros, pins, taps, power grid, placement, timing reports |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make routed`, `make final`, `make views` | scan, clock trees, routing, GDS and the hand-off views |
| `make signoff` | the whole flow from a clean checkout, then `signoff` and the project's own checks |
| `bash .ci/run` | what CI runs on every landing |

Stages write their databases under `build/flow/<stage>/` and rerun only when the content of their inputs changes.
Thread counts are pinned by `THREADS` (default 4).

## Tools

The project needs the installed `signoff` command (the sign-off checks), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and Rumur
(Debian package `rumur`) for the protocol models.
