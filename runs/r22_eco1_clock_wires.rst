Release 1.1: the ECO route keeps the clock nets' wires
======================================================

Run r20's layout missed four of release 1.1's targets against release 1.0, all clock figures that sign-off reads:
its clock skew (60.2 ps against 57.9 ps) and the port skew of ``clk_tx`` (+5.1 ps at SS, TT and FF), against a bar
of 2 ps. The fallback route had routed every signal net again, the clock nets too: of the 1,493 clock nets, 1,429
had new wiring, 1,416 of them nets that the ECO had not changed. This run tried twice to keep the clock nets'
wires, from run r20's database before routing (``eco1: prerepaired``, which the scripts rebuilt byte-identically),
at eight threads.

Both attempts start the same way. The stage before routing has removed every released wire (it estimates the
wires from a global route). ``restore_clock_wiring`` (``eco/route_procs.tcl``) gives each clock net without wires
release 1.0's wiring, from release 1.0's final DEF, where the net's connections and the cells on it (master, origin
and orientation) are unchanged (``eco/route_held.py restore``). 1,481 of the 1,493 clock nets got it; the 12 others
are the ``clk_core`` register-tree leaves that the 40 new registers joined.

Attempt 2: clock nets held as special nets (``ECO1_ROUTE=held-clock``)
----------------------------------------------------------------------

