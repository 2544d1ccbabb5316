Held writes behind 10,000 passing reads
=======================================

Release 1.0 leaves a write waiting for good when 8,192 to 16,383 reads of its channel pass it (and likewise in each
later band). The write's command slot loads its count of older unplaced reads as the 14-bit difference between its
record of reads taken and the count of reads placed, cut to seven bits. With two writes held at a write limit of
zero and 10,000 reads passing them, the first write goes once the limit is raised, since its count reached zero
before the reads passed it. The second write's command is fetched later with a difference of 10,000, which reads
as 6,384 older reads and is cut to 112, so the write waits for 112 reads that never come.

The bench's new ``held_write_wrap`` run builds that case on channel 1. Two writes are taken under a write limit of
zero and 10,000 reads to other addresses follow, which must all be delivered with neither write. The write limit is
then raised and no request follows. Both writes must be delivered, and checked against the reference model, within
40 core cycles of the new limit taking effect. Their ten slots are placed one a cycle, the flit commits three cycles
after the last grant and reaches the lanes about five cycles later, and its last beat follows three ``clk_tx``
cycles on, so about 23 cycles are expected. The rest is margin. The ``passing_reads`` run is unchanged.

The fix keeps a per-channel write-after-read frontier in ``rqp_slot_stream``, and a write below it loads a count of
zero. A write at or above it has had no younger read placed, so the 14-bit difference is exact there.

Both benches were built by Verilator at four threads from the patched copy under ``build/eco1/src``, which
``make eco1-src`` makes by applying the release's patches in name order (``eco/1.1/bench.patch``, then
``eco/1.1/design.patch``). The patched RTL is that of commit 6528612 plus ``eco/1.1/design.patch``. When the benches
were built, ``eco/eco.mk`` still applied the design patch alone, so the copy was made with ``ECO1_PATCH`` naming the
two patches joined in that order. ``make eco1-src`` with the present rule found the copy up to date, and the three
targets below were then run again on it with the results shown. Each bench build took about six minutes.

On the 1.0 RTL
--------------

``make bench-eco1-base THREADS=4`` builds the patched bench against the 1.0 RTL and runs ``held_write_wrap`` alone.
The target passes only when the run fails and its first error is a held write left unplaced::

   test=held_write_wrap       0.36 s  BENCH FAIL (2 errors)
   11226.802 ns error: 1 of 2 held writes placed within 40 core cycles of the write limit raised at 11181.766
   11226.802 ns error: channel 1 write 1 (741a06aab0b2d569) never delivered
   flits 668 full 666 payload slots 10005 reads 10000 writes 1 errors 2
   bench-eco1-base: the 1.0 RTL fails +test=held_write_wrap with a held write unplaced, as expected

The target was also run with its binary pointed at the patched build, where the run passes, and it then failed with
``the 1.0 RTL passes +test=held_write_wrap, so the run does not catch the fault``.

On the patched RTL
------------------

``make bench-eco1 THREADS=4`` runs every run of the patched design description::

   test=workload              0.08 s  BENCH PASS
   test=idle_read             0.06 s  BENCH PASS
   test=light_reads           0.03 s  BENCH PASS
   test=ordering              0.46 s  BENCH PASS
   test=passing_reads         0.41 s  BENCH PASS
   test=held_write_wrap       0.35 s  BENCH PASS
   test=credits               0.10 s  BENCH PASS
   test=config                0.11 s  BENCH PASS
   test=backpressure          0.08 s  BENCH PASS
   test=reset_core            0.13 s  BENCH PASS
   test=reset_tx              0.11 s  BENCH PASS
   test=random,seed=1         0.10 s  BENCH PASS
   test=random,seed=2         0.09 s  BENCH PASS

The new run's log::

   both held writes placed 23 core cycles after the write limit was raised
   FIGURE cycles 10134
   flits 668 full 666 payload slots 10010 reads 10000 writes 2 errors 0
   BENCH PASS

The workload run gives ``tx_cycles_per_flit`` 4.000 and the idle_read run ``read_latency`` 10 core cycles, as at
release 1.0. ``make xcheck-eco1`` (the four-state simulation on the patched RTL) printed ``162 samples, 0 with an
unknown control output`` and ``XCHECK PASS``.

.. list-table::
   :header-rows: 1

   * - run
     - 1.0 RTL
     - patched RTL
   * - ``held_write_wrap``
     - BENCH FAIL (second write never delivered)
     - BENCH PASS, both writes in 23 core cycles
   * - the other twelve runs
     - not run here
     - BENCH PASS
   * - ``tx_cycles_per_flit``
     - not run here
     - 4.000
   * - ``read_latency``
     - not run here
     - 10 core cycles
   * - four-state check
     - not run here
     - XCHECK PASS

Open points
-----------

The sign-off command accepts at most twelve bench runs, and the patched design description lists thirteen, so its
design check will fail on the run count until a run is merged or dropped. The two random runs have since been merged
into one run of two rounds (``+test=random +seed=1 +rounds=2``), so the run list stays within the sign-off command's
twelve. Its second round re-seeds the stimulus as the ``+seed=2`` run did while the far end's random stream carries on
from the first, and all twelve runs of ``make bench-eco1 THREADS=4`` pass on the patched RTL. The sign-off command
itself was not run on the patched copy. The thirteen runs took 2.0 to 2.6 s of processor time together, well within
its aim of 40 s, and the ``seconds`` entry of the bench is not read by it. Gate-level simulation, coverage and mutants
were not run on the patched RTL.
