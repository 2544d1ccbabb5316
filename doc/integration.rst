Integration notes
=================

One copy of ``drumlin_rqp`` serves each UCIe-Memory link, eight on the compute die. Each copy is a hard block with
the L-shaped outline of :doc:`specification`, and the adapter and PHY macro fill its notch.

Hand-off views
--------------

``make handoff`` collects the views of the layout in ``build/flow/`` into ``build/handoff/`` and writes
``MANIFEST.txt`` beside them, which gives the size and SHA-256 of every file with the commit and the run that built
it.
``make handoff-package FLOW_OUT=<folder> HANDOFF_OUT=<folder>`` packages a layout that is already built, with no
flow stage run first.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
     - written by
   * - GDS
     - ``gds/drumlin_rqp.gds``
     - finish stage (``make final``)
   * - LEF with the L outline
     - ``lef/drumlin_rqp.lef``
     - views stage, SS session (``make views``)
   * - Liberty for SS, TT and FF, each written with one corner loaded
     - ``lib/drumlin_rqp_<corner>.lib``
     - views stage
   * - final netlist
     - ``netlist/drumlin_rqp.v``
     - finish stage
   * - SPEF for each corner
     - ``spef/drumlin_rqp_<corner>.spef``
     - views stage
   * - SDC for ``func`` and ``shift``, with ``budget.tcl``
     - ``sdc/``
     - ``scripts/handoff_sdc.py``, from ``constraints/``
   * - per-lane window report at SS and FF
     - ``reports/lane_window_final_<corner>.txt``
     - ``make lane-report``
   * - scan chain order
     - ``reports/scan_chain_order.txt``
     - scan stage
   * - spare cells
     - ``reports/spare_cells.txt``
     - finish stage

Pins
----

Each pin group lies on the edge nearest the logic that serves it. :doc:`pin_map` gives the position, layer and
pitch of every group and the supply pins and obstructions, as the hand-off LEF has them. It is generated from that
LEF by ``scripts/pin_map.tcl`` (``make pin-map RUN=<run>``).

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order along the edge
   * - top, from the left
     - ``req0_*`` to ``req3_*``, each channel as data, mask, command, last, valid and ready
   * - left, from the top
     - ``credit_*``, then ``clk_core`` and ``rst_core_n``, ``status_*``, ``scan_en``, ``scan_in`` and ``scan_out``
   * - notch, vertical edge, from the notch corner down
     - ``clk_tx`` and ``fwd_a``, then lanes 0 to 15, each as its 16 data bits from bit 0 and then its valid
   * - notch, top edge, from the notch corner to the right
     - ``rst_tx_n`` and ``fwd_b``, then lanes 16 to 31, each as its 16 data bits from bit 0 and then its valid

Supply pins
-----------

``VDD`` and ``VSS`` are pins on M9 only. The block's top grid is a mesh of vertical M9 stripes over horizontal M8
stripes, all 1.6 um wide and 1.6 um apart, with each net at a pitch of 21.6 um. On both layers ``VSS`` comes first,
centred 2.0 um inside the core edge (4.16 um from the outline), and ``VDD`` follows 3.2 um further on. The M9 stripes
end 2.15 um inside the outline at the top and bottom, and in the column over the notch they start 1.0 um above it.
A chip grid on the same pitch, aligned to the block's origin, lies over every stripe and reaches it by V9 vias from
Pad.

