Release 1.1: the order-frontier ECO on the released layout
==========================================================

Release 1.0's final database was rebuilt from the frozen scripts and RTL in ``build/flow`` at the start of this run
(``make signoff``, eight threads), and its sign-off gave ``SIGNOFF PASS drumlin_rqp: 29 passed`` with the record
check passing 22 of 22 items against run r16's figures. The ECO stages of ``eco/eco.mk`` then ran on a copy of that
database in ``build/eco1``.

Patch
-----

The patched RTL (commit 6528612 plus ``eco/1.1/design.patch``) was synthesized by the released synthesis script.
``eco/eco1_patch.py`` simulated both netlists on 8,192 random words, with every register, macro and port output a
shared free variable and ``scan_en`` at 0, and found the registers whose next state differs::

   registers with a changed next state: 88
   registers added: 40
   whole cone copy, for comparison: 2066 gates copied, 700 nets taken over, 753 released gates swept
   patch gates: 976 (79 of them spare cells), flip-flops added: 40, register inputs rewired: 88
   core reset register: core_reset_reg
   next states equal to the resynthesized netlist: 128 of 128

Copying the changed registers' fan-in cones from the resynthesized netlist down to the first nets that the
released netlist already carries would have added 2,066 gates and swept 753 released ones, because synthesis
restructured the count logic around the new term. The patch logic is instead written on the released nets in
``eco/eco1_delta.sv`` (the next states of the pending counts masked, the ready flag's new term, and the frontier
registers), mapped by the released libraries and ABC script, instanced once for each channel, and checked register by
register against the resynthesized netlist before any edit: all 128 next states equal. No released gate became dead,
so none was swept. Cells whose function a spare cell of the group within 12 um has were taken from the spares.

Three forms of the patch logic were tried on the placement's estimate before the one that was routed. The first,
mapped for area, missed setup by 184 ps on 24 levels of the frontier's comparisons. The second raised the frontier
from the reads placed in the decision cycle, read off the next state of ``reads_placed``, and missed by 325 ps,
because the take is known only late in the cycle. That moved the RTL patch to take the frontier from the slot
registers a cycle later (design review E6), and the ready flag's new term now meets the released logic in its last
gate, a kit cell, so that mapping cannot fold the late inputs deeper.

Routing
-------

The held-wire route (``eco/route_held.tcl``) turns every routed net into a special net with its shapes as special
wires in a scratch session read from the DEF, routes the nets without wires, and splices their wiring back. It passed
on a small block (gcd, 56 nets, 405 held nets identical). On this block, with 70 changed nets on release 1.0's final
database, three passes left router violations against held shapes and corner spacing. On the first form of this
patch (1,448 changed nets) its first scratch route went from 6,362 violations through 2,741, 2,397, 1,612, 1,298 to
993 in 34 minutes and was stopped. The stage therefore uses the fallback, ``eco/eco1_reroute.tcl``: a new global
route and every signal net routed again in detail, as release 1.0's ECO stage does. On the final patch it took 2,318 s
at eight threads and converged to 0 violations (19,066, 2,758, 1,982, 77, 5, 5, 0), with 0 antenna violations::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Timing and repair
-----------------

Before routing, on the placement's estimate, the flow's two-corner session read setup at -10.99 ps and TNS -136 ps,
most of it on released paths whose nets the patch touched (the ingress ``beat_valid`` register and
``complete_number``), and hold at +15.0 ps. The repair added 5 buffers and resized 7 cells, set 2 released cells back
to their own width, and left setup at +18.77 ps::

   worst slack max 18.77
   worst slack min 15.03

After routing, on extracted wires, the same session read::

   g_channel[3].u_slot_stream.order_frontier[5]_reg/D  1322.71 1337.51  -14.80 (VIOLATED)
   g_channel[0].u_slot_stream.read_ready_reg/D         1332.80 1338.56   -5.75 (VIOLATED)
   worst slack min 15.30

The post-route repair then stopped in the timer after ``repair_design`` had inserted 14 buffers in 11 nets::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   Signal 11 received
    2# sta::Search::arrivalsChanged(sta::Vertex*, sta::TagGroupBldr*) in /usr/local/bin/openroad.bin

An earlier post-route repair of the same kind, on the second form of the patch, ran through and moved setup from
-68.75 to -60.12 ps, since every released cell must keep its place and its width.

Sign-off
--------

The RTL side of release 1.1's configuration passed::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        16 of 16 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  mutants      2 of 2 items passed, 338 s

The 30 drawn mutants caught 28, with the same two survivors as release 1.0 in the write window and the read
eligibility, none in the new logic. Seven hand-made mutants of the new logic were run against the bench: five are
caught, one (a pair taking its first read's stamp) is argued equivalent, and one that only added a cycle of latency
was caught once the first phase's bound fell to 26 cycles. The finishing stage on the routed database, without the
post-route repair, did not end within 15 minutes (no output after the thread count) and was stopped, so the layout
checks of the configuration were not run.

Not run or open
---------------

- the post-route repair (its crash, and setup of -14.8 ps in the flow's view), the finishing stage, the sign-off run
  of the ECO configuration with its ``[frozen]`` table, ``--release``, the project's own checks and the wiring
  report on the ECO layout;
- the 1.1 hand-off package (the standalone SDC was shown on release 1.0's layout: packaged and project SDC agree to
  0.000 ps in both modes at SS, TT and FF);
- the rebuild from a fresh clone.
