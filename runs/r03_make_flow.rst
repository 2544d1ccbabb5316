First run through make
======================

``make placed`` ran every stage from synthesis on the second netlist (55,282 cells): synthesis 93 s, floorplan 6 s,
macros 1 s, pins 1 s, taps under 1 s, power grid 39 s, global placement 287 s, detailed placement 31 s, timing
reports 14 s for each corner and the routing estimate 33 s.

The placed design met setup at SS with ideal clocks (+20.4 ps, +3.1 ps with global-routing parasitics). The
global-placement check then failed::

   FAIL supply: u_forward_a.u_buffer/VDD is not on VDD
   FAIL supply: u_forward_b.u_buffer/VSS is not on VSS
   CHECK FAIL: 4 items in mode flow

The floorplan stage had marked the two forwarded-clock buffers do-not-touch, and ``global_connect`` skips such
instances (``ODB-0383``). The mark was moved to the global-placement stage, after the power grid has connected
them, and the next run (r04) passed the check.
