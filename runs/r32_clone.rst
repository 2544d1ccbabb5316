Release 2.0 rebuilt from a fresh clone with an empty build folder, and CI on a fresh clone
=========================================================================================

A fresh clone of commit 58fb18a (run r31's RTL, bench and scripts, with its records), with an empty build folder, ran
``make signoff`` at 8 threads on the same machine as run r31, while a second fresh clone ran ``.ci/run`` with an
empty ``HOME`` beside it for its first 40 minutes.

Stage times: synthesis 89 s, floorplan to power grid 42 s, global placement 259 s, detailed placement 31 s, scan
30 s, clock trees 176 s, routing 1,394 s, post-route ECO 1,460 s, tuned stage 57 and 3 s, finishing 24 s, views 66,
65 and 56 s, own checks about 6 minutes, then the sign-off command.

The layout is run r31's. The final netlist (``414cdceb...``) and DEF (``8b0ce9b6...``), the tuned stage's swaps,
the post-route ECO's database, the LEF (``9f3ce163...``) and the SS and FF Liberty views are byte-identical to run
r31's, the GDS differs only in its header's date, and every own-check figure is the same (``clk_core`` skew 75.7 /
68.9 ps and insertion 341.2 / 222.3 ps at SS / FF, ``clk_tx`` 52.1 / 45.8 ps and 341.1 / 210.4 ps, the lane window
report at SS line for line, scan shift through 8 chains). Sign-off compared its figures with run r31's record::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rqp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in the clone, which has no locked copy beside it; run r31's release run compared
it. ``make signoff`` exited 0.

The TT Liberty view differs from run r31's in two values only, the fall arc of ``fwd_a`` and ``fwd_b`` against their
own rising edge, as between runs r24 and r25 of release 1.1::

   run r31:  values("-31.55902,-27.89432,-21.95678,-11.74602,7.45905,45.14784,120.28038");
   run r32:  values("3.23356,6.89826,12.83580,23.04656,42.25163,79.94041,155.07295");

Its cause was not found. ``.ci/run`` on its clone gave ``5 passed, 0 failed`` (function 154 s, xcheck, flow through
global placement 426 s, floorplan check 34 s, early sign-off 51 s).
