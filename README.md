# Drumlin-RQP

Drumlin-RQP is the UCIe-Memory downstream request packer of a compute die, one copy for each of its eight LPDDR6
memory links. It takes read and write requests from four channel request ports at 900 MHz (`clk_core`), buffers
them per channel in 24 two-port register-file macros, schedules them into 16-byte slots against the far end's
credits, packs them into 256-byte flits and sends each flit as four 64-byte beats on 32 lanes of 16 bits at 750 MHz
(`clk_tx`), with the forwarded clocks `fwd_a` and `fwd_b`. It is one flat block on ASAP7 with an L-shaped outline.

![final layout of release 1.1, run r28](doc/layout.png)

The final database of release 1.1 (run r28), drawn by `make eco1-picture`: standard cells in grey, the 24
register-file macros in green, the notch hatched at the lower right, and the pins on the left, top and notch edges,
with wires, the supply mesh, taps and fill left out. Release 1.1 keeps every released cell in place, so release
1.0's picture (`make layout-picture`, run r17) differs only by the patch's 1,022 cells in the free sites.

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
netlist. Since run r28 the 40 new flip-flops are scan flip-flops on the chains: each goes into release 1.0's chain
order after the released register nearest to it, and the `clk_core` order is cut into seven equal chains again
(1,225 and six of 1,224 flip-flops), keeping the released scan buffers where a link changes; release 1.1 hands over
its own chain order (design review E8, `eco/eco1_scan.tcl`). New cells are legalised with every released cell
locked. Slew, setup and hold are repaired on a global route's estimate before routing, and again on extracted wires
after it where a margin is missed; the route after that repair takes the clock wiring of the first route (design
review E9). The wires of the
other nets were to be held by routing the changed nets in a scratch session where every other net is a special net
(`ECO1_ROUTE=held`), but that route did not converge on this block (`runs/r19_eco1.rst`). Release 1.1's route
(`ECO1_ROUTE=clock`, the default) keeps the clock nets' wires: each clock net whose connections and cells are
unchanged gets release 1.0's wiring back, and every other signal net is routed again in place around them, as
release 1.0's ECO stage routes them; on run r28's layout 1,449 of the 1,493 clock nets keep release 1.0's wiring.
Routing every signal net
again, clock nets included (`ECO1_ROUTE=whole`, run r20), moved sign-off's clock figures by up to 5.1 ps, and
holding the clock nets as special nets (`ECO1_ROUTE=held-clock`) did not converge (`runs/r22_eco1_clock_wires.rst`).
A last stage (`eco1: tuned`) swaps cells in place for twins of the same footprint, with no wire changed: the last
clock cell ahead of any register or macro clock pin that lies later than 348 ps at SS for its SLVT twin, and the
output driver of any lane whose window is wider than 58 ps at SS for its LVT twin; then the slowest cell of the
worst setup path while it is under 17 ps at SS, and the driver of any pin over 313.6 ps of slew, for their LVT twins
(design review E10). On run r28's layout it swapped the `BUFx12f` read-clock buffers of four crossing FIFO macros,
which brings the `clk_tx` insertion delay from 351.3 to 347.7 ps, one inverter, which brings lane a5 from 64.3 to
57.6 ps, two buffers of a path that the route after the repair had left at -2.4 ps (now +24.3 ps), and one scan
enable leaf buffer whose nine loads lay up to 4.2 ps over the slew limit (`runs/r28_eco1_scan.rst`; the clock and
lane swaps came with runs r26 and r24). The stage and every session that reads its layout read the SLVT views too
(`VT_TAGS`); the stages before it read LVT and RVT only, as released.

The project's own lane and clock checks, the integration figures and the Liberty views timed pin loads only until
run r24: `extract_parasitics` does not annotate the installed timer, and the scripts never read the SPEF back. With
the parasitics read back, release 1.0 misses the specification's `clk_tx` insertion delay of 350 ps at SS (350.4
ps, at the crossing FIFO's read clocks) and the lane window of 60 ps on lane a5 (67.1 ps). Release 1.1's layout
missed the same two before its tuned stage (351.3 and 64.3 ps) and meets both after it (347.7 and 57.6 ps, run
r28). Every hand-off package built before run r24, release 1.0's included, has Liberty views
whose clock-to-output figures are 80 to 200 ps short at SS. Sign-off, which reads its own SPEF, was not affected.

