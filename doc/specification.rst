Drumlin-RQP specification
=========================

Drumlin-RQP is the downstream request packer of one UCIe-Memory link. The compute die has eight links, one for each
LPDDR6 memory chiplet, and one copy of this block for each. The block takes read and write requests from four
channel request ports in the core clock domain, buffers them per channel, schedules them into 16-byte slots against
the far end's credits, packs the slots into 256-byte flits and sends each flit as four 64-byte beats on 32 lanes of
16 bits in the transmit clock domain. It is built flat on ASAP7 as one level, ``drumlin_rqp``, with 24 two-port
register-file macros.

The port-level behaviour is defined in :doc:`interface`. This chapter describes how the block is built: its units,
pipeline, memories, sizes, clocking, floorplan and power.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - contents
   * - ``clk_core``
     - port, fabric PLL
     - 1111 ps (900 MHz)
     - ingress, buffers, window, credits, scheduler, packer, configuration, FIFO write side
   * - ``clk_tx``
     - port at the notch corner, PHY transmit PLL
     - 1333 ps (750 MHz)
     - FIFO read side, lane order, lane output registers
   * - ``fwd_a``
     - generated on port ``fwd_a``, ``clk_tx`` divided by 1
     - 1333 ps
     - forwarded with lanes 0 to 15
   * - ``fwd_b``
     - generated on port ``fwd_b``, ``clk_tx`` divided by 1
     - 1333 ps
     - forwarded with lanes 16 to 31

``clk_core`` and ``clk_tx`` are asynchronous. The signals that cross are the crossing FIFO's Gray-coded flit
pointers, the flush request and acknowledge between the FIFO's two sides, and the two lane-order bits, each through a
two-stage synchronizer. Every crossing is bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, never with clock groups.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 by case analysis and both clocks run at 10 ns.
There are eight scan chains, split between the two domains in proportion to their flip-flops and balanced within
each domain. No chain mixes clocks, and no chain ends on a synchronizer's first stage.

Resets
~~~~~~

``rst_core_n`` and ``rst_tx_n`` each enter a two-stage reset synchronizer of their own domain (asynchronous assertion,
synchronous release). Every other flip-flop has a synchronous reset or none, so every flip-flop can be a scan
flip-flop, since no ASAP7 scan flip-flop has an asynchronous reset. Data registers whose valid bits are reset have
no reset of their own. The two FIFO pointers are not reset by their domain's reset either. The link flush sets them
to zero, as described below.

Link flush
~~~~~~~~~~

A reset of either domain starts a link flush, a handshake between the two sides of the crossing FIFO. The core side
raises a flush request. The transmit side finishes a flit that it has started, starts no other, and acknowledges.
The core side then waits three cycles so that the synchronized read pointer is final, records how many committed
flits were not sent whole, sets its write pointer to zero, waits three more cycles and drops the request. The
transmit side then sets its read pointer to zero, waits three cycles and drops the acknowledge, and both sides run
again.

.. list-table::
   :header-rows: 1

   * - side
     - state
     - action
     - next
   * - core
     - run
     - commits advance the write pointer
     - request, when the acknowledge is seen high (a transmit reset)
   * - core
     - request
     - flush request high
     - settle, when the acknowledge is seen high
   * - core
     - settle
     - after three cycles, record committed minus sent flits; set the write pointer to 0; three more cycles
     - clear
   * - core
     - clear
     - flush request low
     - run, when the acknowledge is seen low
   * - transmit
     - run
     - start a flit whenever one is committed; at a flush request, finish the started flit and wait three cycles
     - acknowledged
   * - transmit
     - acknowledged
     - acknowledge high, lanes idle; when the request is seen low, set the read pointer to 0 and wait three cycles
     - run

The reset state of the core side is request and that of the transmit side is acknowledged. The core side uses the
read pointer only in run and settle, and the transmit side uses the write pointer only in run, so neither side ever
sees the other's pointer jump. Each pointer is zeroed at least three cycles of its own clock before the handshake edge
that lets the other side use it again, which holds while every crossing path is shorter than a period of the
receiving clock. A pointer that a reset cleared at once would make the transmit side compare a cleared write pointer
with its old read pointer, find flits that are not there, and send an old flit again. Because the read pointer keeps
its value through a transmit reset, the core side knows exactly which flits were sent whole, and so which requests
were lost.

While the flush runs, the core side places nothing. The scheduler, slot streams, packer, beat register and header
register return to their reset state, the write in progress goes back to its command slot and the flit sequence
number restarts at 0. After a transmit reset the channel buffers, window, read queues and registers are kept. The
lost requests are those whose slots were all placed, counted from the packer's record of requests completed in each
of the 16 flit places of the FIFO.

