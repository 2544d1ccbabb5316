Release 1.1: the ECO layout repaired, finished and signed off
=============================================================

The ECO stages of ``eco/eco.mk`` ran again in ``build/eco1`` on run r19's patch (976 patch gates, 79 of them spare
cells, and 40 flip-flops, with 88 register inputs rewired), at eight threads, beside the fresh-clone rebuild of run
r21, which shared the machine's 15 cores. A first layout (scripts of commit 624ea92) failed sign-off's equivalence
check; the second (commit e3b5188) is release 1.1's layout.

Three faults of run r19, and what changed
------------------------------------------

**The placement's estimate was too fast.** Before routing, run r19 repaired on the placement's estimate and read
setup at +18.77 ps; after the route, on extracted wires, the same session read -14.8 ps. The worst path ran from
channel 3's ``last_read_head[1]`` register, a released scan flip-flop whose output already drove the read-entry
multiplexer and to which the patch added eight loads: 26.7 fF, a slew of 333 ps against the limit of 320 ps and
200 ps of clock-to-output. The fallback route routes every net again, so the stage before routing
(``ECO1_PARASITICS=global``) now removes every released wire, routes all nets globally and repairs on that estimate.
A first try kept the released wires: the global router left those nets out, the estimate gave them no wire (hold
read -27.8 ps) and the resizer stopped (``RSZ-0074``, a net whose route reached 1 of 3 pins). With the wires removed,
the global route's estimate read setup at -57.55 ps before the repair; 27 buffers, 5 resized cells, one more buffer
and 3 pin swaps took it to +10.24 ps (its margin is 10 ps), and hold stayed at +14.17 ps.

**The post-route repair crashed in the timer.** ``repair_timing`` after ``repair_design`` stopped with signal 11 in
``sta::Search::arrivalsChanged``, with the timer in one thread as in eight, and with or without
``-match_cell_footprint`` and the incremental global route. Switching clock reconvergence pessimism removal off and
on again between the two did not help. With it off for ``repair_design`` and the setup repair, and on again for the
hold repair, the stage ran through; setup is then judged without that credit, which only adds margin.

**The finishing stage hung.** Its fill placement did not end: it stood in ``odb::dbInst::create``, in the name
table's lookup. Fill placement took 2 to 3 s on release 1.0's ECO database, on the patched database, and on the
patched database with its fill removed and written, with the resizer run on it, or with cells resized and set back.
It did not end on a database whose fill had been destroyed in the same session after the repair, and it took 3 s
on the same database written once more through DEF. The repair stage now removes the fill right after reading the
database, before any timing, and the finishing stage then places the fill of the whole block in seconds.

A fourth change: a released cell that the repair on extracted wires resizes to another width keeps its new size
where the new cell, at the same origin, stays in its row and overlaps no released cell. Run r19 set every such cell
back, and so undid the repair's main fix: the first repair of this run took setup from +6.46 to +12.17 ps in the
repair's view, and the set-backs left +7.67 ps.

First layout: sign-off found 15 registers on gated clocks
---------------------------------------------------------

With the scripts of commit 624ea92: the repair before routing took the global route's estimate from -57.55 to
+10.24 ps; the route took 2,991 s (17,834, 2,606, 2,045, 55, 5, 5, 0 violations); on extracted wires the flow's
session read setup +6.46 ps and hold +13.09 ps. The repair there added 16 buffers and resized three released cells
in place (``_44593_`` INVx1 to INVx2, channel 0's ``last_read_head[0]`` SDFHx1 to SDFHx2, ``wire14581`` HB1xp67 to
BUFx2), and read +20.89 ps in its own view; the second route took 2,387 s (17,649 to 0 violations, 0 antenna
violations), and the finishing stage took 68 s. The project's clock and lane reports on that layout equalled release
1.0's to the tenth of a picosecond.

