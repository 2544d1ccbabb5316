Release 1.1's clk_tx insertion delay tuned in place, on a new machine from an empty build folder
================================================================================================

Run r26 rebuilt release 1.0 and release 1.1 from the committed scripts in a new checkout with an empty build folder,
on a replaced machine (15 cores, 47 GB), at 8 threads, and added clock swaps to release 1.1's tuned stage. The
figures below are from commit a617ead, whose scripts are those that produced the layout.

Build
-----

``make eco1-final`` built release 1.0's stages (synthesis 80 s, global placement 246 s, clock trees 174 s, routing
1,322 s, the post-route ECO 1,274 s, finishing 21 s) and release 1.1's ECO stages up to the tuned stage (the route in
place 1,203 s). On release 1.0's final database, ``make lane-report-SS`` and ``make clock-report-SS`` gave the SS
figures of ``eco/1.0_figures.csv`` exactly (``clk_tx`` skew 36.9 and insertion 350.4 ps, lane a5 67.1 ps, group a
71.1 ps, lag 297.2 to 444.5 ps), and both fail on those misses as they did in run r24. Release 1.1's routed database
gave the figures that run r24 started its tuning from (``clk_tx`` insertion 351.1 ps at SS, at the same macros).

The clock swaps
---------------

``eco/eco1_tune.tcl`` now first takes each clock whose latest register or macro clock pin lies later than 348 ps at
SS (the specification's 350 ps less 2 ps for fill), walks back from that pin through the clock cells, and swaps the
nearest one that has a faster twin of the same footprint (LVT to SLVT for clock cells) in the timer's session. It
repeats with the new latest pin until the aim is met or the path has no cell left. The swaps are applied in a second
session without extraction, as the lane swaps are. Its report (``build/eco1/reports/eco1_tune.txt``)::

   clock        before     after  pin                                      cell                 from                 to
   clk_tx        351.1     351.1  u_crossing_fifo.u_beat7.u_macro/rclk     clkbuf_macro_47      BUFx12f_ASAP7_75t_L  BUFx12f_ASAP7_75t_SL
   clk_tx        351.1     348.6  u_crossing_fifo.u_beat6.u_macro/rclk     clkbuf_macro_45      BUFx12f_ASAP7_75t_L  BUFx12f_ASAP7_75t_SL
   clk_tx        351.1     348.5  u_crossing_fifo.u_beat0.u_macro/rclk     clkbuf_macro_33      BUFx12f_ASAP7_75t_L  BUFx12f_ASAP7_75t_SL
   clk_tx        351.1     347.2  u_crossing_fifo.u_beat1.u_macro/rclk     clkbuf_macro_35      BUFx12f_ASAP7_75t_L  BUFx12f_ASAP7_75t_SL
   4 clock cells swapped, 0 clocks left over the aim
   group  lane     before     after  port               cell                 from                 to
   a      5          62.3      52.8  lane_a_data[87]    _44990_              INVx1_ASAP7_75t_R    INVx1_ASAP7_75t_L
   1 cells swapped, 0 lanes left over the aim

Each swap takes its macro's read clock about 3 ps earlier, and the heavier input of the SLVT buffer makes the
siblings on the same branch about 0.1 ps later, so the first swap leaves the maximum where it was (``u_beat6`` at
351.1 ps). After four, the latest ``clk_tx`` pins are the lane registers at 347.2 ps. Lane a5's window before its
swap reads 62.3 ps, against run r24's 62.1 ps, for the same reason.

The stage and every session that reads its layout set ``VT_TAGS`` to ``L R SL``, so that they read the SLVT LEF,
Liberty and GDS; ``flow/settings.tcl`` keeps LVT and RVT for every other session, release 1.0's included, whose
stages ran again with that file and gave the figures above. Three faults were met on the way:

- The first tuned run came from a ``make`` started before ``eco/eco.mk`` set ``VT_TAGS``. Without the SLVT views the
  timer's ``replace_cell`` only warned (``STA-0354``), and the stage recorded 11 swaps that changed nothing (the
  maximum stayed at 351.1 ps) until the apply step stopped on the missing master. The stage now stops when a twin
  has no Liberty or no layout in the session, and when a cell keeps its old master after the swap. Run with
  ``VT_TAGS`` unset on release 1.0's final database in a scratch folder, it failed as it must::

     Error: eco1_tune.tcl, 162 eco1_tune: BUFx12f_ASAP7_75t_SL has no Liberty or no layout in this session (VT_TAGS 'L R')

- Filling with LVT and RVT fillers only stopped with ``DPL-0050`` (no fillers found for ``SLVTN``): the placer fills
  beside an SLVT cell with SLVT fillers. The finishing script keeps a filler of every flavour it reads.
