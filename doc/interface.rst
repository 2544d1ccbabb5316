Interface
=========

Drumlin-RQP (top module ``drumlin_rqp``) takes read and write requests on four channel request ports in the
``clk_core`` domain and sends them to the memory chiplet as 256-byte flits on 32 lanes of 16 bits in the ``clk_tx``
domain. This chapter defines everything that is seen at the ports and in the configuration registers. It is the
reference for the testbench and the reference model, and it names no internal signal except where a rule needs one.

Ports
-----

All ports are synchronous to the clock named in the table. Resets are active low and may be asserted at any time.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 900 MHz (1111 ps)
   * - ``clk_tx``
     - in
     - 1
     -
     - transmit clock, 750 MHz (1333 ps), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - resets the ``clk_core`` domain
   * - ``rst_tx_n``
     - in
     - 1
     - async
     - resets the ``clk_tx`` domain
   * - ``req<c>_valid`` (c = 0 to 3)
     - in
     - 1
     - core
     - a beat is offered on channel c
   * - ``req<c>_cmd``
     - in
     - 64
     - core
     - request command, read in the first beat of a packet
   * - ``req<c>_data``
     - in
     - 128
     - core
     - write data of the beat (channel 0 configuration write: bits 63 to 0)
   * - ``req<c>_mask``
     - in
     - 16
     - core
     - byte enables of the beat's 16 bytes
   * - ``req<c>_last``
     - in
     - 1
     - core
     - last beat of a packet
   * - ``req<c>_ready``
     - out
     - 1
     - core
     - the channel accepts the offered beat
   * - ``credit_valid``
     - in
     - 1
     - core
     - a credit return is offered
   * - ``credit_channel``
     - in
     - 2
     - core
     - channel of the return
   * - ``credit_read``
     - in
     - 4
     - core
     - read credits returned
   * - ``credit_write``
     - in
     - 4
     - core
     - write credits returned
   * - ``credit_data``
     - in
     - 6
     - core
     - write-data credits returned
   * - ``credit_idle``
     - in
     - 1
     - core
     - the far end holds no request of this link and has no return left to send
   * - ``status_valid``
     - out
     - 1
     - core
     - read-back word is valid (one cycle)
   * - ``status_data``
     - out
     - 64
     - core
     - read-back word
   * - ``status_tag``
     - out
     - 8
     - core
     - tag of the configuration read
   * - ``lane_a_data``
     - out
     - 256
     - ``fwd_a``
     - lanes 0 to 15, lane l on bits 16l+15 to 16l
   * - ``lane_a_valid``
     - out
     - 16
     - ``fwd_a``
     - valid of each lane of group A
   * - ``lane_b_data``
     - out
     - 256
     - ``fwd_b``
     - lanes 16 to 31, lane 16+l on bits 16l+15 to 16l
   * - ``lane_b_valid``
     - out
     - 16
     - ``fwd_b``
     - valid of each lane of group B
   * - ``fwd_a``, ``fwd_b``
     - out
     - 1
     -
     - ``clk_tx`` forwarded with lane groups A and B
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable (0 in functional mode)
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs (0 in the RTL, driven by the chains after scan insertion)

Port budgets
------------

Every budget below is defined once in ``constraints/budget.tcl``. Input and output delays of the core-side ports
count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget (functional mode)
   * - ``req<c>_*``
     - top
     - 440 ps input delay and 440 ps output delay on ``clk_core``
   * - ``credit_*``, ``status_*``
     - left
     - 400 ps input delay and 400 ps output delay on ``clk_core``
   * - ``lane_a_*``
     - notch, vertical edge
     - 500 ps maximum and -100 ps minimum output delay on ``fwd_a``, at the pins
   * - ``lane_b_*``
     - notch, horizontal edge
     - 500 ps maximum and -100 ps minimum output delay on ``fwd_b``, at the pins
   * - every port
     - 
     - 2.0 ns input and output delay in scan shift (10 ns clocks)

The PHY captures lane data on the rising edge of the forwarded clock that follows the launching edge. It needs
data 500 ps before that edge and 100 ps after it.

Request ports
-------------

Handshake
~~~~~~~~~

