Release 1.1 rebuilt from a fresh clone with an empty build folder, with the clock tuning
========================================================================================

A fresh clone of commit a617ead, whose scripts made run r26's layout, with an empty build folder on the same machine
at 8 threads, ran ``make signoff-eco1`` and then ``make handoff RUN=r27``. For part of the time a local run of
``.ci/run`` and run r26's hand-off shared the cores, so the stage times are longer than run r26's.

``make signoff-eco1`` took 6,902 s: release 1.0's stages (routing 1,533 s, the post-route ECO 1,606 s), the patched
copy and its synthesis, every ECO stage (the route in place 1,254 s, the tuned stage 63 and 4 s), the finishing
stage, the views, the own checks, sign-off and the targets. Compared with run r26's build:

- release 1.0's final database, DEF and netlist are byte-identical;
- release 1.1's patch, resynthesized netlist, tuned database with its swap list, and final database, DEF and
  netlist are byte-identical;
- the SS, TT and FF Liberty views are byte-identical, the TT view's ``fwd_a`` and ``fwd_b`` arcs included;
- the lane, clock, tuning and wiring reports are identical.

Sign-off gave, with the record compared (the clone has no lock to compare, so that check was not applicable)::

   PASS  frozen       5 of 5 items passed, 189 s
   PASS  lvs          7 of 7 items passed, 280 s
   PASS  drc          3 of 3 items passed, 464 s
   PASS  clocks       16 of 16 items passed, 686 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rqp_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   31 of 49 figures within their bars
   eco1_targets: 18 figures miss their bars
   make signoff-eco1: an own check, sign-off or a release 1.1 target failed

Every own check passed. ``make signoff-eco1`` exited 2 only on the 18 release-1.1 figures that lie outside the
two-sided bar of 2 ps, all lower than release 1.0's, as in run r26. The ``--release`` run was not repeated in the
clone; run r26 ran it on the identical layout.

``make handoff RUN=r27`` built and read back the package in 385 s. Its manifest lists the same SHA-256 as run r26's
package for the LEF (``9f3ce163...``, release 1.0's), the three Liberty views, the netlist, the reports and the SDC.
The SPEF files differ only in their date line. The GDS differs only in the date fields of its library and structure
headers: read record by record with those fields left out, its 10,381,197 records are the same.