Credit pools restart with nothing outstanding and wait until ``credit_idle`` is sampled high. A far end that still
holds complete requests from before the reset would otherwise receive more requests than its buffers hold, and
returns for the old requests would be taken off the counts of new ones.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``rqp_ingress`` (x4)
     - core
     - port register, ``ready`` from buffer space, framing and command decode; channel 0 diverts configuration packets
   * - ``rqp_write_buffer`` (x4)
     - core
     - two 128x64 data macros (32 bursts of four beats) and the 128x64 command and mask macro
   * - ``rqp_read_queue`` (x4)
     - core
     - 64x64 macro holding 64 reads in order, with a bypass register for an empty queue
   * - ``rqp_write_window`` (x4)
     - core
     - the ``WINDOW_DEPTH`` oldest writes of the channel whose last data slot is not yet placed
   * - ``rqp_slot_stream`` (x4)
     - core
     - the channel's next read and write slots in prefetch queues, one slot a cycle over a 128-bit path
   * - ``rqp_credit_pool``
     - core
     - outstanding counts of the read, write and write-data pools of each channel
   * - ``rqp_slot_scheduler``
     - core
     - up to four slots a cycle (three in a header beat), at most one from each channel; credits spent in the same cycle
   * - ``rqp_flit_packer``
     - core
     - header register, beat register, FIFO writes, flit commit, early close, record of completed requests
   * - ``rqp_crossing_fifo``
     - core and tx
     - eight 64x64 macros side by side (512 bits, 16 flits of four beats), Gray flit pointers, link flush
   * - ``rqp_lane_tx``
     - tx
     - flit start, FIFO read, empty-slot zeroing, lane order, lane output registers
   * - ``rqp_config``
     - core
     - configuration registers and read-back to ``status_``
   * - wrappers
     -
     - ``rqp_ram_128x64``, ``rqp_ram_64x64``, ``rqp_clock_gate``, ``rqp_sync``, ``rqp_reset_sync``, ``rqp_clock_forward``

Order stamps
~~~~~~~~~~~~

Each channel numbers its writes as they are taken (an 8-bit write sequence). A read records the sequence number that
the next write will get. A read is older than a write when the write's number is at least the read's record, in
modulo-256 arithmetic. A channel holds at most 32 writes and 64 reads, so the numbers compared never lie 128 or more
apart. The record travels in the reserved command bits while the read is stored and is cleared before the read is
sent.

Write window and match
~~~~~~~~~~~~~~~~~~~~~~

The window holds the commands of the channel's oldest writes whose last data slot is not yet placed, at most
``WINDOW_DEPTH`` of them, in order. The sequence number of an entry is that of the window's head plus its place.
Writes enter in order, from the ingress when no write waits outside the window, and otherwise by reading the next
command back from the command and mask macro.

