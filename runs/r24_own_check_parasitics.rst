Own checks on extracted parasitics, and lane a5 tuned in release 1.1
====================================================================

The project's own clock and lane checks, the flow's timing reports, the integration figures and the hand-off
Liberty views all opened a routed database, ran ``extract_parasitics`` and then timed it. The installed OpenROAD
keeps the extracted parasitics in its own database and does not annotate the timer with them, so every one of those
reports timed pin loads only. ``report_parasitic_annotation`` after the extraction found 64,592 of the drivers
unannotated on release 1.1's layout. One register of the lane groups read 193.7 ps of late clock arrival at SS
after the extraction alone and 294.3 ps once the extracted SPEF was read back. The sign-off command, the ECO
repair stages and the flow's post-route ECO stage read SPEF, and were not affected. No layout decision rested on
the faulty reports.

Fix
---

``flow/annotate.tcl`` extracts, writes the SPEF and reads it back, then checks the annotation: a driver without
parasitics may only drive a net with no other pin (unused inputs, unloaded outputs). 429 such drivers remain on
release 1.1's layout and 508 on release 1.0's. ``scripts/open_stage.tcl`` (lane window, clock report, integration
figures), ``flow/timing_report.tcl`` and ``flow/views.tcl`` use it. The check was seen to fail on a session that
extracted without reading back (``make annotation-test``, ``tests/flow/annotation_unread.tcl``)::

   annotation_unread: check_annotation failed as it must: check_annotation: 64163 drivers of connected nets have
   no parasitics: clk_core clk_tx {credit_channel[0]} {credit_channel[1]} {credit_data[0]}

Its first version also stopped, with a timer error, on a port and on a macro pin among the unloaded drivers; both
are looked up in the database now.

Corrected figures
-----------------

Release 1.0's final database (run r16's layout) and release 1.1's of run r22 were measured again with the fixed
scripts at SS and FF. Every figure of the lane and clock checks grew. Two of the specification's targets are missed
in both releases, which the faulty reports had hidden: the ``clk_tx`` insertion delay (350 ps) and the window of
lane a5 (60 ps).

.. list-table:: Own checks at SS (ps): before the fix, and with parasitics read back
   :header-rows: 1

   * - figure
     - limit
     - 1.0 and r22, before
     - 1.0, fixed
     - r22, fixed
     - r24
   * - ``clk_core`` skew / insertion
     - 80 / 350
     - 38.9 / 224.2
     - 62.3 / 333.6
     - 59.4 / 335.2
     - 59.4 / 335.2
   * - ``clk_tx`` skew / insertion
     - 80 / 350
     - 14.0 / 289.8
     - 36.9 / **350.4**
     - 37.0 / **351.1**
     - 37.0 / **351.1**
   * - worst lane window, group a / b
     - 60
     - 11.2 / 5.3
     - **67.1** / 35.6
     - **62.1** / 35.6
     - 52.5 / 35.6
   * - group window, a / b
     - 120
     - 14.2 / 5.9
     - 71.1 / 49.7
     - 66.6 / 49.2
     - 57.1 / 49.2
   * - lane lag, low and high end
     - 110 to 803
     - 279.3 to 360.8
     - 297.2 to 444.5
     - 298.3 to 441.1
     - 298.3 to 431.6

At FF every figure passes: in run r24 the ``clk_tx`` insertion delay is 210.8 ps, the worst lane window 33.9 ps and
the lag 174.2 to 246.9 ps.

The latest ``clk_tx`` sinks are the read clocks of the crossing FIFO's macros ``u_beat7`` and ``u_beat6`` (351.1
and 350.9 ps at SS, each behind its own ``BUFx12f`` on the register tree); the lane registers end at 347.0 ps. Every
cell of the tree and the trunk is LVT already, so no cell there has a faster twin of the same footprint, and a
shorter path needs a cell moved or a net routed again. The miss is left open (pending row ``clk_tx_insertion``).

