Held writes behind 10,000 passing reads
=======================================

Release 1.0 leaves a write waiting for good when 8,193 to 16,383 reads of its channel pass it (and likewise in each
later band). The write's command slot loads its count of older unplaced reads as the 14-bit difference between its
record of reads taken and the count of reads placed, cut to seven bits. With two writes held at a write limit of
zero and 10,000 reads passing them, the first write goes once the limit is raised, since its count reached zero
before the reads passed it. The second write's command is fetched later with a difference of 10,000, which reads
as 6,384 older reads and is cut to 112, so the write waits for 112 reads that never come.

The bench's new ``held_write_wrap`` run builds that case on channel 1. Two writes are taken under a write limit of
zero and 10,000 reads to other addresses follow, which must all be delivered with neither write. The write limit is
then raised and no request follows. Both writes must be delivered, and checked against the reference model, within
40 core cycles of the new limit taking effect (26 since the mutant runs below). Their ten slots are placed one a cycle, the flit commits three cycles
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
The target passes only when the run fails and its first error is a held write left unplaced. With the first bound
of 40 cycles it printed the listing below, and with the bound of 26 the first error reads the same with 26 and
11211.234 ns::

   test=held_write_wrap       0.36 s  BENCH FAIL (2 errors)
   11226.802 ns error: 1 of 2 held writes placed within 40 core cycles of the write limit raised at 11181.766
   11226.802 ns error: channel 1 write 1 (741a06aab0b2d569) never delivered
   flits 668 full 666 payload slots 10005 reads 10000 writes 1 errors 2
   bench-eco1-base: the 1.0 RTL fails +test=held_write_wrap with a held write unplaced, as expected

The target was also run with its binary pointed at the patched build, where the run passes, and it then failed with
``the 1.0 RTL passes +test=held_write_wrap, so the run does not catch the fault``.

On the patched RTL
------------------

``make bench-eco1 THREADS=4`` runs every run of the patched design description. The listing below is from the last
run, on the final form of the RTL patch (the frontier taken from the slot registers a cycle after the placement),
the bench with the later phases of ``held_write_wrap`` and the two random runs folded into one::

   test=workload              0.10 s  BENCH PASS
   test=idle_read             0.07 s  BENCH PASS
   test=light_reads           0.03 s  BENCH PASS
   test=ordering              0.42 s  BENCH PASS
   test=passing_reads         0.37 s  BENCH PASS
   test=held_write_wrap       1.21 s  BENCH PASS
   test=credits               0.09 s  BENCH PASS
   test=config                0.10 s  BENCH PASS
   test=backpressure          0.08 s  BENCH PASS
   test=reset_core            0.19 s  BENCH PASS
   test=reset_tx              0.10 s  BENCH PASS
   test=random,seed=1,rounds=2   0.17 s  BENCH PASS

The first phase's log on the first form of the patch, before the later phases were added::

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

Later phases of the run
-----------------------

After its first phase, which is unchanged, ``held_write_wrap`` holds writes on channels 1, 2 and 3 at once, so
that their passing reads share the link, and then releases one channel at a time. Phase 2 holds three writes while
8,193 reads pass the second and exactly 8,192 pass the third. The reads are then stopped at a read limit of zero,
and a read and a write follow, so the write's number equals the frontier and it takes the count path. The write
limit is raised first, and the fourth write must still be unplaced 100 cycles later, until the read limit frees the
read. A second round holds the read behind an older write's address instead. Phase 3 places 250 writes on channel 2,
holds writes 250 to 258 across the wrap at 256 while 8,202 reads pass, and leaves write 258 on the count path behind
a read held by write 257's address. Phase 4 fills channel 3's window and its 32 write bursts after 8,193 passing
reads, so that 24 writes wait outside the window while the reads stamped within it pass, and a transmit reset falls
before the release. Every release has a bound derived in the bench from its slot count, and ends with the channel
drained and the registers read back against the reference model. After the transmit reset the channel's own counts
are awaited, because ``wait_drained`` skips requests taken before a reset. ``+phase=n`` runs phase n alone.

.. list-table::
   :header-rows: 1

   * - phase and release
     - bound (core cycles)
     - patched RTL
     - 1.0 RTL, phase alone
   * - 2, three writes ahead of the held read
     - 45
     - 27
     - 1 of 3 placed
   * - 2, write behind the read freed by the read limit
     - 35
     - 20
     - not reached
   * - 2, write behind a read held by an address match
     - 45
     - 29
     - not reached
   * - 3, writes 250 to 258 across the wrap
     - 100
     - 67
     - 1 of 9 placed
   * - 4, 32 writes with the window full
     - 320
     - 211
     - 0 of 32 placed

The whole run now takes 20,965 core cycles (23 us of the bench's 40 us limit) and 0.65 s of processor time, and the
twelve runs of ``make bench-eco1 THREADS=4`` took 3.3 s in all by the target's own timing. On the 1.0 RTL the whole
run still stops in the first phase, as ``make bench-eco1-base THREADS=4`` requires. A scratch copy of the patched RTL
whose write is also free at the frontier's own number (``<=`` for ``<`` in ``start_free``) fails phases 2 and 3 with
``write 8197 command placed before the slot of older read 8196`` and ``write 8461 command placed before the slot of
older read 8460``, and phase 2 also reports the fourth write placed while its read was held. Phase 4 passes on that
copy, because none of its writes is fetched at the frontier with an older read unplaced.

Open points
-----------

The sign-off command accepts at most twelve bench runs. The two random runs were folded into one run of two rounds
(``+test=random +seed=1 +rounds=2``) to make room for ``held_write_wrap``. Its second round re-seeds the stimulus as
the ``+seed=2`` run did, while the far end's random stream carries on from the first round, so the second round is
not a replay of the old run. Coverage, mutants and gate-level simulation on the patched RTL are run by the sign-off
command on release 1.1's configuration and are recorded with the ECO layout.

Mutants of the frontier logic
-----------------------------

Hand-made mutants of the frontier logic left two gaps in the bench. A frontier never raised to the window's head was
caught only by the RTL's own assertion, and a freed write command shown as blocked for one extra cycle at the head
of the empty write queue passed every run. Phase 5 now follows on channel 2 once it is quiet. It sends 200 writes
with no read, then a read held at a read limit of zero and a write, and raises the write limit first. The write
must still be unplaced 100 cycles later, and must go within 35 cycles once the read limit is raised (19 on the
patched RTL). The first phase's bound is now 26 core cycles, the measured 23 plus three for the ``clk_tx`` phase at
the raise. With the assertions switched off at run time (``+verilator+noassert``), the first mutant fails phase 5
with ``write behind a read held at a read limit of zero after 200 writes: channel 2 delivered 8209 reads and 460
writes, expected 8208 and 459``, and the second, which takes 30 cycles, fails the first phase with ``1 of 2 held
writes placed within 26 core cycles of the write limit raised at 11181.766``. Both fail with the assertions on as
well. The patched RTL passes all twelve runs, ``held_write_wrap`` now takes 22,219 core cycles (about 25 us of the
40 us limit), and the 1.0 RTL still fails first with the first phase's message. These runs used a scratch Verilator
build of the same sources at the bench's 1.111 ns period. ``make bench-eco1`` and ``make bench-eco1-base`` were not
run again.
