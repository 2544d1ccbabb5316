Pin access on the notch's top edge
==================================

The first detailed route stopped in pin access, on every pin of the notch's top edge::

   [ERROR DRT-0074] No access point for PIN/lane_b_valid[15].
   [ERROR DRT-0074] No access point for PIN/rst_tx_n.
   Error: route.tcl, 41 DRT-0074

All 274 of them (``lane_b_data``, ``lane_b_valid``, ``fwd_b`` and ``rst_tx_n``) were M4 shapes, 0.024 um wide and
0.24 um deep, on a horizontal edge, in the placed database that the back end started from. The request pins on the
die's top edge, on M5, had access. Two trials in ``pin_access`` alone separated the causes:

.. list-table::
   :header-rows: 1

   * - trial
     - pins without access
   * - as placed (M4, touching the notch)
     - 274
   * - M4, moved 0.24 um away from the notch
     - 274
   * - the same shapes on M3
     - 0

So the layer decided, not the notch's obstruction (which the die's polygon makes system-reserved, and which cannot
be trimmed). The pin stage has since put these pins on M5, the vertical pin layer. ``flow/route.tcl`` moves any pin
of that edge still on the horizontal pin layer to the vertical one in place, before global routing. The route then
passed pin access with the 274 pins on M5::

   route: 274 pins on the notch's top edge moved to M5

Not checked: whether the neighbour's abstract expects these pins on M5.
