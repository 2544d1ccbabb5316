Fixed outline, spare cells and the post-route ECO stage
=======================================================

The layout of run r15 passed sign-off, but its hold slack (+4.3 ps at SS, +4.9 ps at FF) lay 5 to 6 ps below the
flow's repair margin of 10 ps, because repair stopped at global-route parasitics. Flat timing of the die reads hold
inside a block 4 to 6 ps worse than the block alone, so that margin could turn into a violation at the chip. This
run fixes the outline, adds spare cells and a repair stage on the routed database, and rebuilds the layout with the
RTL of commit 6528612 (unchanged since the freeze).

Fixed outline
-------------

The locked limits now carry the die area as a goal (at most 29,600 um2). The floorplan took its outline from the
synthesized area until now. It now takes the numbers that run r15's floorplan derived (die 171.936 x 171.720 um,
notch 64.368 x 60.48 um, margin 2.16 um), and stops when the synthesized netlist fills less than 51% or more than
53% of the fixed L core, or when a size is off its grid. The floorplan database was byte-identical to the derived one
(``cmp``). Both stops were seen on a scratch copy of the settings::

   die 159.840 x 159.840 um:  Error: floorplan.tcl, 73 the synthesized cells and macros fill 0.619 of the fixed core, outside 0.51 to 0.53
   notch 64.0 um wide:        Error: floorplan.tcl, 32 notch width 64.0 um is off its 0.432 um grid

Spare cells
-----------

Seventy spare groups (490 cells) are added in the detailed-placement stage, after global placement and tie repair,
on a 16.2 um grid over the L core (the specification, Spare cells). The first layout with them had 840 of the 980
supply pins of the spare cells unconnected, because ``global_connect`` skips ``dont_touch`` cells (``ODB-0383``).
The spares are now connected before they are marked. The floorplan check gained a spare-cell item, which failed on
that layout and on r15's, which has no spares::

   FAIL spare_cells: 70 groups (range 60 to 80); faults: {spare_r00_c00_tie unpowered} ...
   FAIL spare_cells: 0 groups (range 60 to 80); faults: none

Post-route ECO stage
--------------------

``flow/eco.tcl`` (``make eco``) reads the routed database, extracts it, repairs slew, setup and hold with both
corners loaded, legalises with every unchanged cell locked, and routes again. Three attempts at the routing part
were made on trial databases:

* Only the wires of the 637 changed nets destroyed (as ``signoff help closing`` describes for sky130): the detailed
  router reassigned tracks for every net over the kept wires, reported 1,860,595 violations after its first pass and
  stopped with ``checkConnectivity break`` on 7,813 nets, as the repair tried in run r11 did.
* The same, with the guides of the 61,593 unchanged nets cleared: the router read 7,672 guides and assigned only the
  changed nets, but still reported 1,860,690 violations and 7,851 broken nets, for example
  ``g_channel[0].u_slot_stream.returned_slot[103] 4 pin not visited``. The installed detailed router does not take
  over routed wires.
* Every signal wire destroyed and all nets routed again in detail on the incrementally updated global route: clean
  in 19 minutes (0 violations, 0 antenna violations), with hold +12.8 ps and setup +29.4 ps in the flow's extracted
  timing.

The stage keeps the third way. The first layout built with it then failed sign-off in three ways, each fixed in the
stage:

* Setup at SS read -3.2 ps from ``req3_valid`` to ``req3_ready_reg``: the hold repair had put a delay cell
  (``HB4xp67``, 112 ps at SS) on that input path. Hold cells now must leave the setup margin of 25 ps.
* Routing (5,500 corner-spacing and end-of-line misses on M2 to M6), DRC and LVS (11 database shapes missing from
  the GDS): the stage saved its database after ``extract_parasitics``, which drops the router's patches. It now
  saves first.

That layout read hold +28.3, +20.5 and +14.9 ps at SS, TT and FF in sign-off, so the margin of 18 ps held.

Clock port skew
---------------

In r15 the latest ``clk_core`` port register, ``channel_config_index[9]_reg``, sat 50.7 ps after the mean, against
a limit of 55.6 ps. It is one of the configuration registers in the ingress band above the channel macros. Its leaf
buffer (``clkbuf_leaf_170``) was driven from a level-6 buffer that the obstruction-aware tree builder had placed
below the macro row, 51.9 um away, while a buffer of the same level lay 3.3 um from the leaf. At the tree stage
(SS, placement estimates) that leaf was the latest of the domain:

.. list-table:: ``clk_core`` at the tree stage, SS, placement estimates, ps
   :header-rows: 1

   * - tree
     - skew
     - latest register
     - worst port register from the mean
   * - as built (r15's scripts)
     - 85.4
     - 352.4
     - 49.9
   * - leaves over 30 um from their driver moved to the nearest buffer of the same level
     - 77.3
     - 344.4
     - 41.8
   * - the same, with at most three such leaves on a buffer
     - 85.4
     - 352.4
     - 50.0
   * - the same as the second, with a buffer that takes more than three split in two
     - 76.5
     - 343.5
     - 38.2

The clock tree stage keeps the last. On this layout 22 leaves were moved and three level-6 buffers split.

Results
-------

The layout was built by ``make routed`` and ``make eco final views own-checks`` at eight threads into a build
folder of its own, from the scripts of commit c9a3c4b (the clock tree, spare and ECO changes) and the RTL of commit
6528612. Stage times: routing 1,319 s, ECO 1,383 s (detailed routing 19 minutes of it), final 23 s.

Global routing had no overflow and detailed routing ended clean, before and after the ECO::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: 1266 cells added, 0 removed, 2518 nets changed
   eco: 60591 nets to route again

The ECO found 2 setup endpoints under its margin of 25 ps and 1,347 hold endpoints under 18 ps in the flow's
extracted timing (both corners loaded), and added 29 buffers for slew and 1,237 hold cells. The flow's slack went
from +14.2 ps setup and -10.7 ps hold (a scan-in hop) to +19.1 ps and +15.5 ps.

``signoff run signoff/drumlin_rqp.toml --record`` on that layout gave
``SIGNOFF PASS drumlin_rqp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, and its
figures are in ``runs/signoff.csv``::

   hold/func/FF 0.015383 ns (at least 0), scan_in[7] to lane_a_data[255]_reg/SI
   setup/func/SS 0.023052 ns (at least 0), req1_valid to g_channel[1].u_ingress.read_total[13]_reg/D
   port_skew/func/SS/clk_core 0.032079 ns (at most 0.05555), channel_config_value[166]_reg/CLK at 0.3073, mean 0.2752
   drop/VDD 2.6661 % (at most 3)

.. list-table:: Sign-off and own checks, r15 against r16
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - setup slack, func, SS / TT / FF (ps)
     - +20.1 / +210.9 / +317.9
     - +23.1 / +212.1 / +316.7
   * - hold slack, func and shift, SS / TT / FF (ps; target at least +10)
     - +4.3 / +6.6 / +4.9
     - +27.9 / +20.2 / +15.4
   * - shift setup, SS (ps)
     - +849
     - +845.5
   * - port skew, clk_core / clk_tx, SS (ps; limits 55.6, 66.7)
     - 50.7 / 28.6
     - 32.1 / 17.7
   * - clock skew / insertion, clk_core, SS (own check, ps)
     - 31.9 / 224.2
     - 38.9 / 224.2
   * - clock skew / insertion, clk_tx, SS (own check, ps)
     - 14.0 / 289.8
     - 14.0 / 289.8
   * - lane group spread, SS / FF (own check, ps)
     - 14.2 / 7.9
     - 14.2 / 7.9
   * - lane lag, SS / FF (own check, ps)
     - 279.3 to 360.8 / 162.0 to 200.1
     - 279.3 to 360.8 / 162.0 to 200.1
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - IR drop, VDD / VSS
     - 2.66% / 2.39%
     - 2.67% / 2.39%
   * - power, workload at TT (mW)
     - 197.3
     - 197.6
   * - die area (um2; goal at most 29,600)
     - 29,524.8
     - 29,524.8
   * - placed cells (sign-off), cell area
     - 59,498, 8,361 um2
     - 61,212, 8,546 um2
   * - utilization, sign-off (core rectangle) / own (L core)
     - 52.4% / 60.2%
     - 53.0% / 60.9%
   * - wire length
     - 415,738 um
     - 417,877 um
   * - SLVT cells
     - 0%
     - 0%

The hold target of +10 ps is met at every corner in both modes, and setup at SS is 3 ps better than r15's. The
``clk_core`` port skew fell from 50.7 to 32.1 ps, and its worst register is now ``channel_config_value[166]_reg``.
The register skew of ``clk_core`` in the own check rose from 31.9 to 38.9 ps, because the moved leaves arrive
earlier (the earliest register is at 185.3 ps against 192.3 ps in r15), within the limit of 80 ps. The ``clk_tx``
tree, the lanes and their windows are unchanged.

What was not run
----------------

The DRC deck ran on 65 of the die's 324 windows, as sign-off's note says. The flow's own timing report
(``make timing-eco-SS``) was run at SS only, and still lists the scan-in hops as hold misses in ``func`` because it
does not hold ``scan_en`` at 0. The tree-stage comparison above rests on placement estimates of a database without
spares. No metal-only change was tried on the spare cells. Flat timing of the die was not run, so the 4 to 6 ps that
it takes from the hold slack is the figure of ``signoff help closing``, not a measurement of this block.
