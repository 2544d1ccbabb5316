Protocol models
===============

The read-to-write order, the credit accounting and the link flush of Drumlin-RQP are checked with three
Murphi models before the scheduler RTL is written. Each is explored exhaustively by the Rumur model checker at
the smallest size at which its requests collide. The message model follows one channel's slots, flits and credits
to a far end that performs them on a small memory. The pipeline model runs the scheduler of one channel cycle by
cycle against a second channel that competes for beat positions. The flush model runs the core and transmit
state machines of a link reset on two clocks with two-stage synchronizers between them.

The models live in ``model/murphi/``. ``make model`` generates each checker with Rumur on four threads, compiles
it with ``cc -O2 -mcx16`` into ``build/model/``, runs it under a time limit of 300 s and fails when a model
reports an error, a deadlock, a liveness violation or a time-out. The target is not part of CI.

Results
-------

The figures below come from ``make model`` with Rumur v2025.02.02 on four threads.

.. list-table::
   :header-rows: 1

   * - model
     - file
     - deadlock check
     - states
     - rules fired
     - time
     - result
   * - messages
     - ``rqp_messages.m``
     - liveness
     - 3,031,900
     - 16,512,026
     - 66 s
     - no error
   * - pipeline
     - ``rqp_pipeline.m``
     - stuttering
     - 551,832
     - 14,427,780
     - 42 s
     - no error
   * - link flush
     - ``rqp_flush.m``
     - liveness
     - 22,668
     - 136,634
     - below 1 s
     - no error

The whole target takes about 120 s including generation and compilation.

Message model
-------------

The model holds one channel with four requests, of which at most two are writes and at most two are reads, to two
addresses. Addresses are a scalarset, so symmetric states are merged. Each step is one message: a request taken,
a slot placed, a flit closed, a flit started or finished on the lanes, a credit return, a limit change, a
transmit reset, the end of the flush and the sampling of ``credit_idle``. The choice between placeable slots is
free, which covers every priority setting.

The block side keeps the read queue, the write buffer, the write window, the write in progress, the three credit
pools, the open flit and the crossing FIFO. A read is placed only when every older write outside the window is
gone and no older write in the window has its address. A write's command slot waits for every older read. A read
command slot carries one read or the next two. A flit is closed when it is full, or early when it holds a slot,
nothing can be placed and the FIFO holds no flit. On a transmit reset the lanes stop, the flush drops the open
flit and the FIFO, counts the requests completed in them as lost, rewinds the write in progress to its command
slot, clears the pools and waits for ``credit_idle``.

The far end takes a flit only when the whole flit has arrived. It performs reads and writes in slot order on a
memory of two words, keeps each request's credits until it returns them, and returns them later in any amount and
in any order between pools. It drops its open write at a link reset. An extra return one above the read count
tests the drop rule.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - channels
     - 1
     - 4
   * - requests
     - 4 (at most 2 writes, 2 reads)
     - unbounded
   * - addresses
     - 2
     - 2\ :sup:`40`
   * - window depth
     - 1
     - 16 (8 to 24)
   * - data slots of a write
     - 4
     - 4
   * - payload slots of a flit
     - 3
     - 15
   * - FIFO
     - 1 flit beside the open flit
     - 16 flits
   * - limits (read, write, write data)
     - 2, 2, 8, lowered once to 1, 1, 4
     - 16, 32, 64 at reset
   * - transmit resets
     - 0 or 1
     - any

The model checks the following:

* A read returns the data of the newest older write to its address that was not counted lost (the memory is
  compared with a golden value).
* A write's command never reaches the far end before an older read of its channel.
* No request is performed twice, and a data slot arrives only in order behind its own command. Any other slot is
  an error.
* The lost count equals the number of requests that were placed and never performed.
* Outside a flush, every pool's outstanding count equals the credits held by the far end plus those of slots not
  yet delivered, and no spend takes a count above the current limit.
* The far end never holds more than the largest limit, also across a transmit reset.
* From every state, a state is reachable in which every request is performed or counted lost and the far end is
  idle. A second start state without the reset makes a state that only a reset could free count as a deadlock.

Pipeline model
--------------

The model runs channel 0 one ``clk_core`` cycle per rule. In each cycle the inputs are chosen freely: a request
offered on ``req0_``, a slot wanted by the other channel, one far-end event (a flit sent whole, a return of one
pool or an excess return), the lowering of the limits, and the choice between a read and a write slot when both
can go. The decision reads only registers, and every register then takes its next value.

