# Drumlin-RQP

Drumlin-RQP is the UCIe-Memory downstream request packer of a compute die, one copy for each of its eight LPDDR6
memory links. It takes read and write requests from four channel request ports at 900 MHz (`clk_core`), buffers
them per channel in 24 two-port register-file macros, schedules them into 16-byte slots against the far end's
credits, packs them into 256-byte flits and sends each flit as four 64-byte beats on 32 lanes of 16 bits at 750 MHz
(`clk_tx`), with the forwarded clocks `fwd_a` and `fwd_b`. It is one flat block on ASAP7 with an L-shaped outline.

![final layout of release 1.1, run r26](doc/layout.png)

The final database of release 1.1 (run r26), drawn by `make eco1-picture`: standard cells in grey, the 24
register-file macros in green, the notch hatched at the lower right, and the pins on the left, top and notch edges,
with wires, the supply mesh, taps and fill left out. Release 1.1 keeps every released cell in place, so release
1.0's picture (`make layout-picture`, run r17) differs only by the patch's 973 cells in the free sites. Run r26's
drawing is byte-identical to run r24's: its swaps keep every cell's footprint.

The specification is in `doc/` (reStructuredText): `specification.rst` (units, pipeline, clocking, floorplan, spare
cells, ECO stage, power), `interface.rst` (ports, formats, registers, ordering and reset behaviour),
`integration.rst` (what chip integration needs), `pin_map.rst` (generated from the hand-off LEF),
`design_review.rst` and `protocol_models.rst`.

## Release 1.1

