Release 1.1's new registers on the scan chains, and the route and tuning after a real repair
============================================================================================

Run r28 put release 1.1's 40 new registers on the scan chains (design review E8), on the build folder of run r26
(release 1.0 unchanged), at 8 threads. It took three attempts: the first stopped in the route after the repair on
extracted wires, the second gave a layout that sign-off failed on one setup path and nine slews, and the third gave
SIGNOFF PASS. The scripts that made the layout are those of commit efbc355, which adds this record, but for the
wording of two messages of ``eco/eco1_reroute.tcl`` and of comments in it, ``eco/route_procs.tcl`` and
``eco/eco1_scan.tcl``; run r30 rebuilds it from a fresh clone of commit 88d022e, which adds only records
(``runs/r30_eco1_clone.rst``).

The scan stitching
------------------

``eco/eco1_scan.tcl``, sourced by the patched stage after the edits and before legalisation, makes each new
``DFFHQNx1`` the ``SDFHx1`` of the same flavour, puts it into release 1.0's ``clk_core`` order right after the
released chain register nearest to it (never after a synchronizer's first stage), gives it that register's scan
enable, and cuts the order into the seven ``clk_core`` chains again as ``flow/scan.tcl`` cut it. It first traces
every released link from its sink back to its source and stops if one differs from release 1.0's chain order. Its
report (``build/eco1/reports/eco1_scan.txt``)::

   new registers made scan flip-flops and stitched: 40
   links changed: 87, of them taken over by released buffered links: 36
   new links: 51, 36.5 um, with 0 hop buffers
   chain  clock      length  first -> last
   0      clk_core     1225  status_valid_reg -> grant_position\[1\]_reg
   1      clk_core     1224  grant_position\[2\]_reg -> g_channel\[1\].u_write_window.entry\[137\]_reg
   ...
   7      clk_tx        601  lane_a_data\[255\]_reg -> lane_b_data\[230\]_reg

A released link whose sink or source changes and that holds buffers (a hop buffer, a hold buffer or repeaters) is
taken over by a changed link, moving its first pin to the new source or its last pin to the new sink, so that no
buffer is left without a load. The six inner chain boundaries moved by 6 to 24 released registers along the
released order, and each ``scan_out`` port whose last register changed kept its repeaters, with their first pin
moved to the new last register. The patched stage then had 1,461 nets
to route (run r26: 1,391). The repair before routing found hold at -23.1 ps on the new scan inputs (the worst at
``g_channel[0].u_slot_stream.placed_before[0]_reg/SI``) and added 66 cells (run r26: 36).

``eco/eco1_scan_check.py`` traces the eight chains in the final netlist from each ``scan_out`` port back to its
``scan_in`` port and holds them to the order that the stage wrote. On run r26's layout and order it failed as it
must::

   FAULT 40 flip-flops are not scan flip-flops, first g_channel[0].u_slot_stream.order_frontier[0]_reg (DFFHQNx1_ASAP7_75t_L)

and on this run's netlist with two registers of chain 2 swapped in the order::

   FAULT chain 2: traced 1224 registers, listed 1224, first difference at position 7

``make eco1-scan-check-test`` repeats the second case on every run of the own checks. On release 1.0's final netlist
and order it passes.

First attempt: the route after the repair
-----------------------------------------

The first route took 1,333 s and left no violation. On its extracted wires the repair found hold at +10.2 ps (a new
scan link, ``g_channel[0].u_slot_stream.gen_read[3].stored[12]_reg/SI``) against its margin of 12 ps, and for the
first time on release 1.1 it changed the layout: 19 cells added, one released register resized in place
(``g_channel[0].u_slot_stream.last_read_head[0]_reg``, ``SDFHx1_ASAP7_75t_L`` to ``SDFHx2_ASAP7_75t_R``), 41 nets
to route again. The route after it kept the clock nets' wires as that session had written them, and stopped::

   [ERROR DRT-0206] checkConnectivity error.
   Error: eco1_reroute.tcl, 56 DRT-0206

with ``checkConnectivity break`` on 103 clock nets. The repair session's extraction rewrites every wire without the
router's patches (run r22 found the same in a final DEF); runs r22 to r26 never repaired on extracted wires, so this
path had not run (README, the weakness that it listed). The route now takes, with ``ECO_CLOCK_WIRES_STALE``, the
clock wiring of the first route from that route's DEF for every clock net whose connections and cells the repair
left unchanged, and routes the rest; the first route writes that DEF. The first route ran again with the changed
script (1,205 s) and wrote a database that the repair stage found unchanged, and the route after the repair then
took 1,286 s with no violation and no open net::

   eco1: wires of 1492 clock nets removed, to be taken again from .../patch_routed/drumlin_rqp.def
   eco1: 1492 of 1493 clock nets without wires given release 1.0's wiring
   [INFO DRT-0199]   Number of violations = 0.

(The message still said "release 1.0's wiring" for the first route's; the committed script words it by the DEF
that it reads.)

Second attempt: sign-off after the second route
-----------------------------------------------

The tuned stage swapped the same four ``clk_tx`` macro clock buffers as run r26 (351.3 to 347.7 ps) and lane a5's
inverter (64.3 to 57.6 ps). Sign-off failed::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 9 pins over; worst g_channel[2].u_ingress.beat_command[45]_reg/SE 0.3242 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.002381 ns (at least 0), g_channel[1].u_slot_stream.last_read_head[0]_reg/QN to beat_data[494]_reg/D
   FAIL  record       21 of 22 items passed
           fail setup_slack_ns: -0.002381, recorded as 0.03429 (within 0.0222)

The route after the repair routes every signal net again, and no repair reads the timing after it: the flow's
session had read +37.3 ps of setup before that route. The failing path runs through a release 1.0 load buffer
(``load_slew15914``, ``HB1xp67``) and two fanout buffers whose wires changed; the slews are on one scan enable leaf
net of 79 loads (``scan_enable_leaf_buffer_100``, ``BUFx8_ASAP7_75t_R``), none of them a new register. A timing
session of the project's own on the tuned stage's SPEF read the same -2.38 ps and the same nine pins (324.19 ps).

Third attempt: setup and slew in the tuned stage
------------------------------------------------

The tuned stage now also swaps, in place and for LVT twins, the slowest cell of the worst setup path while it is
under 17 ps at SS (release 1.1's bar of +15 ps less 2 ps), and the driver of every pin whose slew exceeds 313.6 ps
(the kit's 320 ps less 2%). Its report::

   setup           before     after  endpoint                 cell          from                 to
   setup             -2.4       6.5  beat_data[494]_reg/D     wire14574     HB1xp67_ASAP7_75t_R  HB1xp67_ASAP7_75t_L
   setup              6.5      24.3  beat_data[296]_reg/D     place4217     BUFx3_ASAP7_75t_R    BUFx3_ASAP7_75t_L
   2 cells swapped for setup, worst setup slack 24.3 ps, 0 paths left under the aim
   slew         g_channel[2].u_ingress.beat_command[45]_reg/SE  324.2  scan_enable_leaf_buffer_100  BUFx8_ASAP7_75t_R  BUFx8_ASAP7_75t_L
   1 drivers swapped for slew, 15 pins over 313.6 ps before, 0 after

``make signoff-eco1`` then gave::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       5 of 5 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS drumlin_rqp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   35 of 49 figures within their bars
   eco1_targets: 14 figures miss their bars

Figures
-------

Sign-off (run r26 in brackets): setup +24.3 / +227.1 / +324.3 ps at SS / TT / FF (+34.3 / +229.3 / +329.3), hold
+27.2 / +19.8 / +13.5 ps in both modes (+31.0 / +22.3 / +15.0), shift setup +849.1 ps (+840.6), clock skew 56.2 ps
(55.1), latency 306.1 ps (306.0), port skew of ``clk_core`` 28.7 / 28.6 / 29.4 ps and of ``clk_tx`` 18.6 / 17.3 /
16.8 ps, IR drop 2.67%, power 197.7 mW, 62,234 cells placed (62,185), ``[frozen]`` 1,022 added, 0 removed, 25
resized, 0 moved, 51,116 nets rerouted on M2 to M7 and V12 to V67. Of the 1,493 clock nets, 1,449 keep release
1.0's wiring (1,465); the router moved 30 that the ECO did not list (16).

Own checks, all passing (SS / FF): ``clk_core`` skew 60.6 / 53.2 ps and insertion 333.6 / 214.0 ps, ``clk_tx``
skew 33.9 / 29.2 ps and insertion 347.7 / 208.7 ps, worst port register from its domain's mean 30.3 / 31.6 ps
(``clk_core``) and 20.1 / 18.1 ps (``clk_tx``); worst lane window 57.6 / 36.4 ps (group a, lane a5) and 35.1 /
23.9 ps (group b), group windows 61.7 / 38.4 ps (a) and 49.8 / 36.1 ps (b), lane lag 298.1 to 436.0 / 174.2 to
247.8 ps; 4 SLVT cells; scan shift ``PASS: 2048 bits shifted through 8 chains`` on chains of 1,225, 1,224 (six)
and 601; scan check PASS.

The 14 figures of ``eco/eco1_targets.py`` outside the two-sided bar of 2 ps are all lower than release 1.0's: the
port skew of ``clk_core`` (four sign-off figures, 2.2 to 3.4 ps lower), the own ``clk_core`` port register figures
at SS and FF (3.5 and 2.4 ps), the own ``clk_tx`` skew and insertion at SS (3.0 and 2.7 ps), and group a's windows
and lag (3.9 to 9.5 ps). Sign-off's clock skew (56.2 against 57.9 ps) is now inside the bar.

The setup and slew swaps were chosen at SS only; hold at FF after them is sign-off's +13.5 ps, 1.5 ps lower than
run r26's, which the repair on extracted wires left at +13.4 ps in the flow's session.

Record, release and hand-off
----------------------------

``signoff run signoff/drumlin_rqp_eco1.toml --record`` then gave ``SIGNOFF PASS drumlin_rqp_eco1: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record`` and wrote these figures to ``runs/signoff.csv``, and
``--release`` gave ``SIGNOFF PASS drumlin_rqp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults``
with the record compared (22 of 22).

``make handoff RUN=r28`` built and read back the package; its LEF's SHA-256 (``9f3ce163...``) is still release 1.0's,
so the pin map changed only in its run name, and its ``reports/scan_chain_order.txt`` is release 1.1's new order.
``make eco1-integration-figures`` gave the integration notes' clock table: against run r26 the ``clk_core`` figures
moved by up to 2.9 ps and the ``clk_tx`` figures by up to 0.5 ps (``clk_tx`` maximum 347.7 / 259.3 / 208.7 ps). The
TT view's fall arc of ``fwd_a`` against its own rising edge reads -18.1 ps at the smallest load (run r26: -19.0 ps).
``make eco1-picture`` drew ``doc/layout.png``.

The checks' code was compared with the rest of the tree (``duplicates --change``): the chain table that
``eco/eco1_scan.tcl`` writes repeats nine lines of ``flow/scan.tcl``, which the layout scripts' freeze keeps as it is.
