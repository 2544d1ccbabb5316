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

``rst_core_n`` and ``rst_tx_n`` each enter a reset synchronizer of their own domain. Its first two flip-flops are set
by the input at once and released synchronously, so they hold an assertion of any length until two edges after its
release. Two plain flip-flops synchronize their output again (``reset_early``), and a third follows (``reset``), so
the assertion too reaches the logic only on a clock edge. ``reset`` is the synchronous reset of every register of
the domain and closes the crossing FIFO's writes, and static timing holds each of these endpoints to it, so all of
them take a reset at one edge, the fourth after the assertion. A reset that reached some of them between edges
could land on both sides of one edge, write a flit pointer without its header, or count a flit as sent whose last
beat was cleared. ``reset_early`` clears ``ready`` and the status port one edge ahead, so that no port transfers at
the edge at which the logic takes its reset. Every flip-flop but the first two of each synchronizer has a
synchronous reset or none, so every such flip-flop can be a scan flip-flop, since no ASAP7 scan flip-flop has an
asynchronous reset. Data registers whose valid bits are reset have
no reset of their own. The two FIFO pointers are not reset by their domain's reset either. The link flush sets them
to zero, as described below.

Link flush
~~~~~~~~~~

A reset of either domain starts a link flush, a handshake between the two sides of the crossing FIFO. It is carried
by three single-bit signals, each through its own synchronizer: the request from the core side, and the acknowledge
and the restart from the transmit side, which never change in the same cycle. The core side's write pointer and the
transmit side's read pointer count flits in five bits (16 flit places and a wrap bit) and cross Gray-coded. Neither
pointer is reset by its own domain's reset. The flush zeroes both.

.. list-table:: Core side (``link_flush`` is high in every state but run)
   :header-rows: 1

   * - state
     - action
     - next
   * - run
     - a header write commits the open flit and advances the write pointer
     - request, when the acknowledge or the restart is seen high (started by the transmit side)
   * - request
     - request high
     - settle, when the acknowledge is seen high and the restart low
   * - settle
     - six cycles. At the end of the third, the synchronized read pointer is latched, ``flush_drop_count`` is the
       write pointer less the read pointer (pulsed when the transmit side started the flush), and the write pointer
       is zeroed
     - clear
   * - clear
     - request low
     - run, when acknowledge and restart are both seen low; request, when the restart is seen high

.. list-table:: Transmit side
   :header-rows: 1

   * - state
     - action
     - next
   * - run
     - a flit starts when no request is seen and the synchronized write pointer differs from the read pointer, and
       its four beats are read on consecutive cycles
     - drain, when the request is seen high
   * - drain
     - no flit starts, the started flit finishes, then three idle cycles and the acknowledge rises
     - acknowledged
   * - acknowledged
     - lanes idle
     - release, when the request is seen low, after zeroing both pointers
   * - release
     - three cycles, the first of which sends the link reset mark, then the acknowledge falls
     - run
   * - wait
     - reached from a transmit reset, with the restart high and the acknowledge as it was. An abandoned flit's read
       pointer returns to the count of flits sent. The acknowledge rises when the request is seen high
     - acknowledged once the acknowledge is high and the request is seen high, or release (pointers zeroed) when the
       request is seen low