A beat is transferred at a rising edge of ``clk_core`` at which ``req<c>_valid`` and ``req<c>_ready`` are both high.
Once ``valid`` is high it stays high, with the beat unchanged, until the beat is transferred or a core reset ends the
packet. ``ready`` comes from a register and does not depend on ``valid`` in the same cycle. Outside reset, ``ready``
is high exactly when the channel holds fewer than 32 writes and fewer than 64 reads, or a write's remaining beats are
due, so that a whole packet of either kind always has room. Once the first beat of a write is taken, its remaining
three beats are already provided for. ``ready`` falls at the edge before the one at which the ``clk_core`` logic
takes a reset, and stays low until the reset ends ("Resets").

Packets
~~~~~~~

A packet is one beat, except a write, which is four beats (a 64-byte burst). The opcode in the first beat decides
the framing. ``req<c>_last`` must be high on the last beat of every packet. A mismatch (``last`` high on beat 0, 1 or
2 of a write, or low on a one-beat packet) is counted in the channel's framing error count and is otherwise
ignored. Each beat whose ``last`` is wrong adds one to the count. A beat adds at most one to the count. ``cmd`` is
read only in the first beat of a packet. ``data`` is read only in the beats of a write and in a configuration write,
and ``mask`` only in the beats of a write.

.. list-table:: Command word ``req<c>_cmd``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - opcode
     - 0 read, 1 write, 2 configuration write, 3 configuration read
   * - 15:2
     - reserved
     - ignored, and sent as zero
   * - 23:16
     - tag
     - requester's tag, sent unchanged (configuration read: returned on ``status_tag``)
   * - 63:24
     - address
     - 64-byte burst address (configuration: bits 31:24 are the register index, and bits 63:32 are ignored)

Configuration opcodes are taken only on channel 0. On channels 1 to 3 a configuration packet is dropped and
counted as a framing error.

Two requests of one channel are to the same address when their address fields (bits 63:24) are equal.

Buffers
~~~~~~~

Each channel holds up to 32 writes and 64 reads that are not yet placed in a flit. A write is held until its last
data slot is placed. A read is held until its read command slot is placed.

Flits
-----

The block sends flits of 16 slots of 16 bytes. A flit is four beats of 64 bytes, sent on four consecutive
``clk_tx`` cycles. Slot s of a flit is bytes 16(s mod 4) to 16(s mod 4)+15 of beat s div 4. Byte b of a beat is bits
8b+7 to 8b of the 512-bit beat. Slot 0 is the header. Slots 1 to 15 are payload slots.

Slot types
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - type
     - name
     - contents
   * - 0
     - empty
     - all zero
   * - 1
     - read command
     - bits 63:0 the first read's command, bits 127:64 the second read's command or zero
   * - 2
     - write command
     - bits 63:0 the write's command, bits 127:64 its 64-bit byte mask
   * - 3
     - write data
     - 16 bytes of one beat of the write

Commands are sent with the reserved bits 15:2 at zero. Bit 16k+j of a write's byte mask is ``req<c>_mask[j]`` of its
beat k. The four data slots of a write carry its beats 0 to 3 in order.

Header slot
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4p-1:4p-4 (p = 1 to 15)
     - slot p: bits 1:0 type, bits 3:2 channel
   * - 59+p
     - slot p holds two reads (read command slots only)
   * - 82:75
     - flit sequence number, 0 for the first flit after a link reset, counting modulo 256
   * - 127:83
     - zero

An empty slot has type 0 and channel 0.

Slot order
~~~~~~~~~~

Payload slots are filled in order: slot 1 of a flit first, and a flit's slots before those of the next flit. The
place of a slot in this order is its position. Each channel's slots form a stream of their own, and the streams of
the four channels are interleaved. Within one channel:

#. Reads are sent in the order in which they were taken. A read command slot carries the channel's oldest unsent
   read, and its second read is the next one.
#. Writes are sent in the order in which they were taken. A write's command slot comes after the last data slot of
   the channel's previous write, and its four data slots follow it in order. Every data slot of channel c belongs
   to the write of channel c whose command slot was sent last.
