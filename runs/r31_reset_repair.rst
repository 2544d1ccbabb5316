Release 2.0: the reset repair, its bench runs and a new layout
==============================================================

Release 1.1's RTL had two faults in its reset handling (design review R1 and R2). A reset's assertion reached the
logic between clock edges, since the synchronizer set its output at once and every register took that signal as a
synchronous reset or as data, and the crossing FIFO gated its write enables with it. A link reset that cut no flit
left the lanes as they are between any two flits, so a far end holding a write in part never raised ``credit_idle``
and the link stopped. Release 2.0's synchronizer takes the assertion through two more flip-flops and a third, so
every register and macro enable of a domain takes a reset at the fourth edge after the assertion, with ``ready`` and
the status port falling one edge earlier. After every link flush the transmit side sends the link reset mark. The
change reaches every register's reset, so the block was laid out anew from synthesis at 8 threads, on the flow of
release 1.0 with release 1.1's tuned stage added. The RTL and bench are those of commit 7028745 and the scripts those
of commit cef391c.

Bench
-----

Four new runs test the cases (one bench entry, ``+test=reset_ports,reset_beats,reset_sweep,reset_gap``, since the
design check allows at most 12 entries):

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``reset_ports``
     - each reset asserted 185 and 370 ps after an edge, with a write's beat 0 offered and a status word valid:
       transfers only at edges 1 to 3, ``ready``, ``status_valid`` and the status word low from edge 3, ``ready``
       at the fifth edge after the release, no decoy command of beats 1 to 3 on the lanes
   * - ``reset_beats``
     - a transmit reset inside each of the four beats at four offsets, with a far end that sees only the lanes: the
       lanes edge by edge, what the PHY model captures, the mark, and ``COUNT<c>`` against the requests not delivered
   * - ``reset_sweep``
     - a core reset swept in 50 ps steps over three periods after a lone read's transfer (a flit committed at or
       after the acting edge is never sent), and a transmit reset swept in 50 ps steps around a fourth beat's launch
       (the flit is whole exactly when its fourth beat is launched by edge 3, and then delivered and not counted lost)
   * - ``reset_gap``
     - ``rst_tx_n`` pulsed for a period and 200 ps, and ``rst_core_n`` for two periods, in the idle gap between two
       flits inside a write, with the lanes-only far end, then traffic on two other channels that must arrive

A port monitor, on in every run after power-on, fails when ``ready``, the status port or a lane changes other than
on an edge of its clock. The bench cannot probe inside the block (the design check forbids it), so a reset net that
is later at some endpoints than at others is not simulated. The sweeps show that nothing depends on where in the
period the assertion lands, which holds in the layout because static timing holds every endpoint of the synchronized
reset to one edge.

On release 1.1's RTL (its worktree at commit 2c032c1 with the patch of ``eco/1.1``), the committed bench fails
every run at power-on, since that RTL raises ``ready`` two edges earlier than the interface now states::

   10.058 ns error: req1_ready high while the port is closed for a core reset

With a copy of the bench, outside the repository, that accepts release 1.1's power-on, each new run fails on its
case::

   reset_ports   75.666 ns error: req1_ready low after beat 0 of a write
   reset_beats  101.725 ns error: flit stopped after 1 beats with no transmit reset acting at that edge
                771.778 ns error: no link reset mark within 600 core cycles
   reset_sweep  767.330 ns error: no link reset mark within 600 core cycles   (transmit sweep alone)
                2992.442 ns error: channel 0 read 1 (741a93b9d0b6c36c) never delivered
   reset_gap    273.602 ns error: status_data 0000000000000002, expected 0000000000000000 (LINK, tag 8c)
                286.946 ns error: gap reset 0: the far end dropped 0 writes received in part, and the third write
                did not arrive

On release 2.0's RTL every run of ``make bench`` passes (12 entries), and so does each with
``+verilator+rand+reset+1`` and with ``+verilator+rand+reset+2`` at two seeds, built with the sign-off command's
Verilator options. 335 further seeded runs of the reset tests and ``random`` passed on a build with less
optimization. The latest transfer that a transmit reset still lost was at the sixth ``clk_core`` edge after the
assertion, inside the interface's bound of 8 cycles, and the latest first beat of an old flit after a core reset
was launched 8.369 ns after the assertion, inside the specification's 9.8 ns, which the bench checks. In the
core-reset case of ``reset_gap`` the reset acts after the second flit is committed, so the transmit side sends it
as an old flit and the write completes; a third case, asserted as the first flit starts, acts in the gap and
requires the drop.

The bench's tests now run each in a process of its own, because one process holding every test made the build's
largest function take most of its compile time (742 s for ``make bench``, now 62 s). The sign-off command's
Verilator build, which splits functions (``--output-split-cfuncs 1000``), then lost the state of every ``fork ...
join`` inlined into a test's process (``'__Vfork_3__sync' was not declared in this scope``), so the four forks wait
on a count of their branches instead.

Layout
------

Stage times: synthesis 83 s, floorplan to power grid 49 s, global placement 254 s, detailed placement 25 s, scan
26 s, clock trees 173 s, routing 1,379 s (no violation), post-route ECO 1,452 s, tuned stage 69 and 4 s, finishing
28 s, views 71, 59 and 66 s. The chains hold 1,225 (four) and 1,224 (three) flip-flops on ``clk_core`` and 604 on
``clk_tx``, three more in each domain than release 1.1, the synchronizers' new flip-flops.

The first pass of the own checks missed the ``clk_core`` skew at SS::

   clock     registers      min     mean      max     skew insertion  port_regs port_worst
   clk_core     8681    265.5    306.7    347.7     82.2    347.7       1102       40.6
     MISS clk_core: skew 82.2 ps against 80.0 ps