**Release 1.1 gives SIGNOFF PASS** on the layout of run r28 (`runs/r28_eco1_scan.rst`): `make signoff-eco1`
ran `signoff run signoff/drumlin_rqp_eco1.toml`, which gave `SIGNOFF PASS drumlin_rqp_eco1: 30 passed; not
applicable: antenna, rebuilt, levels, faults` with the lock and the record (22 of 22) compared; `--record` then
wrote its figures to `runs/signoff.csv`, and `--release` gave SIGNOFF PASS. Its equivalence check proves the layout
against the resynthesized patched RTL, and its `[frozen]` check keeps release 1.0's ports, pins, pin order, outline
and placement: 1,022 cells added, 0 removed, 25 resized in place (17 by the repairs, eight by the tuned stage), 0
moved, 51,116 nets rerouted, on M2 to M7 and the vias from V12 to V67. Every own check passes (lane windows, clocks,
SLVT share, scan chains, scan shift). `make signoff-eco1` still fails after sign-off, because 14 of the 49 figures of
`eco/eco1_targets.py` lie outside the two-sided bar of 2 ps against release 1.0, every one of them lower (better)
than release 1.0's: the port skew of `clk_core` in sign-off (2.2 to 3.4 ps lower) and in the own checks (2.4 and 3.5
ps), the own `clk_tx` skew and insertion delay at SS (3.0 and 2.7 ps lower, since the tuning took the latest macro
clocks below the limit), and lane group a's windows and lag (3.9 to 9.5 ps lower, since the lane nets were routed
again and lane a5 was tuned). Whether a lower figure meets "the 1.0 figures hold" is for the requester to read, and
they stay listed.

