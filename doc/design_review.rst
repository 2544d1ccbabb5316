Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it. Each finding
below was shown with a failing case, and the plan was changed. A second review of the plan added the cases S1 to
S5. Each row names the bench run (``+test=NAME``), model or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one staged write per channel, a channel offers a write only every six or seven cycles, 0.51 to 0.60
       writes/ns against the 0.5625 that a full flit every four transmit cycles needs.
     - high
     - Per-channel slot streams with prefetch queues and the mask read beside the data, one slot a cycle, a write
       every five cycles (0.72 writes/ns for four channels).
     - ``workload``, figure ``tx_cycles_per_flit``
   * - R2
     - Contiguous write slots need 512 bits of one channel in one cycle, so each channel's path into the packer
       would be 640 bits wide at the inside corner.
     - high
     - Channel streams interleave, at most one slot of a channel a cycle, and the header gives each slot's type and
       channel. Each channel's path is 128 bits and a type.
     - ``workload``; slot order checks in every run
   * - R3
     - With the window match registered a cycle early, a read can pass a same-address write that enters a full
       window in the cycle the window frees, and read stale data.
     - high
     - The match and the outside-window test come from one cycle's registers, and an entering write is compared with
       the waiting reads in the cycle it enters.
     - ``ordering`` (window full, matching write admitted as it frees); pipeline model
   * - R4
     - A reset of one domain alone drops or cuts flits while the other side goes on, so later flits are out of frame
       or data slots lose their command.
     - high
     - Either reset is a link reset with a flush handshake, a started flit is finished, a partly placed write is sent
       again from its command, lost requests are counted, the first flit after starts with a header.
     - ``reset_core``, ``reset_tx``
   * - R5
     - A toggle synchronizer for the lane order misses back-to-back writes, and after a reset of one domain the two
       sides disagree on the order.
     - high
     - Each group's order bit goes through its own two-stage level synchronizer and is taken at a flit start.
     - ``config`` (back-to-back lane-order writes), ``reset_core``, ``reset_tx``
   * - R6
     - Pools reloaded to the limit after a reset of one domain overrun the far end, and credits of dropped flits are
       never returned.
     - high
     - Pools restart with nothing outstanding, and a return below zero is dropped and counted. S4 adds the wait for
       ``credit_idle``.
     - ``reset_core``, ``reset_tx``, ``credits``
   * - R7
     - A pool refilled and capped at its limit cannot follow a limit change in either direction.
     - high
     - An outstanding count for each pool, a spend allowed while count plus cost is within the current limit.
     - ``credits`` (limits lowered and raised during traffic)
   * - R8
     - Each lone read closes its own flit, so flits come faster than the lanes take them and read latency grows to
       about 90 core cycles.
     - medium
     - A flit closes early only when nothing can be placed and the FIFO holds no complete flit.
     - ``light_reads`` with a latency bound
   * - R9
     - With a full 64-beat FIFO a read waits behind 16 flits, about 77 core cycles.
     - medium
     - The scheduler stalls at 12 beats.
     - ``workload`` (read latency under load), ``backpressure``
   * - R10
     - A lane lag of 250 ps at SS scales to about 114 ps at FF, 4 ps above the 110 ps hold floor.
     - medium
     - Aim at 320 to 450 ps of lag at SS with 280 to 350 ps of ``clk_tx`` insertion at the lane registers.
     - per-lane window report at SS and FF; output hold at FF in sign-off
   * - R11
     - The column above the notch holds about 40 um of logic height where 40 um is left.
     - medium
     - Channel 3's window and slot stream move beside the packer, and the column is checked against the synthesized
       areas.
     - placement run: utilization by region and congestion map
   * - R12
     - The throughput figure counted padded flits as full.
     - medium
     - Only flits with all 15 payload slots carrying requests count, over the steady window.
     - ``workload``, figure ``tx_cycles_per_flit``
   * - S1
     - A channel with a read limit of 8 and ten queued reads fills 8 slots, waits for credit with two reads, and never
       closes the flit, so the far end never sees the eight reads and never returns credit.
     - high
     - The flit also closes early when every waiting slot lacks credit or is held by an ordering rule.
     - ``credits`` (read limit 8, ten reads); messages model (deadlock)
   * - S2
     - A write to A taken after a read of A passes the read while the read waits for credit, so the read returns the
       new data.
     - high
     - A write's command slot is held while an older read of its channel is unsent.
     - ``ordering`` (read credits exhausted, write credits free); both models
   * - S3
     - The second read of a two-read slot is not checked against the window and passes an older write to its address.
     - high
     - Every read in the prefetch queue has its own match vector and outside-window test; a two-read slot needs both
       clear and two credits.
     - ``ordering`` (second read matching); pipeline model
   * - S4
     - Pools restart at zero after a transmit reset while the far end still holds complete requests, so the far end's
       buffers overflow and old returns are taken off new counts.
     - high
     - After a link reset no slot is placed until ``credit_idle`` is sampled high, and returns until then are dropped
       without counting. Integration must drive ``credit_idle`` as the integration notes say.
     - ``reset_tx``; messages model (outstanding never above the limit across a reset)
   * - S5
     - A core reset clears the FIFO write pointer while the transmit side still compares with it, so it finds
       flits that are not there and sends an old flit again.
     - high
     - Neither pointer is reset by its domain's reset. The flush handshake zeroes each at a moment when the other side
       does not use it.
     - ``reset_core``; flush handshake model