The tables are the ingress register, a two-entry read prefetch queue whose entries hold the address, the order
stamp and a match vector, the write window as a circular buffer with its head sequence, the command store of
writes outside the window, the write in progress, the three pools and their limits, the slot count of the open
flit, up to three committed flits with the credits they carry, and the turn between the two channels. The match
vector of a read is computed when it enters the prefetch queue, against the window and the write entering it in
that cycle. An entering write sets its bit in every prefetched read older than it, and a leaving entry clears its
bit. A write enters the window in the cycle in which its last data slot frees an entry, and then takes that same
entry. The outside test compares the head sequence plus the window count with the read's stamp. The header beat
has three free positions and the others four. When both channels want the last position, they take turns. A
spend and a return in the same cycle both apply, and both are judged on the count at the start of the cycle. The
FIFO stall at 12 beats is modelled but is not reached at this size.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
   * - requests on channel 0
     - 4 (at most 3 writes, 2 reads), 2 addresses
   * - window depth
     - 2
   * - read prefetch queue
     - 2
   * - other channel
     - at most 3 slots, and it may stop for good
   * - flit
     - 15 payload slots, beats of 3, 4, 4 and 4 positions
   * - limits (read, write, write data)
     - 2, 2, 8, lowered once to 1, 1, 4

At every grant the model checks that a read passes no older write outside the window and no older write to its
address whose last data slot is not placed, and that a write's command passes no older read. In every cycle it
checks that each outstanding count equals the credits of the open flit, the committed flits and the far end, and
that no count exceeds the largest limit. A legal return is never dropped. The deadlock check is Rumur's
stuttering detection, since a clocked model always has an enabled rule. A state in which no input changes
anything and work is left is a deadlock. A finished channel rests by toggling a flag.

Link flush model
----------------

The model runs the core state machine (RUN, REQUEST, SETTLE, CLEAR) and the transmit state machine (RUN, DRAIN,
ACKED, ZERO) on two clocks. Between two transmit edges come one or two core edges, and between two core edges at
most one transmit edge, which covers the ratio of 1111 ps to 1333 ps. The request, the acknowledge and both flit
pointers cross through two-stage synchronizers. A changing input is caught in the first stage before or after
the change (one or two cycles of delay). A pointer that jumps rather than counting up is caught garbled. Both
pointers count flits over two FIFO places with a wrap bit, and neither is reset by its own domain's reset. A
reset holds its domain for two of its own cycles. At power-on both resets are asserted and both pointers and the
FIFO contents are unknown. One more reset of each domain may come once the link runs again. A flit costs one
credit against a limit of one. The far end takes a flit when its fourth beat leaves and asserts ``credit_idle``
only when it holds nothing and no flit is on the lanes.

The model checks the following:

* The transmit side never starts a flit that was dropped or already sent, and the core never commits over a flit
  that was not sent.
* Neither side uses the other side's pointer while a jump of it can be in its synchronizer.
* After a transmit reset the latched read pointer is final, and the lost flit count equals the flits that were
  committed but not sent whole.
* The far end never holds more than the limit.
* From every state, a state is reachable in which both sides run, the credit wait is over and every committed flit
  has been sent.

The modelled transmit state machine differs from the first written sequence in one point: after a transmit reset,
ACKED clears the read pointer only after it has seen the request high and then low.

What the models leave out
-------------------------

* Requests of different channels are never compared, because their order is free. The message model has one
  channel, and the pipeline model has a second channel only as a competitor for positions.
* Window depths above 2, more than four requests, the order stamp's wrap at 256 and the full read queue macro (two
  reads always fit in the prefetch queue) are not modelled. The macro read latency of a write leaving the command
  store is taken as zero.
* A write is taken in one cycle in the pipeline model. This allows every timing that four beats allow, since idle
  cycles may follow.
* Configuration packets, the status port, framing errors, the lane order, slot contents and data bits are not
  modelled. A limit change takes effect in the next decision, without the two-cycle register delay.
* The FIFO stall at 12 beats is not reached in the pipeline model, and the message model stops placing when its
  one-flit FIFO is full.
* A core reset appears only in the flush model, whose traffic is one-credit flits without requests.
* Resets are applied only while both sides run. A reset during a flush fails (counterexample F2).