``signoff run signoff/drumlin_rqp_eco1.toml --record`` then passed lock, size, structure, placement, design,
crossings, bench, coverage, mutants (28 of 30, the survivors of release 1.0), grid, macros, parasitics, electrical,
slack (setup +24.1 ps and hold +30.9 ps at SS in its setup and hold reports), corners and lvs, and failed three:

- ``frozen``: 5 of 6 items; the ``except = ["FILLER*"]`` matched no change (fill is not counted), so it went.
- ``equiv``: 15 of 9,174 registers' next states differed from the resynthesized netlist, all of them new
  registers (``order_frontier`` and ``placed_before`` bits of channels 0 to 3).
- ``gatesim``: 14 of 24 items; every test but the idle ones placed a write's command before an older read. ``power``
  and ``ir`` could not run, since their workload fails on the final netlist.

The cause: ``eco/eco1_apply.tcl`` put each new register on the clock net of the nearest released register of its
channel, and for exactly those 15 that register sat behind a write slot's clock gate. The patch had named a leaf of
the ungated ``clk_core`` register tree for each (design review E7). The run was stopped in its DRC check. The scan
shift test, run on that layout from a patched copy of the test, passed once the test had models of the new
flip-flops (it did not build without them: ``eco/1.1/scan.patch``).

Second layout: release 1.1
--------------------------