#. A read's slot never comes before the last data slot of an older write of its channel to the same address.
#. A write's command slot never comes before the slot of an older read of its channel.
#. Otherwise a read may come before an older write. Whether it does is free.

A read is older than a write when it was taken before the write's first beat. Rule 4 holds a write only while an
older read is unsent, however many younger reads pass it while it waits (release 1.1; in release 1.0 a write that
8,193 to 16,383 reads passed was held for reads that never came). The order between channels is free.
Read command slots and write data slots of one channel may be interleaved, so that a write may continue into the
next flit.

Credits
~~~~~~~

The far end's buffers are counted in three pools for each channel. Each pool holds an outstanding count and has a
limit in the channel's limit register.

.. list-table::
   :header-rows: 1

   * - pool
     - spent by
     - cost
   * - read
     - a read command slot
     - one for each read in it
   * - write
     - a write command slot
     - one
   * - write data
     - a write command slot
     - four

A slot is placed only if, for each pool that it spends, the count at the start of the cycle plus the cost is at most
the limit. A change of limit in either direction takes effect for the next decision, so a lowered limit blocks
spends until returns bring the count below it.

A credit return is sampled at each rising edge of ``clk_core`` at which ``credit_valid`` is high. It lowers the
channel's three counts by ``credit_read``, ``credit_write`` and ``credit_data`` at the next edge, together with the
spends decided in the cycle between, so the count becomes count + cost - return. A return larger than the pool's
count at the start of that cycle, before that cycle's spend, is dropped for that pool alone, and adds one to the channel's dropped-return count for each
pool dropped. The decision in that cycle is judged on the count before the return.

Flit closing
~~~~~~~~~~~~

Up to four payload slots are placed in one ``clk_core`` cycle, at most one from each channel. A flit is closed when
its 15 payload slots are filled. It is also closed early, with its remaining slots empty, in a cycle in which it
holds at least one payload slot, no slot can be placed (nothing waits, or every waiting slot lacks credit or is held
by an ordering rule) and the crossing FIFO holds no complete flit that the transmit side has not finished. Placing
stops while the crossing FIFO holds three or more committed flits (12 beats) that the transmit side has not
finished. The beats of the open flit are not counted, since counting them would let the pointer round trip starve
the lanes.

Among channels that can place a slot, reads go before writes within each channel as the priority register says.
When more channels can place a slot than there are free slots in the beat (three in the header beat), the channels
take turns, so that no channel is left out of two header beats in a row while it has a slot to place.

Lanes
~~~~~

A flit is sent only when all four of its beats are in the crossing FIFO, on four consecutive ``clk_tx`` cycles. All
32 lane valids are high in those cycles and low otherwise. While valid is low, lane data is zero, except in the link
reset mark ("Resets"). Lane l of group A
(l = 0 to 15) carries beat bytes 2l (bits 7:0 of the lane) and 2l+1 (bits 15:8) in normal order, and bytes 2(15-l)
and 2(15-l)+1 in reversed order. Lane l of group B carries bytes 32+2l and 33+2l in normal order, and 32+2(15-l) and
33+2(15-l) in reversed order. The order of each group is its bit in the lane-order register, taken at the start of
each flit, so all four beats of a flit use one order. A new order is used by every flit whose first beat is launched
5 ``clk_tx`` periods (6.67 ns) or more after the ``clk_core`` edge that updates the register, and by no flit that
starts before the update. A flit that starts in between may use either order. The far end cannot tell which order
such a flit uses, so the register is written only while no flit is waiting or on the lanes.

Latency
~~~~~~~

With the link idle and credits available, a read reaches the lane pins within 16 ``clk_core`` cycles of its
ingress register. The time is measured from the ``clk_core`` edge at which the read is transferred, which loads the
ingress register, to the ``clk_tx`` edge that launches the read's beat onto the lanes, and is given in core cycles,
rounded up. This is the figure ``read_latency``.

Throughput
~~~~~~~~~~

With writes offered on all four channels and credits returned promptly, the block sends a full flit (all 15 payload
slots carrying requests) every four ``clk_tx`` cycles on average. This is the figure ``tx_cycles_per_flit``.