Decisions the modelling forced
------------------------------

The following rules were needed for the models to pass. The specification must state them.

#. The far end drops the whole of a flit that it received only in part, as well as any request whose slots it
   received only in part. If it performed complete requests out of a cut flit, they would also be counted lost
   (M7).
#. The far end must learn of a link reset from the link itself. The flit sequence number cannot tell it, because
   the number also returns to 0 every 256 flits.
#. ``credit_idle`` is sampled only after the flush has ended (``LINK`` bit 0 low). Integration must keep it low
   while a flit sent before the reset is still on its way to the far end (F3).
#. A write's command slot waits for the oldest unplaced read of its channel wherever that read is held, also in
   the read queue or its bypass register while the prefetch queue is empty.
#. When a leaving entry and an entering write meet on one window entry in one cycle, the entering write's match
   bit is kept and the leaving bit is not applied to it (P2).
#. A read that enters the prefetch queue in a cycle is compared with the write entering the window in that cycle
   (P6), and takes no bit for the entry leaving in that cycle (P7).
#. Both reads of a two-read slot pass the match and outside tests, and the pool holds two credits (P3).
#. A slot that lacks credit or is held by an order rule counts as one that cannot be placed for the early close
   (P4, M3).
#. A spend and a return in one cycle both change the count (P5).
#. After a transmit reset the transmit side leaves ACKED only when it has seen the request high and then low. In
   the first written sequence it cleared the read pointer at once, so the lost count and the pointer that the core
   was using went wrong, and at power-on a second acknowledge looked like a transmit reset (F1).
#. The lost count is reported by the first flush after a transmit reset that arrives in RUN, and by no flush that
   follows a core reset.
#. A reset of either domain during a flush is not covered. A core reset in the last phase of a flush lets the core
   take the acknowledge of the finished handshake as the answer to its new request, so an old flit is sent again
   (F2). The handshake must tell the two apart, for example by a flush sequence bit that the acknowledge returns,
   or the specification must exclude the case. This is open.

Counterexamples
---------------

Every counterexample below was found on a modified copy of a model under ``build/model/seeded/``, with one change
each. The length is the number of rules in Rumur's trace, start state included. Traces of safety errors come from
a single-thread breadth-first run and are shortest. Traces of liveness errors are not. The directed tests state
what the testbench drives at the ports and what it checks. A and B are two addresses of channel 0, and credits are
returned promptly unless a test says otherwise.

.. list-table::
   :header-rows: 1

   * - id
     - change
     - caught by
     - length
   * - M1
     - the match covers the window only, without the outside test
     - read returns stale data
     - 9
   * - M2
     - no wait for ``credit_idle`` after the flush
     - outstanding differs from the far end
     - 8
   * - M3
     - the flit closes early only when nothing waits
     - liveness
     - 25
   * - M4
     - the far end keeps its open write across the reset
     - liveness (``credit_idle`` stays low)
     - 26
   * - M5
     - the lost count leaves out the open flit
     - lost count
     - 5
   * - M6
     - no write-after-read rule
     - write passes an older read
     - 8
   * - M7
     - the far end performs the complete requests of a cut flit
     - lost count
     - 9
   * - M8
     - a spend may exceed the limit by one
     - spend beyond the limit
     - 5
   * - P1
     - an entering write does not update the prefetched vectors
     - read passes an older write to its address
     - 9
   * - P2
     - the leaving bit is cleared after the entering bit is set
     - read passes an older write to its address
     - 9
   * - P3
     - the second read of a two-read slot is not checked
     - read passes an older write to its address
     - 6
   * - P4
     - the flit closes early only when nothing waits
     - stuttering deadlock
     - 6
   * - P5
     - a return in the cycle of a spend replaces the spend
     - outstanding differs from the slots in flight
     - 7
   * - P6
     - a read entering the prefetch queue misses the entering write
     - read passes an older write to its address
     - 9
   * - P7
     - a read entering the prefetch queue keeps the leaving entry's bit
     - stuttering deadlock
     - 12
   * - F1
     - ACKED clears the read pointer without having seen the request
     - old flit sent again
     - 41
   * - F2
     - resets also during a flush
     - old flit sent again
     - 59
   * - F3
     - ``credit_idle`` sampled during the flush
     - far end holds more than the limit
     - 105
   * - F4
     - a core reset clears the write pointer at once
     - transmit side sees the write pointer jump
     - 42