Lane a5 is set by ``lane_a_data[87]``, whose output inverter ``_44990_`` (``INVx1``, RVT, driving the pin's 6 fF)
arrived at 503.3 ps at SS against 441.2 ps for the lane's earliest late bit in run r22.

The Liberty views were written from the same unannotated sessions. In the hand-off package of run r22 the
clock-to-output of ``lane_a_data[87]`` at SS read 338.4 ps at the smallest load, and reads 421.1 ps from the fixed
views. ``req0_ready`` moves from 304.6 to 500.5 ps and ``status_data[0]`` from 279.3 to 454.0 ps. Every package built before this
run, release 1.0's included, carries the short figures. The packaged SDC check was not affected, since
it reads the packaged SPEF.

Tuned stage
-----------

Release 1.1 gains a stage after its last route, ``eco1: tuned`` (``eco/eco1_tune.tcl``). At SS, with parasitics
read back, it takes each lane whose window is wider than 58 ps (the specification's 60 ps less a margin). It swaps
the output driver of the bit that sets the window's wider side for its LVT twin, and measures the lane again. The
twin has the same footprint and pins, so no cell moves and no wire changes. Extraction rewrites every wire of the
session's database and drops the router's patch shapes. The stage therefore chooses its swaps in one session and
applies them by ``swapMaster`` in a second session that never extracts. A first version wrote the database of the
extracting session: the wiring comparison then found 1,455 changed clock nets, and it was rerun before sign-off.

::

   group  lane     before     after  port               cell                         from                   to
   a      5          62.1      52.5  lane_a_data[87]    _44990_                      INVx1_ASAP7_75t_R      INVx1_ASAP7_75t_L
   1 cells swapped, 0 lanes left over the aim

The final DEF and netlist differ from run r22's in two lines each: ``_44990_`` and the filler beside it, which the
finishing stage now places as LVT. ``eco/eco1_layers.py`` gives the same wiring as in run r22.

``make signoff`` and ``make signoff-eco1`` used to stop at the first own check that failed, before sign-off. They
now run the own checks with ``make -k``, then sign-off (and, for release 1.1, its targets), and exit with a failure
afterwards if any of them failed. ``eco/1.0_figures.csv`` was generated again from release 1.0's corrected reports
(``make eco1-reference``).

Sign-off
--------

The own checks on run r24's layout (``make -k eco1-own-checks``) pass the lane windows at SS and FF, the SLVT share
and the scan shift, and fail the clock report at SS on the ``clk_tx`` insertion delay::

   clk_core     8676    275.8    303.1    335.2     59.4    335.2       1103       30.2
   clk_tx        616    314.1    327.5    351.1     37.0    351.1        544       19.5
     MISS clk_tx: insertion 351.1 ps against 350.0 ps

``signoff run signoff/drumlin_rqp_eco1.toml --record --out build/signoff/drumlin_rqp_eco1_record`` then gave::

   PASS  frozen       5 of 5 items passed, 420 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drumlin_rqp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 20 recorded figures equal run r22's digit for digit, so ``runs/signoff.csv`` did not change. Its ``[frozen]``
figures are those of run r22 but for one more resized cell: 973 added, 0 removed, 8 resized, 0 moved, 51,091 nets
rerouted. Setup is +34.3 / +229.3 / +329.3 ps at SS / TT / FF and hold +30.9 / +22.3 / +15.0 ps, as in run r22,
since the swapped inverter lies on no path that sets them. ``eco/eco1_targets.py`` against the corrected release
1.0 reference finds 34 of 49 figures within their bars; the 15 others are all lower than release 1.0's (sign-off's
clock skew and ``clk_core`` port skew, the own ``clk_core`` skew and port register figures, lane group a's windows
and lag).

Before that run, a ``make -n signoff-eco1`` meant to print the new recipe ran it instead, since make runs a recipe
line that calls ``$(MAKE)`` even under ``-n``. Its sign-off (output folder ``build/signoff/drumlin_rqp_eco1``) ran
on the tuned final database, whose finishing stage had ended before it began, and passed every check, the record
compared. It is not counted as this run's sign-off.

Hand-off
--------

``make handoff RUN=r24`` built release 1.1's package from run r24's layout, with the views written on read-back
parasitics::

   handoff: packaged SDC agrees with the project's within 0.5 ps in func, shift at SS, TT, FF
   handoff: drumlin_rqp.lef loads, 1502 signal pins as the netlist's ports
   handoff: drumlin_rqp_SS.lib loads, cell drumlin_rqp
   handoff: /work/main/build/handoff/MANIFEST.txt, 16 files, run r24, tree 54fa056+dirty

The tree was marked dirty by this record and the README, which no stage reads. The LEF's SHA-256 (``9f3ce163...``)
is still release 1.0's, and ``make eco1-picture`` drew the same picture as run r22.

Release run
-----------

``signoff run signoff/drumlin_rqp_eco1.toml --release --out build/signoff/drumlin_rqp_eco1_release`` on run r24's
layout::

   SIGNOFF PASS drumlin_rqp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its slowest check ended at 1,729 s, beside the fresh clone of run r25. The lock (1 of 1) and the record (22 of 22)
were compared.
