Placement with the checks passing
=================================

``make ci-flow placed`` ran on the third netlist (55,581 cells) after the forwarded-clock buffers kept their
supplies (r03). Synthesis took 88 s, the power grid 44 s, global placement 281 s, detailed placement 28 s, each
corner's report 13 s and the routing estimate 42 s. Both modes of the global-placement check passed::

   CHECK PASS: constraints, macros and supplies in mode flow
   CHECK PASS: constraints, macros and supplies in mode shift

The same check was made to fail on a copy of the constraints in which ``req*_ready`` was misspelled::

   FAIL sdc_match: [WARNING STA-0366] port 'req*_redy' not found.
   FAIL constrained: There are 6 unconstrained endpoints. req0_ready
   CHECK FAIL: 10 items in mode flow

The floorplan check passed every item on the placed design. It was made to fail on a copy of the power-grid
database in which one FIFO macro was turned to R180 (and so moved into the notch) and ``req0_valid`` was moved to the
left edge, with eight scan chains expected::

   FAIL notch_cells: 1 instances in the notch u_crossing_fifo.u_beat4.u_macro
   FAIL pin_sides: 1 ports off their edge {req0_valid (left, top expected)}
   FAIL macros: 24 macros, R0 or MY, inside the core and apart; faults: {u_crossing_fifo.u_beat4.u_macro R180} ...
   FAIL scan_chains: not yet stitched (8 chains expected)
   CHECK FAIL: 4 items

Timing is with ideal clocks, one corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - worst setup slack, placement parasitics (ps)
     - +1.2
     - +289.5
   * - worst setup slack, global-route parasitics (ps)
     - -7.6
     -
   * - worst hold slack (ps)
     - -25.7
     - -66.5

The hold misses are the lane outputs, whose forwarded clock has its buffer while the lane registers still have an
ideal clock, the request inputs at a minimum input delay of zero, and the FIFO macros' write data. The clock
trees and hold repair will settle them.

Global routing found no overflow on M2 to M7 (20% of the resources used). By region, the column above the notch
uses 43% of its free area, the band beside the notch 22% and the rest of the L 45%.

The setup paths that limit the core clock all start at the request ports: ``req<c>_valid`` reaches
``req<c>_ready_reg`` through 12 to 15 cells after its 440 ps input budget. Between registers the worst path runs
from ``u_read_queue<c>.staging_valid_reg`` to ``u_slot_stream<c>.pair_ready_reg`` through 15 to 18 cells.

``signoff run --early`` could not run with the project's configuration, because ``design.json`` does not exist
yet. With a scratch design file naming the same sources it passed lock, placement, constrained and exceptions, and
failed two sdc items::

   fail driver/func: clk_core, clk_tx, rst_core_n and 1 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
   fail load/func: fwd_a, fwd_b: no [[timing.port]] gives load_ff (the SDC has 6)

With ``[[timing.port]]`` entries for ``clk_*``, ``rst_*``, ``fwd_*`` and ``scan_*`` in functional mode the same run gave
SIGNOFF PARTIAL with every early check passed. Those entries belong in the project's configuration.

Not run: clock trees, scan insertion, hold repair, routing and sign-off timing with extracted parasitics.