- The same tuning, run in a scratch folder on release 1.0's final database as a test of the procedure only, swapped
  four macro clock buffers (``clk_tx`` 350.4 to 347.5 ps) and two lane inverters (lane a5 67.3 to 54.1 ps, read
  after the clock swaps). Release 1.0 was not changed.

The route scripts now share the clearing of every wire but the clock nets' in one procedure
(``clear_unclocked_wires`` in ``eco/route_procs.tcl``). The route stage ran again with it (1,287 s) and wrote a
database identical in content to the one before, since the stages after it found their inputs unchanged.

Sign-off
--------

``make signoff-eco1`` ran the own checks, then ``signoff run signoff/drumlin_rqp_eco1.toml`` with the lock and the
record compared, then the targets against release 1.0::

   PASS  frozen       5 of 5 items passed, 198 s
   PASS  lvs          7 of 7 items passed, 292 s
   PASS  drc          3 of 3 items passed, 472 s
   PASS  ir           2 of 2 items passed, 554 s
   PASS  clocks       16 of 16 items passed, 681 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rqp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   31 of 49 figures within their bars
   eco1_targets: 18 figures miss their bars
   make signoff-eco1: an own check, sign-off or a release 1.1 target failed

``signoff run signoff/drumlin_rqp_eco1.toml --release`` then gave ``SIGNOFF PASS drumlin_rqp_eco1: 30 passed; not
applicable: antenna, rebuilt, levels, faults``.

Sign-off's figures equal run r24's but for the resized count: setup +34.3 / +229.3 / +329.3 ps and hold +31.0 /
+22.3 / +15.0 ps (SS / TT / FF), shift setup +840.6 ps, clock skew 55.1 ps, latency 306.0 ps, port skew of
``clk_tx`` 18.2 / 17.0 / 16.5 ps (run r24: 18.0 at SS), IR drop 2.67%, ``[frozen]`` 973 added, 0 removed, 12
resized, 0 moved, 51,091 nets rerouted on M2 to M7 and V12 to V67.

Every own check passes at SS and FF:

.. list-table:: Own checks (ps), run r24 and run r26
   :header-rows: 1

   * - figure
     - limit
     - r24 SS
     - r26 SS
     - r26 FF
   * - ``clk_core`` skew / insertion
     - 80 / 350
     - 59.4 / 335.2
     - 59.4 / 335.2
     - 52.7 / 215.3
   * - ``clk_tx`` skew / insertion
     - 80 / 350
     - 37.0 / **351.1**
     - 33.1 / 347.2
     - 28.7 / 208.4
   * - ``clk_tx`` worst port register from the mean
     - 66.7
     - 19.5
     - 19.7
     - 17.8
   * - worst lane window, group a / b
     - 60
     - 52.5 / 35.6
     - 52.8 / 36.5
     - 34.1 / 24.2
   * - group window, a / b
     - 120
     - 57.1 / 49.2
     - 57.3 / 49.4
     - 36.6 / 35.5
   * - lane lag, low and high end
     - 110 to 803
     - 298.3 to 431.6
     - 298.3 to 431.8
     - 174.2 to 247.1
   * - SLVT cells
     - 25%
     - 0
     - 4 (0.006%)
     - 

The 18 figures outside the two-sided bar of 2 ps are all lower than release 1.0's: the 15 of run r24, and the own
``clk_tx`` skew at SS and FF (33.1 against 36.9 ps, 28.7 against 31.0 ps) and insertion delay at SS (347.2 against
350.4 ps). The insertion delay could meet both the specification and that bar only between 348.4 and 350 ps; with the
macro clocks below 348 ps it is set by the lane registers, which the swaps do not move.

Views and hand-off
------------------

The views took 68, 53 and 50 s (SS, TT, FF). The TT view's fall arc of ``fwd_a`` against its own rising edge reads
-19.0 ps at the smallest load, as in run r25 (run r24: +3.4 ps). On release 1.0's final database, three TT views
written in scratch folders at 3, 3 and 6 threads were byte-identical, so the arc repeats on one machine; what made
run r24's differ was not found.

``make eco1-integration-figures`` gave the integration notes' table: ``clk_tx`` maximum 347.2 / 258.9 / 208.4 ps
(run r24: 351.1 / 261.7 / 210.8), every other figure within 0.1 ps of run r24's. ``make eco1-picture`` drew a picture
byte-identical to run r24's. ``make handoff RUN=r26`` built and read back the package in 389 s; its LEF's SHA-256
(``9f3ce163...``) is release 1.0's, and the packaged SDC gave the same slack as the project's in both modes at every
corner.