Release 1.1
-----------

The release 1.1 change (the order frontier, see the specification's "Order stamps") was reviewed from the
requirements, the specification and the patch by working concrete cases through it cycle by cycle: reads in flight
from the queue macro, a link flush, a reset of either domain, the 32-write limit with a full window, write limit
changes during traffic with 8,192 and 8,193 passing reads, a read pair placed in the cycle a command loads, and write
numbers wrapping at 256. Each case was also simulated on the patched RTL with a monitor that compared every loaded
count with the true number of older unplaced reads. No case showed a fault of the change. E1 is the release 1.0
fault that the change removes, and E2 to E5 are weaknesses that the review found. E6 to E8 came from the layout
of the change: E6 and E7 from its timing and its sign-off, E8 from its scan, E9 and E10 from the layout that put
the new registers on the chains (run r28).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Two writes are held at a write limit of zero while 10,000 reads pass them, and no request follows once the
       limit is raised. The second write's command loads 10,000 reads placed after it as 6,384 older reads, cut to
       112, and the channel's writes stop. Every number of passing reads from 8,193 to 16,383 does the same.
     - high
     - The order frontier frees a write that a younger read has passed. Otherwise no younger read is placed, and
       the count is exact.
     - ``held_write_wrap`` (fails on the release 1.0 RTL); write order model (the release 1.0 rule fails)
   * - E2
     - "Order stamps" said that a command slot waits for nothing but older reads, while the scheduler also holds a
       write for credits and while the oldest read is not judged yet.
     - low
     - The section says that the command waits for no other read, and that the scheduler's holds come on top.
     - specification
   * - E3
     - The frontier's range assertion allowed 40 numbers above the head, so a frontier drifting past the window's
       tail would not fire.
     - low
     - ``frontier_within_window`` asserts the frontier from one below the head to the tail.
     - every bench run
   * - E4
     - ``held_write_wrap`` covered only a write freed by the frontier, on write numbers 0 and 1, with 10,000
       passing reads.
     - medium
     - Further phases of the run: three writes held while 8,193 and 8,192 reads pass, then a count wait behind an
       older read held by a read limit and by an address match; write numbers 250 to 258 held across the wrap at 256;
       and a full window with 24 writes outside it and a transmit reset. Each fails on the release 1.0 RTL when run
       alone.
     - ``held_write_wrap``
   * - E5
     - The write order model has no link flush, no reset and no writes outside the window.
     - low
     - The protocol models page states what the model leaves out. Those cases rest on the review's simulations and
       the bench.
     - ``reset_core``, ``reset_tx``, ``held_write_wrap``
   * - E6
     - The first form of the change raised the frontier from the reads placed in the decision cycle. On the released
       layout the take is known only late in the cycle, and the patch logic after it missed setup by 325 ps on the
       placement's estimate.
     - high
     - The frontier takes the newest read of the slot placed in the previous cycle, from the registers that hold that
       slot for the packer. A write at or above the frontier may then have seen the younger reads of that slot
       placed, two at most, and the count allows for it (from -2).
     - ``held_write_wrap``; write order model; sign-off setup on the ECO layout

   * - E7
     - The ECO put each new register on the clock net of the nearest released register of its channel. For 15 of
       the 40 that register sat behind a write slot's clock gate, so the new register held its value whenever the
       slot's gate was closed. Sign-off's equivalence check found exactly those 15 next states different from the
       resynthesized netlist, and gate simulation placed a write's command before an older read in every test.
     - high
     - A new register takes the clock net of the nearest register on the same tree as the leaf that the patch named,
       the ungated register tree of ``clk_core`` (``eco/eco1_apply.tcl``).
     - sign-off ``equiv`` and ``gatesim`` on the ECO layout
   * - E8
     - The 40 new registers are plain flip-flops, and the patch leaves the released scan chains as they are (their
       order is part of the hand-off), so the new registers sit on no chain: shift patterns neither load nor read
       them.
     - low
     - Since run r28 the patched stage makes each new register the scan twin of its flip-flop, puts it into the
       ``clk_core`` chain order after the released register nearest to it, and cuts that order into its seven chains
       again as the released scan stage did, so the chains stay equal. Release 1.1's chain order is written by that
       stage and replaces release 1.0's in the hand-off (``eco/eco1_scan.tcl``).
     - ``make eco1-scan-check`` (the chains traced in the final netlist against that order, every scan flip-flop but
       the spares on a chain; it fails on run r26's layout and on an order with two registers swapped) and the
       scan-shift test on the ECO layout
   * - E9
     - The repair on extracted wires changed the layout for the first time (hold on the new scan links), and the
       route after it kept the clock nets' wires as the repair session had left them. That session's extraction
       rewrites every wire without the router's patches: 103 clock nets were open and the router stopped with
       ``DRT-0206``.
     - high
     - That route takes the clock wiring of the ECO's first route, from its DEF, for every clock net that the repair
       left unchanged, and routes the others (``eco/eco1_reroute.tcl``).
     - run r28's route after the repair (no open net, no violation); sign-off ``lvs``, ``drc`` and ``routing`` on the
       ECO layout
   * - E10
     - The route after the repair routes every signal net again, and no repair reads the timing after it. On run
       r28's layout one path (``g_channel[1]``'s ``last_read_head[0]`` to ``beat_data[494]``) missed setup by 2.4 ps
       at SS and nine scan enable pins lay up to 4.2 ps over the slew limit, as sign-off read them.
     - high
     - The tuned stage also swaps, in place, the slowest cell of a setup path under +17 ps at SS and the driver of a
       pin over 313.6 ps of slew for their LVT twins (``eco/eco1_tune.tcl``, since release 2.0 ``flow/tune.tcl``).
     - sign-off ``slack`` and ``electrical`` on the ECO layout; the tuned stage's report

Release 2.0
-----------

Two faults of release 1.1's reset handling were found in simulation of its RTL at window depths 8 and 24. R1 and R2
are the causes, each shown by the cases listed with it, and release 2.0's RTL removes both.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A reset's assertion reached the logic between clock edges: the synchronizer set its output at once, every
       register took it as a synchronous reset or as data, and the crossing FIFO gated its macros' write enables with
       it. ``rst_core_n`` falling 370 ps after an edge let ``req1`` transfer beat 0 of a write at the next edge into
       an ingress register already held in reset, so the requester's beats 1 to 3 became a new packet (a write to
       an address taken from data). ``rst_tx_n`` falling inside a beat left the lanes valid while the logic was in
       reset. With the reset net later at some endpoints than at others, a commit edge could step the FIFO's write
       pointer past a header that was never written (flit 17 sent with flit 1's header), or count a flit as sent
       whose fourth beat was cleared.
     - high
     - The synchronizer synchronizes the assertion too, so every register and macro enable of the domain takes a
       reset at the fourth edge after the assertion, on a net that static timing holds to that edge. ``ready`` and
       the status port fall one edge earlier, from ``reset_early`` (``rqp_reset_sync``). The interface states the
       edges, and the power-on window in which the lanes are undefined.
     - bench runs ``reset_ports``, ``reset_beats`` and ``reset_sweep`` (fail on release 1.1's RTL); sign-off
       ``slack`` and ``crossings`` on release 2.0's layout
   * - R2
     - A link reset that cut no flit was invisible to the far end. With a write's command slot and three data slots
       ending one flit and its last data slot in the next, ``rst_tx_n`` pulsed in the idle gap between the two (or
       ``rst_core_n`` for two core cycles) dropped the second flit with the FIFO. The far end, which saw the lanes
       exactly as between any two flits, kept the partial write and never raised ``credit_idle``; ``LINK`` read 0x2
       from then on and nothing more was sent.
     - high
     - After every link flush the transmit side sends the link reset mark, one ``clk_tx`` cycle with every lane valid
       low and every data bit one, in the first cycle of its release state, before any later flit
       (``rqp_crossing_fifo``, ``rqp_lane_tx``). On the mark the far end drops a flit not received whole and every
       request received in part.
     - bench runs ``reset_gap`` and ``reset_beats`` with a far end that sees only the lanes (fail on release 1.1's
       RTL)
