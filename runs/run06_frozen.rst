Run 06: the frozen RTL
======================

Run 06 takes the frozen RTL (commit 623f01e) through the flow in the fixed outline of
264.816 x 165.510 um. Synthesis, floorplan, placement and the clock tree ran on 4 threads,
global routing on 4 and detailed routing on 8, then 12.

Synthesis and placement
-----------------------

Synthesis gave 84,517 logic cells and 7,752 buffers and ties (12,137 um2 of cells), which with
the 15 SRAMs fill 54.0% of the core. The stitcher built 7 chains of 2,184 to 2,185 flops on
``core_clk`` and one of 788 on ``hclk``, leaving 22 synchroniser flops out. The floorplan and
chain check passed on the placed database, and placement ended with setup met at SS (ideal
clocks).

Clock tree
----------

With the slew repair of run 05 in place, the tree stage ended with setup and hold met on
placement parasitics. The clock report (``make clock-report-cts``, placement estimate with the
M5 clock wire resistance):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion (ps)
     - mean (ps)
     - skew (ps)
   * - core_clk, SS
     - 286.7 to 344.1
     - 328.3
     - 57.3
   * - core_clk, FF
     - 193.1 to 228.1
     - 217.5
     - 35.0
   * - hclk, SS
     - 223.5 to 237.4
     - 230.3
     - 13.9
   * - hclk, FF
     - 136.7 to 154.5
     - 143.1
     - 17.9

The largest insertion is 6 ps under the 350 ps limit before routing, so the routed report
decides. The stage added 198 buffers for slew and 7,593 hold buffers (3.8% of the cell area,
mostly on scan links). After the tree the design has 100,541 cells (taps, fillers and decaps
aside), 14,564 um2, and 23.8% of the cells are SLVT. A scan shift of the clock-tree netlist
(``scripts/scan_shift``) passed on all eight chains.

Global routing
--------------

No overflow, 21.1% of the M2 to M7 resources used, and setup and hold met after the stage's
repair, which added 542 hold buffers (745 in the repeat of run 06b).

Detailed routing
----------------

The first detailed route (06a) converged from 36,569 markers to 62 in five iterations, but the
last markers would not clear:

.. code-block:: text

   violation type: Rect Only
       srcs: net:core_clk_trunk_net
       bbox = (109.3320, 88.1160) - (109.3560, 88.1520) on Layer M4

Every remaining marker but a few was RECTONLY on a clock trunk net. The trunk's non-default
rule doubled both width and spacing, and the double-width wires met their vias and the buffer
pins in shapes that are not rectangles. After 38 iterations 15 markers were left and each
iteration cleared one or two, so we stopped it. The rule now doubles the spacing only
(``flow/clock_tree.tcl``). Run 06b restarted from the same clock-tree database, with the
rule's widths set back to each layer's default by a one-off script equal in effect to the
changed tree script, and repeated global routing before its detailed route.

.. list-table::
   :header-rows: 1

   * - detailed routing
     - iteration 0
     - 1
     - 2
     - 3
     - 4
     - last
   * - 06a, trunk at double width and spacing
     - 36,569
     - 6,115
     - 4,430
     - 248
     - 92
     - 15 after 38, stopped
   * - 06b, trunk at double spacing
     - 35,957
     - 5,878
     - 4,552
     - 109
     - 2
     - 0 after 5

Run 06b's detailed route took 53 minutes on 12 threads and 38 GB, with 649,373 um of wire
and 1,075,984 vias. ASAP7 has no antenna rules, so the antenna repair inserted nothing (the
platform has no diode cell either), and the platform has no metal-fill rules, so filler cells
are the only fill.

ECO and final stage
-------------------

The ECO stage extracted the routed database and found nothing to repair, so it passed the
database through unchanged:

.. code-block:: text

   eco before slow: setup WNS 22.3 ps TNS 0.0 ps, hold WNS 14.2 ps
   eco before fast: setup WNS 217.7 ps TNS 0.0 ps, hold WNS 0.7 ps
   eco: no setup or hold miss at SS or FF, database unchanged

The stage swaps threshold flavours on failing paths. Rebuffering with incremental global
routing failed on a routed database in a trial on the platform's gcd (RSZ-0074, then DRT-0206
on nets that were not touched), so it was dropped. On the run 06 global-route database with an
840 ps clock the swaps took setup from -42.6 to -30.4 ps and could not reach a hold miss at FF.

The final stage wrote the database, netlist, SPEF and GDS (``runs/routed.png``). Sign-off then
found the router's patches missing (runs/signoff_run.rst): the ECO stage had extracted before
writing. With the stage fixed, ECO and final stage ran again on the same routed database, still
with nothing to repair, and routing, DRC and LVS passed.

.. list-table::
   :header-rows: 1

   * - final database
     - figure
     - limit
   * - cells (taps, fillers and decaps aside)
     - 101,295, 14,621 um2
     -
   * - SLVT share
     - 23.6%
     - 32%
   * - hold buffers
     - 8,338, 4.2% of the cell area
     - under 10%
   * - utilization
     - 59.9%
     -

Clock report on the extracted SPEF (``make clock-report``):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion (ps)
     - mean (ps)
     - skew (ps)
   * - core_clk, SS
     - 282.7 to 351.9
     - 327.2
     - 69.2
   * - core_clk, FF
     - 192.7 to 236.3
     - 220.9
     - 43.6
   * - hclk, SS
     - 208.4 to 226.3
     - 216.7
     - 17.9
   * - hclk, FF
     - 128.4 to 150.2
     - 136.4
     - 21.8

.. code-block:: text

   FAIL  slow core_clk: insertion 351.9 ps over 350 ps

The largest insertion misses the 350 ps limit by 1.9 ps, on a leaf of the block matcher's
branch. Skew holds at both corners.