Static IR drop inside the block is at most 3% of each rail (the specification's limit), and that is the block's
whole share, because the drop in the die's grid down to the block's M9 pins adds to it. The analysis adds 3 mW for
each 128x64 macro and 2 mW for each 64x64 macro (60 mW for the 24) to the workload's power. Run r31 measured 2.67% on
``VDD`` and 2.39% on ``VSS``.

Keep-out and layers over the block
----------------------------------

The block's core, and with it every row and cell, lies 2.16 um inside the outline on every edge, the notch edges
included. Its pins reach 0.24 um in from the outline on M4 and M5. Outside the outline the block needs only access
to its pins, by M4 wires at the left edge and the notch's vertical edge and by M5 wires at the top edge and the
notch's top edge.

Inside its own database the notch has no rows and is blocked for placement and for routing on every layer. The
abstract leaves the notch out altogether, so the adapter and PHY macro and the chip's wiring may use all of it.

.. list-table::
   :header-rows: 1

   * - layers over the L
     - the block's use
     - the chip's use
   * - M1 and M2
     - the cells' own wiring, supply rails under every row, signals on M2
     - none
   * - M3 to M7
     - signals, supply straps on M5 to M7
     - none
   * - M8 and M9
     - supply mesh, pins on M9
     - its own wires clear of the block's straps and pins, and its grid onto the M9 pins
   * - Pad
     - none
     - its grid, with V9 vias onto the M9 pins

The abstract closes M1 to M7 over the whole L. On M8 it obstructs only the block's straps, and on M9 it has only the
supply pins, so the chip's grid can reach the pins from M9 or from Pad (see the obstructions in :doc:`pin_map`).

Clock insertion and forwarded clocks
------------------------------------

The chip balances its trees to ``clk_core`` and ``clk_tx`` with the arrivals below. The budgets of the request,
credit, status and scan ports count from the mean arrival at their domain's registers (midway between early and
late), so the chip must take that mean as the block's clock latency when it times them. The figures are
rising-edge arrivals measured from the port on the final database with extracted parasitics, one corner a session,
under the functional constraints with their derates. They include the constraints' ``BUFx2`` driver on each clock
port and their 6 fF load on ``fwd_a`` and ``fwd_b``. ``make integration-figures`` writes them with
``scripts/integration_figures.tcl`` into ``build/flow/reports/integration_figures_<corner>.txt``. The mean
arrival for the budgets equals the arrival that sign-off reports for each domain (283.4 and 285.7 ps at SS). Release 2.0
is a new layout, so its figures differ from release 1.1's (run r28: ``clk_core`` late mean 301.3 ps and maximum
333.6 ps, ``clk_tx`` late mean 327.6 ps and maximum 347.7 ps at SS). Figures published before run r24 were timed
without wire parasitics and are 20 to 110 ps short.

.. list-table:: Clock arrivals, release 2.0, run r31 (ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk_core``, mean arrival for the budgets
     - 283.4
     - 210.9
     - 170.3
   * - ``clk_core``, late arrival, min / mean / max
     - 265.5 / 306.6 / 341.2
     - 193.5 / 227.4 / 263.2
     - 153.4 / 183.0 / 222.3
   * - ``clk_tx``, mean arrival for the budgets
     - 285.7
     - 210.7
     - 167.7
   * - ``clk_tx``, late arrival, min / mean / max
     - 289.1 / 306.1 / 341.1
     - 210.2 / 225.3 / 257.6
     - 164.6 / 179.0 / 210.4
   * - ``clk_tx`` to ``fwd_a``, early / late
     - 63.9 / 73.4
     - 42.2 / 48.2
     - 30.2 / 34.4
   * - ``clk_tx`` to ``fwd_b``, early / late
     - 63.8 / 73.2
     - 42.1 / 48.1
     - 30.1 / 34.3

Each clock's skew over its registers was 75.7 ps (``clk_core``) and 52.1 ps (``clk_tx``) at SS in that run. The
``clk_core`` maximum lies at channel 0's write-buffer macros and the configuration value registers, whose twelve last
clock buffers the tuned stage swaps for their SLVT twins to keep the skew within 78 ps (82.2 ps before).

Timing model
------------

Each Liberty view models the block's boundary in ``func`` at one corner. It is written from the final database with
extracted parasitics read back as SPEF and only that corner's libraries loaded, since with several corners loaded a
forwarded clock's latency mixes them. Its constraints are the functional SDC without the input drivers, which the
model would otherwise count into every arc. Views written before run r24 timed pin loads only, and their
clock-to-output figures are 80 to 200 ps short at SS.

.. list-table::
   :header-rows: 1

   * - item
     - in the Liberty
   * - request, credit and ``scan_in`` inputs
     - setup and hold against ``clk_core``, or ``clk_tx`` for ``scan_in[7]``
   * - ``req<c>_ready``, ``status_*``, ``scan_out``
     - clock-to-output from ``clk_core``, or ``clk_tx`` for ``scan_out[7]``
   * - lane data and valid
     - clock-to-output from ``clk_tx``, insertion delay included, with no arc against ``fwd_a`` or ``fwd_b``
   * - ``fwd_a``, ``fwd_b``
     - arcs referred to the forwarded clock's own pin, so no delay from ``clk_tx``
   * - ``clk_core``, ``clk_tx``
     - insertion delay as the minimum and maximum clock tree path, taken with an ideal edge at the port and so
       shorter than the arrivals above
   * - ``rst_core_n``, ``rst_tx_n``
     - setup against their own clock
   * - ``scan_en``
     - no arc, since ``func`` holds it at 0
   * - the 24 macros
     - their typical view at every corner, derated by 10%, though no port arc passes through a macro
   * - ``shift`` mode, crossings, internal paths, power
     - not modelled

The Liberty therefore cannot time the lanes against their forwarded clocks. The lane window is held at the pins by
the per-lane window report (``scripts/lane_window.tcl``, ``make lane-report``) at SS and FF, which takes each lane's
bits and valid against the arrival of ``fwd_a`` or ``fwd_b`` at its own pin. Any skew that the wiring between these
pins and the PHY adds between a lane and its forwarded clock comes out of the PHY's window.

Port budgets
------------

Every port budget is in ``constraints/budget.tcl``. The block's SDC files source it, and the neighbours' constraints
must source the same file, so the two ends of each interface use one number.

The block's own SDC files also source the sign-off command's ``sdc.tcl``, whose ``at_mean_arrival`` refers each
port budget to the clock pin of the register nearest the mean clock arrival of its domain. The packaged SDC files
are standalone. They are the block's SDC files without that line, and they source only the ``budget.tcl`` beside
them, which is the block's with an ``at_mean_arrival`` of its own. Before the tree is built (``clock_tree_built``
unset or 0) it gives only the clock. Once ``clock_tree_built`` is set, it also gives the register clock pin that the
sign-off command chose on the released layout. That pin differs by corner and by mode, so the session must set
``rqp_corner`` to ``SS``, ``TT`` or ``FF`` before ``read_sdc``, and the mode is taken from the name of the SDC file:

.. code-block:: tcl

   set clock_tree_built 1
   set rqp_corner FF
   read_sdc sdc/drumlin_rqp_func.sdc

If ``rqp_corner`` is unset or names another corner, ``read_sdc`` stops with an error that says so. The packaged SDC
files must keep their names, and the pins hold only for the netlist of the same hand-off. Neighbours that source the
packaged ``budget.tcl`` get this ``at_mean_arrival`` as well, so they must not call it for their own clocks.

Release 2.0's netlist holds twelve SLVT cells (the tuned ``clk_core`` buffers) among LVT and RVT cells, so a session
that times the netlist flat must read the kit's SLVT libraries too.

The hand-off targets read the packaged netlist, SPEF and SDC with the kit's libraries in an OpenROAD session that
loads no file of the sign-off command, with ``rqp_corner`` set to the session's corner, and repeat the session with
the block's own SDC, in both modes at each corner. They fail unless the two sessions count from the same reference
pins and give the same counts of constrained and unconstrained endpoints, and the worst setup and hold slack of all
paths, of the port paths and of each port agree within 0.5 ps. They also fail if the packaged ``at_mean_arrival``
accepts an unset or unknown ``rqp_corner``. The figures are written to ``sdc_comparison.txt`` in the folder
``HANDOFF_LOGS`` (``build/handoff_logs/`` by default).

Far end and link reset
----------------------

A reset of either clock domain is a link reset. It runs a link flush, or joins the flush that the core side is
ending, and the far end learns of every flush from the link reset mark, one ``clk_tx`` cycle in which every lane
valid is low and every lane data bit is one (interface, "Link flush"). Normal operation never sends it. A core
reset that joins a flush whose mark has already been sent gets no mark of its own, and nothing is sent between that
mark and the first flit after the core reset. On the mark the far end must drop a flit that it has not received
whole, with every request in it, and every request that it has received only in part, and must keep and complete
the requests that it has received whole. It must drive ``credit_idle`` high only while it holds no request of this
link, has no credit return left to send and has no flit sent before the reset still in flight, so after a link
reset only once it has acted on the mark. After a link reset the block places no slot until it samples
``credit_idle`` high, and drops the returns that arrive before, because they belong to requests sent before the
reset. A far end that tied ``credit_idle`` high would let the block overrun its buffers after a transmit reset.

The PHY captures lane data on the rising edge of the forwarded clock that follows the launch. The block keeps each
lane's data within the window of 500 ps of setup and 100 ps of hold at the pins, at SS and FF.

Resets
------

``rst_core_n`` and ``rst_tx_n`` may be asserted and released independently and at any time after power-on. Each
acts at the fourth edge of its own clock after the assertion, and after the release of ``rst_core_n`` the first beat
is transferred at the sixth ``clk_core`` edge (interface, "Resets"). The requesters must be reset with
``rst_core_n`` or abandon the packets that a core reset cuts. At power-on both resets must be asserted together for
at least four edges of each clock. The lanes are undefined until the fourth ``clk_tx`` edge with ``rst_tx_n`` low,
so the PHY must not take a flit from them before that edge, for example by starting the link only after
``rst_tx_n`` is released. After power-on the lanes stay idle, apart from the link reset mark, until the first link
flush has completed, a few cycles after both resets are released.

