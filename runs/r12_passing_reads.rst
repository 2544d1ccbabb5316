Reads passing a held write
==========================

The bench's mutant work added a run in which channel 1 takes two writes under a write limit of 0 and then 200 reads
to other addresses, which may pass the writes. When the limit was raised, the first write was sent and the second
never was::

   +test=passing_reads: error: channel 1 drain timed out, 1 write not sent

With 120 to 160 reads the run passed, with 180 to 255 it failed, and feeding more reads released the write at about
the 256th read placed. The write-after-read test compared the write's 8-bit record of reads taken before it with an
8-bit count of reads placed. A write whose command had not yet entered the slot queue was judged when it entered,
and by then the count of reads placed had run more than 128 past its record, so the signed difference wrapped and
the write seemed to have older reads still waiting.

The record and the count now use 14 bits, all the reserved command bits (commit d454299). The test is exact while
fewer than 8,192 reads pass one waiting write, which is listed as a known limit in the specification.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``passing_reads``
     - FAIL (drain timed out)
     - BENCH PASS
   * - the other eleven runs
     - BENCH PASS
     - BENCH PASS
