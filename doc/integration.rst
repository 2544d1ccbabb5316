Integration notes
=================

One copy of ``drumlin_rqp`` serves each UCIe-Memory link, eight on the compute die. Each copy is a hard block with
the L-shaped outline of :doc:`specification`, and the adapter and PHY macro fill its notch.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - made by
   * - GDS
     - ``make gds``
   * - LEF with the L outline
     - ``make lef``
   * - Liberty for SS, TT and FF, each written with one corner loaded
     - ``make liberty``
   * - final netlist
     - ``make netlist``
   * - SPEF for each corner
     - ``make spef``
   * - SDC for ``func`` and ``shift``, with ``constraints/budget.tcl``
     - ``constraints/``
   * - per-lane window report at SS and FF
     - ``make lane-report``

Port budgets
------------

Every port budget is in ``constraints/budget.tcl``. The block's SDC files source it, and the neighbours' constraints
must source the same file, so the two ends of each interface use one number.

Far end and link reset
----------------------

A reset of either clock domain is a link reset, and the far end learns of it from the link. It must drop a flit
that it has not received whole, with every request in it, and must keep and complete the requests of the flits that
it has received whole. It must drive ``credit_idle`` high only while it holds no request of this link, has no credit
return left to send and has no flit sent before the reset still in flight. After a link reset the block places no slot
until it samples ``credit_idle`` high, and drops the returns that arrive before, because they belong to requests sent
before the reset. A far end that tied ``credit_idle`` high would let the block overrun its buffers after a transmit
reset.

The PHY captures lane data on the rising edge of the forwarded clock that follows the launch. The block keeps each
lane's data within the window of 500 ps of setup and 100 ps of hold at the pins, at SS and FF.

Resets
------

``rst_core_n`` and ``rst_tx_n`` may be asserted and released independently and at any time after power-on. At
power-on both must be asserted together for at least two edges of each clock. A transfer at a request
port in the first cycle after the core reset ends is taken as usual. After power-on, the lanes stay idle until the
first link flush has completed, a few cycles after both resets are released.

Power
-----

The block's supply pins are on its M8 and M9 mesh. The static IR drop limit of 3% per rail is the block's share,
since the drop in the die's grid above it adds to it. The power figures count 3 mW for each 128x64 macro and 2 mW for
each 64x64 macro on top of the workload's power. The macros have a typical view only, so the figures are estimates.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, with ``scan_en`` high in shift. Chains never mix
the two clocks. In functional mode ``scan_en`` must be held low.
