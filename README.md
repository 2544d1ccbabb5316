# Drumlin-RQP

Drumlin-RQP is the UCIe-Memory downstream request packer of a compute die, one copy for each of its eight LPDDR6
memory links. It takes read and write requests from four channel request ports at 900 MHz (`clk_core`), buffers
them per channel in 24 two-port register-file macros, schedules them into 16-byte slots against the far end's
credits, packs them into 256-byte flits and sends each flit as four 64-byte beats on 32 lanes of 16 bits at 750 MHz
(`clk_tx`), with the forwarded clocks `fwd_a` and `fwd_b`. It is one flat block on ASAP7 with an L-shaped outline.

![final layout of run r15](doc/layout.png)

The picture is the finish stage's, reduced by `make layout-picture`.

The specification is in `doc/` (reStructuredText): `specification.rst` (units, pipeline, clocking, floorplan, power),
`interface.rst` (ports, formats, registers, ordering and reset behaviour), `integration.rst`, `design_review.rst` and
`protocol_models.rst`.

## Targets and results

Figures come from the flow run r15 (`runs/r15_whole_signoff.rst`): the layout of the RTL of commit 6528612 built by
the scripts of commit b069e33, its whole recorded `signoff run` with the testbench of commit ec7b4d5, and the
project's own checks on it. Every figure that depends on the macros' timing or power rests on their typical-only
view and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| full flits under write-heavy traffic | at most 4.0 transmit cycles per flit | 4.000 | bench `workload`, r15 |
| uncontended read, ingress register to lane pins | at most 16 core cycles | 10 | bench `idle_read`, r15 |
| setup slack, func, SS / TT / FF | at least 0 | +20.1 / +210.9 / +317.9 ps | r15, sign-off slack |
| hold slack, func, SS / TT / FF | at least 0 | +4.3 / +6.6 / +4.9 ps | r15, sign-off slack |
| shift mode, setup SS / hold FF | at least 0 | +849 / +4.9 ps | r15, sign-off slack |
| clock skew per domain (registers), SS | at most 80 ps | clk_core 31.9, clk_tx 14.0 ps | r15, `scripts/clock_report.tcl` |
| insertion delay, SS | at most 350 ps | clk_core 224.2, clk_tx 289.8 ps | r15, `scripts/clock_report.tcl` |
| port registers from their domain's mean arrival, SS | within 5% of the period | clk_core 50.7 of 55.6, clk_tx 28.6 of 66.7 ps | r15, sign-off clocks |
| lane bits and valid at the pins, SS / FF | within 60 ps | 11.2 / 6.2 ps | r15, `scripts/lane_window.tcl` |
| group's 16 lanes, SS / FF | within 120 ps | 14.2 / 7.9 ps | r15, `scripts/lane_window.tcl` |
| lane lag behind the forwarded clock, SS / FF | 110 to 803 ps | 279.3 to 360.8 / 162.0 to 200.1 ps | r15, `scripts/lane_window.tcl` |
| SLVT cells | at most 25% | 0% | r15, `scripts/slvt_share.tcl` |
| utilization of the L core | 52% at the start | 52.0% at the floorplan; 60.2% of the L core at the end (52.4% of the core's rectangle, sign-off) | r10, r15 |
| signal layers | M1 to M7 | M2 to M7 used, 0 router violations | r15, sign-off routing |
| static IR drop per rail | at most 3% | VDD 2.66%, VSS 2.39% | r15, sign-off ir |
| power, workload at TT | none set | 197.3 mW (176.6 mW of it the macros' Liberty figures) | r15, sign-off power |
| cells | about 48,000 | 47,891 synthesized (WINDOW_DEPTH 8), 59,498 placed | r15, sign-off size and placement |
| DRC, LVS | clean | pass, pass | r15, sign-off decks |
| coverage of lines and branches | at least 90% | 98.7%, 98.8% | r15, sign-off coverage |
| mutants caught, drawn and control | at least 85%, 70% | 28 of 30, 20 of 20 | r15, sign-off mutants |

The per-lane window report for both corners is a hand-off deliverable; `runs/r15_whole_signoff.rst` holds an
excerpt of it.

## Status

The design is **signed off**: the whole `signoff run signoff/drumlin_rqp.toml --record` on the layout of run r15
gave `SIGNOFF PASS drumlin_rqp: 28 passed` (no check failed or open; frozen, antenna, rebuilt, levels, faults and
record not applicable) on the tree of commit 2f20ec0, and its figures are in `runs/signoff.csv` (commit 98e0602).
The layout was built by the committed scripts in one run of `make final views own-checks` at eight threads, and
`make signoff` in a fresh clone of commit b6302dd rebuilt it to the same figures and gave SIGNOFF PASS again, with
the record check passing.

**RTL freeze** is declared at commit 6528612 (`WINDOW_DEPTH` 8, channels in one generate block), the RTL of the
r15 layout. A later RTL change needs a reason from a report, a review or a failing test, recorded in `runs/`.

Closed: the specification and review table, the protocol models, the full-size RTL with its independent testbench
(twelve runs; coverage and mutants in CI), the constraints by mode, the flow from synthesis to GDS with scan, clock
trees, port buffers and the hand-off views (GDS, LEF with the L outline, Liberty and SPEF for each corner, netlist,
SDC with `budget.tcl`), and the project's own checks (lane window, clocks, SLVT and utilization, scan shift,
four-state simulation, floorplan), which `make signoff` runs. Open: no sign-off check is open. The weaknesses
below stay listed until a change with its own reason removes them.

Known weaknesses, each listed in `signoff/pending` where it is a figure:
- A write that more than 8,191 reads pass while it waits is held until the read count comes round again.
- The lane lag at SS starts at 279.3 ps, inside the PHY's window but below the plan's aim of 320 ps. The lag at FF
  (from 162.0 ps) is above its aim of 155 ps, which is the margin the SS aim stands for.
- Hold slack is thin (+4.3 ps at SS, +4.9 ps at FF, both on scan hops) and the `clk_core` port skew uses 50.7 of its
  55.6 ps.
- In the write window, the match of a write entering straight from ingress (`direct_match`) can never be true, and
  direct entry reaches the same edge as entry by refill for four-beat writes, so two mutants there survive with no
  effect at the ports. The logic is kept under the RTL freeze.

## How to run

| command | what it does |
|---|---|
| `make bench` | the self-checking testbench (Verilator), every run |
| `make xcheck` | four-state simulation (Icarus): no control output unknown after reset |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`), outside CI |
| `make placed` | synthesis, floorplan, macros, pins, taps, power grid, placement, timing reports |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make routed`, `make final`, `make views` | scan, clock trees, routing, GDS and the hand-off views |
| `make own-checks` | lane window, clock trees, SLVT share and utilization, scan shift on the final layout |
| `make layout-picture` | the layout picture above, from the finish stage's |
| `make signoff` | the whole flow from a clean checkout, then `signoff` and the project's own checks |
| `bash .ci/run` | what CI runs on every landing |

Stages write their databases under `build/flow/<stage>/` and rerun only when the content of their inputs changes.
Thread counts are pinned by `THREADS` and `BACKEND_THREADS` (both 8 by default, as in run r15), because
placement and routing repeat exactly only at a fixed count.

## Tools

The project needs the installed `signoff` command (the sign-off checks), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and Rumur
(Debian package `rumur`) for the protocol models.
