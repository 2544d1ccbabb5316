Protocol models
===============

The read-to-write order, the credit accounting and the link flush of Drumlin-RQP are checked with three
Murphi models before the scheduler RTL is written, and the flush as written in the RTL with a fourth. Each is explored exhaustively by the Rumur model checker at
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
   * - link flush of the RTL
     - ``rqp_flush_rtl.m``
     - liveness
     - 941,768
     - 2,529,234
     - 55 s
     - no error
   * - write order, release 1.1
     - ``rqp_write_order.m``
     - off
     - 297,060
     - 4,583,572
     - 10 s
     - no error
   * - write order, release 1.0 rule
     - ``rqp_write_order.m`` with ``FRONTIER`` false
     - off
     - 5,228 to 9,280
     - 60,650 to 120,142
     - below 1 s
     - error, as expected (write held with no older read unplaced)

The write-order rows come from ``make model-write-order``, which passes only when the release 1.1 rule has no error
and the release 1.0 rule fails the exactness invariant. The 1.0 rule stops at the first error that one of the threads finds, so
its figures vary from run to run.
The whole ``make model`` target took about 245 s on four threads once the write-order model joined it, with the
layout build running beside it. The RTL flush model failed (F5) until the power-on overlap of the resets was raised
to two edges, and the row gives the model as it stands.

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
tests the drop rule. The model's far end sees the reset itself. In the design it learns of the reset from the link
reset mark that follows every flush, which the model does not contain.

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

RTL link flush model
--------------------

``rqp_flush_rtl.m`` follows the link flush of ``rqp_crossing_fifo`` flop by flop. The core state machine (RUN,
REQUEST, SETTLE, CLEAR with ``settle_count`` and ``drop_report``) runs on ``clk_core``, and the transmit state
machine (RUN, DRAIN, ACKED, RELEASE, WAIT with ``tx_count``, the acknowledge and the restart) on ``clk_tx``,
together with the read sequence (``reading``, the beat counter, ``read_valid`` and ``read_beat``). The write,
read and sent pointers are flit counts modulo 4 over two FIFO places. Between two transmit edges come one or two
core edges.

Every crossing is a two-stage synchronizer. A change made since the last receiving edge can be caught by the
first stage one edge late, and the bits of a Gray pointer that jumps are caught as any mix of old and new, as the
1111 ps bound on the crossing paths allows. The pointer synchronizers are cleared by the reset of their receiving
domain, and the request and status synchronizers have no reset. A reset of the model acts on the edge after its
assertion and holds its domain for at least two edges. In the design a reset acts on the fourth edge after its
assertion, and the model's reset stands for that edge, since a reset may come at any edge.

At power-on every flop without a reset takes any value: the core state, the request, the transmit state, the
acknowledge, the restart, the write and sent pointers and the stages of the request and status synchronizers.
Both resets start asserted and stay so for two edges of each clock, as the specification requires. The first runs
used one edge, which found F5 and F6. After that two
more resets of either domain may be asserted at any time, also during a flush, and released at any time. The core
may commit a flit on any edge in run while it sees no flit held, which stands for the scheduler's stall at three
flits of sixteen.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - FIFO places
     - 2
     - 16
   * - pointer range
     - 4
     - 32
   * - flits held at which commits stop
     - 1
     - 3
   * - resets after power-on
     - 2 (3 in one run)
     - any
   * - power-on overlap of the resets
     - 2 edges of each clock (1 in the first runs)
     - 2 edges of each clock

The model checks the following:

* A flit starts only from a place committed since the write pointer was last cleared and not started since. The
  errors are an old flit, a flit sent twice and a cut flit sent again.
* No flit starts before the core has entered run for the first time.
* The transmit side starts a flit only on a synchronized write pointer that the write pointer has held since its
  last clear, never on a garbled value, a reset zero or a value from before the clear. The core side uses the read
  pointer in run and for the lost count under the same rule.
* A commit never overwrites a flit that was not sent whole, and the write pointer is never cleared while a flit is
  read.
* When ``flush_drop_valid`` pulses, ``flush_drop_count`` equals the flits committed and not sent whole. A flush
  that drops such flits without a report must follow a core reset.
* From every state, once resets stop, a state is reachable in which both resets are released, both sides run and
  every committed flit has been sent.

Results
~~~~~~~

