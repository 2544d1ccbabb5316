Lane group B on its own pin layer
=================================

The pin stage chose the layer by edge name and gave the notch's top edge the horizontal layer, so the pins of lane
group B, ``fwd_b`` and ``rst_tx_n`` were M4 shapes on a horizontal edge. They are now on M5, like the request pins on
the top edge::

   lane_b_data[0] M5 115440 60480 115464 60720
   lane_a_data[0] M4 113376 58656 113616 58680

The flow was rerun by ``make ci-flow placed`` in a scratch output folder, on the fourth netlist (55,934 cells, see
the first synthesis record). Global placement took 380 s on a loaded machine, detailed placement 40 s. Both modes of
the global-placement check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - worst setup slack after global placement (ps)
     - -59.2
     -
   * - worst setup slack, placement parasitics (ps)
     - +0.1
     - +306.4
   * - worst setup slack, global-route parasitics (ps)
     - -23.5
     -
   * - TNS, global-route parasitics (ps)
     - -42.7
     -
   * - worst hold slack, ideal clocks (ps)
     - -25.7
     - -66.5

.. list-table:: Worst setup path of each clock at SS, placement parasitics
   :header-rows: 1

   * - clock
     - slack (ps)
     - cells
     - start
     - end
   * - ``clk_core``
     - +0.1
     - 13
     - ``req3_valid``
     - ``req3_ready_reg/D``
   * - ``clk_core``, between registers
     - +9.2
     - 15
     - ``u_ingress0.write_release_reg``
     - ``outstanding[71]_reg/D``
   * - ``clk_tx``
     - +464.7
     - 9
     - ``fifo_read_beat[0]_reg``
     - ``lane_b_data[65]_reg/D``
   * - ``fwd_a``
     - +677.5
     - 1
     - ``lane_a_data[84]_reg``
     - ``lane_a_data[84]``
   * - ``fwd_b``
     - +664.9
     - 1
     - ``lane_b_data[26]_reg``
     - ``lane_b_data[26]``

Global routing found no overflow. The column above the notch uses 42% of its free area, the band beside the notch
24% and the rest of the L 45%.

Not run: clock trees, scan insertion, hold repair and routing. The lane figures rest on ideal clocks and move by the
``clk_tx`` insertion delay once the tree is built.
