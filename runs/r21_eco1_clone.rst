Release 1.1 from a fresh clone, and its release run
===================================================

Fresh clone
-----------

The repository was cloned at commit 7c1b5ed into a new folder under ``/var/cache`` with an empty build folder, and
``make final`` built release 1.0 there at eight threads in 7,481 s, beside other runs on the same cores. Its final
database, DEF and netlist are byte-identical to those of the local build of release 1.0 (run r19's rebuild, equal
to run r16's).

The ECO scripts then changed (commits 624ea92 and e3b5188 touch only ``eco/``, ``flow/backend.mk``'s scan-shift
script variable and the ECO's sign-off configuration, none of release 1.0's stage inputs). The clone was brought to
e3b5188 with ``git pull``, its ``build/eco1`` and ``build/signoff`` were removed, and ``make eco1 eco1-final
eco1-views eco1-own-checks eco1-wiring`` ran there in 6,597 s (an earlier ECO run in the clone, at commit 624ea92,
was stopped in its stage before routing once run r20's first layout had failed sign-off): synthesis of the patched RTL, the patch, every ECO
stage, the finishing stage, the views and the own checks, with release 1.0's stages found up to date. Its patch
(``edits.tcl``), its resynthesized netlist, its databases before and after the first route, and its final
database, DEF and netlist are byte-identical to run r20's.

``make signoff-eco1`` then ran in the clone (2,193 s, beside the release run below). Every check but one passed;
the record check could not compare, because the clone's checkout (e3b5188) held no figures for this configuration
yet, since run r20 wrote them afterwards::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for drumlin_rqp_eco1: run once with --record, and commit it
   SIGNOFF FAIL drumlin_rqp_eco1 (not signed off): 28 passed; failed: record; not applicable: lock, antenna,
   rebuilt, levels, faults

Its 20 recorded figures are the same as run r20's, digit for digit (setup_slack_ns 0.0249, hold_slack_ns
0.013069, cell_area_um2 8658.7, wire_length_um 4.3016e+05, power_mw 197.7, synth_cells 48414, timed_endpoints
41656, the bench figures). After ``git pull`` to commit fbb479c, which holds run r20's record, ``--only record``
alone could not compare ("the checks that ran gave no figure"); a whole run with the record in place did not fit in
this session, so the fresh-clone sign-off stays open on its record check. The lock check was not applicable in the
clone, which has no locked copy beside it.

``make handoff RUN=r21`` then built release 1.1's package in the clone in 516 s (the checkout was pulled to
fbb479c while it ran, so the manifest names that tree; that commit changes no input of the package)::

   handoff: drumlin_rqp.gds opens, top cell drumlin_rqp, 148 cells
   handoff: packaged SDC agrees with the project's within 0.5 ps in func, shift at SS, TT, FF
   handoff: drumlin_rqp.lef loads, 1502 signal pins as the netlist's ports
   handoff: drumlin_rqp_SS.lib loads, cell drumlin_rqp
   handoff: /var/cache/.../build/handoff/MANIFEST.txt, 16 files, run r21, tree fbb479c

The LEF's SHA-256 (``9f3ce163...``) is release 1.0's, so the pin map of ``doc/pin_map.rst`` still holds.

Sign-off with the record in place
---------------------------------

The clone was later pulled to commit 83f6c0f (it changes only the README, ``doc/integration.rst`` and ``runs/``,
no input of a stage), and ``make signoff-eco1`` ran there whole, at 11:21 to 11:49 UTC on the last day of this run,
beside another ECO run on the same cores. Every stage was found up to date; the wiring step and the own checks ran
again (lane windows, clock reports, SLVT share, scan shift), and then sign-off, with run r20's figures in
``runs/signoff.csv``::

   PASS  equiv        6 of 6 items passed, 173 s
   PASS  frozen       5 of 5 items passed, 314 s
   PASS  gatesim      24 of 24 items passed, 401 s
   PASS  drc          3 of 3 items passed, 766 s
   PASS  clocks       16 of 16 items passed, 1163 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rqp_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable there because the clone has no locked copy beside it, as in CI. The target then
ran and failed, as it does on run r20's layout (make's exit status 2): ``eco/eco1_targets.py`` found 45 of 49
figures within their bars, the same four clock figures missing by the same amounts (clock skew 60.23 ps against
57.93 ps; ``clk_tx`` port skew 22.86 / 21.62 / 21.26 ps against 17.72 / 16.51 / 16.10 ps at SS / TT / FF). So the
release 1.1 sign-off target has given SIGNOFF PASS from a fresh clone; the target as a whole fails only on those
four release-1.1 targets, which are listed as missed.

Release run
-----------

``signoff run signoff/drumlin_rqp_eco1.toml --release --out build/signoff/drumlin_rqp_eco1_release`` ran on run
r20's layout in the project's build folder, beside the clone's run, in 1,553 s, with the lock compared and the
record compared against run r20's figures::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rqp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