Release 1.1 is a functional ECO on release 1.0's final database. In release 1.0 a write that 8,193 to 16,383 reads
of its channel passed while it waited (or a number in each later band of 16,384) loaded a wrapped count of older
reads and waited for reads that never came, which stopped the channel's writes. In release 1.1 a write's command
slot waits while an older read of its channel is unplaced, and for no other read, however many reads pass it, by
the slot stream's order frontier (specification, "Order stamps"; interface, "Slot order"). The RTL freeze holds:
the RTL and bench changes are the patches `eco/1.1/design.patch` and `eco/1.1/bench.patch`, which `make eco1-src`
applies to a copy in `build/eco1/src`, and `make signoff` still builds release 1.0 as it was and gives its SIGNOFF
PASS (the target then fails on release 1.0's own-check misses, see "Release 1.0").

The layout is patched, not rebuilt. `make eco1` takes release 1.0's final database as it stands, synthesizes the
patched RTL with the released synthesis script, and finds by simulation the 88 registers whose next state changed and
the 40 that are new. The change goes in as patch logic on the released nets (976 gates, 79 of them taken from the
spare cells, and 40 flip-flops on the ungated `clk_core` register tree), which is checked register by register
against the resynthesized netlist before any edit; sign-off's equivalence check proves the layout against that
netlist. New cells are legalised with every released cell locked. Slew, setup and hold are repaired on a global
route's estimate before routing, and again on extracted wires after it where a margin is missed. The wires of the
other nets were to be held by routing the changed nets in a scratch session where every other net is a special net
(`ECO1_ROUTE=held`), but that route did not converge on this block (`runs/r19_eco1.rst`). Release 1.1's route
(`ECO1_ROUTE=clock`, the default) keeps the clock nets' wires: each clock net whose connections and cells are
unchanged gets release 1.0's wiring back, and every other signal net is routed again in place around them, as
release 1.0's ECO stage routes them; the router moved 16 of the 1,481 clock nets so kept. Routing every signal net
again, clock nets included (`ECO1_ROUTE=whole`, run r20), moved sign-off's clock figures by up to 5.1 ps, and
holding the clock nets as special nets (`ECO1_ROUTE=held-clock`) did not converge (`runs/r22_eco1_clock_wires.rst`).
A last stage (`eco1: tuned`) swaps cells in place for twins of the same footprint, with no wire changed: the last
clock cell ahead of any register or macro clock pin that lies later than 348 ps at SS for its SLVT twin, and the
output driver of any lane whose window is wider than 58 ps at SS for its LVT twin. On this layout it swapped the
`BUFx12f` read-clock buffers of four crossing FIFO macros, which brings the `clk_tx` insertion delay from 351.1 to
347.2 ps (run r26, `runs/r26_clock_tuning.rst`), and one inverter, which brings lane a5 from 62.3 to 52.8 ps
(`runs/r24_own_check_parasitics.rst`). The stage and every session that reads its layout read the SLVT views too
(`VT_TAGS`); the stages before it read LVT and RVT only, as released.

The project's own lane and clock checks, the integration figures and the Liberty views timed pin loads only until
run r24: `extract_parasitics` does not annotate the installed timer, and the scripts never read the SPEF back. With
the parasitics read back, release 1.0 misses the specification's `clk_tx` insertion delay of 350 ps at SS (350.4
ps, at the crossing FIFO's read clocks) and the lane window of 60 ps on lane a5 (67.1 ps). Release 1.1's layout
missed the same two before its tuned stage (351.1 and 62.1 ps) and meets both after it (347.2 and 52.8 ps, run
r26). Every hand-off package built before run r24, release 1.0's included, has Liberty views
whose clock-to-output figures are 80 to 200 ps short at SS. Sign-off, which reads its own SPEF, was not affected.

**Release 1.1 gives SIGNOFF PASS** on the layout of run r26 (`runs/r26_clock_tuning.rst`): `make signoff-eco1`
ran `signoff run signoff/drumlin_rqp_eco1.toml`, which gave `SIGNOFF PASS drumlin_rqp_eco1: 30 passed; not
applicable: antenna, rebuilt, levels, faults` with the lock and the record (22 of 22) compared, and `--release`
then gave SIGNOFF PASS too. Its equivalence check proves the layout against the resynthesized patched RTL, and its
`[frozen]` check keeps release 1.0's ports, pins, pin order, outline and placement: 973 cells added, 0 removed, 12
resized in place (seven by the repair, one by the lane tuning, four by the clock tuning), 0
moved, 51,091 nets rerouted, on M2 to M7 and the vias from V12 to V67. Every own check passes (lane windows, clocks,
SLVT share, scan shift). `make signoff-eco1` still fails after sign-off, because 18 of the 49 figures of
`eco/eco1_targets.py` lie outside the two-sided bar of 2 ps against release 1.0, every one of them lower (better)
than release 1.0's: sign-off's clock skew (55.1 ps against 57.9 ps) and the port skew of `clk_core` (2.2 to 3.4 ps
lower), the own checks' `clk_core` skew and port register figures (2.1 to 3.6 ps lower), the own `clk_tx` skew and
insertion delay (2.3 to 3.8 ps lower, since the tuning took the latest macro clocks below the limit), and lane group
a's windows and lag (5.9 to 14.3 ps lower, since the lane nets were routed again and lane a5 was tuned). Whether a
lower figure meets "the 1.0 figures hold" is for the requester to read, and they stay listed.

The hand-off package of release 1.1 is built by `make handoff RUN=<run>` into `build/handoff/` (run r26 built it
from run r26's layout), and that of release 1.0 by `make handoff-1.0`. Its SDC for `func` and `shift` is standalone: it sources only the `budget.tcl` beside it,
whose own `at_mean_arrival` takes the reference register that the sign-off command chose on the released layout for
each mode and corner, once the session sets `rqp_corner` (integration notes, "Hand-off views"). The read-back loads
the netlist, Liberty, SPEF and each packaged SDC in a plain session and compares every port's slack with the
project's SDC, which the flow and sign-off use unchanged.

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

Release 1.1, run r26 (sign-off of `signoff/drumlin_rqp_eco1.toml` and the project's own checks on the ECO layout;
bench figures from that sign-off's bench on the patched RTL). Release 1.0's figures are in brackets: sign-off's from
run r16, the own checks' measured again on its layout in run r24 with parasitics read back. Run r20's first layout of
release 1.1 is in `runs/r20_eco1_layout.rst`. Every figure that depends on the macros' timing or power rests on
their typical-only view and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| full flits under write-heavy traffic | at most 4.0 transmit cycles per flit | 4.000 (4.000) | r26, sign-off bench `workload` |
| uncontended read, ingress register to lane pins | at most 16 core cycles | 10 (10) | r26, sign-off bench `idle_read` |
| held writes behind 10,000 passing reads | placed (release 1.0 hangs) | both placed 23 core cycles after the limit is raised | bench `held_write_wrap`, r19 |
| setup slack, func, SS / TT / FF | at least 0; release 1.1: +15 ps at SS, TT and FF no worse than 1.0 | +34.3 / +229.3 / +329.3 ps (+23.1 / +212.1 / +316.7) | r26, sign-off slack |
| hold slack, func and shift, SS / TT / FF | at least +10 ps | +31.0 / +22.3 / +15.0 ps (+27.9 / +20.2 / +15.4) | r26, sign-off slack |
| shift mode, setup SS | at least 0 | +840.6 ps (+845.5) | r26, sign-off slack |
| clock skew per domain (registers), SS | at most 80 ps; release 1.1: within 2 ps of 1.0 | clk_core 59.4 (62.3), clk_tx 33.1 ps (36.9); sign-off's clock skew 55.1 ps (57.9); **clk_core 2.9 ps, clk_tx 3.8 ps and sign-off's 2.8 ps lower, outside the two-sided bar** | r26, `scripts/clock_report.tcl` and sign-off clocks |
| insertion delay, SS | at most 350 ps; release 1.1: within 2 ps of 1.0 | clk_core 335.2 (333.6), clk_tx 347.2 ps (**350.4**, over the limit); sign-off's latency 306.0 ps (305.7); **clk_tx 3.2 ps lower, outside the two-sided bar** | r26, `scripts/clock_report.tcl` and sign-off clocks |
| port registers from their domain's mean arrival, SS | within 5% of the period; release 1.1: within 2 ps of 1.0 | sign-off: clk_core 28.6 of 55.6 (32.1), clk_tx 18.2 of 66.7 ps (17.7); own: clk_core 30.2 (33.8), clk_tx 19.7 (19.1); **clk_core 2.2 to 3.6 ps lower, outside the two-sided bar** | r26, sign-off clocks and `scripts/clock_report.tcl` |
| lane bits and valid at the pins, SS / FF | within 60 ps; release 1.1: within 2 ps of 1.0 | 52.8 / 34.1 ps (**67.1** / 40.8); **group a 5.9 to 14.3 ps lower, outside the two-sided bar** | r26, `scripts/lane_window.tcl` |
| group's 16 lanes, SS / FF | within 120 ps | 57.3 / 36.6 ps (71.1 / 43.1) | r26, `scripts/lane_window.tcl` |
| lane lag behind the forwarded clock, SS / FF | 110 to 803 ps | 298.3 to 431.8 / 174.2 to 247.1 ps (297.2 to 444.5 / 173.5 to 250.9) | r26, `scripts/lane_window.tcl` |
| SLVT cells | at most 25% | 4 of 62,185 cells (0.006%), the tuned clock buffers (0) | r26, `scripts/slvt_share.tcl` |
| die area, fixed outline | at most 29,600 um2 | 29,524.8 um2 (171.936 x 171.720 um) | r26, sign-off goals |
| static IR drop per rail | at most 3% | 2.67% (2.67%) | r26, sign-off ir |
| power, workload at TT | none set | 197.7 mW (197.6) | r26, sign-off power |
| cells | about 48,000 | 48,414 synthesized (47,891), 62,185 placed (61,212) | r26, sign-off size and placement |
| ECO change against release 1.0 | released cells kept in place | 973 cells added, 0 removed, 12 resized, 0 moved; 51,091 nets rerouted on M2 to M7 (V12 to V67); 1,465 of 1,493 clock nets kept as in 1.0 | r26, sign-off frozen and `eco/eco1_layers.py` |
| DRC, LVS | clean | pass, pass | r26, sign-off decks |
| coverage of lines and branches | at least 90% | 98.7%, 98.8% | r26, sign-off coverage |
| mutants caught, drawn and control | at least 85%, 70% | 28 of 30, 20 of 20 (the same) | r26, sign-off mutants |

## Release 1.0

Release 1.0 is the layout built by the scripts and RTL of commit c9a3c4b (RTL frozen at 6528612), signed off by
run r16 and rebuilt from a fresh clone by run r17 (`runs/r16_closure.rst`, `runs/r17_release.rst`). `signoff run
signoff/drumlin_rqp.toml --release` on that layout gave `SIGNOFF PASS drumlin_rqp: 29 passed`. Its figures are in
`runs/signoff.csv` and its targets table in `runs/r16_closure.rst`. At the start of run r19, `make signoff` rebuilt it
once more from the frozen scripts and gave `SIGNOFF PASS drumlin_rqp: 29 passed` with the record check passing 22
of 22 items. Its sign-off configuration now takes the design-specific part from `signoff/drumlin_rqp.design.toml`,
which release 1.1's configuration includes too. Its own checks, measured again in run r24 with parasitics read back,
miss the `clk_tx` insertion delay (350.4 ps) and lane a5's window (67.1 ps) at SS, so `make signoff` now ends with
a failure after sign-off (`runs/r24_own_check_parasitics.rst`).

## Status

Release 1.0 is **signed off** by the sign-off command (see "Release 1.0"), but run r24 found that its own checks had
timed without wire parasitics: measured again, it misses the `clk_tx` insertion delay (350.4 ps against 350 ps) and
the window of lane a5 (67.1 ps against 60 ps) at SS, and its hand-off Liberty views are short. Its layout stays
frozen as released. Release 1.1 gives SIGNOFF PASS on run r26's layout, rebuilt byte-identically from a fresh clone
(run r27), and its `--release` run passed; every own check passes on it, the lane windows and the `clk_tx` insertion
delay included, and 18 of its figures against release 1.0 lie outside their two-sided bar, all on the better side
(see "Release 1.1").

**RTL freeze** is declared at commit 6528612, and **the layout scripts freeze** at release 1.0. A change to the
released block is an ECO: a script on the released database, with any RTL or test change as a patch in `eco/` that
`make` applies to a copy, under its own sign-off configuration with the same limits. Release 1.1 is the first.

Closed: the specification and review table, the protocol models, the full-size RTL with its independent testbench,
the constraints by mode, the flow from synthesis to GDS with a fixed outline, scan, clock trees, port buffers, 70
spare groups and a post-route ECO stage, the hand-off package with its manifest and read-back, the integration notes
with a generated pin map, and the project's own checks (lane window, clocks, SLVT and utilization, scan shift,
four-state simulation, floorplan and spare cells), which read extracted parasitics since run r24. For release 1.1:
the order-frontier patch with its bench run and model, the fresh review (design review E1 to E8), the ECO stages on
the released database, the ECO layout's sign-off (runs r20, r22, r24 and r26), a route that keeps the clock nets' wires
(run r22), the tuned stage for lane windows (run r24) and for the `clk_tx` insertion delay (run r26, pending row
`clk_tx_insertion` closed), and the standalone hand-off SDC. A fresh clone with an empty build folder rebuilt
release 1.0 and run r24's release 1.1 layout byte-identically, gave SIGNOFF PASS for `make signoff-eco1` with the
record compared, and built the hand-off package (run r25, `runs/r25_eco1_clone.rst`). With the clock tuning, a fresh
clone of commit a617ead rebuilt release 1.0 and run r26's release 1.1 layout and views byte-identically, gave SIGNOFF
PASS for `make signoff-eco1` with the record compared and every own check passing, and built the hand-off package
(run r27, `runs/r27_eco1_clone.rst`).

Open:
- Release 1.1's figures against release 1.0 (run r26): 18 of 49 lie outside the two-sided bar of 2 ps that
  `eco/eco1_targets.py` applies as the target is written, all lower than release 1.0's (sign-off's clock skew 2.8
  ps, `clk_core` port skew and the own checks' `clk_core` skew and port register figures 2.1 to 3.6 ps, the own
  `clk_tx` skew and insertion delay 2.3 to 3.8 ps, lane group a's windows and lag 5.9 to 14.3 ps); `make
  signoff-eco1` therefore fails after SIGNOFF PASS. Run r20's layout missed the same bar the other way (clock skew
  +2.3 ps, `clk_tx` port skew +5.1 ps), which the clock-keeping route of run r22 closed. The `clk_tx` insertion
  delay cannot both meet the specification's 350 ps and lie within 2 ps of release 1.0's 350.4 ps unless it falls
  between 348.4 and 350 ps; run r26's tuning, aimed at 348 ps, ended at 347.2 ps, set by the lane registers.
- The held-wire route of the changed nets did not converge (`runs/r19_eco1.rst`), nor did holding the clock nets
  as special nets (`runs/r22_eco1_clock_wires.rst`): the router keeps no corner spacing to a special net's wires.
  The ECO routes every signal net but the clock nets again.
- Where the repair on extracted wires changes something, the clock nets keep the wires that the repair session's
  extraction rewrote, without the router's patches; runs r22, r24 and r26 needed no such repair, so this was not
  exercised.
- The project's own pending row `lane_lag_aim`: the lane lag at SS starts at 298.3 ps, inside the PHY's window of
  110 to 803 ps but below the plan's aim of 320 ps. The row `write_after_read_limit` is gone with release 1.1's RTL,
  and the row `clk_tx_insertion` with run r26's tuning.

Known weaknesses:
- The TT Liberty view's fall arc of `fwd_a` and `fwd_b` against their own rising edge differed between two builds
  from identical inputs (-19.0 and +3.4 ps at the smallest load, runs r24 and r25); every other arc, and the SS
  and FF views, were identical. Run r26 gave -19.0 ps, as run r25 did, and three TT views of release 1.0's final
  database written on one machine at 3 and 6 threads were byte-identical, so the cause of run r24's figure was not
  found.
- The tuned stage's clock swaps are chosen against the own clock check's late arrivals at SS only; hold at FF is
  left to sign-off, which read the same +15.0 ps after them (run r26).
- Until run r24 the own lane and clock checks, the integration figures, the flow's timing reports and the Liberty
  views timed without wire parasitics, so every such figure in the records of runs r07 to r23 is too small, and
  the hand-off packages built before run r24 carry short clock-to-output figures. The figures above and in the
  integration notes are from run r26.
- The ECO reroutes every signal net but the clock nets, because neither the installed detailed router's
  incremental mode (release 1.0) nor the held-wire method (release 1.1) routed the changed nets clean with the other
  wires kept. A metal-only change on the released database still needs other means to hold wires.
- The patch logic of release 1.1 is written on the released nets (`eco/eco1_delta.sv`) rather than copied as whole
  fan-in cones from the resynthesized netlist, which would have added 2,066 gates and swept 753. It is checked by
  simulation against the resynthesized netlist register by register, and sign-off's `equiv` proves the ECO layout
  against that netlist (runs r20 and r22).
- The 40 new flip-flops of release 1.1 are not on the scan chains (design review E8).
- The ECO's repair on extracted wires runs with clock reconvergence pessimism removal off for its slew and setup
  steps, because the installed timer crashed after `repair_design` otherwise (run r20).
- The flow repairs with both corners in one session, where the port budgets' reference arrival is not sign-off's,
  so its view of input paths differs from sign-off's by tens of ps.
- In the write window, the match of a write entering straight from ingress (`direct_match`) can never be true, so two
  mutants there survive with no effect at the ports. The logic is kept under the RTL freeze.
- Of seven hand-made mutants of the new logic, the one that takes a read pair's first stamp survives, and is argued
  equivalent (its frontier is lower only where the count already frees the write), not proved.
- The packaged SDC picks its reference register by the name of the SDC file and by `rqp_corner`, so the files must
  keep their names.
- After a transmit reset the bench's drain wait does not wait for writes that the model marks as possibly lost; the
  new phases wait for them themselves. The bench is kept under the freeze.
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
| `make annotation-test` | the parasitics check of the own checks, on a session that never read its SPEF back (must report the fault) |
| `make signoff` | the whole flow from a clean checkout, the project's own checks, then `signoff`; fails if either fails |
| `make eco1-src`, `make bench-eco1`, `make xcheck-eco1` | release 1.1's patched copy, its bench and four-state simulation |
| `make bench-eco1-base` | the new run on the release 1.0 RTL, which must fail |
| `make model-write-order` | the write order model: the 1.1 rule passes and the 1.0 rule fails (needs `rumur`) |
| `make eco1`, `make eco1-final`, `make eco1-views`, `make eco1-own-checks` | release 1.1's ECO stages (in-place tuning of clock and lane cells last), GDS, views and own checks |
| `make signoff-eco1` | all of release 1.1 from a clean checkout, then `signoff` on its configuration and release 1.1's targets against release 1.0 (`eco/eco1_targets.py`) |
| `make eco1-wiring`, `make eco1-reference` | release 1.1's wiring against release 1.0; release 1.0's figures for the targets (`eco/1.0_figures.csv`, generated) |
| `make handoff RUN=<run>`, `make handoff-1.0 RUN=<run>` | the hand-off package of release 1.1 or 1.0, with its manifest, read back |
| `make pin-map RUN=<run>`, `make integration-figures` | the pin map page and the clock figures of the integration notes |
| `make eco1-picture` | the layout picture above, from release 1.1's final database |
| `bash .ci/run` | what CI runs on every landing |

Stages write their databases under `build/flow/<stage>/` (release 1.1: `build/eco1/<stage>/`) and rerun only when
the content of their inputs changes.
Thread counts are pinned by `THREADS` and `BACKEND_THREADS` (both 8 by default, as in runs r16 and r17), because
placement and routing repeat exactly only at a fixed count.

## Tools

The project needs the installed `signoff` command (the sign-off checks), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and Rumur
(Debian package `rumur`) for the protocol models.