Power
-----

In run r31 the block drew 198.0 mW at TT under the testbench's sustained workload, of which 176.6 mW are the macros'
Liberty figures. The macros have a typical view only, so the figure is an estimate. It also leaves out glitch power,
because the activity comes from a simulation without cell delays.

Scan
----

Eight chains run from ``scan_in[c]`` to ``scan_out[c]``, each on one clock. In shift, ``scan_en`` is high, both
clocks run at 10 ns from the tester and every clock gate is held open. In functional mode ``scan_en`` must be held
low. The constraints hold ``scan_en`` at 1 in ``shift`` and at 0 in ``func``, so neither mode times its change, and
it must change only while both clocks are stopped. The two flip-flops of each reset synchronizer that the reset
input sets are on no chain, and no chain ends on a synchronizer's first stage. ``reports/scan_chain_order.txt`` gives each chain's
flip-flops from ``scan_in`` to ``scan_out``.

Each release has its own chain order, and patterns must be generated from its own ``reports/scan_chain_order.txt``
and netlist. Release 2.0's chains hold three more flip-flops in each domain than release 1.1's, those of the reset
synchronizers.

.. list-table:: Scan chains, release 1.1 (run r28) and release 2.0 (run r31)
   :header-rows: 1

   * - chain
     - clock
     - ports
     - flip-flops, 1.1
     - flip-flops, 2.0
   * - 0
     - ``clk_core``
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,225
     - 1,225
   * - 1
     - ``clk_core``
     - ``scan_in[1]``, ``scan_out[1]``
     - 1,224
     - 1,225
   * - 2
     - ``clk_core``
     - ``scan_in[2]``, ``scan_out[2]``
     - 1,224
     - 1,225
   * - 3
     - ``clk_core``
     - ``scan_in[3]``, ``scan_out[3]``
     - 1,224
     - 1,225
   * - 4
     - ``clk_core``
     - ``scan_in[4]``, ``scan_out[4]``
     - 1,224
     - 1,224
   * - 5
     - ``clk_core``
     - ``scan_in[5]``, ``scan_out[5]``
     - 1,224
     - 1,224
   * - 6
     - ``clk_core``
     - ``scan_in[6]``, ``scan_out[6]``
     - 1,224
     - 1,224
   * - 7
     - ``clk_tx``
     - ``scan_in[7]``, ``scan_out[7]``
     - 601
     - 604

Spare cells and changes after hand-off
--------------------------------------

Spare groups are placed after global placement on a regular grid over the L core, moved off the macros and their
halos. Each group holds an inverter, a buffer, a NAND2, a NOR2, an AOI21 and a scan flip-flop beside a tie-low cell
that holds every input low. The logic cells, the tie cell and its net are ``dont_touch``. The flip-flop is not,
because the clock tree builder stops at a ``dont_touch`` sink, and it is clocked by the domain of the register
nearest to it. Every spare instance is named ``spare_r<row>_c<column>_<kind>`` (kind ``inv``, ``buf``, ``nand2``,
``nor2``, ``aoi21``, ``flop`` or ``tie``), so that a query on ``spare_*`` finds them, and
``reports/spare_cells.txt`` lists each with its master, place and ``dont_touch`` mark. There are 70 groups on a
16.2 um grid, 490 cells in all, about 1% of the synthesized netlist.

Every build also repairs hold and setup after routing, in the ECO stage (``make eco``, ``flow/eco.tcl``) between
routing and the tuned stage. On extracted parasitics it adds and resizes cells, legalises with only those cells free
to move, updates the global route of the changed nets and routes every signal net again in detail. It belongs to the flow that made the hand-off and changes base layers,
so it is no metal-only change.

The chip team asks for a metal-only change with the run of the hand-off that it applies to (from its manifest), the
change itself as an RTL edit or as gates to add, and the nets and ports that it touches. The block's frozen RTL and
scripts stay as they are, so that ``make`` still rebuilds the released database. The change is a script on that
database that takes spare cells near the nets concerned and changes only wires and vias, with any RTL edit kept as a
patch in ``eco/`` that is applied to a copy, and it is signed off by its own configuration with the same limits.
The outline, the pins and the supply pins stay as in :doc:`pin_map`, and ``make handoff`` delivers the new views
with a manifest that names the change's run.