The scratch-session method of the held-wire route (``eco/route_held.tcl``, ``ROUTE_HELD_KEEP=clock``): the 1,481
clock nets became special nets with their shapes as special wires, and the 62,682 other signal nets were routed
around them in a scratch session, then spliced back. The scratch route went 12,848, 2,838, 2,152, 55, 14, 10, 10
and 4 violations over 12 iterations (22 minutes of detailed routing) and stopped at 4 (one short and three
end-of-line keep-outs, each between a held clock net and a new net). The check of the spliced database
(``drt::check_drc``) then found 526 markers; on run r20's database, which sign-off's DRC passed, the same check
finds 272, and the difference lies beside the clock wires: 239 corner-spacing markers on M2 and M3 that name a
clock net (none on run r20's database) and 6 shorts. The router does not keep corner spacing to a special net's
wires. The second pass routed the nets of those markers again with 513 keep-outs around them, went from 2,642 to 77
violations (51 of them against keep-outs), and its check found 285 corner-spacing markers and 15 shorts. The run was
stopped in its third pass, after 71 minutes. Records: the stage log and the pass reports were kept outside the
repository (not committed).

Attempt 3: clock wires kept in place (``ECO1_ROUTE=clock``)
-----------------------------------------------------------

``eco/eco1_reroute.tcl`` with ``ECO_KEEP_CLOCK_FROM`` (release 1.0's DEF): the clock nets keep release 1.0's wiring
as regular wires in the database, every other signal net loses its wires, and one global route and one detailed
route in place route them. The router may move a clock wire where it must. A first try at six threads, outside the
stages, ended at 0 violations in 40 minutes; the stage then ran at eight threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - routed (clock wires kept)
     - 2,150 s
     - 13,833, 1,575, 842, 16, 1, 1, 0 violations; 62,770 nets routed, 1,481 clock nets kept
   * - repaired (extracted)
     - 137 s
     - setup +34.29 ps, hold +14.96 ps, no slew or capacitance violation: no repair needed (margins 12 and 12 ps)
   * - repair_routed
     - 4 s
     - nothing to route

A fault found on the way: the finishing stage's DEF had no patch shapes (``RECT``) in its nets, where release 1.0's
has 93,076. With no repair to make, the repair stage had written the database of its own session, whose extraction
had rewritten every wire in another order and without the router's patches (the database shrank from 158.8 to
142.6 MB). The repair stage now copies its input when nothing changed (``eco/eco1_repair.tcl``), and the stages
after it ran again. Where a repair does change something, the nets that the next route does not route again keep
the extraction's form of their wires; in the ``clock`` route these are the clock nets. That case did not arise here,
and is listed as open.

``eco/eco1_layers.py`` compared the DEFs' path text, so the reordered wires counted as changed. It now compares each
net's geometry: the centre lines of its segments merged per layer and track, its vias by name and place, and its
patches; widths, end extensions and taper rules are not compared. On run r20's final DEF it gives the same 47,477
changed nets as sign-off's ``nets_rerouted``, and 1,429 changed clock nets.

Wiring against release 1.0 (``build/eco1/reports/eco1_wiring.txt``, ``eco/eco1_layers.py --whole``)::

   route: every signal net routed again
   nets compared: 64251
   nets with changed wiring: 51091
   of them not listed as changed by the ECO: 49599
   listed nets left without wires: 0
   changed shapes by layer: M2 385304, M3 352137, M4 97303, M5 23630, M6 8245, M7 1903, V12 146267,
     V23 506836, V34 142724, V45 27959, V56 11589, V67 3591
   clock nets: 1493, with changed wiring: 28, of them not listed as changed by the ECO: 16

The 16 clock nets that the router moved are ``clk_core`` nets: nine leaves and two branches behind write-window
and slot-stream clock gates, and five nets of the register tree (``clknet_4_3_0_clk_core_regs``,
``clknet_6_15__leaf_clk_core_regs``, ``clknet_leaf_31_clk_core_regs``, ``clknet_leaf_344_clk_core_regs`` and one
gated-clock root). No ``clk_tx`` net changed. The finishing stage's DEF holds 94,595 patch shapes.

The project's own checks on this layout (``make signoff-eco1``) give release 1.0's clock and lane figures to the
tenth of a picosecond, as run r20's did: ``clk_core`` skew 38.9 ps and insertion 224.2 ps at SS, ``clk_tx`` 14.0 and
289.8 ps, lane windows 14.2 and 5.9 ps per group at SS, lag 279.3 to 360.8 ps; SLVT cells 0% of 62,185. The scan
shift test passed.

Sign-off
--------

``signoff run signoff/drumlin_rqp_eco1.toml --record --out build/signoff/drumlin_rqp_eco1_record`` took 1,621 s,
beside the sign-off of ``make signoff-eco1`` on the same layout::

   PASS  equiv        6 of 6 items passed, 253 s
   PASS  frozen       5 of 5 items passed, 413 s
   PASS  slack        42 of 42 items passed, 465 s
   PASS  gatesim      24 of 24 items passed, 523 s
   PASS  lvs          7 of 7 items passed, 609 s
   PASS  drc          3 of 3 items passed, 1217 s
   PASS  clocks       16 of 16 items passed, 1619 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drumlin_rqp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``[frozen]``: ``cells_added`` 973, ``cells_removed`` 0, ``cells_resized`` 7, ``cells_moved`` 0, ``nets_rerouted``
51,091 (the same count as ``eco/eco1_layers.py``). Setup +34.3 / +229.3 / +329.3 ps and hold +30.9 / +22.3 /
+15.0 ps at SS / TT / FF, shift setup +840.6 ps, IR drop 2.67%, power 197.7 mW, wire length 429,452 um.

Release 1.1's targets against release 1.0 (``eco/eco1_targets.py check``, on that report)::

   setup_slack_func_SS_ns     0.023052   0.03429   at least +0.015 ns: pass
   hold_slack_func_FF_ns      0.015383   0.014964  at least +0.010 ns: pass
   clock_skew_ns              0.057931   0.055118  within 0.002 ns of 0.057931: MISS
   clock_latency_ns           0.305672   0.305979  within 0.002 ns of 0.305672: pass
   port_skew_ns               0.0320788  0.0294508 within 0.002 ns of 0.032079: MISS
   port_skew_clk_core_SS_ns   0.032079   0.02864   within 0.002 ns of 0.032079: MISS
   port_skew_clk_tx_SS_ns     0.017716   0.018006  within 0.002 ns of 0.017716: pass
   port_skew_clk_core_TT_ns   0.031301   0.028626  within 0.002 ns of 0.031301: MISS
   port_skew_clk_tx_TT_ns     0.016509   0.01674   within 0.002 ns of 0.016509: pass
   port_skew_clk_core_FF_ns   0.031674   0.029451  within 0.002 ns of 0.031674: MISS
   port_skew_clk_tx_FF_ns     0.016101   0.01629   within 0.002 ns of 0.016101: pass
   44 of 49 figures within their bars

The ``clk_tx`` port skew that run r20 missed by 5.1 ps is back within 0.3 ps of release 1.0
(``lane_b_data[176]_reg`` at 324.0 ps against a mean of 306.0 ps at SS). The five figures outside the bar are all
lower than release 1.0's: the worst register skew by 2.8 ps, and the ``clk_core`` port registers' spread by 2.2 to
3.4 ps. At SS the latest ``clk_core`` port register is ``channel_config_value[166]_reg`` in all three layouts, at
307.3 ps against a mean of 275.2 ps in release 1.0, 310.3 against 279.9 in run r20 and 308.9 against 280.3 here:
the port registers' mean arrival rose by 5.1 ps and the latest by 1.6 ps. The check applies "within 2 ps" both ways, as the target is written,
and fails on them; they are listed, not waived.

``make signoff-eco1`` ran sign-off into ``build/signoff/drumlin_rqp_eco1`` beside that run and passed with the
lock and the record compared (``PASS  record  22 of 22 items passed``; it read the figures that the run above had
just written), ``SIGNOFF PASS drumlin_rqp_eco1: 30 passed``, and then failed in ``eco/eco1_targets.py`` on the same
five figures (make's exit status 2).

Release run and hand-off
------------------------

``signoff run signoff/drumlin_rqp_eco1.toml --release --out build/signoff/drumlin_rqp_eco1_release`` ran from 15:52
to 16:13 UTC, beside the other sign-off and the hand-off, with the lock and the record compared::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rqp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff RUN=r22`` built release 1.1's package from this layout. It first ran the two repair stages again,
since ``eco/eco1_repair.tcl`` had gained one line (the copied database's time) after the layout was built; the
stages after them were found unchanged, so commit 62e98fd's scripts give this layout::

   handoff: drumlin_rqp.gds opens, top cell drumlin_rqp, 148 cells
   handoff: packaged SDC agrees with the project's within 0.5 ps in func, shift at SS, TT, FF
   handoff: drumlin_rqp.lef loads, 1502 signal pins as the netlist's ports
   handoff: build/handoff/MANIFEST.txt, 16 files, run r22, tree 62e98fd+dirty

(the tree was 62e98fd with this record and the README not yet committed). The LEF's SHA-256 (``9f3ce163...``) is
still release 1.0's.

What was not run
----------------

The held-clock route was not run to its end, and the held-wire route of the changed nets alone was not tried
again. Flat timing of the die was not run.

Rebuild in the fresh clone (run r23)
------------------------------------

Run r21's clone (cloned at commit 7c1b5ed into an empty build folder, where release 1.0 and run r20's ECO were built)
was pulled to commit f78367a, and ``make signoff-eco1`` then ``make handoff RUN=r23`` ran there at eight threads.
Release 1.0's stages and the ECO's stages up to the one before routing were found up to date or rebuilt unchanged;
the stages from the route on ran with this run's scripts: prerepaired 189 s (byte-identical), routed 2,562 s,
repaired 169 s (nothing to mend), repair_routed 4 s, final 38 s, views 84 + 79 + 62 s, wiring 37 s, own checks
(lane windows, clock reports, SLVT share, scan shift) 497 s. The clone's databases after the route and at the end,
and its final DEF and netlist, are byte-identical to this run's (SHA-256 ``00660cf6...``, ``35322436...``,
``b8ad3db2...``, ``9788f7d9...``). This is a rebuild of the ECO from a clean checkout's scripts, not from an empty
build folder: release 1.0's stages were those the clone had built in run r21.

Its sign-off (``make signoff-eco1``, with run r22's figures in the checkout's ``runs/signoff.csv``)::

   PASS  drc          3 of 3 items passed, 824 s
   PASS  clocks       16 of 16 items passed, 1192 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rqp_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone, which has no locked copy beside it. ``eco/eco1_targets.py`` then
found the same 44 of 49 figures within their bars, and the target ended with make's exit status 2, as here.
``make handoff RUN=r23`` then built the package in the clone (rc 0)::

   handoff: drumlin_rqp.gds opens, top cell drumlin_rqp, 148 cells
   handoff: packaged SDC agrees with the project's within 0.5 ps in func, shift at SS, TT, FF
   handoff: drumlin_rqp.lef loads, 1502 signal pins as the netlist's ports
   handoff: .../build/handoff/MANIFEST.txt, 16 files, run r23, tree f78367a

with release 1.0's LEF (``9f3ce163...``).