A core reset puts the core side into request, except in clear, where it stays and zeroes the write pointer again. The
state registers of both machines are kept out of synthesis's state-machine recoding (``fsm_encoding`` none). Recoded
to one-hot, a power-on state that is no one-hot code never finished the flush, and the RTL cannot show that case.
The core side uses the read pointer only in run and settle, and the transmit side uses the write pointer only in
run, so neither side ever sees the other's pointer jump. Each pointer is zeroed at least three cycles of its own
clock before the handshake edge that lets the other side use it again, which holds while every crossing path is
shorter than a period of the receiving clock. A pointer that a reset cleared at once would make the transmit side
compare a cleared write pointer with its old read pointer, find flits that are not there, and send an old flit
again (the second review, S5). Whenever the transmit side stands still, its read pointer equals the count of flits
sent, so the core side knows exactly which requests were lost. After a core reset the transmit side may still start
a flit until the request reaches it. The first beat of such a flit is launched at most four ``clk_core`` periods and
four ``clk_tx`` periods (9.8 ns) after the assertion: up to four core periods until the reset acts and sets the
request, and up to four transmit periods through the request's synchronizer and the FIFO read. At power-on both resets must
overlap for at least four edges of each clock, so that both domains are in reset together for at least two edges of
each, whichever acts first (the protocol model's F5 and F6 show a lost-and-sent flit with one edge).

Every flush passes the transmit side's release state after the drain has ended the last flit, so the link reset
mark follows every flush and comes before the next flit. A core reset that acts while the core side is in clear
joins the flush that is ending. If that flush's mark has already been sent, no mark follows the core reset, and
nothing is sent between that mark and the first flit after the core reset, since the core side writes nothing into
the FIFO in clear. Without the mark, a reset that cut no flit would look to the far end like the idle gap between
two flits, which can fall inside a write. The far end would keep the write's first slots, wait for the rest, and
never raise ``credit_idle``, so the link would stop.

While the flush runs, the core side places nothing. The scheduler, slot streams, packer, beat register and header
register return to their reset state, the write in progress goes back to its command slot and the flit sequence
number restarts at 0. After a transmit reset the channel buffers, window, read queues and registers are kept. The
lost requests are counted from the packer's record of the requests completed in each of the 16 flit places of the
FIFO, and in the open flit. The scheduler stays stopped while the record is added up, at most 16 cycles.

Credit pools restart with nothing outstanding and wait until ``credit_idle`` is sampled high. A far end that still
holds complete requests from before the reset would otherwise receive more requests than its buffers hold, and
returns for the old requests would be taken off the counts of new ones (the second review, S4).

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

Slot streams
~~~~~~~~~~~~

Each channel presents its slots to the scheduler through its own slot stream, which holds a read prefetch queue of
four reads and a write slot queue of three slots in flip-flops. Every read is written to the channel's read queue
macro. A read that arrives while no earlier read waits in the macro or in flight enters the prefetch queue at the
edge after its ingress register is loaded (the bypass). Other reads are fetched from the macro through an output
register, one a cycle, while the prefetch queue has room for every read in flight.

The write slot queue holds the channel's next write slots in stream order: for each write, in the order taken, the
command slot and then the four data slots. The command slot is formed from the 64-bit byte mask in the command and
mask macro and from the command held in the write window. A data slot is one beat from the two data macros. A write's
slots are fetched only after its last beat is stored and while the write is in the window. The queue counts slots
whose macro read is in flight, and three places are enough for one slot a cycle.

In each cycle the stream offers the scheduler, from flip-flops, one read slot and one write slot. The read slot holds
the channel's oldest unplaced read, and the next read too when that read is also eligible. The write slot is the head
of the write slot queue. A link flush empties both queues, which then refill from the oldest unplaced read and from
the command slot of the oldest write whose last data slot is not placed.

Order stamps
~~~~~~~~~~~~

Each channel counts the writes that it takes in eight bits, and the reads that it takes and places in fourteen. A
read records the number of writes taken before it, in the reserved command bits 9:2, and a write the number of reads
taken before it, in bits 15:2. Both records are cleared before the command is sent. A read is younger than a window
entry when its record is above the entry's number, in modulo-256 arithmetic, and since a channel holds at most 32
writes and writes never pass older reads, these numbers never lie 128 or more apart.

A write's command slot waits while a read of its channel that is older than the write is unplaced, and for no other
read. The scheduler's own holds (credits, and the hold while the oldest read is not judged yet) come on top. Reads
may pass a waiting write without bound, so a count of reads alone cannot decide this. Each slot stream
keeps an order frontier, a write number below which no write has an older read unplaced. The frontier is the highest
record of the reads placed so far, raised to the window's head number whenever that is higher, since every write
below the head is placed whole. Reads are placed in order and their records never fall, so the newest read of a slot
gives the frontier its new value. The frontier takes it in the cycle after the slot is placed, from the registers
that hold the slot for the packer, because the decision itself comes too late in the cycle. When a command slot is
fetched, a write below the frontier (in modulo-256 arithmetic) loads no older reads. A write at or above the
frontier has seen no younger read placed, except those of the slot placed in the previous cycle. The difference
between the write's record and the count of reads placed then lies between -2 and the read queue's 64, and above zero
it is the exact number of the write's older reads still unplaced, which is counted down as reads are placed. A read is placed only when no
older write waits outside the window, so the frontier lies from one below the window's head number (in the cycle the
head moves) to its tail number, and both comparisons are exact for any number of passing reads.

