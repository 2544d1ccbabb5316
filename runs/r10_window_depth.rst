Window depth and the first fixes
================================

The bench findings F1 to F4 and the channel turn order were fixed in the RTL (commit bb2eb11), and
``WINDOW_DEPTH`` was set from the synthesized size. Each window entry costs about 1,060 cells over the four
channels::

   WINDOW_DEPTH 16   55,594 cells
   WINDOW_DEPTH 12   51,361 cells
   WINDOW_DEPTH  9   48,520 cells   (12,510 um2 with the macros' Liberty area)

A depth of 9 comes nearest the planned 48,000. All eleven bench runs pass at 9, and the workload run gives
``tx_cycles_per_flit`` 4.000, the same as at 16 and 12.

The flow was then run through placement on this netlist (``make placed FLOW_OUT=build/lead/flow``). The L-shaped
core came out at 24,284 um2 (die 172.368 x 171.990 um), and the column above the notch uses 41% of its free area.

.. list-table::
   :header-rows: 1

   * - figure (SS, ideal clocks)
     - r05, WINDOW_DEPTH 16
     - r10, WINDOW_DEPTH 9
   * - worst setup slack, clk_core (ps)
     - +0.1
     - +49.3
   * - worst setup slack with global-route parasitics (ps)
     - -23.5
     - +46.5
   * - worst setup slack, clk_tx (ps)
     - +464.7
     - +444.7
   * - hold before the clock trees, SS (ps)
     - -25.7
     - -25.7
   * - placed instances
     - 62,320
     - 54,396

The worst ``clk_core`` paths now run from ``req3_valid`` (440 ps input budget) to the ingress counters, 7 to 10
cells deep. Hold is repaired after the clock trees. Global routing found no overflow.
