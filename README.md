# Drumlin-RQP

Drumlin-RQP is the UCIe-Memory downstream request packer of a compute die, one copy for each of its eight LPDDR6
memory links. It takes read and write requests from four channel request ports at 900 MHz (`clk_core`), buffers
them per channel in 24 two-port register-file macros, schedules them into 16-byte slots against the far end's
credits, packs them into 256-byte flits and sends each flit as four 64-byte beats on 32 lanes of 16 bits at 750 MHz
(`clk_tx`), with the forwarded clocks `fwd_a` and `fwd_b`. It is one flat block on ASAP7 with an L-shaped outline.

![final layout of run r17](doc/layout.png)

The final database of run r17 (the same layout as r16), drawn by `make layout-picture`: standard cells in grey, the
24 register-file macros in green, the notch hatched at the lower right, and the pins on the left, top and notch
edges, with wires, the supply mesh, taps and fill left out.

The specification is in `doc/` (reStructuredText): `specification.rst` (units, pipeline, clocking, floorplan, spare
cells, ECO stage, power), `interface.rst` (ports, formats, registers, ordering and reset behaviour),
`integration.rst` (what chip integration needs), `pin_map.rst` (generated from the hand-off LEF),
`design_review.rst` and `protocol_models.rst`.

## Release 1.0

Release 1.0 is the layout built by the scripts and RTL of commit c9a3c4b (RTL frozen at 6528612), signed off by
run r16 and rebuilt from a fresh clone by run r17 (`runs/r16_closure.rst`, `runs/r17_release.rst`). `signoff run signoff/drumlin_rqp.toml
--release` on that layout gave `SIGNOFF PASS drumlin_rqp: 29 passed` (lock and record compared; frozen, antenna,
rebuilt, levels and faults not applicable), and the project's own pending rows did not stop it.

The hand-off package is built by `make handoff RUN=<run>` into `build/handoff/`, with a manifest of each file's
size, SHA-256, commit and run. None of its views is committed.

| view | file in `build/handoff/` |
|---|---|
| GDS | `gds/drumlin_rqp.gds` |
| LEF with the L outline (M1 to M7 closed, M8 straps, M9 supply pins) | `lef/drumlin_rqp.lef` |
| Liberty for SS, TT and FF, each written with one corner loaded | `lib/drumlin_rqp_{SS,TT,FF}.lib` |
| final netlist | `netlist/drumlin_rqp.v` |
| SPEF for SS, TT and FF | `spef/drumlin_rqp_{SS,TT,FF}.spef` |
| SDC for `func` and `shift`, with `budget.tcl` | `sdc/` |
| per-lane window report, SS and FF | `reports/lane_window_final_{SS,FF}.txt` |
| scan chain order | `reports/scan_chain_order.txt` |
| spare-cell list | `reports/spare_cells.txt` |

## Targets and results

