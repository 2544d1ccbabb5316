First routed design and sign-off by groups
==========================================

The whole flow was run on the RTL of commit d454299 with ``WINDOW_DEPTH`` 9 (``FLOW_OUT=build/lead/flow``):
synthesis 132 s, floorplan and grid 70 s, global placement 497 s, detailed placement 50 s, scan 47 s, clock
trees 319 s, routing 26 minutes of detailed routing at eight threads, finish 33 s. The stage scripts for the
clock trees and routing were those of 03:20 of that session, before their last edits in commit 0c5388a
(``-skip_buffer_removal`` on every setup repair and a slew margin in the global-route repair), so this database is
not rebuilt exactly by the committed scripts. Detailed routing ended with no violation::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

``signoff run`` was then run on it in groups, each with its own ``--out`` (timing and layout, decks, logic and
gate simulation, the project checks), which together cover every check but coverage and mutants (CI runs those)::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed   (38136 markers in 18 rules that stock blocks break too)
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   slew/func/SS: 6 pins over; worst _69885_/B 0.3264 ns (at most 0.32)
                      port_buffers: 16 ports meet logic with no buffer or pad between
   FAIL  rtl          3 of 14266 registers' next states differ from the RTL: u_crossing_fifo.core_state[0],
                      u_crossing_fifo.drop_report, u_crossing_fifo.flush_request
   ERROR power, ir    the workload test=workload fails on the final netlist ... packets not taken by the
                      request ports in time
   FAIL  structure    32 constant outputs, 56 unread inputs (not listed)
   FAIL  crossings    15 crossings with no [[crossing]] entry

Structure and crossings pass once the configuration lists the reserved command bits, the unused read-back bits and
the synchronizers (commit 5b59f29, checked on this database).

The power failure and the rtl failure had one cause. Yosys recoded the two link-flush state machines to one-hot, so
a power-on state that is no one-hot code never reached the flush's end, and the power check starts its workload from
all flip-flops at zero. The synthesized netlist failed the same way from that start (``LINK`` read 3, no flit), while
the RTL passed. The state registers now carry ``fsm_encoding = "none"`` (commit 5b59f29), and the synthesized netlist
then passes the workload, configuration, idle-read and both reset runs from the all-zero start. The layout has not
been rebuilt with that RTL.

The electrical misses come from setup repair removing the port buffers and from one high-fanout placement buffer;
the committed scripts keep buffers and repair slew with a margin, but have not yet run whole.

.. list-table:: Figures of this run (SS unless stated)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF (ps)
     - +16.1 / +203.8 / +306.6
   * - hold slack, func SS / TT / FF (ps)
     - +20.9 / +13.7 / +3.7
   * - clock skew, latency, port skew (sign-off, ps)
     - 76.4, 319.0, 47.7
   * - clk_core skew and insertion at registers, SS / FF (ps)
     - 49.7 and 231.8 / 30.1 and 131.3
   * - clk_tx skew and insertion at registers, SS / FF (ps)
     - 13.2 and 288.6 / 6.5 and 166.2
   * - lane lag at SS / FF (ps)
     - 278.9 to 359.4 / 162.4 to 197.5
   * - worst lane spread, group spread (ps)
     - 9.8, 13.4
   * - SLVT share
     - 0%
   * - utilization of the L core (sign-off, with taps)
     - 52.3%
   * - placed cells, cell area
     - 60,610, 8,578 um2
   * - die
     - 173.232 x 173.070 um
   * - wire length, router violations
     - 434,499 um, 0
   * - scan shift
     - PASS, 2,048 bits through 8 chains
