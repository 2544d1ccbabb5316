Clock trees, trunk delay and macro clocks
=========================================

``flow/cts.tcl`` builds one tree per domain with M5 clock wires, takes the 48 macro clock pins and the two forwarded
clock buffers off the nets first, and then repairs setup and hold with SS and FF loaded together. Three runs
decided its shape. Figures are late arrivals at the register clock pins at SS with placement parasitics and the
5% derate, measured by ``scripts/clock_report.tcl``, macros included.

The first run hung each macro clock pin on the nearest register leaf. Four macro pins on one BUFx8 leaf made it slow
(123 ps, 176 ps slew), so its registers and the macros arrived last::

   rank 10200: 431.7 read_command[248]_reg/CLK clknet_leaf_271_clk_core_regs

The second run gave every macro pin a BUFx4 of its own, fed from the parent of the nearest ungated register leaf.
A BUFx4 driving 25 fF and its wire took 70 ps at SS against about 45 ps for a register leaf, so the macros still
came last (396 to 411 ps), and the clock port's BUFx2 driver took 74 ps into the long net to the root. The third
run uses BUFx12f for the macro buffers and puts a BUFx12f beside the ``clk_core`` port.

The ``clk_tx`` trunk adds BUFx4 cells between the port net and the tree's root, after ``fwd_a`` and ``fwd_b``
branch off, until lane data lags its forwarded clock by about 370 ps at SS::

   cts: lane lag at SS 198.7 ps after 0 trunk buffers
   cts: lane lag at SS 386.8 ps after 7 trunk buffers

.. list-table::
   :header-rows: 1

   * - run
     - clk_core skew (ps)
     - clk_core insertion (ps)
     - clk_tx skew (ps)
     - clk_tx insertion (ps)
   * - macros on leaves
     - 125
     - 431
     - 
     - 
   * - macro BUFx4
     - 104
     - 411
     - 64
     - 397
   * - macro BUFx12f, port buffer
     - 78
     - 344
     - 35
     - 367

At FF the third run gives 66 ps and 220 ps for ``clk_core`` and 28 ps and 216 ps for ``clk_tx``. The ``clk_tx``
insertion at SS stays 17 ps over 350 ps, because the trunk is sized for the lane lag and the figure includes the
derate and the port driver. Registers on port paths lie within 35 ps of their domain's mean (55 ps allowed for
``clk_core``, 67 ps for ``clk_tx``). Hold repair added 6.7% of area, most of it at input ports, whose minimum input
delay is 0 from the mean arrival.

Not settled: the gated write-window branches still arrive about 40 ps before the mean, which is most of the
``clk_core`` skew.
