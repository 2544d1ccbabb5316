Scan chain order and global routing
===================================

The first global route after the clock trees did not converge. After three congestion iterations it reported 653
overflows and almost twice the wire of the placed design::

   M3              739871        417666           56.45%             0 /  3 / 248
   M5              607831        330547           54.38%             0 /  3 / 196
   Total          3370936       1435550           42.59%             6 / 10 / 653
   [INFO GRT-0018] Total wirelength: 961523 um

The full run was still in its twelfth extra iteration after ten minutes and was stopped. Half-perimeter wire length
had already doubled at scan stitching (349,029 um after the flip-flop swap, 667,703 um after stitching). The chain
order sorted by strip and then by x with two stable sorts in the wrong order, so x decided and every chain zigzagged
over the whole height of the block at each column. With the sorts swapped, chains walk each 16-row strip
alternately left and right.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - HPWL after scan stitching (um)
     - 667,703
     - 375,928
   * - global route wire length (um)
     - 961,523
     - 592,221
   * - global route overflow
     - 653 after 3 iterations
     - 0
   * - global route runtime
     - over 10 min
     - 1 min

The chain lengths did not change, and the shift simulation passed again on the new scan netlist.
