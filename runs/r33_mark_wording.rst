Release 2.0's documents on the link reset mark: synthesis, sign-off and CI on the changed tree
==============================================================================================

Commit 286f056 changed the interface, the specification, the integration notes and the README on where the link
reset mark follows a reset, and one comment in ``rqp_crossing_fifo`` to say the same. No logic changed. This run
checked that run r31's layout and figures still stand for that tree.

Synthesis
---------

``make synth`` at 8 threads on the changed RTL (88 s) wrote a netlist byte-identical to run r31's (sha256
``19bf86e3...``, compared with ``cmp``). The floorplan stamp, which hashes that netlist, did not change, so ``make
placed`` reran only the placement reports and the routing estimate and left every database of run r31 as it was.

Sign-off
--------

``signoff run signoff/drumlin_rqp.toml --release -j 6`` on the tree of commit 286f056 with run r31's layout, the
locked copy beside it (15 min 39 s)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rqp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are run r31's: setup +39.1 ps, hold +17.0 ps, 197.99 mW, 49,098 synthesized cells, 8,713.2 um2 of
cells, ``bench_tx_cycles_per_flit=4``.

CI
--

``.ci/run`` on a fresh clone of commit 286f056 with an empty ``HOME`` gave ``5 passed, 0 failed`` in 9 min 52 s
(function 146 s, xcheck, flow through global placement 376 s, floorplan check 32 s, early sign-off 38 s). The lock
check was not applicable in the clone, which has no locked copy beside it.

A first try of ``.ci/run`` in this run cleared the whole environment with ``env -i`` rather than only ``HOME``. It
lost the variables that point at the installed flow and kit, so xcheck, the flow, the floorplan check and the early
sign-off failed (``1 passed, 4 failed``). That try says nothing of the tree and is not counted.
