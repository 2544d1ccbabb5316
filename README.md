# Drumlin-RQP

Drumlin-RQP is the UCIe-Memory downstream request packer of a compute die, one copy for each of its eight LPDDR6
memory links. It takes read and write requests from four channel request ports at 900 MHz (`clk_core`), buffers
them per channel in 24 two-port register-file macros, schedules them into 16-byte slots against the far end's
credits, packs them into 256-byte flits and sends each flit as four 64-byte beats on 32 lanes of 16 bits at 750 MHz
(`clk_tx`), with the forwarded clocks `fwd_a` and `fwd_b`. It is one flat block on ASAP7 with an L-shaped outline.

![final layout of release 2.0, run r31](doc/layout.png)

The final database of release 2.0 (run r31), drawn by `make layout-picture`: standard cells in grey, the 24
register-file macros in green, the notch hatched at the lower right, and the pins on the left, top and notch edges,
with wires, the supply mesh, taps and fill left out.

The specification is in `doc/` (reStructuredText): `specification.rst` (units, pipeline, clocking, floorplan, spare
cells, ECO and tuned stages, power), `interface.rst` (ports, formats, registers, ordering and reset behaviour),
`integration.rst` (what chip integration needs), `pin_map.rst` (generated from the hand-off LEF),
`design_review.rst` and `protocol_models.rst`.

## Release 2.0