The hand-off package of release 1.1 is built by `make handoff RUN=<run>` into `build/handoff/` (run r28 built it
from run r28's layout, and run r30 again from a fresh clone), and that of release 1.0 by `make handoff-1.0`. Its SDC for `func` and `shift` is standalone: it sources only the `budget.tcl` beside it,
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

Release 1.1, run r28 (sign-off of `signoff/drumlin_rqp_eco1.toml` and the project's own checks on the ECO layout;
bench figures from that sign-off's bench on the patched RTL). Release 1.0's figures are in brackets: sign-off's from
run r16, the own checks' measured again on its layout in run r24 with parasitics read back. Run r20's first layout of
release 1.1 is in `runs/r20_eco1_layout.rst`, run r26's (before the new registers joined the scan chains) in
`runs/r26_clock_tuning.rst`. Every figure that depends on the macros' timing or power rests on their typical-only
view and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| full flits under write-heavy traffic | at most 4.0 transmit cycles per flit | 4.000 (4.000) | r28, sign-off bench `workload` |
| uncontended read, ingress register to lane pins | at most 16 core cycles | 10 (10) | r28, sign-off bench `idle_read` |
| held writes behind 10,000 passing reads | placed (release 1.0 hangs) | both placed 23 core cycles after the limit is raised | bench `held_write_wrap`, r19 |
| setup slack, func, SS / TT / FF | at least 0; release 1.1: +15 ps at SS, TT and FF no worse than 1.0 | +24.3 / +227.1 / +324.3 ps (+23.1 / +212.1 / +316.7) | r28, sign-off slack |
| hold slack, func and shift, SS / TT / FF | at least +10 ps | +27.2 / +19.8 / +13.5 ps (+27.9 / +20.2 / +15.4) | r28, sign-off slack |
| shift mode, setup SS | at least 0 | +849.1 ps (+845.5) | r28, sign-off slack |
| clock skew per domain (registers), SS | at most 80 ps; release 1.1: within 2 ps of 1.0 | clk_core 60.6 (62.3), clk_tx 33.9 ps (36.9); sign-off's clock skew 56.2 ps (57.9); **clk_tx 3.0 ps lower, outside the two-sided bar** | r28, `scripts/clock_report.tcl` and sign-off clocks |
| insertion delay, SS | at most 350 ps; release 1.1: within 2 ps of 1.0 | clk_core 333.6 (333.6), clk_tx 347.7 ps (**350.4**, over the limit); sign-off's latency 306.1 ps (305.7); **clk_tx 2.7 ps lower, outside the two-sided bar** | r28, `scripts/clock_report.tcl` and sign-off clocks |
| port registers from their domain's mean arrival, SS | within 5% of the period; release 1.1: within 2 ps of 1.0 | sign-off: clk_core 28.7 of 55.6 (32.1), clk_tx 18.6 of 66.7 ps (17.7); own: clk_core 30.3 (33.8), clk_tx 20.1 (19.1); **clk_core 2.4 to 3.5 ps lower, outside the two-sided bar** | r28, sign-off clocks and `scripts/clock_report.tcl` |
| lane bits and valid at the pins, SS / FF | within 60 ps; release 1.1: within 2 ps of 1.0 | 57.6 / 36.4 ps (**67.1** / 40.8); **group a 4.4 to 9.5 ps lower, outside the two-sided bar** | r28, `scripts/lane_window.tcl` |
| group's 16 lanes, SS / FF | within 120 ps | 61.7 / 38.4 ps (71.1 / 43.1) | r28, `scripts/lane_window.tcl` |
| lane lag behind the forwarded clock, SS / FF | 110 to 803 ps | 298.1 to 436.0 / 174.2 to 247.8 ps (297.2 to 444.5 / 173.5 to 250.9) | r28, `scripts/lane_window.tcl` |
| scan chains | eight, each on one clock, equal within a domain | 1,225 and six of 1,224 on clk_core, 601 on clk_tx; every scan flip-flop but the spares on a chain; shift PASS (1,219 or 1,218, 601; the 40 new registers on no chain before run r28) | r28, `eco/eco1_scan_check.py` and `tests/scan` |
| SLVT cells | at most 25% | 4 of 62,234 cells (0.006%), the tuned clock buffers (0) | r28, `scripts/slvt_share.tcl` |
| die area, fixed outline | at most 29,600 um2 | 29,524.8 um2 (171.936 x 171.720 um) | r28, sign-off goals |
| static IR drop per rail | at most 3% | 2.67% (2.67%) | r28, sign-off ir |
| power, workload at TT | none set | 197.7 mW (197.6) | r28, sign-off power |
| cells | about 48,000 | 48,414 synthesized (47,891), 62,234 placed (61,212) | r28, sign-off size and placement |
| ECO change against release 1.0 | released cells kept in place | 1,022 cells added, 0 removed, 25 resized, 0 moved; 51,116 nets rerouted on M2 to M7 (V12 to V67); 1,449 of 1,493 clock nets kept as in 1.0 | r28, sign-off frozen and `eco/eco1_layers.py` |
| DRC, LVS | clean | pass, pass | r28, sign-off decks |
| coverage of lines and branches | at least 90% | 98.7%, 98.8% | r28, sign-off coverage |
| mutants caught, drawn and control | at least 85%, 70% | 28 of 30, 20 of 20 (the same) | r28, sign-off mutants |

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
frozen as released. Release 1.1 gives SIGNOFF PASS on run r28's layout, in which its 40 new registers are on the
scan chains, and its `--release` run passed; every own check passes on it, the scan chains, the lane windows and the
`clk_tx` insertion delay included, and 14 of its figures against release 1.0 lie outside their two-sided bar, all on
the better side (see "Release 1.1").

**RTL freeze** is declared at commit 6528612, and **the layout scripts freeze** at release 1.0. A change to the
released block is an ECO: a script on the released database, with any RTL or test change as a patch in `eco/` that
`make` applies to a copy, under its own sign-off configuration with the same limits. Release 1.1 is the first.

Closed: the specification and review table, the protocol models, the full-size RTL with its independent testbench,
the constraints by mode, the flow from synthesis to GDS with a fixed outline, scan, clock trees, port buffers, 70
spare groups and a post-route ECO stage, the hand-off package with its manifest and read-back, the integration notes
with a generated pin map, and the project's own checks (lane window, clocks, SLVT and utilization, scan shift,
four-state simulation, floorplan and spare cells), which read extracted parasitics since run r24. For release 1.1:
the order-frontier patch with its bench run and model, the fresh review (design review E1 to E8), the ECO stages on
the released database, the ECO layout's sign-off (runs r20, r22, r24, r26 and r28), a route that keeps the clock nets'
wires (run r22), the tuned stage for lane windows (run r24) and for the `clk_tx` insertion delay (run r26, pending
row `clk_tx_insertion` closed), the new registers on the scan chains with a check of the chains (run r28, design
review E8), the route after a repair taking the first route's clock wiring (E9) and the tuned stage's setup and slew
swaps (E10), and the standalone hand-off SDC. A fresh clone with an empty build folder rebuilt
release 1.0 and run r24's release 1.1 layout byte-identically, gave SIGNOFF PASS for `make signoff-eco1` with the
record compared, and built the hand-off package (run r25, `runs/r25_eco1_clone.rst`). With the clock tuning, a fresh
clone of commit a617ead rebuilt release 1.0 and run r26's release 1.1 layout and views byte-identically, gave SIGNOFF
PASS for `make signoff-eco1` with the record compared and every own check passing, and built the hand-off package
(run r27, `runs/r27_eco1_clone.rst`). With the new registers on the scan chains, a fresh clone of commit 88d022e
(run r28's scripts) with an empty build folder rebuilt run r28's layout, with the same tuned swaps, wiring report,
own-check figures, layout picture and pin map, gave SIGNOFF PASS for `make signoff-eco1` with the record compared,
and built the hand-off package from a clean tree (run r30, `runs/r30_eco1_clone.rst`); `.ci/run` on a fresh clone
of that commit with an empty `HOME` gave 9 passed, 0 failed.

Open:
- Release 1.1's figures against release 1.0 (run r28): 14 of 49 lie outside the two-sided bar of 2 ps that
  `eco/eco1_targets.py` applies as the target is written, all lower than release 1.0's (the `clk_core` port skew in
  sign-off 2.2 to 3.4 ps and in the own checks 2.4 and 3.5 ps, the own `clk_tx` skew and insertion delay at SS 3.0
  and 2.7 ps, lane group a's windows and lag 3.9 to 9.5 ps); `make signoff-eco1` therefore fails after SIGNOFF
  PASS. Run r20's layout missed the same bar the other way (clock skew
  +2.3 ps, `clk_tx` port skew +5.1 ps), which the clock-keeping route of run r22 closed. The `clk_tx` insertion
  delay cannot both meet the specification's 350 ps and lie within 2 ps of release 1.0's 350.4 ps unless it falls
  between 348.4 and 350 ps; run r28's tuning, aimed at 348 ps, ended at 347.7 ps. The worst lane window of group a
cannot meet both at all: release 1.0's 67.1 ps lies over the specification's 60 ps, so the bar asks for 65.1 ps at
least.
- The held-wire route of the changed nets did not converge (`runs/r19_eco1.rst`), nor did holding the clock nets
  as special nets (`runs/r22_eco1_clock_wires.rst`): the router keeps no corner spacing to a special net's wires.
  The ECO routes every signal net but the clock nets again.
- The project's own pending row `lane_lag_aim`: the lane lag at SS starts at 298.1 ps, inside the PHY's window of
  110 to 803 ps but below the plan's aim of 320 ps. The row `write_after_read_limit` is gone with release 1.1's RTL,
  and the row `clk_tx_insertion` with run r26's tuning.

Known weaknesses:
- The TT Liberty view's fall arc of `fwd_a` and `fwd_b` against their own rising edge differed between two builds
  from identical inputs (-19.0 and +3.4 ps at the smallest load, runs r24 and r25); every other arc, and the SS
  and FF views, were identical. Run r26 gave -19.0 ps, as run r25 did (run r28's changed layout gives -18.1 ps),
  and three TT views of release 1.0's final database written on one machine at 3 and 6 threads were
  byte-identical, so the cause of run r24's figure was not found.
- The tuned stage's swaps (clock, lane, setup and slew) are chosen at SS only; hold at FF is left to sign-off,
  which read +13.5 ps after them in run r28 (the flow's session read +13.4 ps before them).
- The route after a repair on extracted wires routes every signal net again, and no repair reads the timing after
  it; the tuned stage mends setup and slew there only by swaps in place (design review E10), so a larger miss, or a
  hold miss, after that route would need another repair and route, which the stages do not run.
- Until run r24 the own lane and clock checks, the integration figures, the flow's timing reports and the Liberty
  views timed without wire parasitics, so every such figure in the records of runs r07 to r23 is too small, and
  the hand-off packages built before run r24 carry short clock-to-output figures. The figures above are from run
  r28.
- The ECO reroutes every signal net but the clock nets, because neither the installed detailed router's
  incremental mode (release 1.0) nor the held-wire method (release 1.1) routed the changed nets clean with the other
  wires kept. A metal-only change on the released database still needs other means to hold wires.
- The patch logic of release 1.1 is written on the released nets (`eco/eco1_delta.sv`) rather than copied as whole
  fan-in cones from the resynthesized netlist, which would have added 2,066 gates and swept 753. It is checked by
  simulation against the resynthesized netlist register by register, and sign-off's `equiv` proves the ECO layout
  against that netlist (runs r20 and r22).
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
| `make eco1-scan-check` | release 1.1's scan chains traced in its final netlist against its chain order, every scan flip-flop on a chain (also run by `make eco1-own-checks`, with `make eco1-scan-check-test`, which must see it fail on a swapped order) |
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
