Full rebuild and the first whole sign-off run
=============================================

The whole flow was rebuilt from synthesis on the RTL of commit 6528612 (``WINDOW_DEPTH`` 8, channels in one
generate block) with the scripts of commit b069e33, by ``make final views own-checks THREADS=8
BACKEND_THREADS=8`` into ``build/flow``. Stage times: synthesis 101 s, floorplan to power grid 56 s, global placement
about 8 minutes, detailed placement 37 s, scan 35 s, clock trees 231 s, routing 2,002 s (of it about 30 minutes of
detailed routing), finish 28 s, views 178 s, own checks 411 s.

Global routing found no overflow (M3 the fullest at 41% of its resource), and detailed routing ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table:: Flow reports, SS, ps (``build/flow/reports``)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - area (um2), utilization
   * - global placement, ideal clocks
     - +36.6
     -
     - 12,672, 45%
   * - detailed placement, 835 port buffers added
     - +24.5
     -
     - 12,807, 46%
   * - scan (9,130 scan flip-flops), ideal clocks
     - -137.6
     - -17.2
     - 13,515, 48%
   * - clock trees and repair (1,049 hold buffers)
     - -3.5
     - +14.3
     - 14,684, 52%
   * - global route, after repair
     - +6.3
     - +9.6
     - 14,699, 52%

The final database holds 59,522 cells with the 24 macros (sign-off counts 59,498 placed cells), 5,425 taps and
280,026 fill cells. The own utilization check reads 60.2% on the final database: cells and macros over the L
core's own area of 24,166 um2. Sign-off's 52.4% divides cells, taps and macros by the core's whole rectangle
(28,059 um2), notch included.

