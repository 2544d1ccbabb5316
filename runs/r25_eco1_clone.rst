Release 1.1 from a fresh clone with an empty build folder
=========================================================

The repository was cloned at commit 11e80eb into a new folder under ``/var/cache``, with ``build`` a link to a new,
empty folder. ``make final`` built release 1.0 there at eight threads in 7,911 s (18:37 to 20:48 UTC), beside other
runs on the same cores. Its final database, DEF and netlist are byte-identical to those of the project's own build
of release 1.0. The GDS differs from byte 16 on, in the library's date stamp.

The clone was then pulled to commit 54fa056, which adds run r24's lane tuning stage and the own checks' parasitics
fix but changes no input of release 1.0's stages. ``make final`` found them up to date (1 s). ``make signoff-eco1``
then ran in 7,315 s: the patched copy, its synthesis, every ECO stage (the route in place took 3,191 s), the
finishing stage, the views, the own checks, sign-off and the targets. Its patch, resynthesized netlist, tuned
database with its swap list, and final database, DEF and netlist are byte-identical to run r24's. Its lane and clock
reports and the SS and FF Liberty views are identical too. The TT view differs in one arc pair only, the fall of
``fwd_a`` and ``fwd_b`` against their own rising edge (-19.0 ps here against +3.4 ps in run r24 at the smallest
load), though its SPEF is the same but for the date line. That arc serves no capture, since the PHY takes data on
the rising edge, and the difference is listed as a weakness.

::

   PASS  equiv        6 of 6 items passed, 300 s
   PASS  frozen       5 of 5 items passed, 458 s
   PASS  lvs          7 of 7 items passed, 630 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  clocks       16 of 16 items passed, 1485 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rqp_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco1_targets: 15 figures miss their bars
   make signoff-eco1: an own check, sign-off or a release 1.1 target failed

The lock check is not applicable in a clone, which has no locked copy beside it, as in CI. The target failed, as it
does in run r24, on the own clock check's ``clk_tx`` insertion delay (351.1 ps against 350 ps at SS) and on the 15
figures of ``eco/eco1_targets.py`` that lie below release 1.0's by more than 2 ps. Its targets report equals run
r24's line for line.

``make handoff RUN=r25`` then built release 1.1's package in the clone in 810 s::

   handoff: packaged SDC agrees with the project's within 0.5 ps in func, shift at SS, TT, FF
   handoff: drumlin_rqp.lef loads, 1502 signal pins as the netlist's ports
   handoff: drumlin_rqp_SS.lib loads, cell drumlin_rqp
   handoff: /var/cache/drumlin/clone24/build/handoff/MANIFEST.txt, 16 files, run r25, tree 54fa056

Its LEF's SHA-256 (``9f3ce163...``) is release 1.0's. The ``--release`` run was not repeated in the clone; run r24
gave it on the same layout.
