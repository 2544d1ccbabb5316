Detailed route and the repair on extracted wires
================================================

With the chain order fixed (r08) and the notch pins on M5 (r09), ``flow/route.tcl`` ran in 34 minutes: global route
in about a minute with no overflow (592,277 um), repair at global route, then detailed route, clean at the seventh
iteration of stubborn tiles::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Sign-off on that layout (``--only timing,layout``) passed slack in every mode and corner (worst setup 3.4 ps, hold
5.7 ps), clocks, routing, grid, placement and macros, and failed two electrical items::

   fail slew/func/SS: 83 pins over; worst _73938_/A 0.4294 ns (at most 0.32)
   fail port_buffers: 14 ports meet logic with no buffer or pad between: req0_cmd[0], req0_cmd[1], req0_valid, ...

The slew is one BUFx10 from placement driving 110 loads over the routed wire. The port buffers were taken out by
setup repair's buffer removal on the critical request inputs.

A repair stage on the routed database was tried: extract, buffer every input port that reaches logic again, repair
slew on placement estimates (``repair_design`` ignores read parasitics), then hold and setup on the extracted ones,
and route again only the nets whose connections, cells or places changed. It did not finish:

* Counting a port whose loads are hold cells (``HB*``) as unbuffered put 806 new buffers on the input paths.
* ``repair_design`` after ``read_spef`` reported ``EST-0027`` and worked without wire load, so it saw 2 slow nets.
* With moved neighbours not detected, the incremental route ended in ``checkConnectivity break`` on about a thousand
  nets and a crash (signal 11).
* With every existing cell locked, 14 port buffers, 12 hold buffers and 6 slew buffers touched 73 nets, but the
  incremental detailed route reported 1,901,516 violations at 80% of its first iteration and was stopped.

So the hand-off layout is the routed database without that stage. What is kept for the next build: every setup
repair keeps buffers (``-skip_buffer_removal``), and the repair at global route uses a slew margin of 25%. Neither
was run to the end.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, routed layout)
     - value
   * - worst setup slack
     - 3.4 ps
   * - worst hold slack
     - 5.7 ps
   * - router violations
     - 0
   * - wire length
     - 471,570 um
   * - slew over 320 ps
     - 83 pins (one net)
   * - input ports without a buffer
     - 14