Each read waiting in the slot stream's read prefetch queue keeps a match vector, one bit for each window entry that
has its address and is older than the read. The vector is computed against the whole window when the read enters
the queue, including a write that enters the window in the same cycle. It gains a bit when an older write with the
read's address enters, and loses one when an entry leaves. A read is held while its vector is not zero, or while a
write older than the read is still outside the window, which is known from the head's sequence number, the window's
count and the read's record. Both come from registers of one cycle, so a write that enters the window is compared with
every waiting read in the cycle in which it enters (the plan's review, R3). The first and the second read of a
two-read slot are checked alike.

A write's command slot is held while the channel's oldest unsent read is older than the write.

Scheduler and packer
~~~~~~~~~~~~~~~~~~~~

The scheduler decides, in one cycle and from registered inputs only, which channels place a slot, and spends their
credits in the same cycle, so no credit can be spent twice. The grant is registered. In the next cycle the granted
slots are multiplexed into the 512-bit beat register, and in the cycle after a beat fills it is written to the
crossing FIFO. Beat 0 of a flit writes only macros 2 to 7, since its slot 0 is the header. The header is written into
macros 0 and 1 at beat 0's address when the flit closes, and that write commits the flit.

.. list-table:: Read latency, uncontended
   :header-rows: 1

   * - step
     - core cycles
   * - ingress register (reference)
     - 0
   * - read queue bypass register, match vector registered
     - 1
   * - scheduler decision and credit spend
     - 2
   * - slot into the beat register
     - 3
   * - beat 0 and the header written, flit committed
     - 4
   * - write pointer through two ``clk_tx`` stages (two to three transmit cycles)
     - 7.7
   * - FIFO read and lane output register (two transmit cycles)
     - 10.1

An uncontended read therefore reaches the lane pins about 11 core cycles after its ingress register, within the
limit of 16.

Throughput
~~~~~~~~~~

The lanes carry one 64-byte beat each ``clk_tx`` cycle, which is a flit of 16 slots in 5.33 ns. When every channel
has a slot ready, the packer fills a flit in four core cycles (4.44 ns), so the core side has 20% in hand. A flit
of writes carries three writes (15 slots of five), which needs 0.5625 writes per ns. A channel emits one slot a cycle
and so completes a write every five cycles, and four channels supply 0.72 writes per ns. A channel's request port
takes a write every four cycles. One channel alone cannot fill the lanes.

The scheduler stalls while the crossing FIFO holds 12 beats or more. Twelve beats are three flits, which covers the
pointer round trip of about five transmit cycles with a flit in hand, and keeps a read from queueing behind more
than three flits. The FIFO's 64 beats leave room for the beats written between the decision and the stall.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - contents
   * - write data, two halves of a beat
     - ``fakeregfile_128x64``
     - 8
     - address = burst x 4 + beat
   * - commands and masks
     - ``fakeregfile_128x64``
     - 4
     - address 2 x burst: command, 2 x burst + 1: 64-bit mask
   * - read queues
     - ``fakeregfile_64x64``
     - 4
     - one read command each
   * - crossing FIFO
     - ``fakeregfile_64x64``
     - 8
     - macro m holds beat bits 64m+63 to 64m; address = flit x 4 + beat

The kit ships these macros with a typical Liberty view only. Sign-off derates them by 10%, and every figure that
depends on their timing or power is an estimate. The kit's simulation models have the wrong ports, so the project has
its own models (``macros/``). Their pins lie on the left edge on M4.

Sizing
------

``WINDOW_DEPTH`` (8 to 24) sets the window's size, which moves the block's size the most. It is set after the first
synthesis to come nearest 48,000 cells, with the throughput unchanged, because the window only limits how far reads
can pass writes.

Clock trees and forwarded clocks
--------------------------------

Each domain has its own tree with at most 80 ps of skew and at most 350 ps of insertion delay at the slow corner.
Macro clock pins are taken off the tree builder's macro tree and hung on the register tree. Registers on port paths
lie within 5% of the period of their domain's mean arrival. ``fwd_a`` and ``fwd_b`` are driven from the ``clk_tx``
port by one buffer each at the notch corner, outside the tree.

The lane output registers sit at the leaves of the ``clk_tx`` tree, so lane data lags its forwarded clock at the pins
by the tree's insertion delay plus the clock-to-output delay, less the forwarded buffer's delay. The PHY needs the
lag to lie between 110 ps (100 ps of hold plus 10 ps of uncertainty) and 803 ps (1333 ps less 500 ps of setup and
30 ps of uncertainty). Every term shrinks by about one half from SS to FF, so a lag of 250 ps at SS would be about
114 ps at FF with derates, too close to the floor (the plan's review, R10). The target is a lag of 320 to 450 ps at
SS, which keeps FF above about 155 ps, and needs a ``clk_tx`` insertion delay of about 280 to 350 ps at the lane
registers. The delay is built into the tree's trunk ahead of its branches, so every ``clk_tx`` register keeps the same
mean. Each lane's 16 bits and valid must lie within 60 ps of each other at its pins, and a group's 16 lanes within
120 ps, at SS and FF.

Floorplan
---------

The outline is an L. The adapter and PHY macro fill the notch at the lower right. The notch has no rows and is
blocked for placement and for routing on every layer. The floorplan's sizes are derived from the first synthesis in
the flow's settings, so that cells and macros fill 52% of the L-shaped core.

.. code-block:: text

   top edge:   req0 pins   | req1 pins   | req2 pins   | req3 pins
               ingress 0   | ingress 1   | ingress 2   | ingress 3
               4 macros    | 4 macros    | 4 macros    | 4 macros
               window and slot stream under channels 0 to 2, channel 3's beside the packer
   left edge:  scheduler and packer in the middle band, over the notch corner
   credit_,    configuration | FIFO A (macros 0 to 3) | transmit A | FIFO B (4 to 7), transmit B above the notch
   status_,    scan          | lanes 0 to 15 and fwd_a on the notch's vertical edge
                             | lanes 16 to 31 and fwd_b on the notch's top edge, clk_tx at the notch corner

Each channel's macros sit under its own request pins, in channel order from left to right. The four 128-bit slot paths
converge on the packer at the inside of the L, above and left of the notch corner, and the 512-bit beat turns the
corner into the FIFO macros: bytes 0 to 31 into the four macros beside the notch's vertical edge and bytes 32 to 63
into the four above its top edge. Each group's transmit logic lies between its FIFO macros and its notch edge. Macros
keep R0 or MY orientation, lie on the placement grid with halos for pin access, and leave routing channels toward
their pins. The column above the notch is the tightest region (the plan's review, R11), so channel 3's window and
slot stream lie beside the packer.

Power
-----

VDD and VSS have M1 and M2 followpins, M5 and M6 straps over the core, a macro grid over each macro's M4 pins, and a
mesh on M8 and M9 that carries the block's supply pins. Signals use M1 to M7. Static IR drop is at most 3% per rail,
taking 3 mW for each 128x64 macro and 2 mW for each 64x64 macro on top of the workload's power.

Protocol models
---------------

The read-to-write ordering and the credit accounting are model-checked, see :doc:`protocol_models`.