Directed tests
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - test
     - from
     - sequence and check
   * - window full, matching write outside
     - M1, P1, P2
     - Offer ``WINDOW_DEPTH`` writes to B, then a write to A, then a read of A, back to back. Check that the read's
       slot comes after the last data slot of the write to A and that the read returns its data.
   * - read entering as the window frees
     - P6
     - As above, but offer the read of A so that it reaches the prefetch queue in the cycle in which the first
       write's last data slot is placed. Repeat with the read offered on each of the ten cycles around that cycle.
       Check the same order.
   * - read entering as its write leaves
     - P7
     - Offer one write to A and then a read of A, with the read transferred on each of the twelve cycles after the
       write's last beat, one run each. Check that the read is placed in every run, after the write's last data
       slot, within the read latency limit once the write is out.
   * - two-read slot behind a write
     - P3
     - Set ``PRIORITY`` to 0. Offer a write to A, then a read of B, then a read of A. Check that no read command slot
       carries the read of A before the write's last data slot, while the read of B may go first.
   * - early close on a blocked slot
     - P4, M3
     - Set the read limit of ``LIMIT0`` to 1. Offer reads of A and B, then a write to A. Return the first read's
       credit only after its flit has left on the lanes. Check that this flit closes early with one read, then the
       second read and the write follow, and no hang occurs.
   * - return in the cycle of a spend
     - P5
     - With the read limit at 2, send a read and wait until its flit is on the lanes. Offer a second read
       transferred at edge n and drive a return of one read credit at edge n+2 (the decision cycle), and in further
       runs at n to n+4. Check that ``OUTSTANDING0`` shows one read afterwards.
   * - credit wait after a transmit reset
     - M2
     - With the read limit at 2, send two reads and hold their returns. Assert ``rst_tx_n`` after both flits are on
       the lanes and keep ``credit_idle`` low. Offer two more reads. Check that no slot is placed while ``LINK`` bit 1
       is set, that the returns driven then are dropped without counting, and that after ``credit_idle`` is sampled
       high the far end never holds more than two reads.
   * - read caught in the open flit
     - M5
     - Offer one read and assert ``rst_tx_n`` on each of the nine cycles after its transfer, one run each. Check
       in every run that the read either appears once on the lanes or is counted in ``COUNT0``, never both and
       never neither.
   * - write after read
     - M6
     - Offer a read of A and then a write to A. Check that the write's command slot comes after the read's slot.
   * - flit cut on the lanes
     - M7
     - Offer reads of A and B so that they share a flit, and assert ``rst_tx_n`` after beat 1 of that flit has left.
       Check that ``COUNT0`` counts two lost requests and that the testbench's far end discards the whole cut flit.
   * - limit lowered under waiting reads
     - M8
     - Offer two reads while the read limit is changed to 1 by a configuration write before they are placed. Check
       that no two-read slot is sent and ``OUTSTANDING0`` never shows more than one read.
   * - write split across a cut
     - M4
     - Let a write's command and first data slots leave in a flit sent whole, then assert ``rst_tx_n`` while the
       next flit is on the lanes. The far end drops its partial write and raises ``credit_idle``. Check that the
       write is sent again from its command slot and performed once.
   * - first traffic after power-on
     - F1
     - Release both resets together, then offer one read once ``LINK`` reads 0. Check that the read appears once on
       the lanes, no other flit follows, ``LINK`` stays 0 and ``COUNT0`` stays 0.
   * - core reset with a flit on the lanes
     - F3
     - With the read limit at 1, send a read and assert ``rst_core_n`` while its flit is on the lanes, with
       ``credit_idle`` high until that flit's last beat arrives. Check that no slot is placed until ``credit_idle``
       is sampled high after ``LINK`` bit 0 falls, and that the far end never holds two reads.
   * - core reset after a commit
     - F4
     - Send one read and assert ``rst_core_n`` in the cycle after its flit is complete in the FIFO, before the flit
       starts on the lanes, and in further runs one to four cycles later. Check that the flit is sent at most once
       and that no flit other than those of new traffic appears.
   * - core reset late in a flush
     - F2
     - Assert ``rst_core_n`` on each of the 20 core cycles after a power-on release, one run each, then offer one
       read. The expected outcome is open (decision 12). The model sends an old flit again.
