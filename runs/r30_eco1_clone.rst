Release 1.1 with its new registers on the scan chains, rebuilt from a fresh clone with an empty build folder
===========================================================================================================

A fresh clone of commit 88d022e (run r28's scripts, commit efbc355, with records only added), with an empty build
folder, at 8 threads, ran ``make signoff-eco1`` and then ``make handoff RUN=r30``, on a machine where no earlier
build was present. An earlier rebuild of commit efbc355 (run r29) ended, but its build folder was lost with its
machine before its record was written, so this run repeats it. A local run of ``.ci/run`` on its own clone of the
same commit, with an empty ``HOME``, shared the cores for the first 30 minutes and gave ``9 passed, 0 failed``. The
cores of this machine are slower than run r28's: release 1.0's detailed route took 2,821 s and its post-route ECO
2,967 s (run r27: 1,533 and 1,606 s).

Stage times
-----------

Release 1.0: synthesis 151 s, global placement 429 s, clock tree 265 s, routing 2,821 s, post-route ECO 2,967 s,
finishing 46 s. Release 1.1: synthesis of the patched copy 145 s, patch 42 s, patched stage with the scan stitching
69 s, repair before routing 191 s, route in place 2,567 s, repair on extracted wires 232 s, route after it 2,682 s,
tuned stage 87 and 4 s, finishing 37 s, views 120, 91 and 91 s, own checks (lane windows, clocks, SLVT, scan
chains, scan shift) about 10 minutes, then sign-off.

The layout against run r28's
----------------------------

No build of run r28 was on this machine, so the comparison is with what run r28 committed and recorded:

- the tuned stage's report lists run r28's swaps: four clock cells, one lane driver, the setup swaps of
  ``wire14574`` (-2.4 to +6.5 ps) and ``place4217`` (+6.5 to +24.3 ps), and ``scan_enable_leaf_buffer_100`` for
  15 pins over 313.6 ps;
- the wiring report reads 51,116 nets with changed wiring, 44 of the 1,493 clock nets changed, 30 of them not
  listed by the ECO, as in run r28;
- ``make eco1-picture`` and ``make eco1-pin-map`` in the clone rewrote ``doc/layout.png`` and ``doc/pin_map.rst``
  byte for byte as committed from run r28 (``git status`` clean after both), and the LEF's SHA-256 is still
  ``9f3ce163...``;
- every own-check figure equals run r28's: ``clk_core`` skew 60.6 / 53.2 ps and insertion 333.6 / 214.0 ps at SS /
  FF, ``clk_tx`` 33.9 / 29.2 ps and 347.7 / 208.7 ps, port registers 30.3 / 31.6 ps and 20.1 / 18.1 ps, lane a5
  57.6 / 36.4 ps, group windows 61.7 / 38.4 ps (a) and 49.8 / 36.1 ps (b), lane lag 298.1 to 436.0 / 174.2 to
  247.8 ps, 4 SLVT cells, scan shift ``PASS: 2048 bits shifted through 8 chains``, the chain check passing on chains
  of 1,224 to 1,225 (``clk_core``) and 601 (``clk_tx``) registers and failing on the swapped order.

SHA-256 of the release 1.1 outputs of this run, for later rebuilds: final netlist ``46c256e7...``, final DEF
``32e5790d...``, Liberty views SS ``daf79b85...``, TT ``9280d328...``, FF ``d65dbdd0...``.

Sign-off
--------

``make signoff-eco1`` took 15,129 s. Sign-off gave, with the record compared (the clone has no lock to compare, so
that check was not applicable)::

   PASS  frozen       5 of 5 items passed, 318 s
   PASS  slack        42 of 42 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 458 s
   PASS  drc          3 of 3 items passed, 821 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  clocks       16 of 16 items passed, 1155 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rqp_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   35 of 49 figures within their bars
   eco1_targets: 14 figures miss their bars
   make signoff-eco1: an own check, sign-off or a release 1.1 target failed

Its figures line gives setup +24.3 ps and hold +13.45 ps, 48,414 synthesized cells, 8,662.9 um2 of cells and
197.72 mW, as run r28. ``make signoff-eco1`` exited 2 only on the 14 release-1.1 figures outside the two-sided bar of
2 ps, all lower than release 1.0's, the same 14 as in run r28. The ``--release`` run was not repeated in the clone;
run r28 ran it on the same layout.

Hand-off
--------

``make handoff RUN=r30`` (started once the views were written, beside sign-off) built and read back the package in
647 s: ``handoff: /var/cache/.../build/handoff/MANIFEST.txt, 16 files, run r30, tree 88d022e``, the packaged SDC
agreeing with the project's within 0.5 ps in ``func`` and ``shift`` at SS, TT and FF, the LEF loading with 1,502
signal pins as the netlist's ports, and each Liberty view loading. The manifest's tree is the clean commit.
