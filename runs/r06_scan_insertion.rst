Scan insertion and the shift simulation
=======================================

``flow/scan.tcl`` ran on the placed database of the fourth netlist. It replaced 10,783 ``DFFHQNx1`` flip-flops by
``SDFHx1`` (same cell name and place, then legalized), tied the SE pins of the 101 clock gates to ``scan_en`` and
stitched eight chains by location. The four flip-flops with an asynchronous reset (both reset synchronizers) stay
out of the chains. The run took 38 s::

   scan: 10783 flip-flops replaced
   scan: 101 clock gates opened by scan_en
   scan: scan_en tree of 14 branches and 166 leaves

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
   * - 0 and 1
     - ``clk_core``
     - 1,455 each
   * - 2 to 6
     - ``clk_core``
     - 1,454 each
   * - 7
     - ``clk_tx``
     - 603

``clk_tx`` holds 603 of 10,783 flip-flops, so it gets one chain of eight, which matches the shift constraints.

The first version left ``scan_en`` to ``repair_design``, which built a daisy chain of 30 buffers (3.5 ns to the last
SE pin). The tree is now built by bins of 12 um and 45 um. In the flow mode, where ``scan_en`` is free, the clock
gates' SE pins still missed setup by 121 ps against the 400 ps left-edge budget, which ``scan_en`` never has to meet
(it is held at 0 in functional mode and runs at 10 ns in shift). The back-end stages therefore put a setup false
path on ``scan_en`` in their own sessions only.

Shift simulation
----------------

``tests/scan/run_scan_shift.sh`` (Verilator, the kit's combinational models, own models of the scan flip-flops, the
clock gate and the reset flip-flop) shifted 256 random bits through every chain of the scan netlist::

   chain 0: 1455 flip-flops, 0 bits wrong
   chain 7: 603 flip-flops, 0 bits wrong
   PASS: 2048 bits shifted through 8 chains

On a copy under ``build/`` with the SI pin of the last flip-flop of chain 0 tied low, it failed as it should::

   chain 0: 1455 flip-flops, 128 bits wrong
   FAIL: 128 of 2048 bits wrong

The first runs failed on every chain because the testbench declared its expected bit with an initializer inside
the loop, which SystemVerilog evaluates once. The check was then proven on a stand-in of eight short chains, where
it passed and found a chain given the wrong length.

Not run: capture of functional data through the chains (there is no ATPG), and the simulation on the final netlist
is the ``scan-sim`` target.