Figures come from run r16 (`runs/r16_closure.rst`): the layout of the scripts of commit c9a3c4b and the RTL of
commit 6528612, its whole recorded `signoff run` and the project's own checks on it. Run r17 rebuilt the same
layout from a fresh clone (byte-identical DEF and netlist, and sign-off's record check passing 22 of 22). Every figure that depends on the macros' timing or power rests on their
typical-only view and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| full flits under write-heavy traffic | at most 4.0 transmit cycles per flit | 4.000 | bench `workload`, r16 |
| uncontended read, ingress register to lane pins | at most 16 core cycles | 10 | bench `idle_read`, r16 |
| setup slack, func, SS / TT / FF | at least 0 (SS no worse than r15's +20.1 ps) | +23.1 / +212.1 / +316.7 ps | r16, sign-off slack |
| hold slack, func and shift, SS / TT / FF | at least +10 ps (margin for flat timing of the die) | +27.9 / +20.2 / +15.4 ps | r16, sign-off slack |
| shift mode, setup SS | at least 0 | +845.5 ps | r16, sign-off slack |
| clock skew per domain (registers), SS | at most 80 ps | clk_core 38.9, clk_tx 14.0 ps | r16, `scripts/clock_report.tcl` |
| insertion delay, SS | at most 350 ps | clk_core 224.2, clk_tx 289.8 ps | r16, `scripts/clock_report.tcl` |
| port registers from their domain's mean arrival, SS | within 5% of the period | clk_core 32.1 of 55.6, clk_tx 17.7 of 66.7 ps | r16, sign-off clocks |
| lane bits and valid at the pins, SS / FF | within 60 ps | 11.2 / 6.2 ps | r16, `scripts/lane_window.tcl` |
| group's 16 lanes, SS / FF | within 120 ps | 14.2 / 7.9 ps | r16, `scripts/lane_window.tcl` |
| lane lag behind the forwarded clock, SS / FF | 110 to 803 ps | 279.3 to 360.8 / 162.0 to 200.1 ps | r16, `scripts/lane_window.tcl` |
| SLVT cells | at most 25% | 0% | r16, `scripts/slvt_share.tcl` |
| die area, fixed outline | at most 29,600 um2 | 29,524.8 um2 (171.936 x 171.720 um) | r16, sign-off goals |
| utilization of the L core | 52% at the start | 52.0% at the floorplan; 60.9% of the L core at the end (53.0% of the core's rectangle, sign-off) | r16 |
| signal layers | M1 to M7 | M2 to M7 used, 0 router violations | r16, sign-off routing |
| static IR drop per rail | at most 3% | VDD 2.67%, VSS 2.39% | r16, sign-off ir |
| power, workload at TT | none set | 197.6 mW (176.6 mW of it the macros' Liberty figures) | r16, sign-off power |
| cells | about 48,000 | 47,891 synthesized (WINDOW_DEPTH 8), 61,212 placed with 490 spare cells | r16, sign-off size and placement |
| DRC, LVS | clean | pass, pass | r16, sign-off decks |
| coverage of lines and branches | at least 90% | 98.7%, 98.8% | r16, sign-off coverage |
| mutants caught, drawn and control | at least 85%, 70% | 28 of 30, 20 of 20 | r16, sign-off mutants |

## Status

The design is **signed off**: the whole `signoff run signoff/drumlin_rqp.toml --record` on the layout of run r16
gave `SIGNOFF PASS drumlin_rqp: 28 passed` (frozen, antenna, rebuilt, levels, faults and record not applicable),
and its figures are in `runs/signoff.csv`. `make signoff` in a fresh clone of commit 34adad3 with an empty build folder (run r17)
rebuilt the same layout and gave SIGNOFF PASS with the record check passing, and `make handoff RUN=r17` there
built, read back and listed the package (`runs/r17_release.rst`). `.ci/run` passed whole (5 passed, 0 failed) in a
fresh clone of commit 34adad3 with an empty HOME.

**RTL freeze** is declared at commit 6528612, and **the layout scripts freeze** at release 1.0. A later change to
the released block is an ECO: a script on the released database, with any RTL or test change as a patch in `eco/`
that `make` applies to a copy, under its own sign-off configuration with the same limits.

Closed: the specification and review table, the protocol models, the full-size RTL with its independent testbench,
the constraints by mode, the flow from synthesis to GDS with a fixed outline, scan, clock trees, port buffers, 70
spare groups and a post-route ECO stage, the hand-off package with its manifest and read-back, the integration notes
with a generated pin map, and the project's own checks (lane window, clocks, SLVT and utilization, scan shift,
four-state simulation, floorplan and spare cells), which `make signoff` runs.

Open: no sign-off check is open. The project's own pending rows (`signoff/pending`) are:
- `write_after_read_limit`: a write that more than 8,191 reads pass while it waits is held until the 14-bit read
  count comes round again.
- `lane_lag_aim`: the lane lag at SS starts at 279.3 ps, inside the PHY's window of 110 to 803 ps but below the
  plan's aim of 320 ps; the lag at FF (from 162.0 ps) is above its aim of 155 ps, which is the margin the SS aim
  stands for.

Known weaknesses:
- The ECO stage routes every signal net again in detail, because the installed detailed router does not take over
  routed wires (two incremental attempts gave 1.86 million violations). A later metal-only change on the released
  database cannot use it as it is, and needs the wires of the other nets held by other means.
- The flow repairs with both corners in one session, where the port budgets' reference arrival is not sign-off's,
  so its view of input paths differs from sign-off's by tens of ps; the hold repair's setup margin of 25 ps covers
  that.
- The `clk_core` register skew rose from 31.9 to 38.9 ps with the moved clock leaves (limit 80 ps).
- In the write window, the match of a write entering straight from ingress (`direct_match`) can never be true, and
  direct entry reaches the same edge as entry by refill for four-beat writes, so two mutants there survive with no
  effect at the ports. The logic is kept under the RTL freeze.
- The packaged SDC sources the sign-off command's `sdc.tcl` by its installed path.
- Flat timing of the die was not run: the hold margin of 10 ps rests on the 4 to 6 ps that `signoff help closing`
  reports for other blocks.

## How to run

| command | what it does |
|---|---|
| `make bench` | the self-checking testbench (Verilator), every run |
| `make xcheck` | four-state simulation (Icarus): no control output unknown after reset |
| `make model` | the Murphi protocol models (needs the Debian package `rumur`), outside CI |
| `make placed` | synthesis, fixed floorplan, macros, pins, taps, power grid, placement with spare cells, timing reports |
| `make check-floorplan` | holds the placed design to the floorplan, scan and spare-cell targets |
| `make routed`, `make eco`, `make final`, `make views` | scan, clock trees, routing, the post-route ECO, GDS and the views |
| `make own-checks` | lane window, clock trees, SLVT share and utilization, scan shift on the final layout |
| `make signoff` | the whole flow from a clean checkout, then `signoff` and the project's own checks |
| `make handoff RUN=<run>` | the hand-off package with its manifest, read back |
| `make pin-map RUN=<run>`, `make integration-figures` | the pin map page and the clock figures of the integration notes |
| `make layout-picture` | the layout picture above, from the final database |
| `bash .ci/run` | what CI runs on every landing |

Stages write their databases under `build/flow/<stage>/` and rerun only when the content of their inputs changes.
Thread counts are pinned by `THREADS` and `BACKEND_THREADS` (both 8 by default, as in runs r16 and r17), because
placement and routing repeat exactly only at a fixed count.

## Tools

The project needs the installed `signoff` command (the sign-off checks), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and Rumur
(Debian package `rumur`) for the protocol models.
