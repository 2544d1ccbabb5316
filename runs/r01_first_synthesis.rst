First synthesis
===============

The first RTL whose file list elaborated was synthesized with ``make synth``: Yosys with read_slang, the ASAP7
LVT and RVT libraries at SS, flip-flops mapped to ``DFFHQNx1`` (the scan twin of ``SDFHx1``) with ``DFFHQx4`` barred,
and the 24 register files as black boxes from the kit's Liberty. The run took 73 s.

::

   52034 1.32E+04 cells
   10741 3.13E+03   DFFHQNx1_ASAP7_75t_L
       4    1.516   DFFASRHQNx1_ASAP7_75t_L
     101   26.506   ICGx1_ASAP7_75t_R
    2513  183.198   BUFx2_ASAP7_75t_L
    1444  105.268   BUFx2_ASAP7_75t_R
   Chip area for module '\drumlin_rqp': 13214.119560

The count is 8% over the planned 48,000 cells and well inside the size ceiling. About 4,000 of the cells are
buffers that ABC inserts for fanout. The four ``DFFASRHQNx1`` are the two reset synchronizers, which have no scan
twin. No SLVT cell is used.

The floorplan was sized from this netlist: 7,160 um2 of cells and 6,180 um2 of macros (LEF outlines) at 52% give an
L-shaped core of 25,632 um2, a die of 176.256 x 176.040 um and a notch of 64.368 x 60.480 um.

The RTL changed three times on the same evening. The later counts are in the table.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - area (um2)
     - flip-flops
   * - first file list
     - 52,034
     - 13,214
     - 10,745
   * - second
     - 55,282
     - 13,533
     -
   * - third (r04)
     - 55,581
     - 13,547
     - 10,796
   * - fourth (r05)
     - 55,934
     - 13,586
     - 10,795

In the third netlist the write windows hold 3,924 flip-flops and the slot streams 3,084, counted by instance name.

With the fourth RTL, synthesis runs of the same flow with ``WINDOW_DEPTH`` at 12 and 8 gave 51,903 and 47,032 cells
(12,993 and 12,311 um2), about 1,100 cells for each entry of the four windows.