With a power-on overlap of one edge the model failed (F5, and F6 once F5 is excluded). With the resets overlapping
for two edges of each clock, as the model now stands, it passes, also with three resets after power-on. The other
runs were made on copies of the model that differ only in the constants named. Times are on four threads.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - one-edge overlap
     - 566,791
     - 1,623,772
     - 2 s
     - F5
   * - power-on state CLEAR excluded
     - 397,288
     - 1,039,559
     - 2 s
     - F6
   * - overlap of two edges
     - 941,768
     - 2,529,234
     - 36 s
     - no error
   * - overlap of two edges, three resets
     - 1,597,607
     - 4,838,836
     - 115 s
     - no error

Without the one-edge-late catch (every synchronizer exactly two edges, as in zero-delay simulation) the model as
written passes, so F5 and F6 need a synchronizer that takes one change an edge late.

With crossing paths within 1111 ps the three-cycle waits are margin. A copy in which ACKED goes straight to RUN and
drops the acknowledge with the pointer clear passes, and so does one in which the write pointer is also cleared in
the last SETTLE cycle. Two bits that change at one source edge arrive at most one receiving edge apart, and the
state change that follows them takes an edge of its own.

Power-on faults
~~~~~~~~~~~~~~~

F5 starts with ``core_state`` at CLEAR and ``tx_ack`` and ``tx_restart`` low at power-on. The restart from the
transmit reset is caught one edge late, and the core leaves CLEAR for RUN before it arrives.

.. list-table::
   :header-rows: 1

   * - step
     - edge
     - core side
     - transmit side
   * - 1
     - power-on
     - CLEAR, both resets asserted
     - acknowledge and restart low
   * - 2
     - ``clk_core``
     - reset in CLEAR, write pointer zeroed, request low
     -
   * - 3
     - ``clk_tx``
     -
     - reset, WAIT, restart high
   * - 4
     - ``rst_core_n`` released
     -
     -
   * - 5
     - ``clk_core``
     - status first stage catches the restart late (low)
     -
   * - 6
     - ``clk_core``
     - ``core_reset`` falls
     -
   * - 7
     - ``clk_tx``
     -
     - WAIT, still in reset
   * - 8
     - ``clk_core``
     - acknowledge and restart seen low, RUN, ``link_flush`` falls
     -
   * - 9
     - ``clk_core``
     - restart seen, REQUEST with ``drop_report``
     -

The flush that follows latches a read pointer that was never zeroed. With ``sent_pointer`` at 1 at power-on,
``flush_drop_valid`` pulses with a count of 31 (3 in the model) and the packer adds place counts that were never
written to the lost-request counts. ``link_flush`` is also low for one cycle.

F6 starts with ``tx_ack`` high at power-on and the core state anywhere but CLEAR. The request synchronizer catches
the request one edge late and shows its power-on low, so WAIT takes the acknowledge for the end of a finished
flush, clears its pointers and releases. The core takes the same stale acknowledge as the answer to its request.
From then on each side answers the other's previous level. The core enters RUN when the transmit side's first
release ends, commits flit 0, sees the acknowledge of the transmit side's second handshake and clears the write
pointer, reporting flit 0 lost. The transmit side, whose second release ends before the new request reaches it,
sees the write pointer at 1 and sends flit 0. The flit reaches the far end and is counted lost. The trace has 40
steps and needs two late catches of the request.

Both faults need the handshake flops to start from a power-on value that looks like the end of a flush. They are
closed without an RTL change: the specification requires both resets to be asserted together for at least two
edges of each clock at power-on, so that both handshake synchronizers hold the other side's reset state before
either side leaves reset. A reset of the handshake flops at power-on would also close them but is not modelled.

The FIFO margin
~~~~~~~~~~~~~~~

A transmit reset between the read of a flit's last beat and the cycle in which it counts as sent takes the read
pointer back by one flit. Until the restart reaches it, the core can still commit into the place that the
advanced pointer freed, which holds the cut flit. With commits allowed up to a full FIFO, the model finds this in
59 steps (F7), and the lost count then misses the cut flit, since the packer's record of its place is
overwritten. The scheduler's stall at three flits keeps the FIFO far from full, so the RTL is not affected. The
stall must always leave at least one place free beyond every flit that can still be committed after it.

Seeded faults
~~~~~~~~~~~~~

Each of the following changes was made to a copy with the two-edge overlap. The lengths come from four-thread
runs and are not the shortest.

.. list-table::
   :header-rows: 1

   * - id
     - change
     - caught by
     - length
   * - F8
     - a core reset zeroes the write pointer
     - flit started from a write pointer value in flight
     - 36
   * - F9
     - a core reset in CLEAR goes to REQUEST
     - old flit sent
     - 61
   * - F10
     - a transmit reset clears the acknowledge
     - core side uses a read pointer value in flight
     - 34
   * - F11
     - WAIT never raises the acknowledge
     - liveness
     -

Directed tests
~~~~~~~~~~~~~~