The earliest pins were the registers behind the write-slot clock gates of channel 3's slot stream (265.5 to 270 ps,
three stages of ``BUFx12f`` after an ``ICGx1`` whose input is at 138 ps), and the latest were the register-file
clocks of channel 0's write buffer and the ``channel_config_value`` registers (up to 347.7 ps), whose last buffer
drives a long wire (``clkbuf_macro_6``, 267.4 to 342.9 ps; ``clkbuf_leaf_132_clk_core_regs``, 267.4 to 347.1 ps).
The tuned stage, which had found nothing to do (insertion 347.7 ps under its aim of 348 ps, every lane under 58 ps,
setup +39.5 ps), now also lowers a clock's insertion aim to its earliest pin plus 78 ps (the skew limit less 2 ps).
It swapped the last buffer ahead of the twelve latest pin groups for its SLVT twin::

   clk_core  skew 82.2 ps, earliest 265.5 ps, latest 347.7 ps
   clk_core      347.7     347.8  g_channel[0].u_write_buffer.u_data_low.u_macro/rclk clkbuf_macro_7  BUFx12f_ASAP7_75t_L  BUFx12f_ASAP7_75t_SL
   ...
   clk_core      347.7     341.2  g_channel[0].u_ingress.write_data[75]_reg/CLK clkbuf_leaf_139_clk_core_regs BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL
   clk_core  skew 75.7 ps after the swaps

.. list-table:: Own checks on the final layout, SS / FF
   :header-rows: 1

   * - figure
     - before the skew swaps
     - final
   * - ``clk_core`` skew, insertion, worst port register
     - 82.2 / 72.1, 347.7 / 225.5, 40.6 / 42.5 ps
     - 75.7 / 68.9, 341.2 / 222.3, 34.6 / 39.3 ps
   * - ``clk_tx`` skew, insertion, worst port register
     - 52.1 / 45.8, 341.1 / 210.4, 34.5 / 31.3 ps
     - the same
   * - worst lane window, groups a and b
     - 49.6 (a12) / 24.0 (b15) ps, 51.5 and 52.9 / 23.2 and 41.7 ps
     - the same
   * - lane lag behind the forwarded clock
     - 273.0 to 413.7 / 159.2 to 245.0 ps
     - the same
   * - SLVT cells
     - 0
     - 12 of 62,678
   * - scan shift
     - ``PASS: 2048 bits shifted through 8 chains``
     - the same

Sign-off
--------

``signoff run signoff/drumlin_rqp.toml --record`` on the final layout, with the lock compared::

   PASS  crossings    6 of 6 items passed, 164 s
   PASS  slack        42 of 42 items passed, 229 s
   PASS  gatesim      24 of 24 items passed, 456 s
   PASS  rtl          6 of 6 items passed, 512 s
   PASS  ir           2 of 2 items passed, 553 s
   PASS  drc          3 of 3 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 611 s
   PASS  clocks       16 of 16 items passed, 750 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drumlin_rqp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, release 1.1 (run r28) and release 2.0 (this run)
   :header-rows: 1

   * - figure
     - r28
     - r31
   * - setup slack, func, SS / TT / FF
     - +24.3 / +227.1 / +324.3 ps
     - +39.1 / +225.3 / +330.5 ps
   * - hold slack, func and shift, SS / TT / FF
     - +27.2 / +19.8 / +13.5 ps
     - +32.9 / +25.9 / +17.0 ps
   * - shift setup, SS
     - +849.1 ps
     - +868.9 ps
   * - clock skew and latency; port registers at SS, clk_core / clk_tx
     - 56.2, 306.1 ps; 28.7 / 18.6 ps
     - 71.6, 285.7 ps; 32.5 / 31.7 ps
   * - IR drop, VDD / VSS
     - 2.67 / 2.39%
     - 2.67 / 2.39%
   * - power, workload at TT
     - 197.7 mW
     - 198.0 mW
   * - cells, synthesized / placed
     - 48,414 / 62,234
     - 49,098 / 62,678
   * - coverage, lines / branches; mutants
     - 98.7 / 98.8%; 28 of 30, 20 of 20
     - 98.75 / 98.87%; 28 of 30, 20 of 20

The recovery check of the synchronizers' set pins passed with 1,093.7 ps at SS (``rst_core_n`` to
``u_core_reset_sync.held_reg/SETN``), and the crossings check took the new synchronizer as a reset scheme, the raw
reset reaching only its two set flip-flops. The two surviving mutants are release 1.0's (the write window's direct
match and the slot stream's read bypass term).

``signoff run signoff/drumlin_rqp.toml --release`` on the same layout, after commit 58fb18a had added the renewed
figures, compared them::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS drumlin_rqp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true`` and nothing not run. The project's own pending row ``lane_lag_aim`` did not stop
it.

Hand-off
--------

``make handoff RUN=r31`` on the clean tree of commit 58fb18a collected the views, compared the packaged SDC with the
project's and read the LEF, the three Liberty views and the GDS back::

   handoff: packaged SDC agrees with the project's within 0.5 ps in func, shift at SS, TT, FF
   handoff: drumlin_rqp.lef loads, 1502 signal pins as the netlist's ports
   handoff: drumlin_rqp_SS.lib loads, cell drumlin_rqp
   handoff: /work/main/build/handoff/MANIFEST.txt, 16 files, run r31, tree 58fb18a

The pin map page written from this run's LEF differs from run r28's only in the run it names.

Run r32 rebuilt this layout from a fresh clone with an empty build folder (``runs/r32_clone.rst``).
