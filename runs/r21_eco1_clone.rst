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

``make signoff-eco1`` then ran in the clone, from its own checkout's configuration, whose ``runs/signoff.csv`` does
not yet hold run r20's record. Its result is given below where it ended before this record was written.

Release run
-----------

``signoff run signoff/drumlin_rqp_eco1.toml --release --out build/signoff/drumlin_rqp_eco1_release`` ran on run
r20's layout in the project's own build folder. Its result is given below where it ended before this record was
written.