F5 and F6 need the late catch, which the testbench produces by forcing the first stage of a synchronizer
(``capture`` of ``u_status_sync`` or ``u_request_sync``) to its previous value for the one ``clk_core`` or
``clk_tx`` edge after the change. Power-on values are deposited at time 0.

.. list-table::
   :header-rows: 1

   * - test
     - from
     - sequence and check
   * - power-on in CLEAR
     - F5
     - Deposit ``core_state`` = CLEAR, ``tx_ack`` = 0, ``tx_restart`` = 0 and ``sent_pointer`` = 1. Assert both
       resets, give one ``clk_core`` edge and then one ``clk_tx`` edge, release ``rst_core_n``, and hold bit 1 of
       the status first stage low for the next ``clk_core`` edge. Release ``rst_tx_n`` four ``clk_tx`` edges
       later. Check that ``link_flush`` stays high until the first flush ends, that ``flush_drop_valid`` never
       pulses and that every lost-request count stays 0. The RTL fails all three.
   * - power-on with a stale acknowledge
     - F6
     - Deposit ``core_state`` = RUN, ``tx_ack`` = 1 and both request synchronizer stages low. Assert both resets
       for one edge of each clock (``clk_tx`` first), release both, and let the request synchronizer take every
       change of the request one ``clk_tx`` edge late. Offer one read as soon as ``link_flush`` falls. Check that
       the read either appears once on the lanes or is counted lost, never both. The RTL sends it and counts it.
   * - power-on with a two-edge overlap
     - F5, F6
     - Repeat both tests with the resets overlapping for two edges of each clock. Check the same conditions, which
       must now hold. Other phases of the two clocks may be needed, since the model lets either clock lead.
   * - transmit reset after the last beat read
     - F7
     - Fill the FIFO up to the stall and assert ``rst_tx_n`` in the cycle after the last beat of the oldest flit is
       read, and in further runs one and two cycles later. Check that ``COUNT0`` counts the requests of the cut
       flit and of every flit behind it.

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
* The first flush model applies resets only while both sides run. A reset during a flush fails there
  (counterexample F2). The RTL flush model applies them at any time.
* The RTL flush model leaves out the FIFO data, the beat macros, the lane order, the packer and the credits. A
  commit is one event, and the beats written before it are not modelled. Its checks on flit starts cover the
  macro contents only through the place states.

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

Write order model
-----------------

``rqp_write_order.m`` follows one channel's write-after-read test at a small width, with read counts of four bits
(fourteen in the RTL), a queued command's count of two bits (seven), write numbers of four bits (eight), a read
queue of three and at most three writes held. Each cycle a read or a write may arrive, the scheduler may place one
read, a pair of reads or the head write slot, the write limit may change, and the next write command may be fetched
once the slot queue has room. Reads are placed in order at any time, which covers every address match and priority.
The fetch is left free because the walk also waits for each write's data, so reads younger than a write can pass it
before its count is loaded. The count is loaded and counted down as in the RTL. The constant ``FRONTIER`` selects
the release 1.1 rule (the order frontier, then the count) or the release 1.0 rule (the count alone).

As in the RTL, the frontier takes the stamp of the newest read of the slot placed in the previous cycle, and only
when reads were placed in that cycle. A command fetched just after younger reads are placed can therefore miss the
frontier and load a negative count, which the signed test treats as free. Ghost state holds, for each write, the
number of older reads still unplaced. The model asserts that no write command is placed while an older read is
unplaced and that a command's count lies from -2 to the read queue depth. It states as invariants that a held
command has an older read unplaced and that the frontier lies from one below the window head to the window tail.
After every cycle the counts are shifted so that the reads placed and the window head return to zero, which loses
nothing because every test is a difference.

The release 1.0 rule fails the invariant in 14 to 16 cycles. The first write's command is not fetched while about
ten reads (more than half the count range) pass the writes, and it then loads a count of reads that never come. This
is the release 1.0 fault at a small width. The release 1.1 rule passes, and so do a run with five-bit read counts
and write numbers (2,083,972 states, 63 s) and a run with four writes held (4,761,392 states, 165 s). Counts of -1
and -2 are reached, within the -4 allowed by the RTL assertion ``older_reads_within_queue``. Taking the frontier
from the slot placed two cycles back fails the count range. Dropping the test of the reads placed in the previous
cycle lets a write go ahead of an older read in seven cycles, because the entry of the last slot placed then holds a
younger read.

The model leaves out link flushes and resets, writes outside the window and the data slots (one flag for each
write). The bench's ``held_write_wrap`` and the review of release 1.1 cover those cases.

