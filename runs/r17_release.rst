Release 1.0: the layout rebuilt from a fresh clone, the release run and the hand-off
====================================================================================

Commit 34adad3 (the scripts of c9a3c4b, the RTL of 6528612 and the record of run r16) was cloned into a new folder
with an empty build folder, and ``make signoff`` ran there at eight threads. Stage times: synthesis 89 s,
floorplan to power grid 52 s, global placement 260 s, detailed placement 27 s, scan 27 s, clock trees 154 s,
routing 1,345 s, ECO 1,356 s, final 21 s, views 133 s, own checks 245 s, then the sign-off command. The whole took
about 73 minutes.

The layout is run r16's: the final DEF and netlist are byte-identical to r16's (the GDS differs only in its header's
date), and sign-off's record check compared its figures with r16's ``runs/signoff.csv``::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rqp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in the clone, because the clone's folder has no locked copy beside it. The release
run below compared the lock.

Release run
-----------

``signoff run signoff/drumlin_rqp.toml --release`` ran on the same layout (r16's build folder, whose DEF and
netlist equal the clone's), with the lock compared against the locked limits::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rqp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true`` and nothing not run. The project's own pending rows (``write_after_read_limit``
and ``lane_lag_aim``, keys without a colon) did not stop it.

Hand-off package
----------------

``make handoff RUN=r17`` in the clone collected the views, read the LEF and the three Liberty files back in one
OpenROAD session and opened the GDS::

   handoff: drumlin_rqp.gds opens, top cell drumlin_rqp, 143 cells
   handoff: drumlin_rqp.lef loads, 1502 signal pins as the netlist's ports
   handoff: drumlin_rqp_SS.lib loads, cell drumlin_rqp
   handoff: /var/cache/.../build/handoff/MANIFEST.txt, 16 files, run r17, tree 34adad3

The manifest, shortened::

   drumlin_rqp hand-off, run r17, tree 34adad3
   file                                     bytes  sha256
   gds/drumlin_rqp.gds                   97394340  71c6e42fdb4afc585eb25b26d9ac93db1ba3d4beba35d14a9d7fa6c1891d2a58
   lef/drumlin_rqp.lef                     241428  9f3ce1635316c98aa4ae24c18da31a956a8ec6d9e910ba933bf02bfabbc8610a
   lib/drumlin_rqp_SS.lib                 1134012  d128f14a4039f26f100c436259021036f0a9d467c7473354113505f6f3885f35
   netlist/drumlin_rqp.v                 19035715  6d51016c6d1f3661684e94cc953308f88d1e12e9e2bc16b3b5d3bc71f7a07098
   reports/spare_cells.txt                  35780  f17b998e1c756379cca8b78102e1342f7b76f128a1308d6dc26e6bb93572d50c

The Liberty files load with four ``STA-1212`` warnings each (a timing group from an output port, on the arcs of
``fwd_a`` and ``fwd_b``). The LEF's SHA-256 is the one that ``doc/pin_map.rst`` names, so the pin map was generated
from this abstract.

Figures against the README
--------------------------

Every figure that sign-off records (setup +23.1 ps, hold +15.4 ps, cell area 8,546.5 um2, wire length 417,880 um,
power 197.58 mW, die area 29,524.8 um2, 47,891 synthesized cells, the bench figures) equals r16's, which the README
gives. The own checks in the clone passed with the same lane windows, clock figures and SLVT share as r16's.

What was not run
----------------

The DRC deck ran on 65 of the die's 324 windows in each run. Flat timing of the die and any metal-only change on the
spare cells were not run. The hand-off views were read back in OpenROAD and KLayout only, not in another tool.