Configuration and status
------------------------

A configuration packet is one beat on channel 0. A configuration write takes register index ``cmd[31:24]`` and
value ``data[63:0]``. A configuration read returns the register on the status port. Neither takes a flit slot or a
credit.

A configuration write transferred at edge n updates its register at edge n+2, and decisions from then on use the
new value. A configuration read transferred at edge n drives ``status_valid`` high for the one cycle after edge n+2,
with ``status_data`` the register's value after every configuration write transferred before edge n and
``status_tag`` the read's tag. ``status_data`` and ``status_tag`` hold their values while ``status_valid`` is low,
and are zero after a core reset. Writes to read-only or undefined indexes are ignored. Reads of undefined indexes
return zero, and unused bits read as zero.

.. list-table:: Register map
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - fields
   * - 0x00 + c
     - ``LIMIT<c>``
     - read-write
     - 0x402010
     - 7:0 read limit, 15:8 write limit, 23:16 write-data limit
   * - 0x04
     - ``PRIORITY``
     - read-write
     - 24
     - 5:0 write threshold T
   * - 0x05
     - ``LANE_ORDER``
     - read-write
     - 0
     - 0 group A reversed, 1 group B reversed
   * - 0x08 + c
     - ``COUNT<c>``
     - read-only
     - 0
     - 15:0 lost requests, 23:16 dropped returns, 31:24 framing errors
   * - 0x0C + c
     - ``OUTSTANDING<c>``
     - read-only
     - 0
     - 7:0 read, 15:8 write, 23:16 write-data outstanding count
   * - 0x10
     - ``LINK``
     - read-only
     - 
     - 0 link reset in progress, 1 waiting for ``credit_idle`` (set from the cycle after bit 0 rises until
       ``credit_idle`` is sampled high after the flush)

The counts in ``COUNT<c>`` stop at their largest value. The reset limits are 16 reads, 32 writes and 64 write-data
slots. A limit below the cost of one request (read or write limit 0, write-data limit below 4) holds those requests
until it is raised. On channel 0 it must not be set while such requests may be offered, since 32 held writes or 64
held reads keep ``req0_ready`` low and no configuration packet can then reach the block.

Read priority. When a channel can place both a read and a write slot (a write command or data slot) in a cycle, it
places the read, unless its buffer holds T or more writes, in which case it places the write. T = 0 puts writes
first, and any T above 32 puts reads first.

Resets
------

``rst_core_n`` and ``rst_tx_n`` are asserted asynchronously and released synchronously. Each enters a reset
synchronizer of its own domain, which holds an assertion of any length until two edges after its release and then
synchronizes it once more, so that a reset reaches the logic only on rising edges of its own clock. A reset of
either domain is a link reset.

Edges are counted in the domain's own clock, edge 1 being the first rising edge after the assertion or the release.
An assertion or release within a flip-flop's setup and hold window of an edge may count from the next edge instead.

.. list-table:: Reset timing
   :header-rows: 1

   * - edge
     - after the assertion
     - after the release
   * - 1 and 2
     - as before the assertion
     - in reset
   * - 3
     - every ``req<c>_ready`` and ``status_valid`` fall, and ``status_data`` and ``status_tag`` become zero; a beat
       transferred at this edge is taken as usual
     - in reset
   * - 4
     - the domain takes its reset: every register takes its reset value, the crossing FIFO takes no write, and the
       lanes are idle from this edge
     - in reset
   * - 5
     - in reset
     - in reset; ``ready`` rises
   * - 6
     - in reset
     - the first beat can be transferred; a beat offered earlier waits for ``ready``

While the ``clk_core`` logic is in reset, every ``req<c>_ready`` is low, ``status_valid`` is low and the credit-return
bus is ignored. While the ``clk_tx`` logic is in reset, every lane valid is low and lane data is zero. Beats launched
at ``clk_tx`` edges 1 to 3 after an assertion are sent as usual, and the PHY captures each at the next edge.

A core reset ends every packet in progress. The requesters are reset with ``rst_core_n`` or abandon a packet that it
cuts, and the first beat offered after it starts a packet.