``signoff run signoff/drumlin_rqp.toml -j 8`` then ran whole on this layout (``build/signoff/drumlin_rqp``,
16 minutes). The bench, coverage and mutants checks of that run read a testbench with uncommitted additions, so
its function results are not quoted here; the run recorded in ``runs/signoff.csv`` repeats it on the committed
tree. Every check but the record passed, and the pending rows for electrical, power, IR drop and the RTL
comparison, which r13 had failed, now had nothing under them::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed    (37781 markers in 18 rules that stock blocks break too)
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  electrical   fail pending/*: nothing fails under the pending row drumlin_rqp:electrical: remove the row
   FAIL  power        fail pending/*: nothing fails under the pending row drumlin_rqp:power: remove the row
   FAIL  ir           fail pending/*: nothing fails under the pending row drumlin_rqp:ir: remove the row
   FAIL  rtl          fail pending/*: nothing fails under the pending row drumlin_rqp:rtl: remove the row
   OPEN  record       runs/signoff.csv has no row for drumlin_rqp

Those four rows were removed from ``signoff/pending``, the testbench additions that catch the surviving mutants were
committed (ec7b4d5), and the whole run was repeated on the tree of commit 2f20ec0 with ``--record -j 12``
(``build/signoff/record``, 12 minutes)::

   PASS  mutants      2 of 2 items passed    (28 of 30 drawn, 20 of 20 control)
   PASS  coverage     3 of 3 items passed    (lines 98.7%, branches 98.8%)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS drumlin_rqp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its layout figures equal those of the first whole run below.

``make signoff`` was then run in a fresh clone of commit b6302dd with an empty build folder and the default of
eight threads (50 minutes: routing 1,328 s, sign-off 552 s). Synthesis gave the same netlist (equal checksums), the
placement and scan reports were equal, and the command ended::

   PASS  record       22 of 22 items passed
   SIGNOFF PASS drumlin_rqp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check does not apply in a clone outside the project's folder, which has no locked files beside it.

Sign-off's notes say what these checks leave out. The DRC deck ran on 65 of the die's 324 windows (another
``--seed`` draws others), and 37,781 markers in 18 rules that stock blocks also break were not judged. ASAP7 has no
LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted. Equivalence and
the RTL comparison hold ``scan_en`` at 0 and leave ``scan_out`` out. Crossings inside the register-file models are
not seen, and the shift mode was not searched for crossings. Power takes its activity from a run without cell
delays, so glitch power is left out, and the macros' power is only what their Liberty states.

.. list-table:: Figures of this run (sign-off unless stated)
   :header-rows: 1

   * - figure
     - r13 (d454299, scripts of 0c5388a less their last edits)
     - r15
   * - setup slack, func, SS / TT / FF (ps)
     - +16.1 / +203.8 / +306.6
     - +20.1 / +210.9 / +317.9
   * - hold slack, SS / TT / FF (ps)
     - +20.9 / +13.7 / +3.7
     - +4.3 / +6.6 / +4.9
   * - port skew clk_core, clk_tx, SS (ps; limits 55.6, 66.7)
     - 47.7 (worst of both)
     - 50.7, 28.6
   * - slew, worst pin, SS (ps; limit 320)
     - 326 (6 pins over)
     - 302.6
   * - ports without a buffer
     - 16
     - 0
   * - power, workload at TT (mW)
     - no figure
     - 197.3
   * - IR drop, VDD / VSS
     - no figure
     - 2.66% / 2.39% (at most 3%)
   * - synthesized cells (sign-off count)
     - 48,520
     - 47,891
   * - clock skew / insertion, clk_core, SS (own check, ps)
     - 49.7 / 231.8
     - 31.9 / 224.2
   * - clock skew / insertion, clk_tx, SS (own check, ps)
     - 13.2 / 288.6
     - 14.0 / 289.8
   * - lane spread / group spread, SS (own check, ps)
     - 9.8 / 13.4
     - 11.2 / 14.2
   * - lane lag, SS / FF (own check, ps)
     - 278.9 to 359.4 / 162.4 to 197.5
     - 279.3 to 360.8 / 162.0 to 200.1
   * - utilization (sign-off, over the core's rectangle, with taps)
     - 52.3%
     - 52.4%
   * - utilization of the L core, cells and macros (own check)
     - not run on r13
     - 60.2%
   * - placed cells (sign-off), cell area
     - 60,610, 8,578 um2
     - 59,498, 8,361 um2
   * - wire length
     - 434,499 um
     - 415,738 um

The worst hold paths are the scan-in hop into ``g_channel[1].u_write_window.entry[196]_reg`` at SS and TT, and a
scan hop between two ``clk_core`` flip-flops at FF, both repaired to the flow's 10 ps margin at global route and
read 5 to 6 ps lower at sign-off. The flow's own timing report (``make timing-final-SS``) still lists the scan-in
hops as hold misses in ``func``, because it does not hold ``scan_en`` at 0 as sign-off's ``func`` mode does. The
``clk_core`` port skew uses 91% of its limit; the register with the latest clock is a configuration register
(``channel_config_index[9]_reg``) whose input is a request port.

Per-lane window report
----------------------

The hand-off report (``make lane-report``, written to ``build/flow/reports/lane_window_final_SS.txt`` and
``lane_window_final_FF.txt``) gives each lane's arrivals at the pins, its spread over its 16 data bits and valid,
and its lag behind its forwarded clock. The excerpt keeps the first and the worst lane of each group and the group
rows::

   stage final, corner SS, extracted parasitics, arrivals at the pins (ps)
   group  lane      early      late    spread   lag_min   lag_max  slowest
   a      0         333.4     397.0       1.9     280.8     351.9  lane_a_data[0]
   a      7         333.0     405.9      11.2     280.5     360.8  lane_a_data[112]
   a      all       331.8     405.9      14.2     279.3     360.8
   fwd_a clock at the pin: early 45.1, late 52.6
   b      0         333.4     398.0       2.7     280.8     352.8  lane_b_valid[0]
   b      6         332.6     400.0       6.0     280.1     354.9  lane_b_data[105]
   b      all       332.6     400.0       6.0     280.0     354.9
   fwd_b clock at the pin: early 45.1, late 52.6
   PASS

   stage final, corner FF, extracted parasitics, arrivals at the pins (ps)
   group  lane      early      late    spread   lag_min   lag_max  slowest
   a      0         188.9     217.7       0.9     162.9     195.1  lane_a_data[0]
   a      7         188.7     222.7       6.2     162.7     200.1  lane_a_data[112]
   a      all       188.0     222.7       7.9     162.0     200.1
   fwd_a clock at the pin: early 22.6, late 26.0
   b      0         188.9     218.2       1.5     162.9     195.7  lane_b_valid[0]
   b      6         188.5     219.3       3.3     162.5     196.8  lane_b_data[105]
   b      all       188.4     219.3       3.3     162.4     196.8
   fwd_b clock at the pin: early 22.6, late 26.0
   PASS