Release 1.0 compared the write's record with the count of reads placed alone. A write that 8,193 to 16,383 reads
passed (or a number in each later band of 16,384) read as waiting for reads that would never come, and the channel's
writes stopped. The bench's ``held_write_wrap`` run shows this on the 1.0 RTL (two writes held at a write limit of
zero while 10,000 reads pass them, then no further request), and ``passing_reads`` covers 200 passing reads and
rounds of 3,000.

Write window and match
~~~~~~~~~~~~~~~~~~~~~~

The write window of a channel holds the ``WINDOW_DEPTH`` oldest writes whose last data slot is not placed, with each
write's command and order numbers. A write enters the window with its first beat when no write waits outside.
Otherwise the oldest outside write is read back from the command and mask macro and enters when the window has room.
A write leaves the window in the cycle after its last data slot is placed.

Each read in the prefetch queue keeps a match vector, one bit for each window entry that holds an older write to
the same address. The vector is formed when the read enters, against the window and against a write that enters in
the same cycle. It gains a bit when a matching older write enters later, and loses the bit of each write that leaves.
A read is eligible when its vector is zero and no older write waits outside the window. Both results change at the
same edge when a write enters the window, so a write that enters a full window in the cycle it frees is compared
with every waiting read (the plan's review, R3). The first and second reads of a two-read slot are checked alike
(the second review, S3). A read that comes through the bypass is younger than every write held, and is eligible in
the cycle after its ingress register is loaded. A read from the macro becomes eligible one cycle after it enters the
prefetch queue.

A write's command slot is offered only after every read taken before the write has been placed (the second review,
S2). Otherwise reads and writes of one channel pass each other freely.

Slot scheduler
~~~~~~~~~~~~~~

The scheduler makes one decision each core cycle from registered inputs. Each channel with an eligible slot
requests. When it can place both a read and a write slot, it takes the read unless its buffer holds T or more writes.
A write counts from the edge at which its first beat is written to the buffer until its last data slot is placed,
and the count for the next decision already leaves out a write whose last data slot this decision places. While the
priority puts reads first and the channel's oldest read is not yet judged (it is still in the macro, in flight, or in
its first cycle in the prefetch queue), the channel's write slot is held, so that a read is never overtaken only
because of the macro's latency. The hold ends within four cycles whatever the writes do, and a read that turns out
to be blocked by an ordering rule holds nothing, so no deadlock can follow.
Credit room for the next decision is registered from the counts, the limits and the return, for each possible spend
of the cycle, so credits are spent in the same cycle as the decision and never twice.

The requesting channels are ranked from a turn pointer, and the first ones, up to the free positions of the current
beat (three in the header beat, four otherwise), are granted consecutive positions. When a channel is left out, the
turn passes to it. Placing stops while the crossing FIFO holds three committed flits (12 beats) or more that the
transmit side has not finished. The open flit is closed early in a cycle in which it holds a payload slot, no channel
requests, and no complete flit waits in the packer or the FIFO (the second review, S1). A link flush, and the count
of lost requests that follows it, stop placing and return the scheduler to the first payload slot. The decision is
registered as the grant, which carries each channel's kind, position and beat, and the flit end or close.

Flit packer
~~~~~~~~~~~

In the cycle after the grant the packer moves each granted channel's slot into its position in the 512-bit beat
register, and writes the slot's type, channel and two-read bit into the open flit's header register. A beat is
written to the crossing FIFO in the cycle after it fills. When the flit closes early, a partly filled beat is written
in the cycle of the close, and later beats are left unwritten, since the transmit side zeroes empty slots from the
header's types. The finished header is written into macros 0 and 1 at beat 0's address, which commits the flit, in
the cycle after the flit's last beat write. A beat written in the same cycle belongs to the next flit.

For each flit place of the FIFO, the packer keeps the number of each channel's requests completed in that flit. A read
completes in its slot, and a write with its last data slot.

.. list-table:: Read latency, uncontended
   :header-rows: 1

   * - step
     - core cycles after the ingress register
   * - read eligible in the prefetch queue (bypass)
     - 1
   * - decision, credit spent, grant registered
     - 2
   * - slot in the beat register, close decided
     - 3
   * - beat 0 written
     - 4
   * - header written, flit committed
     - 5
   * - write pointer through two ``clk_tx`` stages, flit start, FIFO read and lane output register
     - about 10

Throughput
~~~~~~~~~~

