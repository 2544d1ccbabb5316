First placement
===============

The stage scripts were run by hand on the first netlist (r01), from the floorplan to detailed placement, with the
SS corner alone. Global placement was timing and routability driven at a target density of 0.60 and took 4 minutes.

After global placement the worst setup slack was -95.3 ps (TNS -297.7 ps). Placement-stage repair needed only
threshold-voltage swaps::

   [INFO RSZ-0094] Found 7 endpoints with setup violations.
       final |       0 |      24 |        0 |      0 |     2 |    +0.0% |    0.248 | ...
   [INFO RSZ-0051] Resized 24 instances: 1 up, 0 up match, 0 down, 23 VT

Global routing of the placed design found no overflow (20% of the M2 to M7 resources used), and with its
parasitics the worst slack was -14.2 ps.

The first version of the global-placement check failed on 5,934 items::

   FAIL supply: place4961/VDD is not on VDD
   FAIL grid: VDD: PSM-0069

Timing-driven global placement inserts buffers of its own, and these were never joined to the supplies. The stage
now runs ``global_connect`` after ``global_placement``. The grid error came from ``check_power_grid`` on cells that
are not yet on their rows, so the check at this stage judges the grid's own shapes (``-floorplanning``) and leaves the
cells to the logical check of every supply pin.

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - detailed placement
   * - worst setup slack, SS (ps)
     - -95.3
     - +0.2
   * - TNS, SS (ps)
     - -297.7
     - 0.0
   * - instances
     - 52,034
     - 58,259 (5,560 taps, 1,723 ties)

Timing here is with ideal clocks and placement parasitics. Hold was not repaired.