With the scripts of commit e3b5188 (every new register on the ungated ``clk_core`` tree, a setup margin of 20 ps
before routing, and a repair on extracted wires only where a margin or a limit is missed), from ``eco1: patched``
on, at eight threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - patched
     - 76 s
     - 937 new cells and 79 spares placed, 88 register inputs rewired, 40 new registers on leaves of
       ``clk_core``'s register tree, 1,391 nets to route
   * - prerepaired (global route's estimate)
     - 258 s
     - setup -56.82 to +17.39 ps, hold +13.76 ps; 36 cells added, 45 added or sized, 5 released cells set back
       to their width; 106 nets changed
   * - routed (every signal net)
     - 2,533 s
     - 18,024, 2,824, 1,865, 31, 1, 1, 0 violations
   * - repaired (extracted)
     - 407 s
     - read setup +12.18 ps and hold +11.86 ps, under the hold margin of 12 ps, so the repair ran: 32 cells added,
       39 added or sized, 5 released cells resized in place (two inverters or buffers, channel 0's
       ``last_read_head[0]`` register SDFHx1 to SDFHx2, three HB1xp67 wire buffers to BUFx2); its own view then
       read +30.42 ps and +13.29 ps; 76 nets changed
   * - repair_routed (every signal net)
     - 2,295 s
     - 17,943, 2,865, 2,080, 45, 5, 1, 1, 0 violations; 0 antenna violations
   * - final, views (SS, TT, FF), wiring
     - 37 s, 79 + 64 + 65 s, 18 s
     - fill placed in seconds; 490 spare cells listed
   * - own checks
     - 570 s
     - lane windows, clock trees, SLVT share and scan shift: PASS (figures below)

The whole took 6,417 s. The fresh clone of run r21 built the same stages from the same commit, and its final
database, DEF and netlist are byte-identical to these.

Wiring against release 1.0 (``build/eco1/reports/eco1_wiring.txt``, ``eco/eco1_layers.py --whole``)::

   route: every signal net routed again (fallback)
   nets compared: 64283
   nets with changed wiring: 47478
   of them not listed as changed by the ECO: 45916
   listed nets left without wires: 0
   changed shapes by layer: M1 144181, M2 945076, M3 581567, M4 164580, M5 44164, M6 11821, M7 1818

So the layers that changed are M1 to M7, every routing layer; M8 and M9 (the supply straps) did not. Without
``--whole`` the same script fails on this layout (45,916 nets changed outside the ECO's list), as it should for a
route that claims to keep the other wires.

The stage reports say "64283 nets, 76 of them changed" for the second route, where 76 are the nets that had no
wires on entry; for the first route it says 64,155, because the stage before it removes every released wire.

The project's own checks on this layout give the same clock and lane figures as release 1.0 to the tenth of a
picosecond: ``clk_core`` skew 38.9 ps and insertion 224.2 ps at SS (19.1 and 126.1 at FF), ``clk_tx`` 14.0 and
289.8 ps (7.0 and 166.9), port registers within 21.9 and 7.4 ps of their domain's mean, lane windows 14.2 and 5.9 ps
per group at SS with the lag from 279.3 to 360.8 ps; the ``clk_core`` tree now has 8,676 registers (40 more). SLVT
cells 0%, utilization 61.4%. The scan-shift test shifted 2,048 bits through the eight chains with none wrong; the
40 new registers are on no chain (design review E8).

Sign-off
--------

``signoff run signoff/drumlin_rqp_eco1.toml --record --out build/signoff/drumlin_rqp_eco1`` on this layout took
1,316 s::

   PASS  equiv        6 of 6 items passed, 204 s
   PASS  frozen       5 of 5 items passed, 360 s
   PASS  gatesim      24 of 24 items passed, 428 s
   PASS  drc          3 of 3 items passed, 825 s
   PASS  clocks       16 of 16 items passed, 1294 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drumlin_rqp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``[frozen]`` figures: ``cells_added`` 1,005, ``cells_removed`` 0, ``cells_resized`` 13, ``cells_moved`` 0,
``nets_rerouted`` 47,477. The record check was not applicable because this configuration had no figures in
``runs/signoff.csv`` before this run, which wrote its 20; a later run compares with them. The DRC deck ran on 65 of
the die's 324 windows, as for release 1.0.

Release 1.1's targets (``eco/eco1_targets.py check``, ``build/eco1/reports/eco1_targets.txt``; release 1.0's
figures from ``eco/1.0_figures.csv``, which the same script generated from release 1.0's sign-off report and own
checks of run r19's rebuild)::

   setup_slack_func_SS_ns     0.023052   0.0249    at least +0.015 ns: pass
   setup_slack_func_TT_ns     0.212057   0.22488   at least release 1.0's +0.212057 ns: pass
   setup_slack_func_FF_ns     0.316712   0.326058  at least release 1.0's +0.316712 ns: pass
   setup_slack_shift_SS_ns    0.845527   0.850709  above 0: pass
   hold_slack_func_FF_ns      0.015383   0.013069  at least +0.010 ns: pass   (SS +27.3, TT +21.1 ps; shift alike)
   ir_drop_pct                2.66614    2.66629   at most 3%: pass
   clock_skew_ns              0.057931   0.06023   within 0.002 ns of 0.057931: MISS
   port_skew_clk_tx_SS_ns     0.017716   0.022857  within 0.002 ns of 0.017716: MISS
   port_skew_clk_tx_TT_ns     0.016509   0.021617  within 0.002 ns of 0.016509: MISS
   port_skew_clk_tx_FF_ns     0.016101   0.021257  within 0.002 ns of 0.016101: MISS
   45 of 49 figures within their bars

The 36 figures of the project's own clock and lane reports all equal release 1.0's. The four misses are sign-off's:
its arrival of ``clk_tx`` at ``lane_b_data[176]_reg`` went from 323.4 to 329.3 ps at SS with the mean of the port
registers at 306.4 ps (305.7), and its worst register skew from 57.9 to 60.2 ps. The fallback route destroys and
routes the clock nets with every other net, so the leaf wires of both trees are new; the flow's extraction reads
the same arrivals as before to 0.1 ps, and sign-off's extraction does not. Keeping the clock nets' wires through
the ECO's route is the next attempt; it was not run.

What was not run
----------------

The held-wire route was not tried again on this patch. Flat timing of the die, and any tool other than OpenROAD and
KLayout reading the views, were not run. The ``--release`` run and the fresh clone are in run r21's record.