In release 2.0 each reset acts on the fourth edge of its own clock after the assertion. Each reset synchronizer
synchronizes the assertion as well as the release, so every register and macro enable of a domain takes its reset
at that one edge, to which static timing holds the reset net, and `ready` and the status port fall one edge earlier
(interface, "Resets"). The link reset mark, one `clk_tx` cycle with every lane valid low and every lane data bit
one, follows every link flush and comes before the first flit after it, so the far end learns of every flush, one
that cut no flit too. A core reset that acts while the core side ends a flush joins that flush (interface, "Link
flush"). Design review R1 and R2 give the cases, and the bench runs `reset_ports`, `reset_beats`, `reset_sweep` and
`reset_gap` test them (`runs/r31_reset_repair.rst`).

Release 2.0 is laid out from its RTL by the project's flow, which is release 1.0's with the tuned stage
(`flow/tune.tcl`, between the post-route ECO stage and the finishing stage). Its RTL and bench carry release 1.1's
order frontier. Release 1.1's ECO scripts, patches and sign-off configuration stay in `eco/`, outside the build and
CI: they run at commit 2c032c1, where `make signoff` builds release 1.0 and `make signoff-eco1` release 1.1.

**Release 2.0 gives SIGNOFF PASS** on the layout of run r31 (`runs/r31_reset_repair.rst`): `signoff run
signoff/drumlin_rqp.toml --record` gave `SIGNOFF PASS drumlin_rqp: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, with the lock compared, and wrote its figures to `runs/signoff.csv`. `--release`
on the same layout then gave `SIGNOFF PASS drumlin_rqp: 29 passed`, with the record compared (22 of 22). Every own
check passes on the layout (lane windows, clocks, SLVT share, scan shift). Run r31 was built from the RTL of commit
7028745; the RTL here differs from it in one comment of `rqp_crossing_fifo`, and its synthesis gives run r31's
netlist byte for byte (sha256 19bf86e3). The tuned stage swapped twelve `clk_core` buffers for their SLVT twins,
which brought the `clk_core` skew at SS from 82.2 ps, over the 80 ps limit, to 75.7 ps.

The hand-off package is built by `make handoff RUN=<run>` into `build/handoff/` (run r31 built release 2.0's from
commit 58fb18a). Its SDC for `func` and `shift` is
standalone: it sources only the `budget.tcl` beside it, whose own `at_mean_arrival` takes the reference register
that the sign-off command chose on the layout for each mode and corner, once the session sets `rqp_corner`
(integration notes, "Hand-off views"). The read-back loads the netlist, Liberty, SPEF and each packaged SDC in a plain
session and compares every port's slack with the project's SDC, which the flow and sign-off use unchanged.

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

Release 2.0, run r31 (sign-off of `signoff/drumlin_rqp.toml` and the project's own checks on the final layout;
bench figures from that sign-off's bench). Release 1.1's figures from run r28 are in brackets. Every figure that
depends on the macros' timing or power rests on their typical-only view and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| full flits under write-heavy traffic | at most 4.0 transmit cycles per flit | 4.000 (4.000) | r31, sign-off bench `workload` |
| uncontended read, ingress register to lane pins | at most 16 core cycles | 10 (10) | r31, sign-off bench `idle_read` |
| held writes behind 10,000 passing reads | placed | placed | r31, sign-off bench `held_write_wrap` |
| each reset alone in mid-traffic, between edges, inside a beat and in the gap inside a write | no transfer at an edge at which the logic takes its reset, lanes and lost count as the interface states, link runs again | pass (release 1.1 fails) | r31, bench `reset_ports`, `reset_beats`, `reset_sweep`, `reset_gap` |
| setup slack, func, SS / TT / FF | at least 0 | +39.1 / +225.3 / +330.5 ps (+24.3 / +227.1 / +324.3) | r31, sign-off slack |
| hold slack, func and shift, SS / TT / FF | at least 0; the plan keeps +10 ps for flat timing | +32.9 / +25.9 / +17.0 ps (+27.2 / +19.8 / +13.5) | r31, sign-off slack |
| shift mode, setup SS | at least 0 | +868.9 ps (+849.1) | r31, sign-off slack |
| clock skew per domain (registers), SS | at most 80 ps | clk_core 75.7 (60.6), clk_tx 52.1 ps (33.9); sign-off's clock skew 71.6 ps (56.2) | r31, `scripts/clock_report.tcl` and sign-off clocks |
| insertion delay, SS | at most 350 ps | clk_core 341.2 (333.6), clk_tx 341.1 ps (347.7); sign-off's latency 285.7 ps (306.1) | r31, `scripts/clock_report.tcl` and sign-off clocks |
| port registers from their domain's mean arrival, SS | within 5% of the period | sign-off: clk_core 32.5 of 55.6 (28.7), clk_tx 31.7 of 66.7 ps (18.6); own: clk_core 34.6 (30.3), clk_tx 34.5 (20.1) | r31, sign-off clocks and `scripts/clock_report.tcl` |
| lane bits and valid at the pins, SS / FF | within 60 ps | 49.6 / 24.0 ps (57.6 / 36.4) | r31, `scripts/lane_window.tcl` |
| group's 16 lanes, SS / FF | within 120 ps | 52.9 / 41.7 ps (61.7 / 38.4) | r31, `scripts/lane_window.tcl` |
| lane lag behind the forwarded clock, SS / FF | 110 to 803 ps | 273.0 to 413.7 / 159.2 to 245.0 ps (298.1 to 436.0 / 174.2 to 247.8) | r31, `scripts/lane_window.tcl` |
| scan chains | eight, each on one clock, equal within a domain | 1,225 (four) and 1,224 (three) on clk_core, 604 on clk_tx; shift PASS | r31, `tests/scan` |
| SLVT cells | at most 25% | 12 of 62,678 cells (0.02%), the tuned clock buffers (4) | r31, `scripts/slvt_share.tcl` |
| die area, fixed outline | at most 29,600 um2 | 29,524.8 um2 (171.936 x 171.720 um) | r31, sign-off goals |
| static IR drop per rail | at most 3% | 2.67% (2.67%) | r31, sign-off ir |
| power, workload at TT | none set | 198.0 mW (197.7) | r31, sign-off power |
| cells | about 48,000 | 49,098 synthesized (48,414), 62,678 placed (62,234) | r31, sign-off size and placement |
| DRC, LVS | clean | pass, pass | r31, sign-off decks |
| coverage of lines and branches | at least 90% | 98.75%, 98.87% (98.7%, 98.8%) | r31, sign-off coverage |
| mutants caught, drawn and control | at least 85%, 70% | 28 of 30, 20 of 20 (the same) | r31, sign-off mutants |

## Release 1.1

Release 1.1 was a functional ECO on release 1.0's final database. In release 1.0 a write that 8,193 to 16,383 reads
of its channel passed while it waited (or a number in each later band of 16,384) loaded a wrapped count of older
reads and waited for reads that never came, which stopped the channel's writes. In release 1.1 a write's command
slot waits while an older read of its channel is unplaced, and for no other read, by the slot stream's order
frontier (specification, "Order stamps"). The RTL and bench changes were patches in `eco/1.1/`, applied to a copy,
and the layout was patched in place with every released cell kept: run r28 gave SIGNOFF PASS and `--release` on it
with 1,022 cells added, 0 removed, 25 resized, 0 moved and 51,116 nets routed again on M2 to M7
(`runs/r28_eco1_scan.rst`), and run r30 rebuilt it from a fresh clone (`runs/r30_eco1_clone.rst`). Its targets
table is in `runs/r28_eco1_scan.rst`. The held-wire route of the changed nets did not converge (`runs/r19_eco1.rst`,
`runs/r22_eco1_clock_wires.rst`), so the ECO routed every signal net but the clock nets again. Of the 49 figures that
`eco/eco1_targets.py` compares with release 1.0, 14 lay outside the two-sided bar of 2 ps, all on the better side,
so `make signoff-eco1` ended with a failure after SIGNOFF PASS. Release 1.1's hand-off package was built by runs r28
and r30. Its reset handling has the faults that release 2.0 repairs.

## Release 1.0

Release 1.0 is the layout built by the scripts and RTL of commit c9a3c4b (RTL frozen at 6528612), signed off by
run r16 and rebuilt from a fresh clone by run r17 (`runs/r16_closure.rst`, `runs/r17_release.rst`):
`SIGNOFF PASS drumlin_rqp: 29 passed` with `--release`. Measured again in run r24 with parasitics read back, its own
checks miss the `clk_tx` insertion delay (350.4 ps against 350 ps) and lane a5's window (67.1 ps against 60 ps) at
SS (`runs/r24_own_check_parasitics.rst`), and the hand-off packages built before run r24 carry Liberty views whose
clock-to-output figures are 80 to 200 ps short at SS. It has release 1.1's write fault and the reset faults.

## Status

Release 2.0 is **signed off** by the sign-off command on run r31's layout (see "Release 2.0"), and every own check
passes on it. Releases 1.0 and 1.1 stay buildable at their commits (c9a3c4b and 2c032c1), as history.

**RTL freeze** is declared again at release 2.0, together with its layout scripts. A change to the released block is
an ECO: a script on the released database, with any RTL or test change as a patch in `eco/` that `make` applies to a
copy, under its own sign-off configuration with the same limits.

Closed: the specification and review table, the protocol models, the full-size RTL with its independent testbench,
the constraints by mode, the flow from synthesis to GDS with a fixed outline, scan, clock trees, port buffers, 70
spare groups, a post-route ECO stage and the tuned stage, the hand-off package with its manifest and read-back, the
integration notes with a generated pin map, and the project's own checks (lane window, clocks, SLVT and
utilization, scan shift, four-state simulation, floorplan and spare cells), which read extracted parasitics.
Release 1.1's order frontier (runs r19 to r30). Release 2.0's reset repair (design review R1 and R2) with its four
bench runs, seen failing on release 1.1's RTL, its interface and specification text, and its layout and sign-off
(run r31). A fresh clone of commit 58fb18a with an empty build folder rebuilt run r31's layout byte for byte and
gave SIGNOFF PASS with the record compared, and `.ci/run` on a fresh clone with an empty `HOME` gave 5 passed, 0
failed (run r32, `runs/r32_clone.rst`). The documents state that the link reset mark follows every link flush, and
that a core reset that acts while the core side ends a flush joins it (commit 286f056). On that tree synthesis
gives run r31's netlist byte for byte, `--release` on run r31's layout gives SIGNOFF PASS with the lock and the
record compared, and `.ci/run` on a fresh clone with an empty `HOME` gives 5 passed, 0 failed (run r33,
`runs/r33_mark_wording.rst`).

Open:
- The project's own pending row `lane_lag_aim`: the lane lag at SS starts at 273.0 ps, inside the PHY's window of
  110 to 803 ps but below the plan's aim of 320 ps.
- Flat timing of the die was not run: the hold margin of 10 ps rests on the 4 to 6 ps that `signoff help closing`
  reports for other blocks.

Known weaknesses:
- The bench cannot probe inside the block, so a reset net that reaches its endpoints at different times is not
  simulated. Its sweeps and port monitor show only that nothing depends on where in the period an assertion lands;
  that every endpoint takes the synchronized reset at one edge rests on static timing of the layout.
- The bench keeps every reset change at least 20 ps from any clock edge, because Verilator skipped a `clk_core`
  edge in one seed when a reset changed in the same time step, so an assertion within a flip-flop's window of an
  edge is not simulated.
- At power-on the lanes are undefined until the fourth `clk_tx` edge with `rst_tx_n` low. This is stated as a
  limit that the PHY must respect, not mended, and Verilator's two-state simulation does not show it (`make xcheck`
  checks only that no control output is unknown after reset).
- The protocol models do not contain the link reset mark: the message model's far end learns of a reset directly.
- A request transferred less than 8 core cycles after a transmit reset may be lost or sent again. The bench checks
  that the lost count equals the requests not delivered, and follows only the reads of a cut flit one by one.
- The tuned stage's swaps are chosen at SS only; hold at FF is left to sign-off, which read +17.0 ps after them.
- The flow repairs with both corners in one session, where the port budgets' reference arrival is not sign-off's,
  so its view of input paths differs from sign-off's by tens of ps.
- Two drawn mutants survive, as in releases 1.0 and 1.1: one in the write window, where the match of a write
  entering straight from ingress (`direct_match`) can never be true, and one in the slot stream's read eligibility
  (`read_enter_bypass` stuck at 1), which no bench run tells apart. Neither is proved equivalent.
- Of seven hand-made mutants of the order frontier, the one that takes a read pair's first stamp survives, and is
  argued equivalent (its frontier is lower only where the count already frees the write), not proved.
- The packaged SDC picks its reference register by the name of the SDC file and by `rqp_corner`, so the files must
  keep their names.
- After a transmit reset the bench's drain wait does not wait for writes that the model marks as possibly lost;
  the phases that need them wait for them themselves.
- The TT Liberty view's fall arc of `fwd_a` and `fwd_b` against their own rising edge differs between builds from
  identical inputs (release 2.0: -31.6 ps in run r31 and +3.2 ps in run r32 at the smallest load; release 1.1: runs
  r24 and r25), while every other arc and the SS and FF views are identical. Its cause was not found.

## How to run

| command | what it does |
|---|---|
| `make bench` | the self-checking testbench (Verilator), every run |
| `make xcheck` | four-state simulation (Icarus): no control output unknown after reset |
| `make model`, `make model-write-order` | the Murphi protocol models, and the write order model in which the 1.0 count form fails (need the Debian package `rumur`), outside CI |
| `make placed` | synthesis, fixed floorplan, macros, pins, taps, power grid, placement with spare cells, timing reports |
| `make check-floorplan` | holds the placed design to the floorplan, scan and spare-cell targets |
| `make routed`, `make eco`, `make tuned`, `make final`, `make views` | scan, clock trees, routing, the post-route ECO, the in-place tuning of clock, lane, setup and slew cells, GDS and the views |
| `make own-checks` | lane window, clock trees, SLVT share and utilization, scan shift on the final layout |
| `make annotation-test` | the parasitics check of the own checks, on a session that never read its SPEF back (must report the fault) |
| `make signoff` | the whole flow from a clean checkout, the project's own checks, then `signoff`; fails if either fails |
| `make handoff RUN=<run>` | the hand-off package with its manifest, read back |
| `make pin-map RUN=<run>`, `make integration-figures` | the pin map page and the clock figures of the integration notes |
| `make layout-picture` | the layout picture above |
| `bash .ci/run` | what CI runs on every landing |

Stages write their databases under `build/flow/<stage>/` and rerun only when the content of their inputs changes.
Thread counts are pinned by `THREADS` and `BACKEND_THREADS` (both 8 by default, as in every layout run), because
placement and routing repeat exactly only at a fixed count.

## Tools

The project needs the installed `signoff` command (the sign-off checks), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and Rumur
(Debian package `rumur`) for the protocol models.