At power-on, both resets must be asserted together for at least four edges of each clock. Until the third
``clk_core`` edge with ``rst_core_n`` low, ``ready`` and ``status_valid`` are undefined, and until the fourth
``clk_tx`` edge with ``rst_tx_n`` low, the lanes are. The PHY must not take a flit from the lanes before that
``clk_tx`` edge, for example by starting the link only after ``rst_tx_n`` is released.

Link flush
~~~~~~~~~~

A link reset runs a flush between the two domains:

#. The core side stops placing slots and stops writing the crossing FIFO. Its FIFO write pointer is held.
#. The transmit side finishes a flit that it has started, since all four of its beats are in the FIFO, and then
   starts no more flits.
#. The core side empties the FIFO (the flits not yet sent are dropped), resets the scheduler, the slot streams, the
   packer and the beat register, and sets the flit sequence number to 0.
#. The transmit side sends the link reset mark.
#. Both sides start again. The first flit after a link reset starts with its header.

The link reset mark is one ``clk_tx`` cycle in which every lane valid is low and every lane data bit is one. Normal
operation never sends it, since lane data is zero whenever valid is low, and it spends no credit. It follows every
link flush, whether or not the reset cut a flit, and comes before the first flit after it. A core reset that acts
while the core side ends a flush joins that flush. If that flush's mark has already been sent, no mark follows the
core reset, and nothing is sent between that mark and the first flit after the core reset. The far end learns of
every link flush from the mark. On the mark it drops a flit that it has not received whole, with every request in
it, and every request that it has received only in part (a write whose remaining data slots were in a flit that was
not sent), and keeps and completes the requests that it has received whole.

A reset of ``clk_core`` resets the whole core domain. Buffers are emptied, registers take their reset values and the
counts restart at zero. The transmit side finishes its started flit and drops the rest.

A reset of ``clk_tx`` alone cuts a flit that is on the lanes at the edge at which it acts. The core side keeps its buffers and registers. A write whose
slots were only partly placed in flits that were sent (or not placed at all) is sent again from its command slot.
A request whose slots were all placed, but not all in flits that were sent whole, is lost, and counted in the
channel's lost-request count. A request transferred 8 or more ``clk_core`` cycles after ``rst_tx_n`` is asserted is
not lost. A flit counts as sent once its fourth beat has been launched. The PHY captures that beat at the next edge,
which no reset can prevent, since the lanes change only on edges.

After every link reset each credit pool restarts with nothing outstanding, and no slot is placed until
``credit_idle`` has been sampled high after the flush has ended (``LINK`` bit 0 low). Returns up to and including
that cycle are dropped and not counted, since they belong to requests sent before the reset. The lost-request count
changes only after a transmit reset that arrives while the link runs, never after a core reset. Integration must
drive ``credit_idle`` high only while the far end holds no request of this link, has no return left to send and has
no flit sent before the reset still in flight. After a link reset the far end meets the first condition only once
it has acted on the mark.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a read and an older write of one channel to the same address
     - the read's slot comes after the write's last data slot
   * - a write and an older read of one channel to the same address (or any address)
     - the write's command slot comes after the read's slot
   * - a write held (by its write limit, say) while any number of younger reads of its channel pass it
     - the write's command slot may be placed as soon as no older read is unsent
   * - a read and an older write of one channel to different addresses
     - order free
   * - requests of different channels to one address
     - order free; the far end orders them if it must
   * - two channels for the last free slot of a beat
     - one of them, in turns; order free
   * - a credit return in the cycle of a spend
     - the spend is judged on the count at the start of the cycle, and both take effect
   * - a return larger than the count
     - dropped for that pool and counted
   * - a limit lowered below the outstanding count
     - no spend from the pool until the count plus the cost is within the limit
   * - a configuration write during traffic
     - used from the decision after the register updates; the slots placed before are unaffected
   * - a configuration read and a write to the same register in consecutive cycles
     - each packet sees the writes transferred before it
   * - two lane-order writes in consecutive cycles
     - the lanes end with the second value; a flit may or may not use the first
   * - a beat offered before ``ready`` rises after a reset
     - waits for ``ready``, which rises at the fifth edge after the release