The lanes carry one 64-byte beat each ``clk_tx`` cycle, which is a flit of 16 slots in 5.33 ns. When every channel
has a slot ready, the packer fills a flit in four core cycles (4.44 ns), so the core side has 20% in hand. A flit
of writes carries three writes (15 slots of five), which needs 0.5625 writes per ns. A channel emits one slot a cycle
and so completes a write every five cycles, and four channels supply 0.72 writes per ns. A channel's request port
takes a write every four cycles. One channel alone cannot fill the lanes.

The scheduler stalls while the crossing FIFO holds three committed flits (12 beats) that the transmit side has not
finished. That covers the pointer round trip of about five transmit cycles with a flit in hand, and keeps a read from
queueing behind more than three flits. The FIFO's 16 flit places leave room for the flit being built and the beats
written between the decision and the stall.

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

.. list-table:: Synthesized cells (the flow's Yosys run, with the 24 macros)
   :header-rows: 1

   * - netlist
     - ``WINDOW_DEPTH``
     - cells
   * - first synthesis (run r01)
     - 16
     - 52,034
   * - after the first fixes
     - 16
     - 55,594
   * - after the first fixes
     - 12
     - 51,361
   * - first choice (run r10)
     - 9
     - 48,520
   * - after the review fixes and the flush state machines' encoding (run r14)
     - 9
     - 49,729
   * - chosen (run r14)
     - 8
     - 48,025
   * - channels in one generate block (runs r14, r15)
     - 8
     - 47,915

Each window entry costs about 1,060 cells over the four channels (1,704 from 9 to 8, where the entry index narrows
from four bits to three). A depth of 9 came nearest 48,000 at first. The fixes that followed added about 1,200 cells,
so a depth of 8 now comes nearest. The workload run gives the same ``tx_cycles_per_flit`` (4.000) at 16, 12, 9
and 8.

Clock trees and forwarded clocks
--------------------------------

Each domain has its own tree with at most 80 ps of skew and at most 350 ps of insertion delay at the slow corner.
The tree builder keeps its buffers off the macros, so a branch buffer meant for the ingress band above the channel
macros can land below them, and its leaves there get input wires of 50 um or more and arrive late. A leaf more than
30 um from its driver is therefore moved to the nearest buffer of the same level, and a buffer that takes more than
three such leaves is split in two on the same input net. This brought the worst ``clk_core`` port register from
50.7 ps (run r15) to 32.1 ps (run r16) from its domain's mean arrival at SS.
Macro clock pins are taken off the tree builder's macro tree and hung on the register tree. Registers on port paths
lie within 5% of the period of their domain's mean arrival. ``fwd_a`` and ``fwd_b`` are driven from the ``clk_tx``
port by one buffer each at the notch corner, outside the tree. With extracted parasitics (run r24) the ``clk_tx``
tree reaches 347.0 ps at the lane registers and 351.1 ps at the crossing FIFO's read clocks at SS in release 1.1's
routed layout (release 1.0: 350.4 ps), over the insertion limit. Release 1.1's tuned stage swaps the read-clock
buffers of four FIFO macros for their SLVT twins, which brought the latest ``clk_tx`` arrival to 347.2 ps (run r26)
and, on the layout with the new registers on the scan chains, from 351.3 to 347.7 ps (run r28).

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
blocked for placement and for routing on every layer.

The outline is fixed at RTL freeze, so that a later netlist change cannot move it. It was derived once from the
frozen netlist (47,915 cells, 6,388.3 um2 of cells and 6,179.7 um2 of macros), to fill 52% of the L-shaped core.
That takes an L core of 24,169 um2. With the notch of 64.368 x 60.48 um (149 macro-grid columns by 28 grid rows),
a square core box of 28,062 um2 has a side of 167.52 um, which becomes 167.616 um on the 0.432 um grid and
167.4 um (620 rows of 0.27 um) in height. A margin of 2.16 um on each side gives the die.

.. list-table:: Fixed outline
   :header-rows: 1

   * - item
     - size
   * - die (bounding box)
     - 171.936 x 171.720 um, 29,524.8 um2 (the specification's goal is at most 29,600 um2)
   * - core box
     - 167.616 x 167.400 um
   * - notch, lower right
     - 64.368 x 60.480 um
   * - margin, core to die
     - 2.16 um
   * - L core
     - 24,165.9 um2
   * - column over the notch
     - 64.368 x 106.920 um

The floorplan stage stops when the synthesized cells and macros fill less than 51% or more than 53% of the fixed L
core, or when a size is off its grid. The utilization of the placed and routed layout is reported by the
floorplan check.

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

Spare cells
-----------

Spare groups are added after global placement, so that a later metal-only change finds a gate within reach of any
net. A group holds an inverter (``INVx2``), a buffer (``BUFx2``), a ``NAND2x1``, a ``NOR2x1``, an ``AOI21x1`` and
a scan flip-flop (``SDFHx1``), in LVT, with every input tied low by one tie cell of its own. The groups lie on a grid
of 16.2 um (60 rows) over the L core, the column above the notch and the transmit bands beside the FIFO macros
included. A grid point that falls on a macro or its halo moves to the nearest macro edge, and a point that then lies
closer than half a pitch to another group is dropped. This gives 70 groups of 7 cells, 490 cells or about 1% of the
synthesized netlist. With a group every 16.2 um, no cell is further than about 16 um from a spare group, which keeps
the new wires of a small change short.

The spare logic and tie cells are ``dont_touch``, so that no repair removes or resizes them. The flip-flops are not,
because the tree builder stops on a ``dont_touch`` sink. Each spare flip-flop is clocked by the domain of the
nearest register, so it is a leaf of that domain's tree, and stays out of the scan chains. Spare cells are named
``spare_rRR_cCC_KIND`` (for example ``spare_r03_c05_nand2``), by the grid row and column, and the final stage lists
every one with its place. They are added in the layout, so the synthesized cell count leaves them out.

Post-route ECO stage
--------------------

Timing repair up to routing works on estimated parasitics. The ECO stage reads the routed database, extracts its
parasitics (the kit has one rule set for SS and FF) and repairs slew and capacitance, then setup at SS and hold at
FF with margins of 25 ps and 18 ps. Sign-off must read at least 10 ps of hold, to leave room for the 4 to 6 ps that
flat timing of the die reads worse inside a block than the block alone. The routing after the repair takes about
2 ps of the margin, and the rest is kept against the difference between the flow's extraction and sign-off's.

Every cell that the repair did not add or resize is locked through legalisation, so only new and resized cells
move, and the global route is updated incrementally for the nets whose pins changed or moved. The detailed router
of the installed OpenROAD does not take over routed wires, so the stage removes every signal wire and routes all
nets again in detail on the updated global route. The database is saved before the stage extracts it again for its
report, because extraction drops the router's patches. The antenna check follows, and the final stage fills the
ECO's database.

In run r16 the stage added 29 buffers for slew and 1,237 hold cells (1,266 cells), routed again with no violation,
and sign-off read hold slack of +27.9, +20.2 and +15.4 ps at SS, TT and FF and setup slack of +23.1 ps at SS.

Tuned stage
-----------

The tuned stage follows the post-route ECO stage (``flow/tune.tcl``). It times the routed database at SS with
extracted parasitics, under the functional constraints with their derates, and swaps cells for twins of the same
footprint and pins, so nothing moves and no wire changes. First, for each clock whose latest register or macro clock
pin lies later than 348 ps (the insertion limit less a margin for fill), it walks back from that pin through the
clock cells and swaps the nearest one that has a faster twin (RVT to LVT, LVT to SLVT), so that as few other pins as
possible move, and repeats until the latest pin meets the aim or no cell is left. Then it takes each lane whose
window is wider than 58 ps (60 ps less the same margin) and swaps the output driver of the bit that sets the
window's wider side for its LVT twin. Then, while the worst setup path misses 17 ps (a margin of 15 ps less the
same 2 ps), it swaps the cell with the longest delay on that path that has an LVT twin. Last, it reads the pins
whose slew exceeds 313.6 ps (the kit's 320 ps less 2%) and swaps each one's driver for its LVT twin. The swaps are
chosen in one session and applied in another that does not extract, because extraction rewrites the session's wires
and drops the router's patch shapes. This stage and every session that reads its layout (finishing, views, own
checks, hand-off) read the SLVT views as well as LVT and RVT (``VT_TAGS``); the stages before it read LVT and RVT
only. A twin that the session has no views for stops the stage.

Release 1.0's layout, built without this stage, missed the ``clk_tx`` insertion delay (350.4 ps) and the window of
lane a5 (67.1 ps) at SS. Release 1.1 added the stage to its ECO, where run r28 swapped the ``BUFx12f`` read-clock
buffers of four crossing FIFO macros for their SLVT twins (``clk_tx`` insertion 351.3 to 347.7 ps), one inverter
(lane a5 64.3 to 57.6 ps), two cells of a setup path (-2.4 to +24.3 ps) and one scan enable leaf buffer for slew.
The stage also lowers a clock's insertion aim to its earliest pin plus 78 ps (the skew limit of 80 ps less the
same margin), so that the same swaps bring a clock's skew within its limit. In run r31 (release 2.0) it found every
lane window, setup path and slew within its aim, and swapped the last buffer ahead of twelve groups of the latest
``clk_core`` pins (channel 0's write-buffer macros and the configuration value registers, behind long last wires) for
their SLVT twins, which brought the ``clk_core`` skew at SS from 82.2 to 75.7 ps and its insertion delay from 347.7
to 341.2 ps.

Functional ECO of release 1.1
-----------------------------

Release 1.1 patched release 1.0's final database (``eco/eco.mk``, which runs at commit 2c032c1). Release 2.0 is
laid out anew from its RTL by the flow, so these stages are outside its build. The patch logic is placed on the released nets
with every released cell locked; each new register takes a leaf of the ungated ``clk_core`` register tree. Each new
register is also the scan twin (``SDFHx1``) of its flip-flop and joins the scan chains (``eco/eco1_scan.tcl``): it
goes into release 1.0's ``clk_core`` order right after the released register nearest to it (never after a
synchronizer's first stage) and takes that register's scan enable, and the order is cut into the domain's seven
chains as the released scan stage cut it, so they stay equal. A link that changes keeps its released buffers where
it had any (the link's first or last pin moves to the new register), and a new link is a wire, or a buffer beside its
source beyond the released stage's hop limit of 20 um. In run r28 the 40 registers changed 87 links: 36 took over a
released buffered link and 51 are new wires of 36.5 um in all, with no new buffer; the chains hold 1,225 and six
times 1,224 flip-flops on ``clk_core`` and 601 on ``clk_tx``. The stage writes release 1.1's chain order, which the
scan shift test and the hand-off use, and ``eco/eco1_scan_check.py`` traces the chains in the final netlist against
it. Before
routing, every released wire is removed and slew, setup (20 ps margin) and hold (12 ps) are repaired on a global
route's estimate. The clock nets then get release 1.0's wiring back where their connections and cells are
unchanged, and every other signal net is routed again in place around them (``ECO1_ROUTE=clock``); the router may
still move a clock wire where it must. Routing only the changed nets with every other wire held, or holding the
clock nets as special nets, did not converge on this block. On extracted wires the repair runs again only where
setup (12 ps), hold (12 ps) or a slew or capacitance limit is missed, with clock reconvergence pessimism removal off
for its slew and setup steps (the installed timer crashed with it on), and is then followed by another route; where
nothing is missed the routed database goes on unchanged. A released cell that this repair resizes keeps its new
size only where it fits at its own origin. The route after that repair reads the repair session's database, whose
extraction rewrote every wire without the router's patches; it takes the clock wiring of the ECO's first route
(from that route's DEF) for every clock net whose connections and cells the repair left unchanged, and routes the
others again. Run r28 was the first whose repair on extracted wires changed the layout (hold +10.2 ps in the flow's
session after the scan links); kept as it came, the rewritten clock wiring left 103 clock nets open and the router
stopped (``DRT-0206``).

In run r22 the repair on extracted wires found nothing to mend (setup +34.3 ps, hold +15.0 ps in the flow's
session), and sign-off read setup +34.3 ps at SS and hold +15.0 ps at FF. The router kept 1,465 of the 1,493 clock
nets exactly as in release 1.0 (the 12 leaves that new registers joined, and 16 others it moved), and sign-off's
clock figures lie within 0.3 ps of release 1.0's for ``clk_tx`` and up to 3.4 ps lower for ``clk_core``. Run r20,
which routed the clock nets again with the rest, had moved them by up to 5.1 ps.

The ECO's last stage is the tuned stage (see "Tuned stage"), which release 2.0's flow took over.

Power
-----

VDD and VSS have M1 and M2 followpins, M5 and M6 straps over the core, a macro grid over each macro's M4 pins, and a
mesh on M8 and M9 that carries the block's supply pins. Signals use M1 to M7. Static IR drop is at most 3% per rail,
taking 3 mW for each 128x64 macro and 2 mW for each 64x64 macro on top of the workload's power.

Protocol models
---------------

The read-to-write ordering and the credit accounting are model-checked, see :doc:`protocol_models`.
